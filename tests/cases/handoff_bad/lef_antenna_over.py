# expect: FAIL accept antennas
# An abstract whose west_height[3] carries 50000 um2 of Metal3 inside the
# block, which breaks the cumulative antenna ratio even with a diode of up to
# 20 um2 on the net.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.lef")
text = open(path).read()
text, count = re.subn(r"(^  PIN west_height\[3\]\n(?:    .*\n)*?    ANTENNAPARTIALMETALAREA )[\d.]+( LAYER Metal3 ;)",
                      r"\g<1>50000.0000\2", text, flags=re.M)
if count != 1:
    sys.exit("no Metal3 partial area on west_height[3]")
os.remove(path)
open(path, "w").write(text)
