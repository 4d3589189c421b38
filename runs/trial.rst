Trial netlist through global route
==================================

The first synthesis of the full-size RTL and the flow through placement, clock
tree and global route, on the floorplan of the specification, at 8.695 ns.
Runs ``trial-8`` and ``trial-4`` of the run table, made with ``make synth
floorplan place cts groute`` at four threads.

Size and the lane count
-----------------------

The first synthesis at LANES 8 gave 72,393 cells, 68,953 without the buffers
that ABC inserts, against the planned 32,000. At LANES 4 it gave 56,281 cells,
53,358 without ABC buffers, which is the nearest legal value, so ``cpl_pkg``
sets LANES to 4. From ``build/flow/reports/synth_cells_by_unit.txt``:

.. code-block:: text

   unit                     instances    cells  buffers  without   flops   area um2
   cpl_lane                         4    14868      408    14460     576     152344
   cpl_solver                       1    11275      815    10460     803     130665
   cpl_extract                      1     8888      498     8390    1153     125743
   cpl_search                       1     3636      285     3351     266      44007
   cpl_merge                        1     3606      284     3322     454      49637
   cpl_stats                        1     3340       90     3250     438      46070
   cpl_report                       1     2677      203     2474     284      34533
   cpl_reduce                       1     2197      158     2039     139      24926
   cpl_ingest                       1     1800       72     1728     359      29961
   cpl_tipstore                     1     1256        8     1248     299      21996
   cpl_ring                         1      988       46      942     267      20376
   cpl_labeler                      1      950       31      919     172      15108
   cpl_config_cdc                   1      463       19      444     160      11451
   cpl_passthrough                  1      314        6      308     126       7856
   total                           20    56281     2923    53358    5500     715029

The plan's estimates were low for the lanes (3,615 cells each against 2,050),
the solver (10,460 against 2,200, because it also forms the containment signs
and the ratio-test products), and extraction (8,390 against 3,000, of which the
eight extreme tip words and the two pipelined centroid dividers take most). The
kit has no flip-flop with an enable, so every held register costs a mux as
well. The design stays 1.67 times the plan at LANES 4. Nothing was padded or
cut.

Floorplan
---------

.. code-block:: text

   standard cells (scan flops, no ABC buffers)      751171 um2
   macros                                           680220 um2
   core at 47% utilisation                       3045512 um2
   outline at 1.6:1                            2207.5 x 1379.7 um

Each tip bank has a 160 um lane channel under it, 884.6 um wide, at 43.5%
(37.3% under bank 3) of its rows after placement. The lanes do not stay in
their channels: the bank data reaches them through the tip store and the
search unit's muxes, so the placer pulls lane logic towards the center (see
the picture, lane flops in color). This is open.

.. image:: trial_place.png

Timing
------

Placed, LANES 4, slow corner: WNS +0.038 ns, TNS 0. The worst paths end on the
lane carry-save registers of lane 0 (``u_search.u_lane[0].u_core.sum[*]``).
After the clock tree and its repair: WNS +0.128 ns, hold +0.207 ns (slow) and
+0.030 ns (fast), from ``4_cts.timing.txt``.

Global route, from ``5_groute.timing.txt`` and the router log:

.. code-block:: text

   slow: setup WNS -1.767 TNS -106.66, hold WNS -0.434 TNS -8.56   (before repair)
   slow: setup WNS -0.104 TNS -0.95, hold WNS 0.147 TNS 0.00       (after repair)
   fast: setup WNS 2.780 TNS 0.00, hold WNS -0.082 TNS -0.08
   Total          2053317        475930           23.18%             0 /  0 /  0

The worst path at global route runs from the report's data slots into lane 0's
carry-save tree (``u_report.data_slot[*]`` to ``u_search.u_lane[0].u_core.sum``),
because the report shares lane 0 with the search and lane 0 sits under the
northern bank while the report sits in the south-east. It was -4.57 ns in the
LANES 8 trial before repair at global route was added, and -0.104 ns after it
at LANES 4. A register at the lane's report input would remove the long wire
from the cycle. This is the next RTL change.

Not run
-------

Detailed route, final database and GDS, and every sign-off check beyond
``lock``, ``design``, ``bench`` and ``--early``.
