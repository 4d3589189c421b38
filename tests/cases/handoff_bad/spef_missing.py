# expect: FAIL files: missing or empty: nalanda_cpl.fast.spef
# A hand-off without the fast corner's parasitics.
import os
import sys

os.remove(os.path.join(sys.argv[1], "nalanda_cpl.fast.spef"))
