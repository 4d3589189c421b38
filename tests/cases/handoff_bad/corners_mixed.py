# expect: FAIL liberty func corners
# A fast view written in a session that also held the slow corner: the slow
# view's delays under the fast view's name and voltage.
import os
import sys

folder = sys.argv[1]
slow = os.path.join(folder, "nalanda_cpl_func_slow.lib")
fast = os.path.join(folder, "nalanda_cpl_func_fast.lib")
text = open(slow).read()
text = text.replace("library (nalanda_cpl_func_slow)", "library (nalanda_cpl_func_fast)", 1)
text = text.replace("nom_voltage                    : 1.08;", "nom_voltage                    : 1.32;", 1)
text = text.replace("voltage_map (VDD, 1.08);", "voltage_map (VDD, 1.32);", 1)
os.remove(fast)
open(fast, "w").write(text)
