#!/usr/bin/env python3
"""Write the 1.6 GHz grade's design description from design.json.

The grade is the same design: only the core clock's period and target change, so that
sign-off's bench runs at 625 ps. With --check the committed copy is compared instead, and
any difference fails.
"""
import json
import sys

SOURCE = "design.json"
TARGET = "design_1600.json"
CORE_PERIOD_NS = 0.625


def grade_design():
    with open(SOURCE) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{SOURCE}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = CORE_PERIOD_NS
    clocks[0]["target_ns"] = CORE_PERIOD_NS
    design["generated"] = f"by scripts/grade_design.py from {SOURCE}: edit that file, not this one"
    return json.dumps(design, indent=2) + "\n"


def main():
    text = grade_design()
    if sys.argv[1:] == ["--check"]:
        try:
            with open(TARGET) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"{TARGET}: {error}")
        if committed != text:
            sys.exit(f"{TARGET} differs from what scripts/grade_design.py writes from {SOURCE}")
        print(f"{TARGET}: matches {SOURCE} with clk at {CORE_PERIOD_NS} ns")
        return
    if sys.argv[1:]:
        sys.exit("usage: grade_design.py [--check]")
    with open(TARGET, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
