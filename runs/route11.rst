Signed-off run from a clean checkout
====================================
Run ``route-11`` of the run table: ``make signoff NUM_THREADS=8 RECORD=1`` in a
clean clone of commit ``f79abfb``, one command from 10:32 to 14:22 UTC on
2026-12-24 (230 minutes). Its flow, RTL and constraints are those of
``d11e7e3``, which route-10 ran in pieces (see the run table); its database
came out the same as route-10's (63,427 cells, 923,584 um2, the same flow
slacks). Then ``make handoff`` ran in the same clone, brought forward to
``ac535c0``, which added that target and changed no stage's inputs, so no
stage ran again.

The run took longer than route-9's 127 minutes on another machine of the same
kind: detailed routing 2,655 s, the two ECO passes 88 minutes (seven reroute
rounds), DRC 3,076 s. The test command ran beside it at four threads for its
first 26 minutes.

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement antenna crossings coverage
         equiv parasitics electrical slack grid corners constrained clocks
         exceptions sdc power routing gatesim macros ir rtl mutants lvs drc goals
   N/A   rebuilt frozen lock levels faults record
   SIGNOFF PASS nalanda_cpl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   slack setup/func/slow_1p08V_125C | 0.24323 ns (at least 0), u_search.u_lane[3].u_core.neg_gy[3]_reg/Q to u_search.u_lane[3].u_core.sum[9]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.02055 ns (at least 0), u_labeler.stage3_label[1]_reg/Q to u_labeler.u_prev_row.u_macro/B_DIN[1]
   clocks port_skew/func/slow_1p08V_125C/core_clk | 0.27127 ns (at most 0.5), u_report.lift_level[2]_reg/CLK at 2.878, mean 2.607; 0 of 151 port registers over
   clocks slew/func/typ_1p20V_25C | 85.989 ps (at most 150)
   electrical slew/func/slow_1p08V_125C | 0 pins over; worst _065284_/A_N 1.467 ns (at most 1.5)
   electrical capacitance/func/slow_1p08V_125C | 0 pins over; worst u_tipstore.u_tip_bank3.u_macro/A_DOUT[3] 17.22 fF (at most 64)
   goals search_cycles_beyond_streaming | 1465 (at most 1476)
   ir drop/VDD | 0.12917 % (at most 3), 1.55 mV at clkbuf_sink_114
   ir drop/VSS | 0.12975 % (at most 3), 1.56 mV at clkbuf_sink_114
   power total | 51.84 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drc deck | ran 862 KLayout rules
   antenna nets | 0 nets break an antenna rule
   mutants: 28 of 30, 19 of 20 in control logic; survivors 7 and 17 (all), 94 (control)

TNS is 0 in both modes at every corner. The flow's own figures on the final
database were +0.231 ns setup (slow) and +0.021 ns hold (fast); the
sign-off's were +0.243 and +0.0206. DRC and LVS pass, with the SRAMs as the
kit's black boxes. Global routing ended with no overflow on any layer (Metal2 32.9%, Metal3
43.6% used); the router left 0 markers.
63,427 cells take 923,584 um2, 52.4% of the core with the macros (47.3% at the
floorplan). ``signoff.csv`` is this run's ``--record``.

Own checks
----------

.. code-block:: text

   scan_shift: PASS   8 chains on core_clk of 667 or 668 flops, 1 on ring_clk of 269
   four_state: PASS   every control output known in test and functional mode
   PASS utilisation: 47.3% at the floorplan against 47% +- 3%; 45.9% as synthesized, 52.4% routed
   PASS outline die: die 1.587:1 west to east; core 1.598:1
   PASS clock skew report input slow: 0.240 ns, limit 0.30 ns (largest of the eight group skews)
   PASS clock insertion report input slow: 2.939 ns, limit 3.0 ns (largest insertion)
   PASS pin sides: every pin on its edge, none south
   PASS pin order: west 31, east 77, north 28 pins as in flow/nalanda_cpl/pin_order.txt
   PASS pass-through latency: 6 cycles (7 flops) on every loop-free path of 42 east_* bits, limit 7

Every bad input of the own checks was refused (scan 2, four-state 2, port
targets 5).

Hand-off
--------

``make handoff`` took 143 s; ``scripts/handoff_check.py`` and
``scripts/handoff_read.tcl`` passed on its views, and the six bad inputs were
refused. Clock-to-output at the smallest load, from the views: east outputs
2.811 to 2.986 ns slow and 1.267 to 1.322 ns fast, report outputs 2.861 to
3.096 ns and 1.278 to 1.360 ns; ``scan_out[7]`` is the largest at 4.660 and
1.945 ns.

What is left
------------

- Thin margins: hold +0.021 ns at the fast corner (into the labeler's row
  SRAM), the search goal 1,465 cycles against 1,476, the report input's clock
  insertion 2.939 ns against 3.0 and one slew at 1.467 ns against 1.5.
- Three mutants survive. Survivor 7 holds tip bank 2's enable at 1, so the
  bank reads in cycles whose data nobody uses; survivor 17 inverts lane 0's
  test enable at lane 1's clock gate, which opens that gate in functional
  mode; survivor 94 loads the solver's ``dax`` in every cycle. The first two
  look to change only power; whether the third changes a result was not
  worked out. None has been proven to change nothing at the ports, and no
  test kills them yet.
