# expect: FAIL sdc top shift fast
# Top constraints with ideal clocks, under which OpenSTA takes the model's
# clock tree out of every arc.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_shift_fast.top.sdc")
text = open(path).read()
text, count = re.subn(r"^set_propagated_clock .*\n", "", text, flags=re.M)
if count != 1:
    sys.exit("no set_propagated_clock in the top constraints")
os.remove(path)
open(path, "w").write(text)
