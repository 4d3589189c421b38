# The derivative's outline, fixed at its RTL freeze from the netlist of that
# commit by release 1.x's rules (build/l8/reports/floorplan_size.txt): 47%
# utilization counting standard cells with scan flops and without synthesis
# buffers plus the macros, 1.6:1, long axis west to east. Core and die in um;
# the die adds the 10 um margin on the site and row grid
set floorplan_frozen {core {2348.16 1466.64} die {2368.32 1489.32}}
