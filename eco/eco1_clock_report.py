#!/usr/bin/env python3
# ============================================================================
# eco1_clock_report.py
# Clock arrival of ECO 1's registers against their leaves
# ============================================================================

import re
import sys

changes_path, released_path, timing_path = sys.argv[1:4]

# New registers by leaf, from the change list
new_leaf = {}
with open(changes_path) as changes:
    for line in changes:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "added" and len(fields) > 3 and fields[3].startswith("clock "):
            leaf = fields[3].split()[1].rstrip(",")
            new_leaf[fields[1].replace("\\", "")] = leaf
if not new_leaf:
    sys.exit(f"eco1_clock_report: no new register in {changes_path}")

# Released registers on those leaves
leaves = set(new_leaf.values())
released_leaf = {}
with open(released_path) as released:
    for line in released:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "inst":
            continue
        for entry in fields[6:]:
            pin, _, net = entry.split("=", 2)
            if pin == "CLK" and net in leaves:
                released_leaf[fields[1].replace("\\", "")] = net

# Arrivals at each clock pin
arrival = {}
with open(timing_path) as timing:
    for line in timing:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            arrival[re.sub(r"/CLK$", "", fields[2])] = float(fields[3]) * 1000.0
missing = [name for name in list(new_leaf) + list(released_leaf) if name not in arrival]
if missing:
    sys.exit(f"eco1_clock_report: no arrival for {len(missing)} registers, e.g. {missing[:3]}")

print(f"Clock arrival at SS of the ECO's registers and of the released registers on the same leaf (ps), "
      f"from {timing_path}")
print(f"{'leaf':28s} {'new':>4s} {'new min':>8s} {'new max':>8s} {'released':>9s} {'min':>8s} {'mean':>8s} {'max':>8s}")
for leaf in sorted(leaves):
    new = [arrival[name] for name, net in new_leaf.items() if net == leaf]
    old = [arrival[name] for name, net in released_leaf.items() if net == leaf]
    print(f"{leaf:28s} {len(new):4d} {min(new):8.1f} {max(new):8.1f} {len(old):9d} {min(old):8.1f} "
          f"{sum(old) / len(old):8.1f} {max(old):8.1f}")
