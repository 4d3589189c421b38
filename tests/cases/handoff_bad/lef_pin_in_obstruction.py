# expect: FAIL accept route:
# An abstract whose west_valid sits 20 um inside the block's west edge, under
# the obstructions, where no top route reaches it.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.lef")
text = open(path).read()


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x0 + 20.16:.3f} {y0:.3f} {x1 + 20.16:.3f} {y1:.3f} ;"


pin = re.search(r"^  PIN west_valid\n.*?^  END west_valid\n", text, re.S | re.M)
if not pin:
    sys.exit("no pin west_valid in the abstract")
moved, count = re.subn(r"(RECT\s+)([-\d. ]+?)\s*;", move, pin.group(0))
if count != 1:
    sys.exit(f"west_valid has {count} rectangles, expected one")
os.remove(path)
open(path, "w").write(text.replace(pin.group(0), moved))
