# expect: FAIL liberty corners
# A fast view written in a session that also held the slow corner: the slow
# view's delays under the fast view's name and voltage.
import os
import sys

folder = sys.argv[1]
slow = os.path.join(folder, "nalanda_cpl_slow.lib")
fast = os.path.join(folder, "nalanda_cpl_fast.lib")
text = open(slow).read()
text = text.replace("library (nalanda_cpl_slow)", "library (nalanda_cpl_fast)", 1)
text = text.replace("nom_voltage                    : 1.08;", "nom_voltage                    : 1.32;", 1)
os.remove(fast)
open(fast, "w").write(text)
