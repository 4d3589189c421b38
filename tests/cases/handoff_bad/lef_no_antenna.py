# expect: FAIL lef antenna
# An abstract as OpenROAD writes it, without the pins' antenna values.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl.lef")
text = open(path).read()
text, count = re.subn(r"^    ANTENNA\w+ .*\n", "", text, flags=re.M)
if count == 0:
    sys.exit("no antenna values in the abstract")
os.remove(path)
open(path, "w").write(text)
