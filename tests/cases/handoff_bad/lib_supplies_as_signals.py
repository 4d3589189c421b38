# expect: FAIL liberty func fast supplies
# A fast view with VDD and VSS as OpenSTA writes them, signal inputs without
# arcs, and no voltage map.
import os
import re
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_func_fast.lib")
text = open(path).read()
text, count = re.subn(r'pg_pin\("(VDD|VSS)"\) \{\n.*?\}', r'pin("\1") {\n      direction : input;\n      capacitance : 0.0000;\n    }',
                      text, flags=re.S)
if count != 2:
    sys.exit(f"{count} pg_pins in the view, expected two")
text = re.sub(r"^\s*voltage_map .*\n", "", text, flags=re.M)
os.remove(path)
open(path, "w").write(text)
