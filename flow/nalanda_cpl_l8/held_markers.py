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


drop_supplies()
result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                                      "eco", "held_markers.py"), sys.argv[1]])
if result.returncode != 0:
    sys.exit(result.returncode)
drop_supplies()
