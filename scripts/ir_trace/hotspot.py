#!/usr/bin/env python3
import sys

import pandas as pd

import irmap

pd.set_option("display.width", 200)
pd.set_option("display.max_columns", 20)


def report(label, run_dir, def_path):
    layout = irmap.read_def(def_path)
    run = irmap.load_run(run_dir)
    power = run["power"]
    print(f"== {label}: {run_dir}")
    print(f"IR power {1000 * power['ir_w'].sum():.2f} mW, Liberty power {1000 * power['total_w'].sum():.2f} mW")
    for rail in irmap.RAILS:
        point = irmap.worst(run, rail)
        x, y = point["x"], point["y"]
        straps = layout["straps"][rail]
        m7 = irmap.nearest(straps["M7"], x)
        m6 = irmap.nearest(straps["M6"], y)
        m5 = irmap.nearest(straps["M5"], x)
        volts = run["rails"][rail]
        print(f"-- {rail}: worst {point['drop_mv']:.2f} mV ({point['drop_mv'] / 7:.3f} %) at "
              f"({x:.2f}, {y:.2f}) on {point['instance']}")
        print(f"   place: {irmap.describe_place(layout, x, y)}")
        print(f"   mean drop {volts['drop_mv'].mean():.2f} mV")
        print(f"   nearest {rail} straps: M7 x={m7:.2f} (dx {x - m7:+.2f}), M6 y={m6:.2f} (dy {y - m6:+.2f}), "
              f"M5 x={m5:.2f} (dx {x - m5:+.2f})")
        box = irmap.tile_of(layout, rail, x, y)
        print(f"   strap tile x {box[0]:.2f}..{box[2]:.2f}, y {box[1]:.2f}..{box[3]:.2f}")
        inside = irmap.in_box(power, box)
        by_group = inside.groupby("group")["ir_w"].agg(["count", "sum"])
        by_group["sum"] *= 1000
        by_group = by_group[by_group["count"] > 0].sort_values("sum", ascending=False)
        print(f"   tile power {1000 * inside['ir_w'].sum():.3f} mW in {len(inside)} instances")
        print(by_group.rename(columns={"sum": "mW"}).to_string().replace("\n", "\n     "))
        units = irmap.named_units(inside)
        print(f"   named registers in tile: {dict(units.head(6))}")
        # Hot spot: one place or several
        hot = volts[volts["drop_mv"] > point["drop_mv"] - 1.0]
        print(f"   {len(hot)} terminals within 1 mV of the worst, x {hot['x'].min():.2f}..{hot['x'].max():.2f}, "
              f"y {hot['y'].min():.2f}..{hot['y'].max():.2f}")
        others = volts.sort_values("drop_mv", ascending=False)
        seen = []
        for _, row in others.iterrows():
            if all(abs(row["x"] - sx) > 8 or abs(row["y"] - sy) > 8 for sx, sy in seen):
                seen.append((row["x"], row["y"]))
                print(f"   local peak {row['drop_mv']:.2f} mV at ({row['x']:.2f}, {row['y']:.2f}): "
                      f"{irmap.describe_place(layout, row['x'], row['y'])}")
            if len(seen) == 5:
                break


def main():
    if len(sys.argv) < 2 or any("=" not in item or ":" not in item for item in sys.argv[1:]):
        sys.exit("usage: hotspot.py LABEL=RUN_DIR:DEF ...")
    for item in sys.argv[1:]:
        label, rest = item.split("=", 1)
        run_dir, def_path = rest.split(":", 1)
        report(label, run_dir, def_path)


if __name__ == "__main__":
    main()
