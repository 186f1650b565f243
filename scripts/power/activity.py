#!/usr/bin/env python3
# Register activity from an RTL dump
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: activity.py SAIF SCOPE WINDOW_PS OUTPUT")
saif, scope, window_ps, output = sys.argv[1], sys.argv[2].split("/"), int(sys.argv[3]), sys.argv[4]
if window_ps <= 0:
    sys.exit(f"activity: window of {window_ps} ps")

# Read every bit under the scope with its time high and its toggle count
# Verilator counts T0 from time zero but T1 and TC only from the start of the dump, so the window is given here.
bits = {}
path = []
net_pattern = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
with open(saif) as handle:
    for line in handle:
        instance = re.match(r"^\s*\(INSTANCE (\S+)\s*$", line)
        net = net_pattern.match(line)
        if instance:
            path.append(instance.group(1).replace("\\", ""))
        elif net:
            names = [name for name in path if name]
            if names[:len(scope)] == scope:
                name = net.group(1).replace("\\", "")
                bits["/".join(names[len(scope):] + [name])] = (int(net.group(2)), int(net.group(3)))
        elif re.match(r"^\s*\(NET\s*$", line):
            path.append(None)
        elif re.match(r"^\s*\)\s*$", line):
            if path:
                path.pop()
        elif not re.match(r"^\s*(\(SAIFILE|\(SAIFVERSION|\(DIRECTION|\(PROGRAM_NAME|\(DIVIDER|\(TIMESCALE|\(DURATION|//)", line):
            sys.exit(f"activity: cannot read '{line.strip()}' in {saif}")
if not bits:
    sys.exit(f"activity: nothing under {'/'.join(scope)} in {saif}")

# Number the bits of unpacked arrays as synthesis flattens them
# An array declared [N] keeps element 0 in its highest bits, so word w of width W starts at bit (N - 1 - w) * W.
shapes = {}
for key in bits:
    match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", key)
    if match:
        words, width = shapes.get(match.group(1), (0, 0))
        shapes[match.group(1)] = (max(words, int(match.group(2)) + 1), max(width, int(match.group(3)) + 1))

# Write transitions per second and the share of time high
seconds = window_ps * 1e-12
count = 0
with open(output, "w") as handle:
    for key, (high, toggles) in bits.items():
        match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", key)
        if match and match.group(1) in shapes:
            words, width = shapes[match.group(1)]
            key = f"{match.group(1)}[{(words - 1 - int(match.group(2))) * width + int(match.group(3))}]"
        handle.write(f"{key} {toggles / seconds:.6e} {min(high / window_ps, 1.0):.6f}\n")
        count += 1
print(f"activity: {count} bits under {'/'.join(scope)} over {window_ps / 1000:.0f} ns")
