Release 1.0 run
===============
Run ``release-1`` of the run table: ``make signoff NUM_THREADS=8 RELEASE=1``
in a clean clone of commit ``a38c18b`` with the locked limits beside it, one
command from 22:55 UTC on 2026-12-24 to 01:31 on 2026-12-25 (156 minutes),
then ``make handoff NUM_THREADS=8`` in the same clone on its database (210 s).
The machine, of the same kind, was faster than route-11's: placement 231 s
against 748 s, detailed routing 1,384 s against 2,655 s.

A first attempt ran ``make signoff NUM_THREADS=8 RECORD=1 RELEASE=1`` in a
clean clone of ``6afb606``. Its flow ran to GDS (22:48 UTC after 20:33) and
its own checks passed, but the command stopped with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``, so
no sign-off ran in that command. ``a38c18b`` makes ``make`` refuse the two
settings together before the flow starts, and changes no stage's inputs. On
that first database the command was then run by hand with the release bars
(``signoff run signoff/nalanda_cpl.toml -j 6 --release``): SIGNOFF PASS, 30
checks passed, with the same figures as the release run below; the two runs'
final netlists are identical byte for byte.

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench antenna crossings placement equiv
         coverage grid parasitics electrical slack corners constrained clocks
         exceptions sdc power macros routing gatesim ir lvs drc rtl mutants
         goals record
   N/A   frozen rebuilt levels faults
   SIGNOFF PASS nalanda_cpl: 30 passed; not applicable: frozen, rebuilt, levels, faults

   slack setup/func/slow_1p08V_125C | 0.24616 ns (at least 0), u_search.u_lane[3].u_core.neg_gy[3]_reg/Q to u_search.u_lane[3].u_core.sum[9]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.096137 ns (at least 0), u_tipstore.u_tip_bank0.wdata[11]_reg/Q to u_tipstore.u_tip_bank2.u_macro/A_DIN[43]
   clocks port_skew/func/slow_1p08V_125C/core_clk | 0.27836 ns (at most 0.5), u_report.lift_level[2]_reg/CLK at 2.886, mean 2.608; 0 of 151 port registers over
   clocks slew/func/typ_1p20V_25C | 85.806 ps (at most 150), u_search.u_lane[3].u_core.neg_gy[4]_reg/CLK; 0 of 5610 pins over
   electrical slew/func/slow_1p08V_125C | 0 pins over; worst _081700_/A1 1.451 ns (at most 1.5)
   electrical capacitance/func/slow_1p08V_125C | 0 pins over; worst u_tipstore.u_tip_bank3.u_macro/A_DOUT[3] 20.01 fF (at most 64)
   goals search_cycles_beyond_streaming | 1465 (at most 1476)
   goals die_area_um2/min | 3.1379e+06 (at least 3.1379e+06)
   goals die_area_um2/max | 3.1379e+06 (at most 3.1379e+06)
   ir drop/VDD | 0.12942 % (at most 3), 1.55 mV at ANTENNA_246
   ir drop/VSS | 0.1305 % (at most 3), 1.57 mV at clkbuf_sink_114
   power total | 51.84 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drc deck | ran 590 KLayout rules
   antenna nets | 0 nets break an antenna rule
   mutants all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   mutants: survivors 7 and 17 (all), 94 (control)
   lock files | 0 of 1 locked files are missing or changed

The flow's own figures on the final database are +0.246 ns setup (slow) and
+0.096 ns hold (fast); the sign-off's are +0.24616 and +0.096137. Global
routing ended with no overflow on any layer (Metal2 32.9%, Metal3 43.6%
used); the router and the ECO's last round left 0 markers. 63,447 cells take
923,807 um2, 52.4% of the core with the macros. DRC under the release bars ran
590 rules of the kit's KLayout deck: the command leaves the kit's extra rules
out of a release of over 10,000 cells, and does not check density (route-11,
without the release bars, ran 862). The ``record`` check compared this run with
route-11's figures in ``runs/signoff.csv`` (25 of 25 within 2%). After it,
``signoff run --record`` in a run of its own on this database (SIGNOFF PASS,
29 passed) wrote this run's figures to that file: hold slack 0.020541 to 0.096137 ns,
setup slack 0.243231 to 0.246164 ns, cell area 923,584 to 923,807 um2, wire
length 3.59953e+06 to 3.59878e+06 um and power 51.838 to 51.844 mW; the
other figures are unchanged.

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11, sign-off
     - Cause
     - Release-1
   * - hold, fast corner
     - +0.02055 ns into ``u_labeler.u_prev_row.u_macro/B_DIN[1]``; the flow's
       ECO had repaired to 0.10 ns
     - ``repair_timing -hold`` estimates every net by placement, even where it
       changes nothing: on route-11's final database it read that input at
       +0.22 ns with the extracted parasitics loaded, against +0.021 ns by
       extraction alone. The stage that lost the margin was the ECO's hold
       repair, which judged the input by the estimate; the SRAM's hold arcs
       and the corner were as sign-off's, and the input already stood at
       +0.021 ns after routing.
     - the ECO now reads the extraction again after ``repair_timing -hold``
       and gives each endpoint still under 0.10 ns a delay cell. Pass 1:
       ``ECO: u_labeler.u_prev_row.u_macro/B_DIN[1] at 0.021 ns of hold gets
       hold_eco_1_0`` (five endpoints in all). Sign-off: that input +0.276 ns;
       worst +0.096137 ns into ``u_tipstore.u_tip_bank2.u_macro/A_DIN[43]``,
       the flow's +0.096
   * - slew, slow corner
     - ``_065284_/A_N`` 1.467 ns against 1.5
     - the second ECO pass resized a sink on ``report_rd_data[182]``, and its
       reroute took the net from 148.8 to 225.9 fF (``*D_NET *51522
       0.148762`` in that pass's input SPEF, ``0.225929`` in the final one),
       with no pass after it to judge the route
     - a third pass judges the second: its input read 5 pins over the limit
       (``ECO: 5 slew and capacitance violations, 0 antenna nets, -1% of the
       slew limit``), which it repaired. Sign-off: 0 pins over, worst
       ``_081700_/A1`` 1.451 ns against 1.5, 3.3% free against the repair's
       10%
   * - report input clock insertion
     - 2.939 ns against the own 3.0 ns
     - the group includes ``lift_level``, reached by one of the tree's slower
       branches; the reason it stands is in the specification
     - 2.947 ns (own port-target check)

Why the last slew stays above the repair margin: the net ``_033186_``,
driven by ``_081670_`` (``sg13g2_o21ai_1``, the kit's only size of that
cell), reads 80.7 fF of wire by extraction and 29.9 fF by the placement
estimate, so 1.45 ns at ``_081700_/A1`` extracted and 0.71 ns estimated. The
net is the same in the third pass's input SPEF and the final one (``*D_NET
*33187 0.0807676`` and ``0.0807258``), so the third pass saw it under the
margin but did not repair it. ``repair_design -slew_margin 10`` on the final
database with the extraction loaded reported 5 nets and changed none (0
resized, 0 buffers), and the pin kept 1.45 ns: the resizer judges the net by
its estimate, as ``repair_timing -hold`` does. The fix would be the one that
hold got, a buffer from the ECO itself on each net still under the margin by
extraction; it is not made. The ECO passes also leave slews for the next
pass: each pass's reroute put pins over the limit again (pass 2's input 25
slew and capacitance violations at -9%, pass 3's 5 at -1%), and the third
pass's own routes are judged only by the sign-off.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - Pass input
     - Setup, slow
     - Hold, fast
     - Slew and capacitance
     - Repairs
     - Reroute
   * - routed database
     - -0.226 ns
     - -0.329 ns
     - 120 violations, -13% of the slew limit free
     - 55 resized, 12 buffers; 11 hold buffers; 5 delay cells on
       extracted hold under 0.10 ns
     - 408 nets, 5 rounds, 0 markers; antenna diodes, 1 antenna net left
   * - pass 1's result
     - +0.231 ns
     - +0.082 ns
     - 25 violations, -9%; 1 antenna net
     - 14 resized, 6 buffers; 6 hold buffers
     - 90 nets, 5 rounds, 0 markers, 0 antenna nets
   * - pass 2's result
     - +0.235 ns
     - +0.096 ns
     - 5 violations, -1%
     - 4 resized; 3 hold buffers
     - 28 nets, 5 rounds, 0 markers, 0 antenna nets
   * - final database
     - +0.246 ns
     - +0.096 ns
     - 0 over the limit by sign-off, 3.3% free
     - 
     - 

Own checks
----------

.. code-block:: text

   scan_shift: PASS   8 chains on core_clk of 667 or 668 flops, 1 on ring_clk of 269
   four_state: PASS   every control output known in test and functional mode
   PASS utilisation: 47.3% at the floorplan against 47% +- 3%; 45.9% as synthesized, 52.4% routed
   PASS outline die: die 1.587:1 west to east, target 1.6:1 +- 0.02
   PASS outline core: core 1.598:1 west to east, target 1.6:1 +- 0.02
   PASS clock skew report input slow: 0.249 ns from u_report.rpt_data[24]_reg to u_report.lift_level[2]_reg, limit 0.30 ns
   PASS clock insertion report input slow: 2.947 ns at u_report.lift_level[2]_reg, limit 3.0 ns
   PASS clock insertion report input fast: 1.392 ns at u_report.lift_level[2]_reg, limit 3.0 ns
   PASS pin sides: every pin on its edge, none south
   PASS pin order: west 31, east 77, north 28 pins as in flow/nalanda_cpl/pin_order.txt
   PASS pass-through latency: 6 cycles (7 flops) on every loop-free path of 42 east_* bits, limit 7
   PASS power gating: 5 runs, 5 passed

Every bad input of the own checks was refused (scan 2, four-state 2, port
targets 5, power gating 3).

Hand-off
--------

``make handoff`` wrote the views to ``build/handoff/``, and
``scripts/handoff_check.py``, ``scripts/handoff_read.tcl`` and
``scripts/handoff_accept.tcl`` passed on them; the 13 bad inputs were refused.

.. code-block:: text

   PASS handoff: 0 failed
   PASS handoff read: the abstract (136 signal pins, VDD, VSS) and the four Liberty views read without a warning
   PASS accept pins: 136 top pins, each facing its block pin on the edge that pin_order.txt names
   PASS accept supplies: 59 of 59 TopMetal1 supply stripes joined from TopMetal2
   PASS accept drc: 0 markers after detailed route
   PASS accept routes: 136 signal nets routed on Metal2 to Metal5
   PASS accept antennas: 50 nets into block inputs, the largest metal ratio 147.6 against 200; the least room for top metal is 9.61 um2 at west_height[3]
   PASS accept timing func slow slack: setup 1.101 ns, hold 0.604 ns
   PASS accept timing func fast slack: setup 2.938 ns, hold 0.185 ns
   PASS accept timing shift slow slack: setup 19.072 ns, hold 0.604 ns
   PASS accept timing shift fast slack: setup 22.036 ns, hold 0.185 ns

The SHA-256 of each view is in the README's release section.

What is left
------------

- Thin margins: hold +0.096 ns at the fast corner, a slew of 1.451 ns against
  1.5 (3.3% free, against the flow's 10%), the search goal 1,465 cycles
  against 1,476, and the report input's clock insertion 2.947 ns against
  3.0.
- The command's mutant sample still counts survivors 7, 17 and 94; the own
  power-gating check fails on each of them.
