Nalanda-CPL integration notes
=============================

``nalanda_cpl`` is a flat hard block of 2,231.52 x 1,406.16 um in IHP SG13G2.
It takes a height image on its west edge, passes it on to the east at a fixed
latency and reports the lift of every lead tip on its report stream. These
notes give a top level what it needs to place, connect and time the block from
its hand-off views alone. The ports and their behaviour are in
``interface.rst``, and clocks, modes, resets and the floorplan in
``specification.rst``. The views are release 1.1's, the ECO on release
1.0's final database that adds a diode on every input. Figures are from its
views and its sign-off unless a line names release 1.0.

Release 1.1's GDS breaks the kit's antenna rule at two SRAM inputs,
``u_labeler.u_prev_row.u_macro/B_ADDR[8]`` (229 on Metal2) and ``B_ADDR[4]``
(224), against 200, when the SRAMs' own wires and gates are counted and a
diffusion counts only from the metal that joins it; release 1.0's GDS breaks
it at the same two. Both sign-offs passed them. The flow now puts an
``sg13g2_antennanp`` beside each SRAM input (``flow/macro_diodes.tcl``), and
``scripts/antenna_strict.py`` judges the final GDS so. Run antenna-2 built
release 1.0's flow and release 1.1's ECO so (``runs/antenna2.rst``): the
strict check passes both GDS, with no marker. That build is
not a release and no hand-off views of it are written here; the views and
figures below stay release 1.1's.

Hand-off views
--------------

``make handoff`` writes the views of release 1.1's final database to
``build/handoff/`` and checks them, and then writes release 1.0's to
``build/handoff-1.0/``, which the acceptance check must refuse by the
antenna rule. The Liberty views are written in four OpenROAD sessions, one
after another, and each session holds exactly one corner. With both corners
loaded, the fast view would take the slow corner's clock-to-output delays and
hide hold misses at the top.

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
   * - ``nalanda_cpl_func_slow.lib``, ``nalanda_cpl_func_fast.lib``
     - timing models in ``func`` mode at 1.08 V, 125 C and at 1.32 V, -40 C
       (the SRAM macros with the kit's 1.32 V, -55 C views)
   * - ``nalanda_cpl_shift_slow.lib``, ``nalanda_cpl_shift_fast.lib``
     - timing models in ``shift`` mode at the same two corners
   * - ``nalanda_cpl_<mode>_<corner>.top.sdc``
     - constraints for a top that holds the block, one for each Liberty view
   * - ``nalanda_cpl.v``
     - the scan-inserted netlist of the final database
   * - ``nalanda_cpl.slow.spef``, ``nalanda_cpl.fast.spef``
     - parasitics extracted as the sign-off extracts them (capacitance times
       1.12 at the slow corner and 0.88 at the fast one)
   * - ``nalanda_cpl.func.sdc``, ``nalanda_cpl.shift.sdc``
     - the block's constraints of each mode, written out whole with the
       clock tree built
   * - ``pin_order.txt``
     - each signal pin's edge, in order from south to north on the west and
       east edges and from west to east on the north edge
   * - ``SHA256SUMS``
     - the SHA-256 sums of the other files in the folder

Three checks run on the folder, and ``make handoff`` fails if any of them
fails. ``scripts/handoff_check.py`` compares the views with one another and
with the pin order. ``scripts/handoff_read.tcl`` reads the abstract and the
four Liberty views back into OpenROAD and fails on any warning.
``scripts/handoff_accept.tcl`` builds a top from the views, as described
under `Acceptance`_. The bad inputs that each check must refuse are in
``tests/cases/handoff_bad/``.

Placement and orientation
-------------------------

Place the block R0. Its signal pins sit on the west and east edges on Metal3
and on the north edge on Metal2, and the south edge has none. The west edge
takes the height input, the east edge carries the pass-through and the
report, and the north edge the ring, clocks, resets and scan. The block's
routing tracks run at a 0.48 um pitch in x and 0.42 um in y on Metal1 to
Metal5, counted from its origin. Put the origin on a whole number of those
pitches in the top so that the pins land on top tracks. The acceptance
check places the block at (480, 18.9) um, which is also a whole number of
3.78 um rows. The check covers R0 only.

The abstract covers Metal1 to TopMetal1 with obstructions over the whole block
above y = 10.71 um. The top routes nothing over the block below TopMetal2 and
reaches each pin from outside its edge.

Supply connection
-----------------

The block's ``VDD`` and ``VSS`` pins are vertical TopMetal1 stripes, 2.2 um
wide at a 75.6 um pitch, 59 in all. Connect them from TopMetal2 by TopVia2,
with horizontal TopMetal2 stripes across the block. The acceptance check uses
stripes 2.2 um wide at a 75.6 um pitch with 35.6 um between ``VDD`` and
``VSS``, and all 59 pins get vias.

The static drop inside the block was 1.55 mV on ``VDD`` and 1.57 mV on ``VSS``
(0.13%), with all TopMetal1 pins as feed points. The drop in the top adds to
it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)

The clocks are asynchronous, and both must run while either reset is
asserted. Uncertainty is 0.26 ns for setup and 0.05 ns for hold on both
clocks in both modes.

The clock-to-output arcs of the models include the block's clock insertion.
Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the top balances its tree against them. The mean arrival at the
block's registers, counted from the clock pin, is what the top constraints
add to the port budgets. The two modes share one tree, and their views give
the same figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Clock tree, min to max (rise)
     - Mean arrival at the registers
   * - ``core_clk``
     - slow
     - 1.928 to 3.433 ns
     - 2.373 ns
   * - ``core_clk``
     - fast
     - 0.881 to 1.712 ns
     - 1.089 ns
   * - ``ring_clk``
     - slow
     - 1.172 to 1.380 ns
     - 1.235 ns
   * - ``ring_clk``
     - fast
     - 0.524 to 0.648 ns
     - 0.566 ns

The port registers of ``core_clk`` lie within 0.280 ns of the mean at the
slow corner (sign-off port skew). The sign-off measures its mean arrival of
2.581 ns from the top port through the ``sg13g2_buf_4`` that the block's
constraints put on each input, which the models leave out.

Port budgets
------------

The block was closed to these budgets, each counted from the mean clock
arrival at its registers. Each input is driven by ``sg13g2_buf_4`` and each
output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``west_valid``, ``west_sof``, ``west_sol``, ``west_height``
     - ``core_clk``
     - input arrives 3.5 ns after the edge
   * - ``east_valid``, ``east_sof``, ``east_sol``, ``east_height``,
       ``east_tip``, ``east_label``
     - ``core_clk``
     - output needed 3.9 ns before the next edge
   * - ``rpt_ready``
     - ``core_clk``
     - input arrives 4.3 ns after the edge
   * - ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - ``core_clk``
     - output needed 4.3 ns before the next edge
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_so``
     - ``ring_clk``
     - 16 ns, in and out
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period, in and out
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 40% of the period, in and out
   * - ``core_rst_n``, ``ring_rst_n``
     - the reset's clock
     - one period of that clock to the reset synchronizer

The minimum delays are 0 ns, so hold is met at the port when the data changes
no earlier than the mean clock arrival. The resets are not checked for hold.

The ``.top.sdc`` files turn these budgets into constraints at the top's clock
ports. Each input delay is the budget plus the mean arrival of its clock at
that corner, and each output delay the budget less it. The clocks are
propagated, and with ideal clocks OpenSTA takes the models' clock tree out of
its arcs. The delays count from the clock edge at the block's clock pin. A
top whose clock reaches that pin later than its registers moves them by
the difference.

Exceptions
----------

``flow/views.tcl`` records the clocks, their uncertainty, the case settings,
the driving cell, the load and the port delays while it reads each mode's
constraints, and the ``.top.sdc`` files carry those alone. None of the
block's exceptions reaches them. The block has no multicycle path, and its
case settings on ``scan_en`` and ``test_mode`` are carried. The exceptions
below are those of ``constraints/nalanda_cpl.crossings.sdc``, as
``nalanda_cpl.func.sdc`` and ``nalanda_cpl.shift.sdc`` in the hand-off write
them out. Each bound is one period of the clock that its paths end on.

.. list-table::
   :header-rows: 1

   * - Block exception
     - ``func``, ``shift``
     - For the top
   * - ``set_max_delay -ignore_clock_latency`` from ``ring_clk`` to
       ``core_clk``
     - 8.695 ns, 40 ns
     - The paths lie inside the block, from the ring's registers into the
       core. The models have no arc between the two clocks, so the
       top has no such path to time.
   * - ``set_max_delay -ignore_clock_latency`` from ``core_clk`` to
       ``ring_clk``
     - 40 ns, 40 ns
     - Inside the block, as above.
   * - ``set_false_path -hold`` from ``ring_clk`` to ``core_clk`` and from
       ``core_clk`` to ``ring_clk``
     - both modes
     - Inside the block, as above. The ``.top.sdc`` files declare the two
       clocks without a clock group, so a crossing of the top's own between
       them is timed as synchronous until the top gives it its own
       exceptions.
   * - ``set_max_delay -ignore_clock_latency -from core_rst_n``
     - 8.695 ns, 40 ns
     - Folded into a setup arc of ``core_rst_n`` against ``core_clk``, of
       -1.943 ns (``func``, slow), -0.903 ns (``func``, fast), 1.249 ns
       (``shift``, slow) and 0.271 ns (``shift``, fast). The top times the
       reset against that arc with the input delay of its ``.top.sdc`` and
       sets no bound of its own on the block's pin.
   * - ``set_max_delay -ignore_clock_latency -from ring_rst_n``
     - 40 ns, 40 ns
     - Folded into a setup arc of ``ring_rst_n`` against ``ring_clk``, of
       -0.975 ns, -0.475 ns, 2.375 ns and 0.806 ns in the same order.
   * - ``set_false_path -hold -from`` ``core_rst_n`` and ``ring_rst_n``
     - both modes
     - The views give neither reset a hold arc, so no removal check is made
       at the block's pins. In ``func`` the release meets a synchronizer. In
       ``shift`` it reaches every register with a reset through the bypass,
       unchecked, and the resets are released with the clocks stopped.

The block's derates of 5% early and late and its transition limit of 1.5 ns
are not carried either. The derates are already in the models' arcs, and a
top derate applied to every cell scales those arcs once more, so the top
applies its derates to its own cells. The models state no transition limit
on the block's pins, so the top holds each input of the block within 1.5 ns
itself.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its domain. While ``test_mode`` is high the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - every core control register and the core side of both handshakes
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring's shift register, request, written flag, status snapshot and
       its side of both handshakes

While its reset is low and for two rising edges after release, a domain
accepts nothing on its ports. When the release is at least 1 ns away from a
rising clock edge, the first accepted access is the one sampled at the third
rising edge after it. After power-up the core stays unconfigured, and drops
frames, until the host's first update through the ring.

Test
----

``scan_en`` and ``test_mode`` are static pins. The top holds them at the
values of the mode, and each set of views holds them at the same values.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Drives
   * - ``scan_en``
     - low
     - high
     - the scan multiplexer select (``SCE``) of every register and the test
       enable of the five clock gates
   * - ``test_mode``
     - low
     - high
     - the bypass multiplexers of both reset synchronizers, and through them
       the reset of every register that has one

Each register is on one of nine chains, each chain on one clock. ``scan_in[i]``
feeds chain ``i`` and ``scan_out[i]`` ends it. The order of the registers
along each chain is in the netlist, and ``reports/scan_chains.txt`` of the
flow names each chain's first and last register.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In
     - Out
     - Registers
   * - 0, 2, 5
     - ``core_clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 667 each
   * - 1, 3, 4, 6, 7
     - ``core_clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 668 each
   * - ring
     - ``ring_clk``
     - ``scan_ring_in``
     - ``scan_ring_out``
     - 269

``scan_out`` and ``scan_ring_out`` carry unknown data after a reset until the
first shift.

The block's constraints hold ``scan_en`` and ``test_mode`` by case analysis
in both modes, so no change of either pin is timed at sign-off. The change between shift and
capture is not modelled. The top changes the pins while both clocks are
stopped, and gives the first clock edge at the block's pin no sooner after
the change than the worst arrival with setup below. The clock's own
insertion to the registers adds margin.

The reset synchronizers are on the chains, so after a shift they hold scan
data. If ``test_mode`` fell while a reset was released, that data would
drive the reset of its domain. To return to ``func``, the top asserts both
resets, lowers ``test_mode`` and ``scan_en`` while both resets are low, and
then releases them as described under `Resets`_. Entering ``shift`` needs no
reset. In ``shift`` each reset reaches its registers through the bypass
without a removal check (see `Exceptions`_), so the tester also releases the
resets with the clocks stopped.

``scripts/static_pins.tcl`` measures the latency of the two pins on the final
database with its extraction. It frees each pin from its case setting,
launches it at zero from a virtual clock and reports, for each kind of
register pin and each capturing clock, the latest arrival from the port, the
latest arrival plus the register's setup or recovery time, and the earliest
arrival. It also counts the timing groups of each pin in the four Liberty
views. The script fails on a name that is no input port and on a pin that
reaches no register. On release 1.1's final database at the slow corner, with
the block's derates (``make handoff`` writes the table to
``reports/static_pins.txt`` of the ECO's folder):

=========  ===============  ========  =========  =============  ==========  ============  =========
Pin        Register pin     Clock     Endpoints  Worst arrival  With setup  Best arrival  View arcs
=========  ===============  ========  =========  =============  ==========  ============  =========
scan_en    SCE              core_clk  5341       4.369 ns       4.899 ns    0.718 ns      0
scan_en    SCE              ring_clk  269        3.095 ns       3.522 ns    0.915 ns      0
scan_en    SCE, clock gate  core_clk  5          2.966 ns       3.276 ns    1.916 ns      0
test_mode  RESET_B          core_clk  1053       3.289 ns       3.586 ns    1.107 ns      0
test_mode  RESET_B          ring_clk  157        3.491 ns       3.826 ns    1.005 ns      0
=========  ===============  ========  =========  =============  ==========  ============  =========

``scan_en`` reaches all 5,610 scan registers and the five clock gates, and
``test_mode`` the 1,210 registers with a reset. The Liberty views carry no arc
on either pin, so a top's timing of them ends at the block's edge. The
implementation timed both pins in its flow constraints, at 40% of the core
period after the mean clock arrival, so that repair saw the shift paths.

Pass-through latency
--------------------

An accepted pair leaves on the east pins 6 cycles after it was sampled at
the west pins. The flow's check found 6 cycles (7 registers) on every
loop-free path to the 42 ``east_*`` bits.

Antenna values
--------------

Each signal pin of the abstract carries the antenna values that a top needs
to check the whole net.

.. list-table::
   :header-rows: 1

   * - Value
     - Source
   * - ``ANTENNAGATEAREA``
     - the gate area of the cell inputs on the pin's net inside the block
   * - ``ANTENNADIFFAREA``
     - the diffusion area of the cell outputs and diodes on that net
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``
     - for each layer, the block's metal or cut area on that net that
       charges its gates when the layer is etched

``flow/views.tcl`` writes the shapes of each pin's net from the routed final
database, and ``flow/lef_antenna.py`` works out the areas. For each layer it
joins the net's shapes on that layer and below, as they stand when the layer
is etched, and keeps the parts that reach a gate. A top that adds its
wire per layer and sums the layers gets the kit's cumulative ratio.

The areas err on the large side. Wires count with their end extensions,
vias with their pads, overlaps twice, the pin's shape in full, and each
value is rounded up. Where the gates of a net are reached by separate parts,
the part with the largest ratio of area to gate area is scaled to the whole
gate area. An output's net has no gate in the block and gets the area of all
its shapes. The diffusion area of an input is its diode's.

The kit's tech LEF sets the limits for each layer. A net without diffusion
may carry metal of 200 times its gate area, summed over the routing layers
(``ANTENNACUMAREARATIO``), and cut area of 20 times its gate area on each cut
layer (``ANTENNAAREARATIO``). A net with diffusion is held instead to ratios
that rise with its diffusion area (``ANTENNACUMDIFFAREARATIO`` and
``ANTENNADIFFAREARATIO``), linear between the points below. The limit is the
ratio times the gate area.

.. list-table::
   :header-rows: 1

   * - Diffusion area
     - Metal ratio
     - Cut ratio
   * - 0 to 0.159 um2
     - 200
     - 20
   * - 0.16 um2
     - 3,200
     - 80
   * - 100 um2
     - 2,000,000
     - 50,000

Input diodes
------------

Each of the 50 inputs has an ``sg13g2_antennanp`` on its net beside its
pin, with 2.0 um2 of diffusion, so its net is held to the diffusion ratios
of the table above. Over 0.16 um2 of diffusion the kit's metal ratio rises
from 200 to 40,308 at the 2.02 um2 that the abstract gives the tightest
input. A top wire of any length that a top uses meets the rule at every
input. The input with the least room is ``west_height[5]``, with
4,388.34 um2 of top metal left, about 21.9 mm of a 0.2 um Metal3 wire. On
release 1.0's views, without the diodes, each input net was held to 200 and
``west_height[3]`` left 9.61 um2, about 48 um.

The diode's pin adds 1.12 fF at the slow corner and 1.05 fF at the fast
one. Each input net was routed again with its diode, so its capacitance in
the Liberty views changed by more than the diode's.

.. list-table::
   :header-rows: 1

   * - Input
     - Release 1.0, slow
     - Release 1.1, slow
     - Change, slow
     - Change, fast
   * - ``core_clk``
     - 123.6 fF
     - 105.8 fF
     - -17.8 fF
     - -13.9 fF
   * - ``ring_clk``
     - 92.7 fF
     - 78.6 fF
     - -14.1 fF
     - -10.9 fF
   * - ``core_rst_n``, ``ring_rst_n``
     - 4.4, 4.7 fF
     - 5.6, 5.5 fF
     - +1.2, +0.8 fF
     - +1.0, +0.9 fF
   * - ``rpt_ready``
     - 3.4 fF
     - 4.6 fF
     - +1.2 fF
     - +1.1 fF
   * - the other 45 inputs
     -
     -
     - -38.8 to +3.9 fF, median +2.2 fF
     - -30.3 to +3.3 fF, median +1.9 fF

The clock inputs lost wire, so their insertion fell. The mean arrival of
``core_clk`` at the registers is 2.373 ns at the slow corner (2.369 ns in
release 1.0) and that of ``ring_clk`` 1.235 ns (1.244 ns), and the
``.top.sdc`` files carry the new means. The budgeted inputs keep their
budgets, and the acceptance slack on release 1.1's views is under
`Acceptance`_.

OpenROAD's ``check_antennas`` does not read a macro's partial areas, so the
acceptance check sums each net itself.

Acceptance
----------

``scripts/handoff_accept.tcl`` builds a top from the abstract, the Liberty
views, the ``.top.sdc`` files and the pin order, with the kit's tech and
cell LEF as installed and no database of the block. The Makefile runs it
once to route and once for each mode at each corner, with its work files in
``build/handoff.work/``.

1. Write a netlist of the top with one port for each block pin and place the
   block R0 in a die that reaches 480 um beyond its west edge, 19.2 um beyond
   its east edge and 18.9 um above and below it.
2. Check that each block pin lies on the edge that ``pin_order.txt`` names,
   and put a top pin of the same layer and size facing it on the die's edge.
   The west top pins are 480 um from their block pins, as far as the west
   neighbour's outputs across the channel, and the others 18.9 or 19.2 um.
3. Join the block's TopMetal1 supply pins from TopMetal2 stripes with
   ``pdngen``, and check that each pin has a via.
4. Route all signal nets on Metal2 to Metal5, globally and in detail, and
   fail on a marker or an unrouted net. Sum each net into a block input from
   the abstract's partial areas and the top's wire, and fail when it breaks
   the kit's rule at its pin's diffusion area. The rule is read from the
   tech LEF, and a statement that the check does not know, or a ratio
   without its diffusion form, fails the check.
5. Extract the top's wires and, in each mode at each corner, read the view,
   its ``.top.sdc`` and the wires. Fail when a port with a budget reaches no
   check, on an unconstrained endpoint, or on negative slack.

On release 1.0's views the check fails by the antenna rule, and every other
item passes. All 31 west input nets break ``ANTENNACUMAREARATIO``, and the
line names the worst.

.. code-block:: text

   FAIL accept antennas: 31 of 50 nets into block inputs break the kit's rule, first west_height[3]: 108.28 um2 of metal on 0.1092 um2 of gate, over ANTENNACUMAREARATIO 200 at 0.00 um2 of diffusion (21.84 um2)

On release 1.1's views the check passes. The nearest net is
``west_height[5]``, with a metal ratio of 1,001.3 against 40,308 (2.5%).

.. code-block:: text

   PASS accept antennas: 50 nets into block inputs within the kit's rule, the nearest west_height[5] at 2.5% of ANTENNACUMDIFFAREARATIO 40308 at 2.02 um2 of diffusion; the largest metal ratio 1001.3 at west_height[5]; the least room for top metal 4388.34 um2 at west_height[5]

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - ``func``
     - slow
     - +1.082 ns
     - +0.624 ns
   * - ``func``
     - fast
     - +2.932 ns
     - +0.191 ns
   * - ``shift``
     - slow
     - +19.110 ns
     - +0.624 ns
   * - ``shift``
     - fast
     - +22.056 ns
     - +0.191 ns

The ``.top.sdc`` budgets stand for arrival at the block pins, and the check
applies them at the top pins, so the delay of the west wires counts against
the block's own slack. On release 1.0's views each wire loads the ``sg13g2_buf_4`` that drives the
port with about 44 fF and adds about 0.05 ns at the slow corner. The worst
west input in ``func`` at the slow corner keeps +3.766 ns of setup slack,
against +3.813 ns with its top pin 19.2 um from the block.

Metal density
-------------

The block carries no metal fill. ``scripts/layer_density.py`` measures its
drawn density on each metal layer from the GDS, counting drawing and filler
shapes less slits as the kit's density deck does
(``rule_decks/density.drc`` of the installed KLayout DRC deck). It takes the
density over the die of 2,231.52 x 1,406.16 um and in the deck's windows of
800 x 800 um, placed at a 400 um step from the lower left corner with a last
row and column on the top and right edges, 15 windows in all. The rule
values are read from the deck's ``sg13g2_tech_default.json``. The script fails
on a missing file, an unknown layer name, a layer that carries no shapes, and
on TopMetal2 if it carries any. On release 1.1's GDS (``reports/layer_density.txt``
of the ECO's folder, written by ``make handoff``):

=========  ==========  ======  ====================  =====================  =========================  ===============
Layer      Area (um2)  Die     15 windows of 800 um  Global rule            Window rule                Windows outside
=========  ==========  ======  ====================  =====================  =========================  ===============
Metal1     776,173     24.74%  23.76% to 26.62%      M1.j/M1.k 35 to 60%    M1Fil.h/M1Fil.k 25 to 75%  7
Metal2     482,355     15.37%  10.21% to 17.43%      M2.j/M2.k 35 to 60%    M2Fil.h/M2Fil.k 25 to 75%  15
Metal3     665,591     21.21%  14.31% to 25.34%      M3.j/M3.k 35 to 60%    M3Fil.h/M3Fil.k 25 to 75%  13
Metal4     369,714     11.78%  2.50% to 15.87%       M4.j/M4.k 35 to 60%    M4Fil.h/M4Fil.k 25 to 75%  15
Metal5     211,996     6.76%   1.78% to 13.58%       M5.j/M5.k 35 to 60%    M5Fil.h/M5Fil.k 25 to 75%  15
TopMetal1  179,650     5.73%   5.69% to 6.05%        TM1.c/TM1.d 25 to 70%  none                       -
TopMetal2  0           0.00%   0.00% to 0.00%        TM2.c/TM2.d 25 to 70%  none                       -
=========  ==========  ======  ====================  =====================  =========================  ===============

The global rules (M1.j to M5.k, TM1.c to TM2.d) apply to the chip and the
window rules (M1Fil.h to M5Fil.k) to every 800 um window of it. The block
stays under every maximum. It leaves each layer below the global minimum
over its own area, from 24.74% on Metal1 to none on TopMetal2, which the
block does not draw. Its windows reach the window minimum of 25% only on
Metal1 and Metal3. The sparsest, with 2.50% of Metal4 and 1.78% of Metal5,
lie across the middle of the block's west half (y = 400 to 1,200 um).

The top fills. Because an 800 um window fits inside the block, fill outside
the block's outline cannot bring those windows to 25%. The abstract obstructs
Metal1 to TopMetal1 over the whole block, so fill that keeps out of the
abstract adds nothing there. How far the top's fill enters the outline, and
with what spacing to the block's shapes in its GDS, is the top's decision.
The top's TopMetal2 supply stripes across the block count towards TM2.c.

Estimates
---------

The Liberty views and the ``.top.sdc`` files rest on estimates. Each model is
what OpenSTA wrote from the final database and its scaled extraction. It folds
the block's derates and clock reconvergence into fixed arcs, so a port's slack
at the top is close to the block's slack but not equal to it. The top
constraints take the mean clock arrival where the block's constraints take
the register nearest it. In the acceptance check the top's wires are
extracted once with the platform's rules and used at both corners. The
antenna areas are upper bounds.
