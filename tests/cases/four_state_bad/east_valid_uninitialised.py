# expect: east_valid is x
# usage: east_valid_uninitialised.py NETLIST OUT
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import KIT_CELL_VERILOG, PATH_CELLS, Connectivity, Netlist, model_ports

netlist = Netlist(sys.argv[1])
connectivity = Connectivity(netlist, model_ports([os.path.join(KIT_CELL_VERILOG, "sg13g2_stdcell.v")]))
buffer, _ = connectivity.driver("east_valid")
assert PATH_CELLS.match(buffer.master) and not buffer.master.startswith("sg13g2_inv"), buffer.master
holding = next(inst for inst in netlist.instances if "config_holding" in inst.name and inst.net("Q"))

# the holding registers are never reset and load only on an accepted update
buffer.connect("A", holding.net("Q"))
netlist.write(sys.argv[2])
print(f"east_valid now driven from {holding.name}")
