# expect: FAIL sdc shift
# Shift-mode constraints without ring_clk.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.shift.sdc")
text = open(path).read()
text, count = re.subn(r"^create_clock .*-name ring_clk\b.*\n", "", text, flags=re.M)
if count != 1:
    sys.exit("no create_clock of ring_clk in the shift constraints")
os.remove(path)
open(path, "w").write(text)
