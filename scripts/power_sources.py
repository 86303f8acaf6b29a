import re
import sys

# Feed points for static IR drop: each met5 strap of the top is fed where it
# meets the die edge, west and east, which is where the chip's grid joins
# the block. Prints the [power] sources lines of the sign-off configuration.

def_path = sys.argv[1]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
edge = 5.0 * units
section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]

sources = {}
for net_text in re.split(r"\n\s*- ", section)[1:]:
    net = net_text.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    points = []
    for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net_text):
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if y0 != y1:
            continue
        if min(x0, x1) <= die[0] + edge:
            points.append((min(x0, x1) + 0.8 * units, y0))
        if max(x0, x1) >= die[2] - edge:
            points.append((max(x0, x1) - 0.8 * units, y0))
    if not points:
        sys.exit(f"no met5 strap of {net} reaches the die edge")
    sources[net] = sorted(set(points))

for net, points in sources.items():
    entries = ", ".join(f'["met5", {x / units:.2f}, {y / units:.2f}]' for x, y in points)
    print(f"sources.{net} = [{entries}]")
