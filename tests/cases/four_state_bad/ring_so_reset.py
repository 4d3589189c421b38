# expect: ring_so is x
# usage: ring_so_reset.py NETLIST OUT
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import FLOPS, KIT_CELL_VERILOG, PATH_CELLS, Connectivity, Netlist, model_ports

netlist = Netlist(sys.argv[1])
connectivity = Connectivity(netlist, model_ports([os.path.join(KIT_CELL_VERILOG, "sg13g2_stdcell.v")]))
inst, _ = connectivity.driver("ring_so")
while PATH_CELLS.match(inst.master):
    inst, _ = connectivity.driver(inst.net("A"))
assert FLOPS.match(inst.master), inst.master
tie = next(cell for cell in netlist.instances if cell.master == "sg13g2_tiehi")

# the register behind ring_so loses its reset
inst.connect("RESET_B", tie.net("L_HI"))
netlist.write(sys.argv[2])
print(f"{inst.name}/RESET_B now on {tie.net('L_HI')}")
