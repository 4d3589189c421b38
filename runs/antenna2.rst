Diodes at the SRAM inputs: release 1.0's flow and release 1.1's ECO built
=========================================================================

Run antenna-2 of the run table: release 1.0's flow and release 1.1's ECO on
it, built with a diode beside every SRAM input from the global-route stage
on (``flow/macro_diodes.tcl``), their final GDS judged by
``scripts/antenna_strict.py`` and by the command. The build folder was run
antenna-1's: the stages up to detailed routing were up to date by content
(stage inputs of ``fa304b0``, unchanged at ``10f6cae``), so ``make final
NUM_THREADS=8`` at ``10f6cae`` ran release 1.0's ECO and final stages from
``5_route.odb``, whose figures run antenna-1 records. Release 1.1's ECO ran at
``131f2fa`` (``make eco-final``, 8 threads). All times are UTC, 2026-12-27
and 2026-12-28. Slack figures are ns; the flow's own figures use the flow
SDC (``scan_en`` and ``test_mode`` free), 5% derates and 0.26 ns setup
uncertainty.

Release 1.0's ECO: the global router's error
--------------------------------------------

Run antenna-1's ECO stopped in pass 1, round 2: ``repair_antennas`` on the
routed database found 28 nets, put 62 diodes, and its own reroute of their
nets stopped at ``GRT-0183`` (heap underflow during 3D maze routing on
``report_rd_data[179]``). A copy of that round's input, run again
(``ECO_RIP=2``, 4 threads, 2026-12-27 21:20):

.. code-block:: text

   as it was                         Inserted 62 diodes.  [ERROR GRT-0183] Net report_rd_data\[179\]: heap underflow ...
   layers and adjustments set first  Inserted 62 diodes.  Found 3 antenna violations.  Inserted 3 jumpers for 3 nets.
                                     Found 0 antenna violations.  ECO round 2: 62 diodes; their nets are routed again.

The rip round had called ``repair_antennas`` before ``set_routing_layers``
and the layer adjustments, so the repair's global route of its diodes' nets
ran on the default layers. ``flow/nalanda_cpl/eco_guides.tcl`` now sets them
first (``10f6cae``). The derivative's copy of that script and its
``eco.tcl`` call the repair in the same order; they were left as they are,
since the derivative's build passed and a change would rebuild it.

Release 1.0's ECO and final stage
---------------------------------

``make final NUM_THREADS=8``, 21:20 to 00:10. Each pass extracts, repairs by
the placement estimate, routes the changed nets, then takes up to five rounds
that route again the nets that the router's markers name or that break the
antenna rule:

.. code-block:: text

   pass 1 input   80 slew and capacitance pins (-23% of the slew limit free), setup and hold repaired; 433 nets routed
     route        276 markers, 24 antenna nets
     rounds       145 nets -> 0 markers, 28 antenna nets; 62 diodes -> 115 markers, 2; 56 nets -> 0, 2;
                  3 diodes -> 86, 0; 40 nets -> 0 markers, 0 antenna nets
   pass 2 input   19 pins (-17%), slow setup -0.020; 107 nets routed -> 134 markers, 10 antenna nets
     rounds       58 nets; 28 diodes; 40 nets; 2 diodes; 35 nets -> 0 markers, 0 antenna nets
   pass 3 input   5 pins (-8%); 42 nets routed -> 79 markers, 3 antenna nets
     rounds       39 nets; 8 diodes; 34 nets -> 0 markers, 0 antenna nets
   final          65,639 cells (934,772 um2), 137,750 fillers, utilisation 52.8%, 0 router markers
                  flow: slow setup +0.149, fast hold +0.101

The ECO's diodes are 103 more (62 + 3 + 28 + 2 + 8), beside the 2,225 at
the SRAM inputs (2,104 and 121, run antenna-1).

Release 1.0's sign-off
----------------------

``signoff run signoff/nalanda_cpl.toml -j 4 --out build/signoff/nalanda_cpl
--record`` at ``10f6cae`` (00:10 to 01:17, beside release 1.1's ECO):

.. code-block:: text

   PASS  lock design size structure crossings equiv antenna bench grid coverage parasitics slack corners
         routing constrained clocks exceptions sdc lvs power placement ir macros gatesim rtl drc mutants goals
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tipstore.u_tip_bank2.u_macro/A_BM[31] 0.7776 ns (at most 0.5952)
         fail slew/func/typ_1p20V_25C:  ... 0.56 ns (at most 0.476)
         fail slew/func/fast_1p32V_m40C: ... 0.4329 ns (at most 0.38)
         (the same three in mode shift)
   N/A   rebuilt frozen levels faults record (23 figures written to runs/signoff.csv)
   SIGNOFF FAIL nalanda_cpl (not signed off): 28 passed; failed: electrical

   drc: ran 862 KLayout rules; density not checked
   mutants: 93.3% (all), 95% (control); survivors 7, 17, 94
   report.json figures: setup_slack_ns 0.148895, hold_slack_ns 0.101075, cell_area_um2 934772,
   placed_cells 65639, wire_length_um 3.63018e+06, power_mw 51.8291, search_cycles_beyond_streaming 1465

The pin's net, ``net18306``, runs from ``place18306`` (``sg13g2_buf_4``, at
1690, 973 um) 107 um south to the pin and on to three more loads, the
farthest 170 um west (flow timer on the final database). Release
1.0's ECO runs three passes and no pass judges the third one's routes. The
six items stand in ``tb/pending``; ``signoff run signoff/nalanda_cpl.toml
--only electrical -j 2 --out build/signoff/flow_electrical`` with them gave
``open`` on each and SIGNOFF PARTIAL. Setup fell from run release-1's
+0.246 to +0.149 ns.

Release 1.1's ECO
-----------------

A first ``make eco-final`` at ``10f6cae`` (00:10 to 01:06) put a slew buffer
beside ``place18306`` in each pass: the pin read 0.433 ns against 0.38 at
the fast corner before pass 1 and 0.427 before pass 2. A stronger driver
does not cut the slew that the wire to the pin makes, so the ECO would have
buffered the net in every pass and stopped after its fourth ("pass 4 still
changed the database"). It was stopped in pass 2's route. ``eco/repair.tcl``
now puts the buffer beside the loads inside the margin when the driver is
outside it, as the derivative's ECO does (``131f2fa``); on the same input
pass 1 put ``slew_buffer_1_0`` at 1702.6, 839.2 um, 27 um from the pin.

``make eco-final`` at ``131f2fa``, 01:06 to 02:00 (the stale logs of the
stopped attempt's pass 2 stayed in ``build/eco/logs`` until this one wrote
its own):

.. code-block:: text

   pass 1 input   -30.7% of the slew limit free (A_BM[31] at the fast corner), setup +0.149, hold +0.101, 0 antenna nets
     repair       50 input diodes; slew_buffer_1_0 beside A_BM[31] (1 load of net18306), 3 buffers beside
                  drivers (_074155_/Y 1.454, _084249_/Y 1.395, _081613_/Y 1.373 of 1.5 ns, slow); 58 nets routed
     route        80 markers (73 held on clock nets that the ECO left alone, eco/held_markers.py), 2 antenna nets
     rounds       3 nets -> 74 (1 kept); 1 net -> 73 (0 kept), 2 antenna nets; 2 diodes -> 73 held, 0 antenna nets
   pass 2 input   10.4% of the slew limit free, setup +0.154, hold +0.101: nothing to repair, so pass 1 is judged
   final          65,695 cells (935,113 um2), 137,732 fillers, utilisation 52.8%, 0 router markers
                  flow: slow setup +0.154, fast hold +0.101

Release 1.1's sign-off
----------------------

``signoff run signoff/nalanda_cpl_eco.toml -j 10 --out
build/signoff/nalanda_cpl_eco --record`` at ``131f2fa`` (02:05 to 03:06):

.. code-block:: text

   PASS  lock design size bench structure antenna crossings parasitics electrical slack corners equiv
         placement grid coverage clocks constrained exceptions sdc frozen macros gatesim power routing
         mutants ir rtl lvs drc
   FAIL  goals        14 of 15 items passed
         fail setup_slack_ns: 0.15443 (at least 0.246)
   N/A   rebuilt levels faults record (23 figures written to runs/signoff.csv)
   SIGNOFF FAIL nalanda_cpl_eco (not signed off): 29 passed; failed: goals

   drc: 862 KLayout rules; density not checked
   mutants: survivors 7, 17, 94
   figures: setup_slack_ns 0.15443, hold_slack_ns 0.10108, cell_area_um2 935113, wire_length_um 3.6307e+06,
   power_mw 51.826

The setup goal is run release-1's setup, +0.246 ns. Release 1.0's database
at this commit gives +0.149 and the ECO repairs no setup, so the goal stands
as a miss in ``tb/pending``; it was not changed. ``electrical`` passes: the
load-side buffer took ``A_BM[31]`` under its limit.

Strict antenna check
--------------------

``scripts/antenna_strict.py`` on each final GDS with the SRAMs merged in
(the run-time copy of the kit's ``antenna.drc`` in which a diffusion counts
only from the metal that joins it):

.. code-block:: text

   release 1.0, build/flow/6_final.gds (make antenna-strict, 2 threads, after its own checks)
     antenna_strict: build/flow/6_final.gds, top nalanda_cpl: 31 rules, 0 markers
     PASS antenna_strict: no marker
   release 1.1, build/eco/6_final.gds (make eco-own-checks, 3 threads, after its own checks)
     antenna_strict: build/eco/6_final.gds, top nalanda_cpl: 31 rules, 0 markers
     PASS antenna_strict: no marker

So neither GDS has a net over the kit's cumulative ratio by the strict count,
at the SRAM inputs ``B_ADDR[8]`` and ``B_ADDR[4]`` of
``u_labeler.u_prev_row.u_macro`` included.

Own checks
----------

``make -k own-checks antenna-strict ANTENNA_THREADS=2 NUM_THREADS=2`` on
release 1.0's database, after its sign-off: exit 0 (scan shift, four-state,
port targets, power gating, extra cases and their bad cases; report input
insertion 2.915 ns and skew 0.237 ns at the slow corner against 3.0 and
0.30). ``make -k eco-own-checks NUM_THREADS=2 PORT_THREADS=2
ANTENNA_THREADS=3`` on release 1.1's, beside its sign-off: every check passed and each bad case failed as expected
(``eco_check.tcl``: 50 inputs with a diode, the farthest 23.9 um from its pin;
10.4% of the slew limit free at ``_068490_/A1``, 1.3441 of 1.5 ns; 29.3% of
the capacitance limit; it fails release 1.0's database, 50 inputs without a
diode and 11 pins inside the slew margin, the first ``A_BM[31]``; report input
insertion 2.891 ns, skew 0.238 ns at the slow corner).
