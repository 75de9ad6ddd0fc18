#!/usr/bin/env python3
"""Static drop per rail at each tile instance: the top's drop at the instance's supply pins plus
the tile's own worst drop, scaled from virus power to 1.25 times it, against 3% of the supply."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_voltages(folder, rail):
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"IR PER INSTANCE FAIL: {path} does not exist")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], row["Terminal"], float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"IR PER INSTANCE FAIL: {path}:{number} can't be read: {row}")
    if not rows:
        sys.exit(f"IR PER INSTANCE FAIL: {path} holds no voltage")
    return rows


def drop(rail, volts, voltage):
    return volts - voltage if rail == "VDD" else voltage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top's ir folder from signoff")
    parser.add_argument("--tile-ir", required=True, help="the tile's ir folder from signoff")
    parser.add_argument("--instances", default="u_tile[0-7]", help="the tile instances, not the cells named after them")
    parser.add_argument("--count", type=int, default=8, help="tile instances that must be found")
    parser.add_argument("--volts", type=float, default=0.77, help="supply at the fast corner")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the virus's")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    failures = []
    for rail in RAILS:
        tile_rows = read_voltages(args.tile_ir, rail)
        tile_drop = max(drop(rail, args.volts, voltage) for _, _, voltage in tile_rows)

        worst = {}
        for instance, terminal, voltage in read_voltages(args.top_ir, rail):
            if fnmatch.fnmatch(instance, args.instances) and terminal == rail:
                worst[instance] = max(worst.get(instance, 0.0), drop(rail, args.volts, voltage))
        if len(worst) != args.count:
            failures.append(f"{rail}: {len(worst)} tile instances have {rail} pins in the top's map, "
                            f"{args.count} expected")

        for instance in sorted(worst):
            total = (worst[instance] + tile_drop) * args.scale
            percent = 100.0 * total / args.volts
            verdict = "pass" if percent <= args.limit_pct else "FAIL"
            print(f"{rail} {instance}: top {1000 * worst[instance]:.2f} mV + tile {1000 * tile_drop:.2f} mV, "
                  f"x{args.scale} = {1000 * total:.2f} mV, {percent:.2f}% (at most {args.limit_pct}%) {verdict}")
            if verdict == "FAIL":
                failures.append(f"{rail} {instance}: {percent:.2f}%")

    for failure in failures:
        print(f"IR PER INSTANCE FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("IR PER INSTANCE PASS")


if __name__ == "__main__":
    main()
