Eight-lane derivative: first full pass
======================================

Run l8-pass1 of the run table: the derivative (``LANES`` = 8,
``design_l8.json``) from synthesis to GDS in ``build/l8`` by ``make
l8-final`` at 12 threads, at commit ``30f3313`` (stage inputs unchanged
since), from 17:25 to 18:46 UTC on 2026-12-25; then one whole ``signoff run
signoff/nalanda_cpl_l8.toml -j 12 --record``, ``make l8-own-checks`` and
``make l8-handoff`` on its final database. Slack figures are ns; the flow's
own figures use the flow SDC (``scan_en`` and ``test_mode`` free), scan
flops, clock gates, 5% derates and 0.26 ns setup uncertainty.

What changed since the trial
----------------------------

The trial (``l8_trial.rst``) placed the lanes without regions, and the
placer put lanes 1 and 3 in channel 0 and lanes 0 and 2 in channel 1.
Scratch placements from the same floorplan, with release 1.x's optional lane
regions (``place_lane_regions``), showed why those regions had failed:

- a region whose edges lie between rows stops the detailed placer (signal 11
  in its group placement), with the region inclusive (in the trial's
  session) or exclusive;
- with the edges on rows, the legalizer keeps every cell outside a group out
  of the region, and the channels stack under the banks with no other rows
  beside them, so it left 265 cells unplaced (DPL-0036): the bank's read
  captures, placed beside the bank's pins, and repair buffers;
- with a band of four rows under each bank for those cells, placement passed,
  but the clock tree stage's legalizer could not place its buffers, which join
  no group (DPL-0036 again).

So each channel is now a band of four rows under the bank and a lane region
below it, sized from the pair alone (``floorplan_channels.txt``), and
``flow/nalanda_cpl_l8/place.tcl`` takes the regions out of the database once
the placement is saved. The ECO stage's slew buffer goes beside the driver
where the driver's pin is inside the margin and beside the loads where only
they are (a buffer at the driver had left tip bank 3's ``A_DIN[3]`` at 0.694
ns against 0.6 in the earlier ECO attempts).

.. code-block:: text

   bank   lanes     lanes um2   captures       tree      grown     band     rows     width  density
   0      0,1           83814       4064      10555      96387        4       27   1452.96    65.0%
   1      2,3           83814       4064      10555      96387        4       27   1452.96    65.0%
   2      4,5           83814       4064      10555      96387        4       27   1452.96    65.0%
   3      6,7           83814       4064      10555      96387        4       32   1225.92    65.0%

Placement and clock tree
------------------------

.. code-block:: text

   3_place  slow: setup WNS 0.039 TNS 0.00, hold WNS -0.333 TNS -14.77
            fast: setup WNS 2.722 TNS 0.00, hold WNS -0.142 TNS -6.30
            u_stats.recent_record[49]_reg/D (sg13g2_sdfrbpq_1)    8.08    8.04    0.04 (MET)
   4_cts    slow: setup WNS 0.165 TNS 0.00, hold WNS 0.191 TNS 0.00
            fast: setup WNS 2.534 TNS 0.00, hold WNS 0.101 TNS 0.00

Placed slow setup is +0.039 ns (the trial's +0.964 without regions), within
the 5% bound of -0.43 ns; the worst path ends in the statistics unit, and the
next is +0.28 ns. ``scripts/check_floorplan.tcl`` (``make
l8-floorplan-checks``) passed at every stage; each lane region's density,
counting every cell inside it:

.. code-block:: text

   stage        lanes 0,1   lanes 2,3   lanes 4,5   lanes 6,7   lane flops inside
   3_place        58.8%       55.4%       55.4%       54.2%       354 of 354 each
   4_cts          63.0%       59.3%       60.0%       58.5%       354 of 354 each
   6_final        63.8%       60.4%       61.0%       59.0%       354 of 354 each

Utilization: 47.0% at the floorplan, 48.5% placed, 51.3% after the tree,
51.7% routed. The placement picture shows the lane flops in colour (0 red,
1 orange, 2 yellow, 3 green, 4 cyan, 5 blue, 6 purple, 7 pink) and the lane
regions outlined:

.. image:: l8_pass1_place.png

Routing and ECO
---------------

Global route: no overflow (Metal2 34.2%, Metal3 43.8%, Metal4 6.6%, Metal5
12.0%); setup -0.969 ns before repair, -0.028 ns (TNS -0.16) after repair
and antenna repair (228 nets, then none), fast hold +0.100 ns. Detailed
route: 1,312 s, 0 violations, 0 antenna nets.

The ECO stage ran three passes (``flow/nalanda_cpl_l8/eco.tcl``), each on
the previous one's routed database and its own extraction:

.. code-block:: text

   pass  input slow setup  input fast hold  slew/cap   diodes  slew buffers  hold cells  nets routed
   1     +0.056            -0.011           51         50      38            3 (+48)     351
   2     +0.220            +0.087            2          0       6            0 (+1)       28
   3     +0.215            +0.101           12          0       3            0            13

Rounds: pass 1 took all five, with 34 and 6 antenna diodes, and ended with 3
router markers that the rounds route, which pass 2's first round cleared;
pass 2 took three, with 5 diodes, and pass 3 one. Passes 2 and 3 ended with
no such marker (134 spacings between clock nets that the ECO left alone and
the rails are held, as in release 1.1), no antenna net and no unrouted net;
after each diode round the router marked 3 spacings, which the next round
cleared. Pass 3's
changes, among them the buffers that its ``repair_design`` added for fanout,
are judged only by the sign-off. Final stage: 79,906 cells (1,101,510 um2)
and 168,467 fillers, slow setup +0.214 ns, fast hold +0.101 ns by the flow's
extraction, total power 0.244 W (flow's estimate). Stage times: synthesis
47 s, floorplan 10 s, placement 228 s, clock tree 51 s, global route 308 s,
detailed route 1,312 s, ECO 2,730 s, final 103 s.

.. image:: l8_pass1_layout.png

Sign-off
--------

``signoff run signoff/nalanda_cpl_l8.toml -j 12 --out
build/signoff/nalanda_cpl_l8 --record`` on the final database, from 18:51 to
19:28 UTC, both modes at the three corners, with the lock compared (DRC took
2,240 s of it). It wrote the derivative's 22 figures to ``runs/signoff.csv``
(rows ``nalanda_cpl_l8``). ``tb/pending`` was empty during the run.

.. code-block:: text

   SIGNOFF FAIL nalanda_cpl_l8 (not signed off): 27 passed; failed: clocks, electrical;
     not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/slow_1p08V_125C | 0.16602 ns (at least 0), rpt_ready to u_report.tip_level[1]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.1084 ns (at least 0), u_stats.recent_record[10]_reg/Q to u_stats.older_record[10]_reg/SCD
   clocks port_skew/func/slow_1p08V_125C/core_clk | 0.66392 ns (at most 0.5), u_report.tip_level[1]_reg/CLK at 3.314, mean 2.65; 2 of 151 port registers over
   clocks slew/func/typ_1p20V_25C | 44.698 ps (at most 150), u_search.u_lane[5].u_core.neg_gy[6]_reg/CLK; 0 of 6355 pins over
   electrical slew/func/slow_1p08V_125C | 9 pins over; worst ANTENNA_209/A 2.558 ns (at most 1.5), u_search.u_lane[1].u_core.neg_c[8]_reg/D 2.558 ns (at most 1.5)
   electrical slew/func/typ_1p20V_25C | 4 pins over; worst ANTENNA_209/A 1.516 ns (at most 1.5)
   electrical capacitance/func/slow_1p08V_125C | 1 pins over; worst fanout25525/X 401.9 fF (at most 300)
   electrical capacitance/func/fast_1p32V_m40C | 1 pins over; worst fanout25525/X 320.2 fF (at most 300)
   size cells | 63269 cells (at most 96000), buffers and ties aside; 64000 planned
   goals bench_search_cycles | 2489 (at most 2500)
   drc deck | ran 862 KLayout rules
   routing rules | 0 violations
   antenna nets | 0 nets break an antenna rule
   mutants all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   coverage lines | 98.543 % (at least 90), 1623 of 1647 covered

The shift mode repeats the func mode's slew and capacitance misses; its port
skew bar is 1.2 ns. Every other check passed: lock, design, size, bench,
placement, structure, antenna, crossings, coverage, equiv, grid, parasitics,
slack (39 items), corners, constrained, exceptions, sdc, macros, gatesim,
power (53.1 mW on the workload), routing, mutants (survivors 7, 30 and 94),
ir, rtl, lvs (the SRAMs as black boxes), drc (density not checked) and goals
(9 items). Hold is +0.108 ns and setup +0.166 ns by the command's extraction.

Causes, read from the database:

- ``ANTENNA_209`` is a diode that an ECO round put on the net into
  ``u_search.u_lane[1].u_core.neg_c[8]_reg/D``; that net and ``fanout25525``,
  a buffer that the third pass's ``repair_design`` added for fanout by its
  placement estimate, were routed in the third pass, whose routes no pass
  judged. The flow's ECO loop runs a fixed three passes, where release 1.1's
  repeats until a pass changes nothing.
- ``u_report.tip_level[1]_reg`` sits in the band under tip bank 3 (x 2036,
  y 692 um). Its leaf buffer's parent stands at y 907 um in channel 2, north
  across the bank, and the branch comes back south, so the register's clock
  arrives 0.66 ns after the mean of the port registers.

Own checks
----------

``make l8-own-checks`` on the final database (18:51 to 19:01 UTC, beside
the sign-off). Every bad input was refused as it must be.

.. code-block:: text

   PASS rtl freeze: 22 files of design_l8.json as frozen in flow/nalanda_cpl_l8/rtl_freeze.sha256
   scan_shift: PASS                           (8 chains of 760 or 761 flops on core_clk, 269 on ring_clk)
   four_state: PASS
   PASS utilisation: 47.0% at the floorplan against 47% +- 3%; 45.7% as synthesized, 51.7% routed
   PASS outline die: die 1.590:1 west to east, target 1.6:1 +- 0.02
   PASS clock skew west inputs slow: 0.109 ns ... limit 0.30 ns
   PASS clock insertion east outputs slow: 2.801 ns ... limit 3.0 ns
   FAIL clock insertion report outputs slow: 3.003 ns at u_report.rpt_data[14]_reg, limit 3.0 ns
   FAIL clock skew report input slow: 0.578 ns from u_report.out_tip[4]_reg to u_report.tip_level[1]_reg, limit 0.30 ns
   FAIL clock insertion report input slow: 3.364 ns at u_report.tip_level[1]_reg, limit 3.0 ns
   FAIL clock skew report input fast: 0.406 ns from u_report.out_tip[4]_reg to u_report.tip_level[1]_reg, limit 0.30 ns
   PASS pin order: west 31, east 77, north 28 pins as in flow/nalanda_cpl_l8/pin_order.txt
   PASS pass-through latency: 6 cycles (7 flops) on every loop-free path of 42 east_* bits, limit 7
   PASS power gating: 5 runs, 5 passed
   PASS extra case extreme_sum_parity (design_l8.json, /work/main/rtl)
   check_floorplan: 2_floorplan, 3_place, 4_cts and 6_final hold to the floorplan and scan targets
   PASS diodes: 50 inputs, each with a diode, the farthest 30.1 um from its pin
   FAIL max_slew: 9 pins inside the 10% margin, first ANTENNA_209/A
   FAIL max_capacitance: 2 pins inside the 10% margin, first fanout25525/X

``make l8-handoff`` (19:15 to 19:18 UTC) wrote the derivative's views to
``build/l8_handoff`` one corner to a session; all 67 checks passed, among them
the views against one another, the Liberty corners, a diode's diffusion on
every input of the abstract, and the acceptance top with 480 um west wires
(nearest input net ``west_height[25]`` at 2.6% of the kit's cumulative
diffusion ratio; setup +0.840 and hold +0.623 ns slow, hold +0.197 ns fast in
the top's timing).

What failed or went unchecked
-----------------------------

Every miss stands in ``tb/pending`` with its figure: the command's
``electrical`` slew and capacitance items and ``clocks`` port skew at the slow
corner, and the own checks' report-port skew and insertion and
``eco_check.tcl``'s slew and capacitance margins. A run of the command's
``clocks`` and ``electrical`` checks with those rows (``--only
clocks,electrical``) gave OPEN for both: every failing item is listed.

Not checked, or checked only in part:

- DRC ran the kit's deck without density, with the SRAMs as black boxes; LVS
  compares with the SRAMs as black boxes. The block carries no fill.
- The command's mutant sample still counts 30 as a survivor; the own check
  ``extra-cases`` kills it but cannot join the command's bench (at most
  twelve runs).
- Release 1.x was not signed off again in this session. Its stage inputs
  are those of its release commit: ``make final NUM_THREADS=8`` and ``make
  eco-final`` at ``22f6a23`` rebuilt release 1.0's database and release
  1.1's ECO from an empty build folder (19:21 to 21:50 UTC), each stage's
  stamp equalled the one that ``b42eb14``'s Makefile computes on the same
  files, and ``make handoff-views`` gave all 16 sums of release 1.1's views
  in the README and 13 of release 1.0's 16 (its GDS and SPEF carry their
  write time).
- This pass was not repeated, so it is not shown that its figures repeat. A
  run at 12 threads without regions, stopped in its ECO when the regions came
  in, gave the trial's figures again up to detailed route (+0.964 ns placed,
  0.000 ns at global route, 0 router violations).
