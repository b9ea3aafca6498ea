"""Summary of a detailed router's violation report (runs/layout_run7.rst, section Detailed routing):
counts by kind and layer, and a map of counts in 20 um bins, of every layer or of the one named.
Usage: python3 drc_summary.py REPORT [LAYER]"""
import collections
import re
import sys

kinds = collections.Counter()
layers = collections.Counter()
kind_layer = collections.Counter()
bins = collections.Counter()
kind = None
count = 0
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s*violation type:\s*(.*)", line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if match:
            if kind is None:
                sys.exit(f"unparsed report: a box without a kind: {line.strip()}")
            x, y = float(match.group(1)), float(match.group(2))
            layer = match.group(5)
            kinds[kind] += 1
            layers[layer] += 1
            kind_layer[(kind, layer)] += 1
            if len(sys.argv) < 3 or layer == sys.argv[2]:
                bins[(int(x // 20), int(y // 20))] += 1
            count += 1
if not count:
    sys.exit("no violations read")
print(f"violations {count}")
for name, n in kinds.most_common():
    print(f"  {n:8d}  {name}")
print("by layer")
for name, n in layers.most_common():
    print(f"  {n:8d}  {name}")
print("by kind and layer")
for (name, layer), n in kind_layer.most_common(15):
    print(f"  {n:8d}  {name} on {layer}")
print("by 20 um bin (rows from the north)" + (f", {sys.argv[2]} only" if len(sys.argv) > 2 else ""))
if not bins:
    sys.exit("no violations on that layer")
xs = max(x for x, _ in bins) + 1
ys = max(y for _, y in bins) + 1
for y in range(ys - 1, -1, -1):
    print(f"{y * 20:4d} " + " ".join(f"{bins.get((x, y), 0):5d}" for x in range(xs)))
