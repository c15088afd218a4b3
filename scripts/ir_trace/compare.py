#!/usr/bin/env python3
import argparse

import pandas as pd

import irmap

pd.set_option("display.width", 200)


def kind_of(group):
    if group.startswith("registers "):
        return "registers"
    return group


def summarise(shares, layout):
    shares = shares[shares["ir_w"] > 0].copy()
    shares["kind"] = shares["group"].map(kind_of)
    shares["place"] = [irmap.describe_place(layout, x, y) for x, y in zip(shares["x"], shares["y"])]
    return shares


def table(old, new, key, labels):
    rows = []
    for name, frame in ((labels[0], old), (labels[1], new)):
        grouped = frame.groupby(key).agg(mw=("ir_w", lambda s: 1000 * s.sum()), share_mv=("share_mv", "sum"),
                                        count=("instance", "count"))
        grouped.columns = pd.MultiIndex.from_product([[name], grouped.columns])
        rows.append(grouped)
    both = rows[0].join(rows[1], how="outer").fillna(0.0)
    both[("change", "mw")] = both[(labels[1], "mw")] - both[(labels[0], "mw")]
    both[("change", "share_mv")] = both[(labels[1], "share_mv")] - both[(labels[0], "share_mv")]
    return both.sort_values(("change", "share_mv"), ascending=False)


def main():
    parser = argparse.ArgumentParser(description="Shares of one rail's worst drop in two releases, side by side")
    parser.add_argument("def_path", help="routed DEF for SRAM places; the grid is the same in both")
    parser.add_argument("old", help="shares file of transfer.py split")
    parser.add_argument("new")
    parser.add_argument("--label-old", default="old")
    parser.add_argument("--label-new", default="new")
    args = parser.parse_args()
    layout = irmap.read_def(args.def_path)
    labels = (args.label_old, args.label_new)
    old = summarise(pd.read_csv(args.old), layout)
    new = summarise(pd.read_csv(args.new), layout)
    for name, frame in zip(labels, (old, new)):
        print(f"{name}: {1000 * frame['ir_w'].sum():.2f} mW, drop {frame['share_mv'].sum():.3f} mV")
    print("\n-- by kind of instance")
    print(table(old, new, "kind", labels).round(3).to_string())
    print("\n-- by place")
    print(table(old, new, "place", labels).round(3).to_string())
    print("\n-- registers by unit")
    print(table(old[old["kind"] == "registers"], new[new["kind"] == "registers"], "group", labels)
          .round(3).head(12).to_string())
    # Distance from the probe
    for frame in (old, new):
        probe = frame.loc[frame["per_w"].idxmax()]
        frame["band_um"] = pd.cut(((frame["x"] - probe["x"]) ** 2 + (frame["y"] - probe["y"]) ** 2) ** 0.5,
                                  [0, 5, 10, 20, 40, 80, 300], include_lowest=True).astype(str)
    print("\n-- by distance from the probe (um)")
    print(table(old, new, "band_um", labels).sort_index().round(3).to_string())


if __name__ == "__main__":
    main()
