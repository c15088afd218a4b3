#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import pandas as pd

import irmap

HERE = Path(__file__).resolve().parent
PROBE_W = 0.07  # 0.1 A at 0.7 V


def tcl_inputs(run_dir, net):
    script = (Path(run_dir) / "ir" / f"{net}.tcl").read_text()
    values = {}
    for key in ("ohms", "sources", "watts"):
        found = re.search(rf"set ::so::{key} (\[list .*?\])\n", script)
        values[key] = found.group(1)
    values["odb"] = re.search(r'set ::so::odb "(.*?)"', script).group(1)
    return values


def solve(args):
    out_dir = Path(args.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    values = tcl_inputs(args.run_dir, args.net)
    stem = f"{args.net}_{'own' if args.probe is None else 'probe'}"
    if args.probe is not None:
        escaped = re.sub(r'([\[\]$\\"])', r"\\\1", args.probe)
        values["watts"] = f'[list "{escaped}" "{PROBE_W}"]'
    inputs = out_dir / f"{stem}.inputs.tcl"
    with open(inputs, "w") as handle:
        handle.write(f'set odb "{values["odb"]}"\n')
        handle.write(f'set net "{args.net}"\n')
        handle.write(f"set ohms {values['ohms']}\n")
        handle.write(f"set sources {values['sources']}\n")
        handle.write(f"set watts {values['watts']}\n")
        handle.write(f'set out "{out_dir / (stem + ".voltage.csv")}"\n')
    log = out_dir / f"{stem}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(HERE / "transfer.tcl")]
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              env={**os.environ, "IR_INPUTS": str(inputs)}, cwd=out_dir)
    text = log.read_text()
    if done.returncode != 0 or "Worstcase IR drop" not in text:
        sys.exit(f"solve failed, see {log}")
    print(re.search(r"Worstcase IR drop.*", text).group(0), "->", out_dir / (stem + ".voltage.csv"))


def split(args):
    run = irmap.load_run(args.run_dir)
    probe = pd.read_csv(args.probe_csv)
    probe.columns = ["instance", "terminal", "layer", "x", "y", "v"]
    probe["instance"] = probe["instance"].str.replace("\\", "", regex=False)
    volts = probe["v"] if args.net == "VSS" else irmap.SUPPLY_V - probe["v"]
    # The grid is a linear resistor network, so the drop at instance i per watt at the probe is also the
    # drop at the probe per watt at i. One probe solve thus gives every instance's share of the probe's drop.
    probe["per_w"] = volts / PROBE_W
    power = run["power"].merge(probe[["instance", "per_w"]], on="instance", how="left")
    missing = power[(power["ir_w"] > 0) & power["per_w"].isna()]
    if len(missing):
        sys.exit(f"{len(missing)} powered instances have no probe voltage, e.g. {missing['instance'].iloc[0]}")
    power["share_mv"] = 1000 * power["per_w"].fillna(0) * power["ir_w"]
    own = run["rails"][args.net]
    at_probe = own.loc[own["instance"] == args.probe, "drop_mv"].iloc[0]
    total = power["share_mv"].sum()
    print(f"{args.net} at {args.probe}: sign-off {at_probe:.3f} mV, sum of shares {total:.3f} mV")
    if abs(total - at_probe) > 0.01:
        sys.exit("the shares do not add up to sign-off's drop: wrong layout, net or probe")
    power.to_csv(args.probe_csv.replace(".voltage.csv", ".shares.csv"), index=False)


def main():
    parser = argparse.ArgumentParser(description="Shares of one rail's drop at one instance, by reciprocity")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("solve", help="solve the net again, with the run's powers or with a probe current")
    one.add_argument("run_dir", help="sign-off run folder; its ir/NET.tcl gives layout, resistances and feeds")
    one.add_argument("net")
    one.add_argument("out_dir")
    one.add_argument("--probe", help="instance that draws the probe current; all others draw none")
    one.add_argument("--threads", type=int, default=4)
    two = sub.add_parser("split", help="each instance's share of the drop at the probe, with the run's powers")
    two.add_argument("run_dir")
    two.add_argument("net")
    two.add_argument("probe_csv", help="voltage file of a probe solve on the same layout")
    two.add_argument("probe")
    args = parser.parse_args()
    solve(args) if args.command == "solve" else split(args)


if __name__ == "__main__":
    main()
