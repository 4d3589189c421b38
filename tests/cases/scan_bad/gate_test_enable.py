# expect: simulation: no delay reproduces the pattern
# usage: gate_test_enable.py NETLIST OUT
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import CLOCK_GATES, Netlist

netlist = Netlist(sys.argv[1])
gate = next(inst for inst in netlist.instances if CLOCK_GATES.match(inst.master) and "u_lane[1]" in inst.name)
tie = next(inst for inst in netlist.instances if inst.master == "sg13g2_tielo")

# lane 1 keeps its clock gate shut in shift unless its functional enable happens to be high
gate.connect("SCE", tie.net("L_LO"))
netlist.write(sys.argv[2])
print(f"{gate.name}/SCE now on {tie.net('L_LO')}")
