Nalanda-CPL integration notes
=============================

What the top level needs to place, connect and time ``nalanda_cpl``. The
ports and their behaviour are in ``interface.rst``; clocks, modes, resets and
the floorplan are in ``specification.rst``.

Hand-off views
--------------

``make handoff`` writes the views of the final database to ``build/handoff/``
and checks them against one another (``scripts/handoff_check.py``, with the
bad inputs in ``tests/cases/handoff_bad/``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nalanda_cpl.gds``
     - the layout, streamed with the kit's layer map, the SRAMs and cells
       merged in
   * - ``nalanda_cpl.lef``
     - the abstract: outline, signal pins with their antenna values, the
       supplies on TopMetal1 and obstructions on the layers that the block
       uses
   * - ``nalanda_cpl_slow.lib``, ``nalanda_cpl_fast.lib``
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, in ``func``
       mode, from the final database and its extracted parasitics
   * - ``nalanda_cpl.v``
     - the scan-inserted netlist of the final database
   * - ``nalanda_cpl.slow.spef``, ``nalanda_cpl.fast.spef``
     - parasitics extracted as the sign-off extracts them (capacitance times
       1.12 at the slow corner and 0.88 at the fast one)
   * - ``nalanda_cpl.func.sdc``, ``nalanda_cpl.shift.sdc``
     - each mode's constraints, written out whole with the clock tree built
   * - ``pin_order.txt``
     - each signal pin's edge, in order from south to north on the west and
       east edges and from west to east on the north edge

Each Liberty view is written in an OpenROAD session that holds its corner
alone, one session after another. With both corners loaded, the fast view
would take the slow corner's clock-to-output delays and hide hold misses at
the top; the check fails when any fast clock-to-output delay is not below the
slow one.

How the views are made
----------------------

- The models' input arcs start at the pin. The block's own constraints drive
  every input through ``sg13g2_buf_4``; that driver is left out of the views,
  since the top's own driver takes its place.
- The models hold the functional mode only: ``scan_en`` and ``test_mode`` are
  held low and have no arcs. Shift at the top is timed from the netlist,
  the parasitics and ``nalanda_cpl.shift.sdc``.
- OpenROAD writes the abstract without antenna values, so a top would not
  see the gates behind a pin and could pass a long wire that breaks the
  antenna rule in the GDS. ``flow/lef_antenna.py`` gives each input the gate
  area of the cell inputs on its net inside the block and each pin the
  diffusion area of the cell outputs and diodes on it, from the cells' LEF.
  The block's own wire between the pin and those cells is not counted.
- ``scripts/handoff_read.tcl`` reads the abstract and both Liberty views back
  into OpenROAD, as a top would, and fails on any warning.
- OpenSTA writes ``VDD`` and ``VSS`` into the models as input pins without
  arcs. A top that reads the models should leave them out of its signal
  checks.
- Clock-to-output arcs include the block's clock insertion delay, and the
  models' ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs give the
  insertion at each clock pin, so the top balances its own tree against them.

Placement and supplies
----------------------

- The outline is 2,231.52 x 1,406.16 um (die), with the core inset by 10.08
  um on the sides and 11.34 um at the top and bottom. Signal pins sit on the
  west and east edges on Metal3 and on the north edge on Metal2; the south
  edge has none.
- The block routes signals on Metal2 to Metal5. Its supplies are TopMetal1
  stripes 2.2 um wide at a 75.6 um pitch, which are the ``VDD`` and ``VSS``
  pins of the abstract. The top joins them from TopMetal2 by vias alone, and
  routes nothing over the block below TopMetal2.
- The static drop inside the block is given in the run records with the feed
  points that it assumed (every TopMetal1 pin). The top's own drop adds to it.

Clocks, resets and test
-----------------------

- ``core_clk`` runs at 115 MHz in ``func`` and 25 MHz in ``shift``;
  ``ring_clk`` at 25 MHz. They are asynchronous, and both must run while
  either reset is asserted.
- The port budgets in ``nalanda_cpl.func.sdc`` are the ones that the block was
  closed against: the west inputs arrive 3.5 ns after the mean clock arrival
  at the port registers, the east outputs are needed 3.9 ns and the report
  outputs 4.3 ns before the next edge, and the ring ports have 16 ns. Each
  input assumes a ``sg13g2_buf_4`` driver and each output 20 fF of load.
- ``test_mode`` bypasses the reset synchronizers; it and ``scan_en`` are low
  in functional operation. The nine chains are listed with their lengths in
  the run records.
