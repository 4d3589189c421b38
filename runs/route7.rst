Sign-off from a clean checkout
==============================

Run ``route-7`` of the run table: ``make signoff NUM_THREADS=8 RECORD=1`` in a
fresh clone of commit ``813fdb9`` (RTL frozen at ``667ad69``), with an empty
build folder. It went through without a stop: every stage from synthesis to
the GDS, the ECO stage included, then the whole ``signoff run``, which wrote
``runs/signoff.csv``, and the own checks.

Wall time: 1 h 32 min 34 s for the whole command at eight threads (peak
memory 8.0 GB): 54 minutes to the final database and GDS, 17 of them in
detailed routing and 23 in the ECO stage, 35 minutes in the sign-off run (DRC
alone 33) and 3 in the own checks.

What changed since route-6
--------------------------

Each change answers a line of route-6's sign-off report.

- Global-route repair runs twice, and ``repair_design`` keeps 10% of the slew
  and capacitance limits free. Route-6's single round reported no slew
  violation left, and 250 pins stood over the limit at sign-off.
- The ECO stage is on by default and repairs slew and capacitance as well as
  setup, hold and antennas. It and the final stage extract as the sign-off
  does: its via resistances, the kit's nominal rules, capacitance times 1.12
  at the slow corner and 0.88 at the fast one. On route-6's database the ECO
  counted 12 slew misses with the nominal extraction where the sign-off
  counted 43; with the sign-off's it counted the same 267 slew and capacitance
  misses as the sign-off, and the same hold miss of 17 ps.
- The ECO's detailed route stops after six iterations. The nets that its
  markers name then lose their wires and are routed again, and antenna diodes
  go in only after a round whose routes are clean and complete. Route-6's ECO
  kept 143 markers after twelve iterations, nearly all shorts and spacing
  between a new cell or route and an older net on Metal1 or Metal2 over the
  fillers that the new cells replaced; one such round took them to 0. The
  ECO's guides come from a whole global route: an incremental one in a fresh
  session left the 171 nets that the ECO had changed without guides, and so
  unrouted (the sign-off's parasitics check found them on a trial of the ECO
  on route-6's database).
- Scan chains end on registers that are neither behind a clock gate nor
  capturing an SRAM output, where the chain allows. Route-6 ended three chains
  on the tip store's capture registers.
- Clock sinks more than 100 um from their leaf driver share leaf buffers in
  groups of at most 8 within 60 um (198 registers, 84 buffers in this run).
  Route-6 had 243 registers over 80 um from their driver, six of them at up to
  172.9 ps of clock slew.
- Tried and taken out before this run: a buffer at each SRAM output whose
  loads lie over 100 um away, and a 400 um wire-length limit in the placement
  and global-route repairs. Both clean runs with them stopped in the global
  route's incremental repair with GRT-0228 (an edge's usage at 65,532) at the
  same grid edge, (30, 137).

Flow
----

Timing from the flow's own sessions. Up to global routing the figures are
estimates; from the routed database on they use the sign-off's extraction,
and at the final database they equal the sign-off's (setup +0.208 ns, hold
+0.011 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Notes
   * - clock tree, repaired
     - +0.120
     - +0.095
     - 308 branch-net and 198 far registers on leaf buffers
   * - global route, repaired (2 rounds)
     - -0.024
     - -0.366
     - 7 extra iterations, no overflow; the hold repair stopped (RSZ-0064)
   * - routed, before the ECO
     - -0.551
     - -0.070
     - 0 markers, 0 antenna nets; 117 slew and capacitance misses
   * - ECO, final
     - +0.208
     - +0.011
     - 0 markers, 1 antenna net

The ECO repaired 72 slew and 6 capacitance misses (61 cells resized, 5
buffers), 18 setup endpoints (8 cells resized) and 96 hold endpoints (56 hold
buffers), and routed 439 nets again. Its rounds:

.. code-block:: text

   ECO route: 262 markers, 33 antenna nets, 0 nets with pins and no wires.
   ECO round 1: 262 markers name 156 nets, 154 of them lose their wires.
   ECO route: 0 markers, 34 antenna nets, 0 nets with pins and no wires.
   ECO round 2: 60 diodes; their nets are routed again.
   ECO round 2: 0 markers name 0 nets, 0 of them lose their wires.
   ECO route: 77 markers, 1 antenna nets, 0 nets with pins and no wires.
   ECO round 3: 77 markers name 42 nets, 40 of them lose their wires.
   ECO route: 0 markers, 1 antenna nets, 0 nets with pins and no wires.

The third round was the last that ``ECO_RIP_ROUNDS`` (3) allowed, so the one
antenna net stayed.

.. code-block:: text

   core                2211.4 x 1383.5 um (3059372 um2)
   standard cells      62148 (905819 um2), fillers 139731
   macros              680220 um2
   utilisation         51.8%
   router markers      0

Detailed routing started from 17,248 markers and took 17 minutes, with one
antenna round (31 nets) after it.

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement crossings equiv parasitics
         corners grid coverage constrained exceptions sdc power gatesim
         routing macros ir rtl mutants lvs drc
   FAIL  slack        nothing fails under the pending row nalanda_cpl:slack:
                      remove the row
   OPEN  antenna      1 nets break an antenna rule: ext_record_rd_addr[0] on
                      Metal2 at hold21829/A (ratio 357.59, at most 200.00)
   OPEN  electrical   slew/func/slow: 8 pins over; worst _064658_/A2 1.987 ns
                      (at most 1.5), u_search.u_reduce.entering_tip[27]_reg/SCD 1.961 ns
                      capacitance/func/slow: 2 pins over; worst
                      u_tipstore.tip_rd_data[234]_reg/Q 311.8 fF (at most 300),
                      u_tipstore.u_tip_bank3.u_macro/A_DOUT[63] 65.14 fF (at most 64)
   OPEN  clocks       port_skew/func/slow/core_clk: 0.76469 ns (at most 0.5),
                      u_tipstore.tip_rd_data[26]_reg/CLK at 3.162, mean 2.397;
                      4 of 151 port registers over
                      port_skew/func/typ/core_clk: 0.5919 ns, 2 of 151 over
   OPEN  goals        search_cycles_beyond_streaming: 1608 (at most 1476)
   N/A   lock         there is no ../shared/lock in a clean clone
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nalanda_cpl (not signed off): 23 passed; failed: slack;
                open: antenna, clocks, electrical, goals

Setup and hold are met in both modes at every corner: setup +0.208 ns (func,
slow), hold +0.011 ns (func, fast). The one failure is the pending row for
slack, which this run made stale; it is taken out with this record, so that
what fails is then all pending. DRC ran the deck's 862 rules with no marker
(density not checked), LVS passed with the SRAMs as black boxes. Power is
51.0 mW on the bench's workload (clock 29.1 mW), and the static drop is 0.10%
on VSS and 0.09% on VDD, fed from every TopMetal1 pin shape as an ideal
supply, so it says little about the top level's feed. The clock slew limit,
the SRAM input slew at the typical corner and the hold miss of route-6 pass.

Own checks
----------

All pass on this run's final database, netlist and SPEF, and each refused its
bad inputs:

.. code-block:: text

   scan_shift: PASS     scan_in[0..6] 662, scan_in[7] 663, scan_ring_in 269 flops,
                        traced, measured and stitched lengths equal
   four_state: PASS     every control output known in test and functional mode;
                        scan_out[1,4,5,6,7] unknown (scan data, reported only)
   port targets: 22 of 22 PASS
     utilisation 47.0% at the floorplan, 45.6% as synthesized, 51.8% routed
     core 1.598:1, die 1.587:1, west to east
     worst skew in a port group 0.199 ns (report input, slow), limit 0.30
     worst insertion 2.691 ns slow, 1.271 ns fast, limit 3.0
     pins: every pin on its edge, order as in pin_order.txt (31, 77, 28)
   pass-through latency: 6 cycles (7 flops) on every loop-free path of 42
     east_* bits

The own port-group skew check passes while the sign-off's port skew fails:
the own check takes the registers of each port group named in the
specification, and the sign-off takes every register that reaches a port,
among them the tip store registers behind the report outputs' logic.

What each failure needs next
----------------------------

- Antenna: more reroute rounds. The last round here was a marker round, after
  which no round was left for the one antenna net that it left.
- Slew (8 pins) and capacitance (2 pins): a second ECO pass on the ECO's own
  extraction. The ECO's repair judges the nets that it changes by placement
  estimates, which read shorter than the routes; a second pass sees what the
  first left. Tip bank 3's A_DOUT[63] (65.1 fF) and the tip store capture
  registers that drive 300 fF are the floorplan's: the capture registers sit
  far from their bank's pins.
- Port skew: the tip store registers that feed the report outputs sit in the
  channels between the tip banks, at the far end of the register tree
  (0.765 ns after the mean at the slow corner). They need an earlier tap of
  the tree, or a place nearer the report unit. Moving the scan chain ends did
  not cure this, since these registers reach the report outputs by logic.
- Goals: the bench may not reach inside the design, so it measures the search
  at the ports, with the merge drain and the extraction included; the
  specification's figure is counted from the end of extraction.
