# expect: FAIL accept timing shift slow arcs
# A shift-mode view at the slow corner without rpt_valid's clock-to-output arc.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_shift_slow.lib")
text = open(path).read()
pin = re.search(r'^    pin\("rpt_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
if not pin:
    sys.exit("no pin rpt_valid in the view")
kept, count = re.subn(r"^      timing\(\) \{\n.*?^      \}\n", "", pin.group(0), flags=re.S | re.M)
if count != 1:
    sys.exit(f"rpt_valid has {count} timing groups, expected one")
os.remove(path)
open(path, "w").write(text.replace(pin.group(0), kept))
