#!/usr/bin/env python3
import argparse

import pandas as pd

import irmap

pd.set_option("display.width", 220)


def main():
    # A row's M1/M2 rail is fed only where its net's M5 straps cross it with a via. Where the row ends
    # before the next strap, the last piece hangs from one via and each cell on it adds its current
    # times its distance from that via.
    parser = argparse.ArgumentParser(description="Drop along the hanging rail pieces near a rail's worst point")
    parser.add_argument("rail")
    parser.add_argument("run_dir")
    parser.add_argument("def_path")
    parser.add_argument("--x", type=float, help="default: the worst point")
    parser.add_argument("--y", type=float, help="default: the worst point")
    parser.add_argument("--rows", type=int, default=6, help="rails on each side of y")
    parser.add_argument("--cells", action="store_true", help="list the cells on the piece at y")
    args = parser.parse_args()
    layout = irmap.read_def(args.def_path)
    run = irmap.load_run(args.run_dir)
    volts = run["rails"][args.rail]
    power = run["power"]
    worst = irmap.worst(run, args.rail)
    x = args.x if args.x is not None else worst["x"]
    y = args.y if args.y is not None else worst["y"]
    straps = layout["straps"][args.rail]["M5"]
    via_x = max(s for s in straps if s < x)
    rails = sorted(volts["y"].unique(), key=lambda value: abs(value - y))[: 2 * args.rows + 1]
    rows = []
    for rail_y in sorted(rails):
        on_rail = volts[(volts["y"] - rail_y).abs() < 1e-3]
        ends = on_rail[on_rail["instance"].str.contains("_Right_") & (on_rail["x"] > via_x)]
        if ends.empty:
            continue
        end_x = ends["x"].min()
        piece = on_rail[(on_rail["x"] >= via_x) & (on_rail["x"] <= end_x)]
        cells = power[power["instance"].isin(piece["instance"])]
        moment = ((cells["x"] - via_x) * cells["ir_w"]).sum() * 1e6
        # The terminal nearest the strap on either side stands for the via node
        near_via = on_rail.loc[(on_rail["x"] - via_x).abs().idxmin()]
        rows.append({
            "rail_y": rail_y, "via_x": via_x, "end_x": end_x,
            "via_gap_um": abs(near_via["x"] - via_x), "drop_via_mv": near_via["drop_mv"], "drop_end_mv": piece["drop_mv"].max(),
            "rise_mv": piece["drop_mv"].max() - near_via["drop_mv"],
            "piece_uw": 1e6 * cells["ir_w"].sum(), "moment_uw_um": moment,
            "cells": int((cells["ir_w"] > 0).sum()),
        })
        if args.cells and abs(rail_y - y) < 1e-3:
            listed = cells[cells["ir_w"] > 0].sort_values("x")[["instance", "cell", "x", "ir_w"]]
            listed["uw"] = 1e6 * listed.pop("ir_w")
            print(f"cells on the piece at y={rail_y}:")
            print(listed.round(3).to_string(index=False))
    table = pd.DataFrame(rows)
    print(f"{args.rail} near ({x:.2f}, {y:.2f}), last M5 strap west of it at x={via_x:.3f}")
    print(table.round(3).to_string(index=False))
    if len(table) > 2:
        print(f"correlation of rise with moment: {table['rise_mv'].corr(table['moment_uw_um']):.3f}")


if __name__ == "__main__":
    main()
