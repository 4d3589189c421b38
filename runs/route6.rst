Sign-off from a clean checkout
==============================

Run ``route-6`` of the run table: ``make signoff NUM_THREADS=8`` in a fresh
clone of commit ``7b06d39`` (RTL frozen at ``667ad69``), with an empty build
folder. It built every stage from synthesis to the ECO stage, whose detailed
route was stopped after twelve iterations at 143 markers. Commit ``4d1f14a``
then took the ECO stage out of the default flow, and ``make signoff`` was
started again in the same clone. It redid only the final stage from the routed
database, ran the whole ``signoff run`` and then the own checks.

Wall time: 49 minutes from the clean checkout to the stopped ECO route (19
minutes of it in that route), and 40 minutes (2,386 s) for the second part. A ``make signoff`` that goes
straight through, without the ECO, takes about 75 minutes at eight threads:
34 to the final database, 33 in the sign-off run (DRC alone) and 5 in the own
checks.

What changed since route-5
--------------------------

- The flow's estimates take the sign-off extraction's maximum-RC factor of 1.12,
  Metal5 at Metal4's capacitance and 20 ohm vias.
- 308 registers that the tree left on branch nets got a leaf buffer.
- Global-route layer adjustments of 0.35, 0.25, 0.10 and 0.10 on Metal2 to
  Metal5, in place of 0.45, 0.35, 0.15 and 0.15. A run at the old values with
  the new estimates (stopped at global route) cleared its overflow only after
  48 extra iterations, by detours of up to 2 mm. A lane's clock tree was among
  them, which put 1.8 ns of hold miss on the lane's coefficient copies.
- Scan port buffers without brackets in their names, crossings named by
  register, hold repair margin 0.10 ns.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Notes
   * - clock tree, repaired
     - +0.006
     - +0.095
     - estimates
   * - global route, repaired
     - +0.006
     - -0.122
     - 7 extra iterations, no overflow
   * - routed, flow extraction
     - +0.369
     - -0.014
     - 0 markers, 1 antenna net

.. code-block:: text

   core                2211.4 x 1383.5 um (3059372 um2)
   standard cells      61713 (897526 um2), fillers 140400
   macros              680220 um2
   utilisation         51.6%
   router markers      0

Detailed routing started from 16,624 markers and took 21 minutes, antenna
rounds included.

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement crossings grid equiv parasitics
         corners coverage constrained exceptions sdc power macros routing
         gatesim ir rtl lvs mutants drc
   FAIL  antenna      1 nets break an antenna rule: report_rd_data[32] on Metal4
                      at _064832_/A_N (ratio 225.81, at most 200.00)
   FAIL  electrical   slew/func/slow: 250 pins over; worst _064539_/A_N 1.992 ns (at most 1.5)
                      capacitance/func/slow: u_tipstore.u_tip_bank3.u_macro/A_DOUT[37] 89.56 fF (at most 64)
                      slew/func/typ: u_tipstore.u_tip_bank1.u_macro/A_DIN[55] 0.4828 ns (at most 0.476)
   OPEN  slack        hold/func/fast: -0.01714 ns, u_search.u_solver.plane_neg_c[26]_reg/Q
                      to u_search.u_lane[0].u_core.neg_c[26]_reg/D; 8 of 11852 endpoints
   FAIL  clocks       port_skew/func/slow/core_clk: 0.675 ns (at most 0.5),
                      u_tipstore.tip_rd_data[18]_reg/CLK at 3.065, mean 2.39
                      slew/func/typ: 172.94 ps (at most 150), 6 of 5566 pins over
   N/A   lock         there is no ../shared/lock in a clean clone
   ERROR record       runs/signoff.csv has no row for nalanda_cpl
   SIGNOFF FAIL nalanda_cpl (not signed off): 23 passed; failed: antenna, clocks,
                electrical, record; open: slack, goals

Setup is met in both modes at every corner, against -1.527 ns in route-5. Power
is 50.9 mW on the bench's workload, and the static drop is 0.09% on VDD and
0.11% on VSS. The drop is fed from every TopMetal1 pin shape as an ideal
supply, so it says little about the top level's feed.

Own checks
----------

All pass on this run's final database, netlist and SPEF, and each refused its
bad inputs (``make own-checks``):

.. code-block:: text

   scan_shift: PASS     scan_in[0..6] 662, scan_in[7] 663, scan_ring_in 269 flops,
                        traced, shifted and stitched lengths equal
   four_state: PASS     every control output known in test and functional mode;
                        scan_out[1..7] unknown (scan data, reported only)
   port targets: 22 of 22 PASS
     utilisation 47.0% at the floorplan, 45.6% as synthesized, 51.6% routed
     core 1.598:1, die 1.587:1, west to east
     worst skew in a port group 0.225 ns (report input, slow), limit 0.30
     worst insertion 2.713 ns slow, 1.278 ns fast, limit 3.0
     pins: every pin on its edge, order as in pin_order.txt (31, 77, 28)
   pass-through latency: 6 cycles (7 flops) on every loop-free path of 42
     east_* bits

The latency check leaves out the paths into ``east_tip`` and ``east_label``
through registers that feed back on themselves (configuration, counters,
tables), since they have no fixed flop count, and lists them in its report.
In this run ``port-targets-bad`` also took the folder's README as a bad case
and passed it on an empty expected message. The target now takes only the
``.tcl`` and ``.py`` cases and needs an expected message for each; rerun on
this database, it refused all five.

What each failure needs next
----------------------------

- Hold (8 endpoints, 17 ps) and the antenna net are for an ECO round. The ECO
  stage's repair works (134 nets in this run), but its detailed route keeps
  about 140 spacing and short markers on Metal1 and Metal2 near the new cells,
  also when the new cells keep the placement's padding (tried once, 139
  markers after three iterations). The markers need reading before the next
  try.
- Slew at the slow corner: 250 pins, mostly on long nets that the repair at
  global route sized against the estimates. The estimates now follow the
  extraction, so a repair_design round on the extracted database, in the ECO,
  is the next step.
- The SRAM outputs of tip bank 3 drive their capture registers over up to
  90 fF. The capture registers must sit at the pins, which a placement
  constraint for the tip store's capture registers would give.
- Clock skew at the scan chain ends: the chains end on tip store capture
  registers, which the tree reaches late. The stitcher can end each chain on a
  register of the mean arrival instead.
- Clock slew at 6 pins in lane 3 and the tip store, up to 173 ps.
