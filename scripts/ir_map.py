import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("voltage_csv")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", action="store_true", help="the file is for the ground rail")
parser.add_argument("--square", type=float, default=20.0)
args = parser.parse_args()

worst = {}
count = 0
with open(args.voltage_csv) as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        key = (int(x // args.square), int(y // args.square))
        worst[key] = max(worst.get(key, 0.0), drop)
        count += 1
if not count:
    sys.exit(f"ir map: no nodes in {args.voltage_csv}")

columns = max(key[0] for key in worst) + 1
rows = max(key[1] for key in worst) + 1
print(f"worst drop in mV per {args.square:g} um square, west to east, north at the top")
for row in reversed(range(rows)):
    cells = [f"{1000 * worst[(column, row)]:5.1f}" if (column, row) in worst else "    -" for column in range(columns)]
    print(f"{row * args.square:5.0f} " + " ".join(cells))
peak = max(worst.values())
print(f"peak {1000 * peak:.1f} mV, {100 * peak / args.supply:.2f}% of {args.supply} V")
