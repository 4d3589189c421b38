Release 1.1 ECO, first runs
===========================

Runs ``eco-1`` to ``eco-5`` of the run table made the ECO of release 1.1
(``eco/repair.tcl`` and the ``eco-final`` target) on a copy of release-1's
final database, built in ``build/eco`` of a working tree on 2026-12-25. Each
started from the same database and its sign-off extraction. Release-1's
database of the clean rebuild used by the release run is identical to it
byte for byte (database, DEF, netlist, and the SPEF files but for their
``*DATE`` line).

What the ECO changes in pass 1, on release-1's extraction:

.. code-block:: text

   [INFO FLW-0111] pass 1 input: 3.3% of the slew limit and 68.7% of the capacitance limit free, setup 0.246 ns, hold 0.096 ns, 0 antenna nets.
   [INFO FLW-0114] pass 1: 50 input diodes.
   [INFO FLW-0121] pass 1: u_tipstore.u_tip_bank2.u_macro/A_DIN[43] at 0.096 ns of hold gets hold_delay_1_0.
   [INFO FLW-0121] pass 1: u_tipstore.u_tip_bank2.u_macro/A_DIN[12] at 0.098 ns of hold gets hold_delay_1_1.
   [INFO FLW-0118] pass 1: net _033186_ from _081670_ gets slew_buffer_1_0 (pin _081670_/Y 1.451/1.50 ns slow).
   [INFO FLW-0118] pass 1: net net18872 from place18872 gets slew_buffer_1_1 (pin u_tipstore.u_tip_bank0.u_macro/A_DIN[48] 0.537/0.60 ns slow).
   [INFO FLW-0118] pass 1: net _025811_ from _074155_ gets slew_buffer_1_2 (pin _074155_/Y 1.419/1.50 ns slow).
   [INFO FLW-0118] pass 1: net _033130_ from _081613_ gets slew_buffer_1_3 (pin _081613_/Y 1.361/1.50 ns slow).
   [INFO FLW-0118] pass 1: net net18990 from place18990 gets slew_buffer_1_4 (pin _068506_/A1 1.356/1.50 ns slow).
   [INFO FLW-0122] pass 1: 50 diodes, 5 slew buffers, 2 delay cells; 64 nets routed again.

Slew by a design limit
----------------------

``eco-1`` (four threads) found the pins inside the slew margin by setting a
design limit of 90% of the worst pin's limit and listing the violators. Pass
1 found the five nets above, but pass 2 listed 1,514 nets. Its worst pin by
the timer's ratio was an SRAM input, whose limit at the slow corner is
0.6 ns rather than the cells' 1.5 ns, so the design limit became 0.54 ns. The
run was stopped, and ``make`` removed its routed database on the interrupt
(``5_eco.odb`` is now precious). ``eco-2`` then buffered the worst pin's net
one at a time and stopped with ``FLW-0117`` after 20 buffers on
``_081670_/Y``: ``insert_buffer`` leaves the extracted parasitics on the
driver's net, so the same pin stayed the worst. The ECO now reads the timer's
list of the 400 pins with the least slew slack at each corner and buffers
every net with a pin under 10% of its own limit, all before the first
buffer goes in. A pin under the margin has less than 0.15 ns of slack at any
limit in the kit, and the list must reach past that.

Clock nets routed again
-----------------------

``eco-3`` (eight threads, the rip rounds of release 1.0's ECO) converged in
three passes: pass 2 gave one delay cell and one buffer, pass 3 found the
routes within every margin. Every router session marked about 80 spacings
between clock nets that the ECO had not touched and the supply rails on
Metal1, and each round routed those 40 clock nets again:

.. code-block:: text

   [INFO FLW-0047] ECO route: 93 markers, 2 antenna nets, 0 nets with pins and no wires.
   [INFO FLW-0045] ECO round 1: 93 markers name 46 nets, 44 of them lose their wires.
   [INFO FLW-0045] ECO round 3: 81 markers name 41 nets, 39 of them lose their wires.

Routing lane 3's clock nets again moved its capture clock 30 ps earlier, and
the worst setup path (``neg_gy[3]_reg`` to ``sum[9]_reg`` of lane 3) lost
2 ps. A ``make -n signoff RELEASE=1``, meant to print the recipe, ran it,
because the recipe calls ``$(MAKE)``. The command then judged release-1's
database under the release bars (SIGNOFF PASS) and eco-3's (SIGNOFF FAIL):

.. code-block:: text

   goals setup_slack_ns | 0.24421 (at least 0.246)
   record run | runs/signoff.csv has no row for nalanda_cpl_eco: run once with --record, and commit it

Every other check passed on eco-3's database, ``frozen`` and DRC among them.

The command's routing check was run alone on a copy of eco-3's database
after round 4, when the router's report held 89 markers. It found only the
6 shorts between ``_014824_`` and ``net21371`` on Metal1. The others were
spacings by the clock nets' non-default rule, which that check measures by
the LEF's rules (its note: "nets with a non-default rule were held to the
LEF's spacing, not to that rule's"). ``eco/held_markers.py`` therefore takes
a spacing marker out of the round's report when it names a clock net that
the ECO left alone and no net that the ECO changed. On eco-3's round-4
report it held 83 and kept the 6 shorts.

``eco-4`` kept only the ECO's own nets in the markers that remained, and
the shorts between ``scan_in[2]``, ``scan_in[3]`` and the older
``scan_in_3_buffered`` stayed from round to round, since the older net never
lost its wires. It was stopped in round 3. ``eco-5`` keeps every net that a
remaining marker names, the held clock nets aside.

The last run
------------

``eco-5`` is the ECO as it now stands, at eight threads (37 minutes for the
three passes, 07:39 to 08:16 UTC). Pass 1's five rounds ended after three:

.. code-block:: text

   held_markers.py: 93 router markers, 83 held on clock nets that the ECO left alone, 10 kept
   held_markers.py: 90 router markers, 83 held on clock nets that the ECO left alone, 7 kept
   held_markers.py: 83 router markers, 83 held on clock nets that the ECO left alone, 0 kept
   [INFO FLW-0111] pass 2 input: 11.5% of the slew limit and 68.7% of the capacitance limit free, setup 0.246 ns, hold 0.100 ns, 0 antenna nets.
   [INFO FLW-0121] pass 2: u_search.u_lane[2].u_core.neg_gx[2]_reg/D at 0.100 ns of hold gets hold_delay_2_0.
   [INFO FLW-0118] pass 2: net report_rd_data\[249\] from u_tipstore.tip_rd_data\[249\]_reg gets slew_buffer_2_0 (pin place18932/A 1.356/1.50 ns slow).
   [INFO FLW-0111] pass 3 input: 11.5% of the slew limit and 68.7% of the capacitance limit free, setup 0.246 ns, hold 0.103 ns, 0 antenna nets.
   [INFO FLW-0123] pass 3: the routes keep every margin, nothing changed.

The rounds' diodes on two SRAM input nets (7 in pass 1, 1 in pass 2) come
from ``repair_antennas`` in release 1.0's rounds. ``report_rd_data[249]``,
which the ECO did not change, came inside the slew margin through the
coupling of a rerouted neighbour and was buffered in pass 2.

The command's whole run on eco-5's database with ``--record`` (without the
release bars, so DRC ran all 862 rules) gave SIGNOFF PASS with 30 checks
passed and wrote the figures of ``nalanda_cpl_eco`` to ``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/slow_1p08V_125C | 0.24621 ns (at least 0), u_search.u_lane[3].u_core.neg_gy[3]_reg/Q to u_search.u_lane[3].u_core.sum[9]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.10306 ns (at least 0), u_search.u_solver.plane_neg_c[25]_reg/Q to u_search.u_lane[0].u_core.q_biased[11]_reg/SCD
   clocks port_skew/func/slow_1p08V_125C/core_clk | 0.28003 ns (at most 0.5), u_report.lift_level[2]_reg/CLK at 2.861, mean 2.581; 0 of 151 port registers over
   electrical slew/func/slow_1p08V_125C | 0 pins over; worst u_merge.u_merge_table.u_macro/A_ADDR[8] 0.5265 ns (at most 0.5952)
   frozen ports pins pin_order outline logic clock_tree placement | 0 changes each
   goals setup_slack_ns | 0.24621 (at least 0.246)
   goals hold_slack_ns | 0.10306 (at least 0.096)
   drc deck | ran 862 KLayout rules

The own checks passed on eco-5's database (scan shift, four-state, port
targets, power gating and the ECO's own check), and ``make handoff`` passed
on its views and refused release 1.0's by the antenna rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (eco-5)
   * - setup, slow (sign-off)
     - +0.24616 ns
     - +0.24621 ns
   * - hold, fast (sign-off)
     - +0.096137 ns
     - +0.10306 ns
   * - slew, least room by pin (own check)
     - 3.3%, ``_081700_/A1`` 1.451 of 1.5 ns
     - 10.0%, ``_075583_/A`` 1.3498 of 1.5 ns
   * - capacitance, least room by pin (own check)
     - 28.7%
     - 28.9%
   * - inputs with a diode
     - 0 of 50
     - 50 of 50, at most 23.9 um from the pin
   * - ``core_clk`` mean arrival at the port registers (sign-off)
     - 2.608 ns
     - 2.581 ns
   * - port skew, ``core_clk``, slow (sign-off)
     - 0.278 ns
     - 0.280 ns
   * - cells, cell area
     - 63,447, 923,807 um2
     - 63,514, 924,259 um2
   * - static IR drop, VDD / VSS
     - 0.129% / 0.131%
     - 0.129% / 0.131%
   * - power, workload, typical
     - 51.84 mW
     - 51.84 mW
   * - acceptance, 480 um west wires
     - refused: 31 of 50 input nets over ANTENNACUMAREARATIO 200
     - passes: nearest net at 2.5% of its limit

The frozen check counts 9 cells added (the buffers and delay cells; it takes
the diodes and fillers as no change) and 108 nets routed again. The command's
mutant sample caught 29 of 30 here, with one more proved equivalent
(survivor 17 of release-1), against 28 of 30 in release-1 and in the release
run of release 1.1, with the same RTL and bench. The duplicates tool finds one repeat in the change:
the collection of changed nets and the delay-cell insertion of
``eco/repair.tcl`` repeat lines of release 1.0's ``flow/nalanda_cpl/eco.tcl``,
which stays as it is so that release 1.0 rebuilds.

Not checked: the 83 held markers were not measured against the clock nets'
non-default rule by any other tool. Slew and hold are judged at both
corners, setup only at the slow one.
