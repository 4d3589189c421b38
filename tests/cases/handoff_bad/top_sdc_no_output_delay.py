# expect: FAIL accept timing func fast endpoints
# Top constraints at the fast corner that lost the budget of ring_so.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_func_fast.top.sdc")
text = open(path).read()
text, count = re.subn(r"^set_output_delay .*\[get_ports \{ring_so\}\]\n", "", text, flags=re.M)
if count != 2:
    sys.exit(f"{count} output delays on ring_so, expected two")
os.remove(path)
open(path, "w").write(text)
