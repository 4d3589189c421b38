Eight-lane derivative: trial through global route
=================================================

Run l8-trial of the run table: the derivative (``LANES`` = 8,
``design_l8.json``) from synthesis to global route in ``build/l8``, by ``make
DESIGN=nalanda_cpl_l8 DESIGN_JSON=design_l8.json FLOW_DIR=build/l8 synth
floorplan place`` and then ``make l8-final`` (which went on into detailed
routing; run l8-pass1), at 12 threads, on the working tree that became the
derivative's first commit. Timing is the flow's own, with the flow SDC
(``scan_en`` and ``test_mode`` free), scan flops, clock gates, 5% derates and
0.26 ns setup uncertainty; slack figures are ns.

Size
----

From ``build/l8/reports/synth_cells_by_unit.txt``:

.. code-block:: text

   unit                     instances    cells  buffers  without   flops   area um2  per inst.
   cpl_lane                         8    29712      792    28920    1416     314704       3615
   cpl_solver                       1    12254      904    11350     847     140607      11350
   cpl_extract                      1     8933      501     8432    1153     124374       8432
   cpl_reduce                       1     3673      259     3414     179      39622       3414
   cpl_merge                        1     3598      281     3317     454      49191       3317
   cpl_search                       1     3430      252     3178     264      40755       3178
   cpl_stats                        1     3340       90     3250     438      46070       3250
   cpl_report                       1     2678      203     2475     285      34582       2475
   cpl_ingest                       1     1827       72     1755     359      30026       1755
   cpl_tipstore                     1     1256        8     1248     299      21996       1248
   cpl_ring                         1      988       46      942     267      20376        942
   cpl_labeler                      1      950       31      919     172      15108        919
   cpl_config_cdc                   1      470       19      451     160      11509        451
   cpl_passthrough                  1      314        6      308     126       7856        308
   cpl_reset_sync                   2       14        0       14       4        290          7
   (top level)                      1       14        0       14       0        112         14
   total                           24    73451     3464    69987    6423     897179

73,451 cells against the plan's estimate of about 73,600 after synthesis,
under the command's 96,000 (1.5 times the specification's 64,000). Against
release 1.x at four lanes (57,135 cells) the lanes double (+14,856 cells) and
the reduction tree gains its second four-lane part (+1,476); the other units
stay within 5% (search -5%, ingest +4%, solver +1%).

Outline and channels
--------------------

From ``build/l8/reports/floorplan_size.txt`` and ``floorplan_channels.txt``:

.. code-block:: text

   standard cells (scan flops, no ABC buffers)      939431 um2
   macros                                           680220 um2
   core at 47% utilisation                       3446066 um2
   outline at 1.6:1                            2348.2 x 1466.6 um
   floor from the macro plan                     1889.7 x 1177.2 um
   core                                          2348.2 x 1466.6 um, 47.0% utilisation

   bank   lanes     lanes um2   captures       tree      grown    height     width  density
   0      0,1           83814       4064      10555     113199     160.0    1451.0    65.0%
   1      2,3           83814       4064      10555     113199     160.0    1451.0    65.0%
   2      4,5           83814       4064      10555     113199     160.0    1451.0    65.0%
   3      6,7           83814       4064      10555     113199     160.0    1244.2    65.0%

The die is 2,368.32 x 1,489.32 um (3,527,186 um2). Channel 0 starts at x =
907.2 um, east of the north-west band's halo (895.4 um), so no channel had to
grow downwards.

Placement
---------

.. code-block:: text

   slow: setup WNS 0.964 TNS 0.00, hold WNS -0.361 TNS -14.39
   fast: setup WNS 2.943 TNS 0.00, hold WNS -0.169 TNS -6.51

   u_extract.extreme_tip[198]_reg/D (sg13g2_sdfrbpq_1)    8.06    7.09    0.96 (MET)
   u_extract.extreme_tip[196]_reg/D (sg13g2_sdfrbpq_1)    8.06    7.08    0.98 (MET)
   u_search.u_reduce.low_part[0][13]_reg/D (sg13g2_sdfrbpq_1)    8.08    7.08    0.99 (MET)
   u_tipstore.tip_rd_data[50]_reg/SCE (sg13g2_sdfrbpq_1)    7.90    6.90    0.99 (MET)

Setup is met at placement by 0.964 ns (release 1.x's placement: +0.676), so
no long path needed a change: the tree's first stage (``low_part``), which
merges four lanes from two channels, has 0.99 ns. Hold is left to the clock
tree step. ``scripts/check_floorplan.tcl`` on the placed database
(``FLOW_DESIGN=nalanda_cpl_l8``) passed:

.. code-block:: text

   note: utilisation 48.3% (placed)
   note: lanes 0,1: channel density 39.0%, 150 of 354 lane flops inside
   note: lanes 2,3: channel density 42.4%, 155 of 354 lane flops inside
   note: lanes 4,5: channel density 43.0%, 216 of 354 lane flops inside
   note: lanes 6,7: channel density 44.3%, 143 of 354 lane flops inside

The channels are at 39% to 44% of their rows, well under 65%, but only 41% to
61% of each pair's flops lie in its channel. The lanes fill the channels and
the rows between them west of the banks, and they do not keep to their own
bank: channel 0 holds lanes 1 and 3, channel 1 lanes 0 and 2 (the picture,
lane flops in colour: 0 red, 1 orange, 2 yellow, 3 green, 4 cyan, 5 blue,
6 purple, 7 pink; channels outlined). Each lane reads its tip words from
capture registers beside its bank, and its coefficients from the solver in
the south-east; lane 0 also carries the report's lift, which pulls it south.
The placement is timing-driven and holds no region, as in release 1.x.

.. image:: l8_trial_place.png

Clock tree and global route
---------------------------

.. code-block:: text

   4_cts    slow: setup WNS 0.090 TNS 0.00, hold WNS 0.115 TNS 0.00
            fast: setup WNS 2.577 TNS 0.00, hold WNS 0.100 TNS 0.00
   5_groute slow: setup WNS 0.000 TNS 0.00, hold WNS 0.335 TNS 0.00
            fast: setup WNS 2.467 TNS 0.00, hold WNS 0.089 TNS 0.00

Global routing needed 9 extra iterations and ended with no overflow (Metal2
34.5%, Metal3 45.2%, Metal4 4.9%, Metal5 10.5% of their resources); before
repair it read setup at -4.276 ns, as release 1.x's does (-3.090 ns), and the
first repair round brought it to 0.000 ns at the flow's zero setup margin. No
net broke the antenna rule after its repair. Stage times: synthesis 43 s,
floorplan 10 s, placement 245 s, clock tree 58 s, global route 260 s.

Bench and early checks
----------------------

``make l8-bench`` (``signoff run signoff/nalanda_cpl_l8.toml --only
lock,design,bench,coverage,mutants``, run l8-bench): lock, design (14 items),
bench (16 items, all 12 runs), coverage and mutants passed. Figures:
``bench_lanes`` 8, ``bench_search_cycles`` 2,489 (goal at most 2,500),
``bench_search_tips`` 512, ``bench_search_passes`` 16, ``bench_pixel_rate``
2.0, ``bench_frames_dropped`` 0, ``bench_passthrough_latency`` 6. The mutant
sample's survivors were 7 (tip bank 2's enable stuck at 1), 30 (bit 10 of
``u_extract.tip_word`` stuck at 1 in the extreme-slot sum) and 94 (the
solver's ``difference_load`` stuck at 1); 30 is new against release 1.x's
sample. The own check ``extra-cases`` (``scripts/extra_cases.py``, commit
``8d03f92``) runs the RTL bench on ``tests/cases/extreme_sum_parity.case``, an
extreme slot that bit decides, and fails on that mutant's patch
(``tests/cases/extra_cases_bad/extreme_sum_bit.patch``: word 0 ``0002c00a``
against ``0001c00a``). As a thirteenth bench run in the design description it
killed mutant 30, but the command's design check allows at most twelve runs,
so it stays an own check and the command's mutant run still counts 30 as a
survivor.

``signoff run signoff/nalanda_cpl_l8.toml --early build/l8/3_place.odb``
(run l8-early): lock, constrained (19 items), exceptions (3) and sdc (21)
passed; 29,500 timed endpoints, 12 exceptions.
