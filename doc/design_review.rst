Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. A second set of cases (R-1 to R-6) came from a later reading of the
plan and the requirements. Cases E-1 to E-3 cover release 1.1, the ECO on
release 1.0's final database, since it changes the layout that the top
receives. Cases L8-1 to L8-4 cover the eight-lane derivative (``LANES`` = 8,
``signoff/nalanda_cpl_l8.toml``); its runs are named in ``runs/README.rst``.
Each row gives the failing case, its severity, the
fix in the specification and the test or run that covers it. Bench runs are
named as in ``design.json`` and run by ``signoff run signoff/nalanda_cpl.toml
--only bench``. Case files are in ``tests/cases/``. Every listed run passed on
the RTL at LANES 4 in release-1's bench check (16 of 16 items).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Merge-table words marked only by a frame parity bit are read as live
       links in a later frame, so two tips are reported as one. After power-up
       random parents can be larger than their child, and a root search loops.
     - fatal
     - Each new label's word is written as a root when the label is
       allocated. There is no parity bit.
     - ``dr1_stale_links`` case in run ``test=labeling``; assertion in
       ``cpl_merge`` that a root search visits at most 512 words. The bench
       cannot preload the SRAMs, so random memory contents rest on the gate
       simulation's random starts. The sign-off's ``gatesim`` passed every run
       from three random starts and from all ones on both netlists of runs
       route-5 and route-7. Whether those starts reach the SRAM models' contents was not
       read
   * - DR-2
     - On symmetric parts (QFP-44 saddle, aligned grids) no vertex or more
       than one can leave under a strict containment test, so the search
       alternates for 16 passes.
     - serious
     - Barycentric ratio test with ties to the lowest tip index, exact
       containment with the edge counted inside, start triangle from eight
       extreme tips.
     - ``dr2_swap`` case (QFP-44 saddle, twisted 4x4 grid, grids) in run
       ``test=search``; brute-force cross-check of 300 grids in
       ``model/test_model.py``
   * - DR-3
     - Frames with fewer than three tips, a collinear SIP-8 and an SIP-8 with
       alternating centroid rows were reported with a verdict.
     - serious
     - Status 1, 2 and 3 without a verdict; gradients checked against twice
       the determinant before dividing.
     - ``dr3_degenerate`` case in run ``test=search``
   * - DR-4
     - Limits taken at the next start of frame reach the previous frame's
       search. A core-only reset loses the configuration while the ring still
       reads back the programmed values.
     - serious
     - All settings latched at ``west_sof``, limits copied into the result at
       extraction. After a core-only reset the ring repeats the transfer from
       its holding registers.
     - ``dr4_config_frame`` case in run ``test=config``; run
       ``test=reset_core``
   * - DR-5
     - A window beyond the last row, a row of 1,100 pixels and rows of unequal
       length were neither detected nor counted.
     - serious
     - 11-bit pixel counter, format faults drop the frame under their own
       status bits and labeling stops to the next start of frame.
     - ``dr5_format`` case in run ``test=format``. It failed on the frame of
       1,100-pixel rows until the bench's pair index took a stride of 1,024
       (``bff8ee6``), and has passed since (last in release-1's bench check)
   * - DR-6
     - Lane channels of 140 um under the tip banks reach 85 to 120% density.
     - serious
     - 20 um halos and channels that extend west of each bank until the lane
       pair is at 65% density or less.
     - floorplan and global placement; ``scripts/check_floorplan.tcl`` reports
       the density of each lane region; ``signoff run --early``
   * - DR-7
     - Words 0 and 1 of a row are never read for the next row, so one
       component of a 16-pixel-row frame is reported as three tips.
     - moderate
     - The stage-3 words of pairs 0 and 1 are kept in registers.
     - ``dr7_first_words`` case and the bench's own first-frame and
       1,024-to-16-pixel patterns in run ``test=labeling``
   * - DR-8
     - The frame rule bounded the frame length, not the spacing of window
       ends, so legal frames were dropped while the banks were held.
     - moderate
     - ``W_min`` between window ends, derived for each ``LANES`` value, and an
       exact spacing test at extraction.
     - ``dr8_spacing_lanes4`` case (at ``W_min`` and one cycle under) in run
       ``test=spacing``; ``dr8_spacing_lanes8`` for the other lane count
   * - DR-9
     - A 512-label comb and a leftward staircase closing in the last row
       overran the frame gap.
     - moderate
     - Path halving in finds, ``G_min`` derived from the drain and
       extraction bounds.
     - ``dr9_gap`` case (comb and staircase at ``G_min`` and one cycle under)
       in run ``test=spacing``
   * - R-1
     - A steep intermediate plane (tips A, B, D, E, F of the case) needs
       gradients outside Q1.14, so the search stopped with a range status
       although the seating plane AEF is flat.
     - serious
     - Intermediate planes are scaled by ``2^-s`` (``s`` up to 7); the range
       status applies to the final plane.
     - ``steep_plane`` case (scaled and mirrored) in run ``test=search``; the
       full-size case in ``model/test_model.py``
   * - R-2
     - Label words beyond the current row length, left by a longer row of an
       earlier frame or by power-up, pass the parity test and join an
       unrelated label.
     - serious
     - From row 1 on, upper words at or beyond ``L0`` read as background.
     - ``stale_row_words`` case in run ``test=labeling``
   * - R-3
     - A configuration update during a frame split its settings between two
       frames, so a failing part could pass.
     - serious
     - All settings are latched together at ``west_sof``.
     - ``config_split`` case in run ``test=config``
   * - R-4
     - Repeated identical merge events from one wide run overflow the merge
       queue on ordinary tip shapes.
     - serious
     - An event equal to the last one pushed is not pushed.
     - ``merge_storm`` case in run ``test=labeling``
   * - R-5
     - A ring reset during a transfer cleared the holding registers while the
       core was loading them; after power-up the ring sent its reset values as
       a valid configuration.
     - serious
     - Holding registers are outside the ring reset; a written flag gates
       every transfer.
     - ``ring_reset`` case and the reset sweep over a transfer in run
       ``test=reset_ring``
   * - R-6
     - An update that met a busy handshake was lost without notice.
     - moderate
     - ``update_refused`` is captured by the same update; the host repeats it.
     - ``update_refused`` case and the bench's update timings after a core
       reset in run ``test=config``
   * - E-1
     - The west neighbour's wires cross a channel of several hundred um into
       the west inputs. On release 1.0's abstract a 480 um top wire into
       ``west_height[3]`` carries 108.28 um2 of metal against the 21.84 um2
       that the kit's ratio of 200 allows on its gate, and 31 of the 50 input
       nets break the rule.
     - serious
     - Release 1.1 puts an ``sg13g2_antennanp`` (2.0 um2 of diffusion) on
       every input net beside its pin, and the abstract carries that area.
     - ``make handoff``: the acceptance check with 480 um west wires passes
       on release 1.1's views and refuses release 1.0's by the antenna rule;
       ``handoff_check.py`` item ``lef diodes``; ``eco_check.tcl`` item
       ``diodes``; bad case ``lef_input_no_diffusion``
   * - E-2
     - A diode on ``core_clk`` or ``ring_clk`` loads the clock input and
       reroutes its net, which moves the clock insertion that the port
       budgets and the top constraints count from.
     - moderate
     - The views and the ``.top.sdc`` files are written from release 1.1's
       database, and the integration notes give the change.
     - sign-off ``clocks`` and ``slack`` checks of
       ``signoff/nalanda_cpl_eco.toml``; the acceptance's timing in both
       modes at both corners on release 1.1's views
   * - E-3
     - An ECO pass's reroute can move slew and hold on nets it did not
       change (release-1's last pass rerouted a scan net from 149 to 226 fF
       with no pass after it), so the last routes would be judged first by
       the sign-off.
     - serious
     - The ECO repeats passes until one finds the previous pass's extracted
       routes within every repair margin, and fails when the fourth pass still
       changes the database.
     - the ECO's last pass in the run record; ``eco_check.tcl`` items
       ``max_slew`` and ``max_capacitance``; goals ``setup_slack_ns`` and
       ``hold_slack_ns`` of ``signoff/nalanda_cpl_eco.toml``
   * - L8-1
     - At eight lanes a result register at each channel's south end, ahead
       of the reduction tree, delays the last lane's tag by a cycle in every
       pass: the bound becomes 16 x (64 + 81) + 196 = 2,516 cycles and the
       workload frame about 2,505, against 2,500.
     - serious
     - No register is added to the pass loop. The reduction tree keeps its
       two register stages: the first merges four lanes and registers the
       result, the second merges the two results with the running extremes
       (specification, "Eight-lane derivative").
     - goal ``bench_search_cycles`` at most 2,500 in
       ``signoff/nalanda_cpl_l8.limits.toml``: 2,489 cycles with 512 tips and
       16 passes in run l8-bench (``make l8-bench``) and in run l8-pass1's
       whole sign-off (goals, 9 of 9 items); the bound derived in the
       specification; placed slow-corner slack of the tree's first stage
       (``u_search.u_reduce.low_part`` endpoints, +0.99 ns in run l8-trial)
   * - L8-2
     - The derivative's plain flow ends like release 1.0's: a 480 um top
       wire into ``west_height[3]`` carries 108.28 um2 of metal against 21.84
       um2 allowed, 31 of 50 input nets break the rule, and slew is judged
       only by the placement estimate.
     - serious
     - The derivative's ECO stage (``flow/nalanda_cpl_l8/eco.tcl``) puts an
       ``sg13g2_antennanp`` on every input beside its pin and a buffer at the
       driver of each net whose driver pin is inside the slew margin by
       extraction, or beside the loads inside it where only they are, pin by
       pin at both corners, before release 1.0's repair and ahead of the
       final stage.
     - ``make l8-eco-check`` (``scripts/eco_check.tcl`` items ``diodes``,
       ``max_slew`` and ``max_capacitance`` on ``build/l8``); ``make
       l8-handoff``: the derivative's views against one another and the
       acceptance with 480 um west wires. Run l8-pass1: diodes and the
       acceptance pass; ``max_slew`` (9 pins) and ``max_capacitance`` (2
       pins) fail on nets of the ECO's third pass. Run l8-repeat:
       ``max_slew``, ``max_capacitance`` and the acceptance pass; ``diodes``
       fails on ``ring_shift``, whose only diode is one of antenna repair's,
       680 um from the pin, listed in ``tb/pending``
   * - L8-3
     - Channels sized from the lanes alone (about 84,000 um2 for a pair with
       scan flops, grown by 15%) end above 65% after the clock tree, once the
       bank's read captures and the tree's first stage are placed there too.
     - moderate
     - The bank's read captures get a band of four rows under the bank, and
       the lane pair a region below it that placement keeps to the pair
       alone, sized from the pair grown by 15% at 65% over whole rows
       (96,387 um2, 27 rows, 1,452.96 um wide; ``flow/nalanda_cpl_l8/
       floorplan.tcl``, report ``floorplan_channels.txt``). The reduction
       tree's first stage is placed outside the regions. The regions are taken
       out after placement, so the tree's and repairs' buffers can join the
       lanes; the density check then counts them.
     - ``make l8-floorplan-checks``: ``scripts/check_floorplan.tcl`` on the
       floorplan, the placement, the clock tree and the final database of
       ``build/l8``, failing a channel above 65%. Run l8-pass1: every pair's
       354 flops in its region, densities at most 58.8% placed, 63.0% after
       the tree and 63.8% routed. Run l8-repeat: the same up to the tree,
       at most 63.7% routed, with 353 of lanes 0 and 1's 354 flops in their
       region
   * - L8-4
     - A cell limit raised to twice the eight-lane trial (144,786) leaves a
       design 75% larger unflagged and moves a requirement to fit the design.
     - moderate
     - The limit stays the specification's 64,000; the command holds the
       synthesized count to 1.5 times it (96,000).
     - the command's ``size`` check in the derivative's whole sign-off run
       (run l8-pass1): 63,269 cells, buffers and ties aside, against at most
       96,000, 64,000 planned; 73,451 cells after synthesis in the flow's
       count

