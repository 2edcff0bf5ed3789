import argparse
import csv
import math

import numpy

# Spare groups follow the logic: each unit gets groups in proportion to its
# cell area, and its groups stand at the centres of that many clusters of its
# cells, so a dense unit gets them where its cells are.
parser = argparse.ArgumentParser()
parser.add_argument("cells", help="unit, x, y and area of every placed unit cell")
parser.add_argument("plan", help="unit, group, x and y of every spare group")
parser.add_argument("--groups", type=int, required=True)
args = parser.parse_args()

units = {}
with open(args.cells) as handle:
    for unit, x, y, area in csv.reader(handle, delimiter="\t"):
        units.setdefault(unit, []).append((float(x), float(y), float(area)))

# SHARES
# Largest remainder, so that the shares add up to the total.
areas = {unit: sum(cell[2] for cell in cells) for unit, cells in units.items()}
total = sum(areas.values())
quotas = {unit: args.groups * area / total for unit, area in areas.items()}
shares = {unit: math.floor(quota) for unit, quota in quotas.items()}
order = sorted(units, key=lambda unit: (shares[unit] - quotas[unit], unit))
for unit in order[:args.groups - sum(shares.values())]:
    shares[unit] += 1

# CLUSTERS
# Weighted k-means from seeds spread along the unit's cells in x, then y.
with open(args.plan, "w") as handle:
    for unit in sorted(units):
        count = shares[unit]
        if count == 0:
            continue
        points = numpy.array(sorted(units[unit]))
        xy = points[:, :2]
        weight = points[:, 2]
        seeds = [int((index + 0.5) * len(points) / count) for index in range(count)]
        centres = xy[seeds].copy()
        for _ in range(30):
            distance = ((xy[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
            nearest = distance.argmin(axis=1)
            for index in range(count):
                members = nearest == index
                if members.any():
                    centres[index] = (xy[members] * weight[members, None]).sum(axis=0) / weight[members].sum()
        for index, (x, y) in enumerate(centres):
            handle.write(f"{unit}\t{index}\t{x:.0f}\t{y:.0f}\n")
        print(f"{unit}: {areas[unit]:.1f} um2 of cells, {count} groups")
