#!/usr/bin/env python3
import argparse

import pandas as pd

import irmap

pd.set_option("display.width", 200)


def main():
    parser = argparse.ArgumentParser(description="Power and worst drop per tile between a rail's M7 and M6 straps")
    parser.add_argument("rail", choices=irmap.RAILS)
    parser.add_argument("old", help="RUN_DIR:DEF")
    parser.add_argument("new", help="RUN_DIR:DEF")
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()

    frames = []
    for item in (args.old, args.new):
        run_dir, def_path = item.split(":", 1)
        layout = irmap.read_def(def_path)
        frames.append(irmap.tiles(layout, irmap.load_run(run_dir), args.rail))
    old, new = frames
    both = old[["x0", "x1", "y0", "y1", "mw", "drop_mv"]].join(
        new[["mw", "drop_mv"]].rename(columns={"mw": "mw_new", "drop_mv": "drop_mv_new"}))
    both["d_mw"] = both["mw_new"] - both["mw"]
    both["d_drop_mv"] = both["drop_mv_new"] - both["drop_mv"]

    print(f"tiles {len(both)}, power change {both['d_mw'].sum():+.3f} mW, "
          f"mean of worst drop change {both['d_drop_mv'].mean():+.3f} mV")
    for title, column, rising in (("largest rise in worst drop", "d_drop_mv", False),
                                  ("largest rise in power", "d_mw", False),
                                  ("largest fall in power", "d_mw", True)):
        print(f"-- {title}")
        print(both.sort_values(column, ascending=rising).head(args.rows).round(3).to_string())


if __name__ == "__main__":
    main()
