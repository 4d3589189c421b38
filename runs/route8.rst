Second ECO pass on route-7's routed database
============================================

Run ``route-8`` of the run table: commit ``290ca74``, which changes only the
ECO stage (two passes, up to five reroute rounds a pass) and nothing before
it. It was made by ``make final`` in a copy of route-7's build folder: the
stages up to the routed database had the same inputs by content, so the
stamps kept them, and the ECO and final stages ran again. The whole
``signoff run`` and the own checks (``make own-checks``) followed on that
build. This is not a run from a clean checkout; one would rebuild the same
routed database as route-7 and then this ECO.

Wall time: 53 minutes in the ECO stage (route-7's took 23), 1.5 minutes in the
final stage, 41 minutes in the sign-off run (DRC alone 36) and 3 in the own checks,
which ran beside it. A ``make signoff`` from a
clean checkout at this commit takes about two hours at eight threads.

ECO
---

Pass 1 is route-7's ECO with two more rounds; pass 2 extracts pass 1's result
as the sign-off does and repairs what it left.

.. code-block:: text

   pass 1  ECO: 117 slew and capacitance violations, 0 antenna nets on the routed database.
           ECO route: 262 markers, 33 antenna nets        (as route-7)
           rounds 1 to 3 as route-7: 0 markers, 1 antenna net
           ECO round 4: 1 diodes; their nets are routed again.
           ECO route: 61 markers, 0 antenna nets
           ECO round 5: 61 markers name 33 nets, 31 of them lose their wires.
           ECO route: 0 markers, 0 antenna nets, 0 nets with pins and no wires.
   pass 2  slow: setup WNS 0.208, fast: hold WNS 0.011 (sign-off extraction)
           ECO: 10 slew and capacitance violations, 0 antenna nets on the routed database.
           ECO: 128 nets routed again.
           ECO route: 126 markers, 11 antenna nets
           ECO round 1: 126 markers name 70 nets, 68 of them lose their wires.
           ECO round 2: 29 diodes; their nets are routed again.
           ECO route: 57 markers, 0 antenna nets
           ECO round 3: 57 markers name 29 nets, 27 of them lose their wires.
           ECO route: 0 markers, 0 antenna nets, 0 nets with pins and no wires.

.. code-block:: text

   core                2211.4 x 1383.5 um (3059372 um2)
   standard cells      62208 (906487 um2), fillers 139715
   macros              680220 um2
   utilisation         51.9%
   router markers      0
   slow: setup WNS 0.017 TNS 0.00, hold WNS 0.253 TNS 0.00
   fast: setup WNS 2.633 TNS 0.00, hold WNS 0.085 TNS 0.00

Pass 2's repairs of slew and capacitance took setup from +0.208 to +0.017 ns
at the slow corner; hold rose from +0.011 to +0.085 ns at the fast corner.

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench placement crossings grid coverage
         equiv parasitics corners slack constrained exceptions sdc macros
         power routing gatesim ir rtl lvs mutants drc record
   FAIL  antenna      nothing fails under the pending row nalanda_cpl:antenna:
                      remove the row
   OPEN  electrical   capacitance/func/slow: 1 pins over;
                      u_tipstore.u_tip_bank3.u_macro/A_DOUT[63] 65.12 fF (at most 64)
   OPEN  clocks       port_skew/func/slow/core_clk: 0.76524 ns (at most 0.5),
                      u_tipstore.tip_rd_data[26]_reg/CLK at 3.162, mean 2.397;
                      4 of 151 port registers over
                      port_skew/func/typ/core_clk: 0.59255 ns, 2 of 151 over
   OPEN  goals        search_cycles_beyond_streaming: 1608 (at most 1476)
   SIGNOFF FAIL nalanda_cpl (not signed off): 26 passed; failed: antenna;
                open: clocks, electrical, goals

No net breaks an antenna rule and no pin is over a slew limit. The one
failure is the pending row for antennas, which this run made stale; it is
taken out with this record, so that what fails is then all pending. Setup is
+0.182 ns (func, slow: lane 0 into the reduction tree) and hold +0.085 ns
(func, fast) at sign-off. The flow's own +0.017 ns at the slow corner is on a
path that its SDC times with ``scan_en`` free, which the sign-off's modes hold.
DRC ran the deck's 862 rules with no marker (density not checked), LVS passed
with the SRAMs as black boxes. Power is 51.0 mW on the workload, and the
static drop 0.10% on VSS and 0.09% on VDD, with ideal supplies at every
TopMetal1 pin shape. The ``record`` check passed against route-7's figures in
``runs/signoff.csv``, which stay as written by route-7.

Own checks
----------

All pass on this run's database, netlist and SPEF, with the same figures as
route-7 within 3 ps (``make own-checks``): scan chains 662 or 663 flops on
``core_clk`` and 269 on ``ring_clk``, every control output known after reset,
22 of 22 port targets (worst group skew 0.198 ns, insertion 2.689 ns slow and
1.270 ns fast), pass-through latency 6 cycles (7 flops) on every loop-free
path, and every bad input refused.

What each failure needs next
----------------------------

- Capacitance: tip bank 3's A_DOUT[63] drives 65.1 fF against 64. The SRAM
  output cannot be sized, and the repair's buffer on it lies too far from the
  pin; the capture registers of the tip banks need a place at their pins.
- Port skew: as in route-7. The tip store registers that feed the report
  outputs sit in the channels between the tip banks, at the far end of the
  register tree (0.765 ns after the mean at the slow corner). They need an
  earlier tap of the tree, or a place nearer the report unit.
- Goals: the bench measures the search at the ports, with the merge drain and
  the extraction included; the specification's figure counts from the end of
  extraction.
