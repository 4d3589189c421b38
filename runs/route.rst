First routed database
=====================

Run ``route-4`` of the run table: the RTL of commit ``87bfe51`` (LANES 4)
through clock tree, global route, detailed route, final database and GDS, with
the flow of commit ``bff8ee6`` plus the stage changes committed with this
record. It was made stage by stage in ``build/flow`` at four threads; the final
stage was run on ``5_route.odb`` by ``flow/run.sh`` directly. The extraction
fix for folded oversize components came later, so this database is one RTL
change behind.

What was changed to get here
----------------------------

- Global-route layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 still
  overflowed after 100 extra iterations. 0.45, 0.35, 0.15 and 0.15 on Metal2 to
  Metal5 routed with none, and are now in ``flow/nalanda_cpl/setup.tcl``.
- The detailed router rejects ``-bottom_routing_layer`` in this OpenROAD
  version (DRT-0509); ``flow/route.tcl`` sets the layers with
  ``set_routing_layers``.
- The GDS stage looked up the layer map from the DEF's folder and failed; it now
  takes the run-time copy by an absolute path.
- Lane placement regions were tried and are switched off
  (``place_lane_regions 0``). Global placement kept the groups, but detailed
  placement failed (DPL-0036) on tie cells and repair buffers that belong to no
  region, 424 cells at first and 202 after adding those seen.

Results
-------

From ``build/flow/reports/6_final.summary.txt`` and the router log:

.. code-block:: text

   core                2207.5 x 1379.7 um (3045715 um2)
   standard cells      61738 (884966 um2), fillers 140871
   macros              680220 um2
   utilisation         51.4%
   router markers      0
   slow: setup WNS -1.085 TNS -51.91, hold WNS -0.040 TNS -0.14
   fast: setup WNS 2.959 TNS 0.00, hold WNS -0.059 TNS -1.12

Detailed-route markers fell 8,649, 2,974, 2,099, 9, 1, 0 over the iterations;
the wire length is 3.49 m with 387,592 vias. ``check_antennas`` finds 16 nets.
The flow's own extraction uses one nominal RC for both corners, so these are
not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Fast hold WNS (ns)
   * - placement
     - +0.038 / 0
     - -0.175 (before the tree)
   * - clock tree, repaired
     - +0.128 / 0
     - +0.030
   * - global route, repaired
     - -0.104 / -0.95
     - -0.082
   * - final, extracted
     - -1.085 / -51.91
     - -0.059

.. image:: route_layout.png

Diagnosis
---------

The worst paths end in lane 3's and lane 0's carry-save registers
(``u_search.u_lane[3].u_core.carry[18]``, -1.09 ns) and start at the tip
store's read capture (``u_tipstore.tip_rd_data[*]``) and the report's data
slots (``u_report.data_slot[*]``). Four ``sg13g2_buf_1`` stages each drive 0.15
to 0.18 pF at about 1.1 ns slew on the way, about 4 ns in all, because the
capture registers sit in the middle of the tip-store stack while the lanes
spread over the channels. The estimate at global route (-0.104 ns) hid most of
it. The layout shows the cause: the 256-bit read bus runs on Metal3 across all
four channels to the center of the stack.

Next: a register stage at each lane's input (a per-lane copy of the tip word
and of the report's data slot), so the long wire gets a cycle of its own, and
placement of the capture registers beside their bank. The ECO stage
(``flow/nalanda_cpl/eco.tcl``) stopped with RSZ-0074 when it rebuilt the
global routes in a fresh session, so no ECO has been applied, and the 16
antenna nets and the hold misses on scan-data pins remain.

Not run
-------

Any whole ``signoff run`` on this database: timing with extracted parasitics
at both corners, DRC, LVS, power, IR drop and the gate-level checks are not
known yet.
