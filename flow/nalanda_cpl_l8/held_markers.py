"""The derivative's hold on the ECO router's markers: release 1.1's
eco/held_markers.py, run unchanged, with the supply nets kept out of the list
of changed nets.

usage: held_markers.py ECO_DIR

eco/held_markers.py sends every net that a kept marker names to the changed
list. In the derivative's first pass a kept marker named VDD, and from the
next round on every spacing marker between a rail and a clock net that the
ECO left alone named a changed net and was kept: 98 of 146 markers in each of
four rounds, none of which a round can route again, since the rails are
special nets. The rounds then never ended clean, so the antenna repair that
waits for a clean round never ran (11 nets). Supply nets are routed by the
power grid alone, so they leave the changed list before and after the run.

A kept marker also sends back the clock nets that it names. eco/held_markers.py
routes again only the changed net of a marker between a changed net and a
held clock net, and in the derivative's first pass such a marker (net19945
against delaynet_24_core_clk on Metal2) stood through five rounds, the last
marker left, so again the antenna repair never ran (21 nets).
"""

import os
import subprocess
import sys

SUPPLIES = {"VDD", "VSS"}

if len(sys.argv) != 2:
    sys.exit(__doc__)
changed_path = os.path.join(sys.argv[1], "5_eco.changed_nets")


def drop_supplies():
    if not os.path.exists(changed_path):
        sys.exit(f"held_markers.py: no {changed_path}")
    with open(changed_path) as stream:
        names = [line.rstrip("\n") for line in stream]
    kept = [name for name in names if name.strip() not in SUPPLIES]
    if len(kept) != len(names):
        with open(changed_path + ".tmp", "w") as stream:
            stream.writelines(name + "\n" for name in kept)
        os.replace(changed_path + ".tmp", changed_path)


def markers(path):
    found = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                current = {"lines": [line], "nets": []}
                found.append(current)
            elif current is None:
                sys.exit(f"held_markers.py: {path}: unparsed line '{line.rstrip()}'")
            else:
                current["lines"].append(line)
                if line.strip().startswith("srcs:"):
                    current["nets"] = [source[4:] for source in line.split(":", 1)[1].split() if source.startswith("net:")]
    return found


def key(marker):
    return "".join(line for line in marker["lines"] if not line.strip().startswith("srcs:"))


def restore_clocks():
    reports = os.path.join(sys.argv[1], "reports")
    kept_path = os.path.join(reports, "5_eco.drc.rpt")
    full = {key(marker): marker for marker in markers(os.path.join(reports, "5_eco.drc.full.rpt"))}
    kept = markers(kept_path)
    added = set()
    with open(kept_path + ".tmp", "w") as stream:
        for marker in kept:
            if key(marker) not in full:
                sys.exit(f"held_markers.py: a kept marker is not in the router's report: {marker['lines'][0].strip()}")
            original = full[key(marker)]
            for line in original["lines"]:
                stream.write(line)
            added.update(net for net in original["nets"] if net not in marker["nets"] and net not in SUPPLIES)
    os.replace(kept_path + ".tmp", kept_path)
    with open(changed_path) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    with open(changed_path, "a") as stream:
        for net in sorted(added - changed):
            stream.write(net + "\n")
    if added:
        print(f"held_markers.py: kept markers send back {len(added)} clock nets too: {' '.join(sorted(added))}")


drop_supplies()
result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                                      "eco", "held_markers.py"), sys.argv[1]])
if result.returncode != 0:
    sys.exit(result.returncode)
restore_clocks()
drop_supplies()
