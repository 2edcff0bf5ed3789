#!/usr/bin/env python3
"""Prints the worst static drop per tile from a sign-off IR voltage file."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts; 0 reads the file as a ground net")
    parser.add_argument("--tile", type=float, default=12.0, help="tile edge in um")
    args = parser.parse_args()

    worst = {}
    rows = 0
    with open(args.voltage_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.supply > 0 else volts
            key = (int(float(row["Y location"]) // args.tile), int(float(row["X location"]) // args.tile))
            worst[key] = max(worst.get(key, 0.0), drop)
            rows += 1
    if rows == 0:
        sys.exit(f"{args.voltage_csv}: no voltage rows")

    columns = max(key[1] for key in worst) + 1
    print(f"worst drop in mV per {args.tile:g} um tile, north row first, {rows} pins")
    for row in range(max(key[0] for key in worst), -1, -1):
        cells = " ".join(f"{round(1000 * worst[(row, column)]):2d}" if (row, column) in worst else " ." for column in range(columns))
        print(f"{row * args.tile:5.0f}  {cells}")


if __name__ == "__main__":
    main()
