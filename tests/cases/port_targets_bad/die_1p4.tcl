# expect: FAIL outline die: die 1.400:1 west to east
set die [[flow_block] getDieArea]
[flow_block] setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {int(round([$die xMax] / 1.4))}]]
