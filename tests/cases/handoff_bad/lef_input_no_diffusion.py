# expect: FAIL accept antennas: .* over ANTENNACUMAREARATIO
# An abstract whose inputs lost their diffusion area, as if the diodes on the
# input nets were gone, so the top's long west wires are held to the plain
# ratio.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.lef")
text = open(path).read()


def strip(match):
    pin = match.group(0)
    if not re.search(r"^    DIRECTION INPUT ;$", pin, re.M):
        return pin
    return re.sub(r"^    ANTENNADIFFAREA .*\n", "", pin, flags=re.M)


stripped = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", strip, text, flags=re.S | re.M)
if stripped == text:
    sys.exit("no input pin of the abstract has a diffusion area")
os.remove(path)
open(path, "w").write(stripped)
