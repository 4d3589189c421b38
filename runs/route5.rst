First whole sign-off run
========================

Run ``route-5`` of the run table: the RTL of commit ``667ad69`` (lane inputs
registered) with the flow of commit ``87cc120`` (pins in the order of
``pin_order.txt``, routability-driven placement, antenna repair after detailed
routing), at eight threads, taken from the routed database to the final stage
without the ECO (``ECO=0``) in ``build/flow_route``. The whole ``signoff run``
was made on it with ``-D flow=build/flow_route -j 6``. The crossings entries and
the pending list of the time are those of commit ``87cc120``.

Flow
----

Global routing needed 23 extra iterations and ended with no overflow. The first
attempt of this session, with timing-driven placement alone, stopped in the
incremental route after repair with one track of overflow at the mouth of the
channel between tip banks 0 and 1 (GRT-0232). The lanes sit west of the bank
stack there, and the read bus leaves each channel through that mouth.
Routability-driven placement cleared it.

.. code-block:: text

   core                2211.4 x 1383.5 um (3059372 um2)
   standard cells      60812 (882216 um2), fillers 141205
   utilisation         51.1%
   router markers      0
   slow: setup WNS -0.837 TNS -5.02, hold WNS -0.015 TNS -0.02
   fast: setup WNS 2.586 TNS 0.00, hold WNS -0.104 TNS -0.24

Detailed routing took 18.5 minutes, two rounds of antenna repair after it left
no antenna net, and the router ended with no marker.

Sign-off
--------

.. code-block:: text

   PASS  lock design size structure bench placement equiv coverage corners
         grid constrained exceptions sdc routing macros gatesim lvs rtl
         mutants drc
   FAIL  crossings    3 of 6 items passed
   FAIL  antenna      nothing fails under the pending row nalanda_cpl:antenna
   FAIL  parasitics   32 of 60683 loaded nets have no or partial parasitics
   FAIL  electrical   slew/func/slow: 867 pins over; worst 3.298 ns (at most 1.5)
                      capacitance/func/slow: u_tipstore.tip_rd_data[212]_reg/Q 371.5 fF (at most 300)
   OPEN  slack        setup/func/slow: -1.5272 ns, lane 3 tip_x[1] to sum[7]; 33 endpoints
                      hold/func/fast: -0.147 ns, scan_in[5] to u_tipstore.tip_rd_data[12]_reg/SCD
   FAIL  clocks       port_skew/func/slow: 0.790 ns (at most 0.5), u_tipstore.tip_rd_data[47]_reg
                      slew/func/typ: 485.5 ps (at most 150), u_tipstore.tip_rd_data[29]_reg/CLK
   ERROR power, ir    the parasitics do not fit the layout
                      (instance scan_output_scan_out\[7\]:A not found)
   OPEN  goals        search_cycles_beyond_streaming 1608 (at most 1476)
   ERROR record       runs/signoff.csv has no row for nalanda_cpl
   SIGNOFF FAIL

DRC (862 KLayout rules of the kit's deck, 35 minutes) and LVS passed. The
equivalence and RTL proofs covered 5,566 registers, and the bench passed on both
netlists from three random starts and from all ones.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix, in commit ``e1976dc``
   * - crossings
     - The entries named the registers without the ``_reg`` that the netlist
       gives them, and the two data crossings had no destination.
     - Register names, and one qualified entry for each direction.
   * - antenna
     - The pending row had been met.
     - Row removed.
   * - power, ir, parasitics
     - The scan port buffers were named after the ports, with brackets, and
       the extracted SPEF could not be matched to them.
     - Scan buffers and their nets are named without brackets.
   * - electrical, slack (setup)
     - The flow's estimates read long nets 1.3 to 1.65 times lighter than the
       sign-off extraction at maximum RC (``report_rd_data[209]``: 194 fF at
       global route, 321 fF extracted), with a Metal5 capacitance half of the
       other layers and 2 ohm vias against 20.
     - The estimates take the maximum-RC factor of 1.12 on every layer, Metal5
       at Metal4's value and the sign-off's via resistance.
   * - clocks
     - The tree leaves some registers on branch nets among its buffers.
       ``tip_rd_data[29]_reg`` hangs on a 0.40 pF net that runs 500 um up the
       bank stack. The same registers end scan chains, so they count as port
       registers and set the port skew.
     - Each register or clock gate on a branch net gets a leaf buffer beside
       it (311 in the next run).
   * - slack (hold)
     - Scan inputs into late chain heads, judged against the port registers'
       mean arrival.
     - Hold repair margin raised from 0.05 to 0.10 ns, and the late heads get
       leaf buffers.
   * - goals
     - The bench's port-visible measure includes drain and extraction.
     - Stays pending.
   * - record
     - No recorded run yet.
     - Recorded once a run passes.

.. image:: route5_layout.png

The ECO stage failed on this database three times before it worked. A fresh
session found non-orthogonal wires (DRT-1010) and then routed every net again
over its own wires (519,436 markers), because the stage extracted parasitics in
the same session, and extraction leaves the router's patches out of the wires.
The stage now extracts in a session of its own, repairs and legalises in a
second, builds the incremental global routes in a third and routes in a fourth.
Its detailed route then started from 119 markers. That run was stopped for
the next full run, so no ECO result of this database exists.
