import os
import sys
from collections import OrderedDict

# Failing endpoints of a sign-off timing run, sorted by class: ports by interface, register
# to register by unit, SRAM pins and crossings. Reads the run's own endpoint table.
# Usage: slack_classes.py RUN_DIR MODE CORNER setup|hold
UNITS = OrderedDict([
    ("u_scheduler", "scheduler decision"),
    ("u_read_xbar", "read crossbar"),
    ("u_realign", "realignment"),
    ("g_lane", "lanes"),
    ("u_weight_pipe", "weight fan-out"),
    ("u_out_port", "north port register"),
    ("u_fill_port", "fill port"),
    ("u_desc_link", "descriptor link"),
    ("u_desc_queue", "descriptor queue"),
    ("g_bank", "banks"),
    ("u_axil_slave", "AXI4-Lite slave"),
    ("u_csr", "registers"),
])
CROSSING_UNITS = ("u_request_cdc", "u_answer_cdc", "u_link_core_reset", "u_link_axi_reset",
                  "u_core_reset", "u_axi_reset")
RESET_PORTS = ("rst_n", "s_axi_aresetn")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unit(pin):
    head = pin.split(".", 1)[0].split("/", 1)[0].split("[", 1)[0]
    return head


def is_port(pin):
    return "." not in pin and "/" not in pin


def classify(end, start):
    if is_port(start):
        if start.startswith("fill_"):
            return "fill input"
        if start.startswith(("desc_in_", "desc_credit_in")):
            return "descriptor link input"
        if start.startswith(RESET_PORTS):
            return "crossing: reset input"
        if start.startswith("s_axi_"):
            return "AXI4-Lite input"
        if start.startswith("scan_"):
            return "scan input"
        return f"input {start}"
    if is_port(end):
        if end.startswith("out_"):
            return "north output"
        if end.startswith(("desc_out_", "desc_credit_out")):
            return "descriptor link output"
        if end.startswith("fill_"):
            return "fill output"
        return f"output {end}"
    if unit(start) in CROSSING_UNITS or unit(end) in CROSSING_UNITS:
        return "crossing"
    if "u_ram/" in start or "u_ram/" in end:
        return "SRAM pins"
    first, last = unit(start), unit(end)
    name = UNITS.get(first, first)
    if first != last:
        return f"register: {name} to {UNITS.get(last, last)}"
    return f"register: {name}"


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("setup", "hold"):
        fail("usage: slack_classes.py RUN_DIR MODE CORNER setup|hold")
    run, mode, corner, check = sys.argv[1:]
    table = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table):
        fail(f"no endpoint table {table}")
    side = "max" if check == "setup" else "min"
    kinds = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}[side]
    classes = {}
    endpoints = 0
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) != 7 or fields[2] not in kinds:
            fail(f"{table}:{number}: unexpected slack row")
        endpoints += 1
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{table}:{number}: slack '{fields[4]}' is not a number")
        if slack >= 0.0:
            continue
        name = classify(fields[5], fields[6])
        count, worst, total = classes.get(name, (0, 0.0, 0.0))
        classes[name] = (count + 1, min(worst, slack), total + slack)
    if not endpoints:
        fail(f"{table}: no {check} endpoints")
    print(f"{check} at {corner}, mode {mode}: {endpoints} endpoints, "
          f"{sum(c for c, _, _ in classes.values())} failing")
    print(f"{'class':48} {'count':>6} {'worst ps':>9} {'total ps':>9}")
    for name, (count, worst, total) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{name:48} {count:6d} {worst:9.1f} {total:9.1f}")


if __name__ == "__main__":
    main()
