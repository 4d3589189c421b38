# expect: FAIL lef pins
# An abstract that lost the pin rpt_ready.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.lef")
text = open(path).read()
text, count = re.subn(r"^  PIN rpt_ready\n.*?^  END rpt_ready\n", "", text, flags=re.S | re.M)
if count != 1:
    sys.exit("no pin rpt_ready in the abstract")
os.remove(path)
open(path, "w").write(text)
