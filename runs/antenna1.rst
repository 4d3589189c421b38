Diodes at the SRAM inputs: the derivative and release 1.0's flow rebuilt
========================================================================

Run antenna-1 of the run table: the derivative and release 1.0's flow built
from an empty build folder on a replaced machine, with a diode beside every
SRAM input from the global-route stage on (``flow/macro_diodes.tcl``), and
their final GDS judged by ``scripts/antenna_strict.py``. Stage inputs: the
derivative's those of commit ``004a9d9``, release 1.0's those of ``fa304b0``
(its ECO without the resizer's pin swaps). ``make l8-final`` ran at 12
threads and ``make final NUM_THREADS=8`` beside it, on 2026-12-27 (UTC).
Slack figures are ns; the flow's own figures use the flow SDC (``scan_en``
and ``test_mode`` free), scan flops, clock gates, 5% derates and 0.26 ns
setup uncertainty.

Why
---

Release 1.x's GDS and the derivative's, as built at commit ``c7de389``, break
the kit's cumulative antenna rule at SRAM address inputs, measured on the GDS
with the SRAMs' own wires and gates and with a diffusion counted only from
the metal that joins it: ``u_labeler.u_prev_row.u_macro/B_ADDR[8]`` 229 and
``B_ADDR[4]`` 224 on Metal2 in release 1.0's and release 1.1's,
``B_ADDR[5]`` 237 in the derivative's, against 200. Those figures were not
measured by a run of this project. The command's ``antenna`` and ``drc``
checks passed all three GDS, and the flow's ``check_antennas`` found no net.

The SRAM LEFs give each input its own wire as partial metal area: a
``B_ADDR`` input of the 2P macros has 13.2691 um2 of Metal2 on a gate of
0.20085 um2 (``ANTENNAMAXAREACAR 66.97``), a third of the limit before any
route reaches the pin. ``check_antennas`` leaves it out. The kit's
``antenna.drc`` sets one flag for each net that has any diffusion, on
whatever layer it joins, and judges every layer's cumulative ratio against
the with-diode limit; a Metal2 route into the pin whose driver joins only
through Metal3 is then passed at Metal2.

Flow change
-----------

At the start of the global-route stage, on the clock-tree database,
``flow/macro_diodes.tcl`` gives each SRAM input without a diode within
50 um an ``sg13g2_antennanp``. The diodes of one macro edge are taken in
the order of their pins and each is put on the first free site, within 3 um
of its pin's x, in the rows just past the 20 um halo, up to four rows out;
they stay there (FIRM) while ``detailed_placement`` moves the cells under
them. After the repair rounds the stage does it again for inputs that a
repair split from their diode, keeping the diodes that stand.

On release 1.0's clock-tree database, first in a scratch session:

.. code-block:: text

   diodes counted with drivers and ties, legalizer free  746 diodes, farthest protector 60.1 um, 217 beyond 40 um
   one diode for each input, put on sites              2,104 diodes, farthest 30.6 um; other cells moved 20.5 um at most

The first version counted a tie cell or driver within reach as protection;
the legalizer then moved those ties away from the pins, so only diodes count.

Two attempts stopped and were built again from global route:

- The second call named a new diode after its pin, and tip bank 0's
  ``A_BM[14]``, split from its diode by a hold buffer, already had one
  (``FLW-0130``); new names now take a number.
- The second call put its 121 diodes on sites that older diodes held, and
  the legalizer pushed those up to 80.6 um from their pins (51 beyond
  50 um); the older diodes now stay FIRM and new ones take free sites.

Release 1.0's ECO then crashed in its second pass, in ``repair_timing
-setup`` (signal 11 in ``rsz::SwapPinsMove::swapPins``), after pass 1 had
left 22 antenna nets, 24 slew and capacitance violations and -0.025 ns at
``u_search.u_reduce.part_valid_reg/D``. ``fa304b0`` repairs setup in that
ECO with ``-skip_pin_swap``, and the ECO ran again from its first pass.

The check
---------

``scripts/antenna_strict.py`` writes a run-time copy of the kit's
``antenna.drc`` with three edits (no per-net diode flag; each layer's ratio
reads the diffusion joined up to that layer; a ratio is 0 where that
diffusion is over 0.16 um2), runs it with KLayout on the GDS, reads the
report and fails on any marker. ``make antenna-strict-cases`` writes three
small layouts from the kit's cells and must see it fail twice and pass once:

.. code-block:: text

   no_diode.gds      FAIL antenna_strict: 12 markers: 2 Ant.b_Metal2 (worst ratio 416.9), ... 2 Ant.b_TopMetal2 (worst ratio 416.9)
   diode_metal3.gds  FAIL antenna_strict: 12 markers: 2 Ant.b_Metal2 (worst ratio 416.9), ...
   diode_metal2.gds  PASS antenna_strict: no marker

A first version wrote its report path relative to the layout's folder, so
KLayout wrote no report and exited 0; the script failed that run ("klayout
wrote no report") and now passes absolute paths.

Derivative
----------

Synthesis, floorplan, placement and clock tree repeated l8-pass1's and
l8-repeat's figures (15:16 to 15:27 UTC; ``4_cts`` slow setup +0.165,
fast hold +0.101). From global route on:

.. code-block:: text

   global route        2,104 diodes (farthest 30.6 um), then 66 after the repair rounds (farthest 49.9 um)
                       no overflow: Metal2 34.29%, Metal3 43.56%, Metal4 6.75%, Metal5 12.39%
                       slow setup -1.016 before repair, -0.003 after; fast hold +0.101
   detailed route      16:09 to 17:06, 0 violations; antenna repair 72 then 2 diodes, 0 nets left
   ECO                 17:06 to 18:34, three passes
     pass 1            23 slew/cap pins, 50 input diodes, 36 slew buffers, 3 hold cells, 330 nets routed again
     pass 2            2 slew/cap pins, 18 nets routed again
     pass 3            nothing to repair (14% of the slew limit free), 2 nets routed again
   final               82,156 cells (1,114,375 um2), 2,170 of them SRAM-input diodes
                       flow: slow setup +0.236, fast hold +0.101 (l8-repeat +0.194, +0.104)

Every ECO round ended with 140 router markers, the spacings between clock
nets and rails that the rounds hold (``eco/held_markers.py``). Pass 1 put a
delay cell on ``u_stats.u_stats_hi.u_macro/A_ADDR[0]`` and slew buffers
beside tip bank 3's ``A_WEN``, ``A_DIN[37]`` and ``A_ADDR[2]``; each of
those pins is then driven from beside it, and its diode stays on the other
side of the new cell.

``make l8-antenna-strict`` (``ANTENNA_THREADS=2``, 18:50 to 19:10 UTC) on
``build/l8/6_final.gds``:

.. code-block:: text

   FAIL antenna_strict: 20 markers: 2 Ant.b_Metal2 (worst ratio 200.6), 2 Ant.b_Metal3 (worst ratio 200.6),
        4 Ant.b_Metal4 (worst ratio 200.6), 4 Ant.b_Metal5 (worst ratio 200.6), 4 Ant.b_TopMetal1 (worst ratio 200.6),
        4 Ant.b_TopMetal2 (worst ratio 200.6)
     Ant.b_Metal2 gate at (206.12, 1016.02) um: ratio 200.6
     Ant.b_Metal4 gate at (2083.70, 677.58) um: ratio 200.1

No marker lies inside an SRAM. The markers are two gates each of two cell
inputs, found in the database by their location:

.. code-block:: text

   gate at      cell input                                         net                          strict   check_antennas
   206, 1015    hold24418/A (delay cell)                           stage3_index[7]              200.6    196.74 (Metal2)
   2083, 678    u_search.u_lane[7].u_core.neg_c[22]_reg/D          net_slew_buffer_1_3025615    200.1    199.18 (Metal4)

``check_antennas`` reads both under 200, so the flow repaired neither; the
GDS reads about 2% more. They stand as a miss in ``tb/pending``.

``signoff run signoff/nalanda_cpl_l8.toml -j 3 --out
build/signoff/nalanda_cpl_l8 --record`` at commit ``004a9d9`` (18:49 to
20:35 UTC, beside the other runs; DRC 6,218 s):

.. code-block:: text

   PASS  lock design size structure antenna placement crossings grid electrical parasitics slack
         corners power equiv bench coverage lvs routing macros constrained exceptions sdc ir drc
         gatesim rtl mutants goals
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.68275 ns (at most 0.5),
              u_report.tip_level[1]_reg/CLK at 3.335, mean 2.652; 2 of 151 port registers over
   N/A   frozen rebuilt levels faults record (22 figures written to runs/signoff.csv)
   SIGNOFF OPEN nalanda_cpl_l8 (not signed off): 28 passed; open: clocks

   report.json figures: setup_slack_ns 0.312948, hold_slack_ns 0.105257, die_area_um2 3527186.3424,
   placed_cells 82156, logic_cells 63269, cell_area_um2 1114375.4496, mutants 93.3% (all), 95% (control)

``make l8-own-checks L8_THREADS=3 PORT_THREADS=2 ANTENNA_THREADS=2``: the
RTL freeze, pass-through latency, power gating, extra cases and the
floorplan check at four stages passed (lanes 0 and 1: 353 of 354 lane flops
in their region after routing, channel densities 59.8% to 63.9%);
``eco_check.tcl`` passed (a diode within 30.4 um of each of the 50 inputs,
11.4% of the slew limit and 30.0% of the capacitance limit free). The port
targets missed the report input's skew (0.591 ns slow, 0.413 ns fast, against
0.30) and insertion (3.386 ns against 3.0) and, new in this run, the report
outputs' insertion (3.047 ns against 3.0); the strict antenna check ran again
with the result above. ``tb/pending`` holds each miss.

Release 1.0's flow
------------------

Synthesis to the clock tree: ``4_cts`` slow setup +0.118, fast hold +0.098.
Global route put 2,104 diodes (farthest 30.6 um) and 121 after the repair
rounds (farthest 49.9 um), with no overflow; after repair, slow setup
-0.009 and fast hold -0.361 at ``u_search.u_reduce.low_group[3]_reg/SCD``,
whose capture clock arrives 0.93 ns after its launch from lane 3's gated
clock (global route's estimate; the ECO repairs hold by extraction). Detailed
routing ended with 0 violations and its antenna rounds with 0 nets.

The route-stage layout was judged before the ECO: a scratch session wrote
``5_route.odb``'s DEF, ``flow/gds.py`` streamed it, and
``scripts/antenna_strict.py`` (2 threads, about 15 minutes) passed it:

.. code-block:: text

   antenna_strict: .../scratch/early/6_final.gds, top nalanda_cpl: 31 rules, 0 markers
   PASS antenna_strict: no marker

That layout is not a deliverable: it is the route stage's, before the ECO.

The ECO did not finish. Its first run crashed in pass 2 (above). The second,
with ``-skip_pin_swap``, repaired 80 slew and capacitance pins and 3 hold
endpoints in pass 1 (one of them ``u_labeler.u_prev_row.u_macro/B_DIN[1]``
at +0.004 ns) and routed 433 nets again: 276 markers and 24 antenna nets,
then after round 1 0 markers and 28 antenna nets. Round 2's
``repair_antennas`` put 62 diodes and then stopped at 18:54 UTC:

.. code-block:: text

   [ERROR GRT-0183] Net report_rd_data\[179\]: heap underflow during 3D maze routing.
   Error: eco_guides.tcl, 103 GRT-0183

So ``make final`` for release 1.0's flow fails at this commit, release 1.1's
ECO (which starts from that final database) was not built, and neither has a
final GDS, a strict antenna figure or a sign-off from this run. The cause of
the global router's error was not looked for.
