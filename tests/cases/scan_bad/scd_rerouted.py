# expect: scan_in[2]: branches after
# usage: scd_rerouted.py NETLIST OUT
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from scan_shift import KIT_CELL_VERILOG, Netlist, model_ports, trace_chains

netlist = Netlist(sys.argv[1])
ports = model_ports([os.path.join(KIT_CELL_VERILOG, "sg13g2_stdcell.v")])
rows, _ = trace_chains(netlist, ports, [("scan_in[2]", "scan_out[2]", "core_clk")])
flops = rows[0]["flops"]

# the 103rd flop takes its scan data from the 101st, past the 102nd
flops[102].connect("SCD", flops[100].net("Q"))
netlist.write(sys.argv[2])
print(f"{flops[102].name}/SCD now on {flops[100].net('Q')}")
