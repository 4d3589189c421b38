"""Holds the clock nets that the ECO did not change out of its reroute rounds.

usage: held_markers.py ECO_DIR

The router's report of a round goes to reports/5_eco.drc.full.rpt. A spacing
marker that names a clock net which the ECO left alone, and no net that it
changed, is taken out of reports/5_eco.drc.rpt. The markers kept name every
net but the held clock nets, and those nets are routed again in the next
round and count as changed from then on. 5_eco.state then counts the markers
kept.
"""

import os
import re
import shutil
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
eco_dir = sys.argv[1]
report = os.path.join(eco_dir, "reports", "5_eco.drc.rpt")
full = os.path.join(eco_dir, "reports", "5_eco.drc.full.rpt")
state = os.path.join(eco_dir, "5_eco.state")


def names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


clock_nets = names(os.path.join(eco_dir, "5_eco.clock_nets"))
changed_path = os.path.join(eco_dir, "5_eco.changed_nets")
changed = names(changed_path)
if not clock_nets or not changed:
    sys.exit(f"held_markers.py: no clock nets or no changed nets in {eco_dir}")

shutil.copyfile(report, full)
markers = []
current = None
for line in open(full):
    if line.startswith("violation type:"):
        current = {"type": line.split(":", 1)[1].strip(), "lines": [line], "nets": []}
        markers.append(current)
    elif current is None:
        sys.exit(f"held_markers.py: {full}: unparsed line '{line.rstrip()}'")
    elif line.strip().startswith("srcs:"):
        sources = line.split(":", 1)[1].split()
        current["nets"] = [source[4:] for source in sources if source.startswith("net:")]
        current["sources"] = [source for source in sources if not source.startswith("net:")]
    elif line.strip().startswith("bbox") or not line.strip():
        current["lines"].append(line)
    else:
        sys.exit(f"held_markers.py: {full}: unparsed line '{line.rstrip()}'")

kept = []
held = 0
for marker in markers:
    plain = [re.sub(r"\\", "", net) for net in marker["nets"]]
    ours = [net for net, name in zip(marker["nets"], plain) if name in changed or net in changed]
    clocks = [net for net, name in zip(marker["nets"], plain) if name in clock_nets or net in clock_nets]
    if marker["type"] == "Metal Spacing" and clocks and not ours:
        held += 1
        continue
    # a kept marker sends every net it names back but the clock nets held
    marker["nets"] = [net for net in marker["nets"] if net not in clocks or net in ours]
    kept.append(marker)

with open(report + ".tmp", "w") as stream:
    for marker in kept:
        stream.write(marker["lines"][0])
        stream.write("\tsrcs: " + " ".join(["net:" + net for net in marker["nets"]] + marker.get("sources", [])) + "\n")
        stream.writelines(marker["lines"][1:])
os.replace(report + ".tmp", report)

with open(changed_path, "a") as stream:
    for marker in kept:
        for net in marker["nets"]:
            if net not in changed:
                changed.add(net)
                stream.write(net + "\n")

fields = open(state).read().split()
if len(fields) != 3:
    sys.exit(f"held_markers.py: {state} holds '{' '.join(fields)}'")
with open(state, "w") as stream:
    stream.write(f"{len(kept)} {fields[1]} {fields[2]}\n")
print(f"held_markers.py: {len(markers)} router markers, {held} held on clock nets that the ECO left alone, {len(kept)} kept")
