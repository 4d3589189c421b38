Release 1.1 run
===============

Run ``release-1.1`` of the run table: ``make signoff NUM_THREADS=8
RELEASE=1`` in a clean clone of commit ``ab7ff1f`` with the locked limits
beside it, from 08:59 to 10:08 UTC on 2026-12-25 (68 minutes), then ``make handoff
NUM_THREADS=8`` in the same clone (472 s).

The clone's build folder started empty. Its release 1.0 stages (synthesis to
the final database and GDS) ran there from 05:16 to 07:20 UTC by ``make
final NUM_THREADS=8`` at ``0cc6f29``, the previous commit of main, whose
stage inputs are those of ``ab7ff1f`` and of release 1.0. They gave release-1's
database, DEF, netlist and SPEF byte for byte (the SPEF files but for their
``*DATE`` line). The clone was then brought forward to ``ab7ff1f``, and the
command above found those stages up to date by their inputs' content and
ran the rest: release 1.0's sign-off and own checks while the ECO built
release 1.1 in ``build/eco/``, then the ECO's sign-off and own checks.

Sign-off
--------

Both configurations ran under the release bars with the lock compared, and
each compared its figures with its own rows of ``runs/signoff.csv``
(release-1's for ``nalanda_cpl``, eco-5's for ``nalanda_cpl_eco``, 25 of 25
and 23 of 23 within 2%).

.. code-block:: text

   SIGNOFF PASS nalanda_cpl: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nalanda_cpl_eco: 31 passed; not applicable: rebuilt, levels, faults

   nalanda_cpl_eco:
   slack setup/func/slow_1p08V_125C | 0.24621 ns (at least 0), u_search.u_lane[3].u_core.neg_gy[3]_reg/Q to u_search.u_lane[3].u_core.sum[9]_reg/D
   slack hold/func/fast_1p32V_m40C | 0.10306 ns (at least 0), u_search.u_solver.plane_neg_c[25]_reg/Q to u_search.u_lane[0].u_core.q_biased[11]_reg/SCD
   clocks port_skew/func/slow_1p08V_125C/core_clk | 0.28003 ns (at most 0.5), u_report.lift_level[2]_reg/CLK at 2.861, mean 2.581; 0 of 151 port registers over
   frozen ports, pins, pin_order, outline, logic, clock_tree, placement | 0 changes
   goals setup_slack_ns | 0.24621 (at least 0.246)
   goals hold_slack_ns | 0.10306 (at least 0.096)
   goals bench_passthrough_latency | 6 (at least 6, at most 6)
   drc deck | ran 590 KLayout rules
   mutants all | 93.333 % (at least 85), 28 of 30 caught

Release 1.0's configuration gave release-1's figures again (setup +0.24616,
hold +0.096137 ns). Every own check passed on both databases, and every bad
input was refused (23 cases), among them release 1.0's database by
``scripts/eco_check.tcl``:

.. code-block:: text

   PASS diodes: 50 inputs, each with a diode, the farthest 23.9 um from its pin
   PASS max_slew: 10.0% of the limit free at worst, _075583_/A at 1.3498 against 1.5000 (slow), at least 10%
   PASS max_capacitance: 28.9% of the limit free at worst, u_tipstore.tip_rd_data[128]_reg/Q at 0.21341 against 0.30000 (slow), at least 10%
   eco_check fails release 1.0's database as expected: FAIL diodes: 50 of 50 inputs without a diode, first core_clk
   eco_check fails release 1.0's database as expected: FAIL max_slew: 13 pins inside the 10% margin, first _081700_/A1

ECO
---

The ECO ran from 09:00 to 09:48 UTC beside release 1.0's sign-off, three
passes at eight threads, and repeated eco-5 (``eco1.rst``) line for line:

.. code-block:: text

   [INFO FLW-0122] pass 1: 50 diodes, 5 slew buffers, 2 delay cells; 64 nets routed again.
   held_markers.py: 93 router markers, 83 held on clock nets that the ECO left alone, 10 kept
   held_markers.py: 83 router markers, 83 held on clock nets that the ECO left alone, 0 kept
   [INFO FLW-0111] pass 2 input: 11.5% of the slew limit and 68.7% of the capacitance limit free, setup 0.246 ns, hold 0.100 ns, 0 antenna nets.
   [INFO FLW-0122] pass 2: 0 diodes, 1 slew buffers, 1 delay cells; 4 nets routed again.
   [INFO FLW-0111] pass 3 input: 11.5% of the slew limit and 68.7% of the capacitance limit free, setup 0.246 ns, hold 0.103 ns, 0 antenna nets.
   [INFO FLW-0123] pass 3: the routes keep every margin, nothing changed.

Its database, DEF, netlist, GDS and both SPEF files are identical byte for
byte to eco-5's. 63,514 cells take 924,259 um2, 52.4% of the core with the
macros.

Hand-off
--------

``make handoff`` wrote release 1.1's views to ``build/handoff/``, and
``handoff_check.py``, the read-back and the acceptance passed on them; each
of the 14 bad views was refused. The acceptance's top has its west pins
480 um from the block:

.. code-block:: text

   PASS lef diodes: each of 50 inputs has at least 2.0 um2 of diffusion
   PASS accept drc: 0 markers after detailed route
   PASS accept antennas: 50 nets into block inputs within the kit's rule, the nearest west_height[5] at 2.5% of ANTENNACUMDIFFAREARATIO 40308 at 2.02 um2 of diffusion; the largest metal ratio 1001.3 at west_height[5]; the least room for top metal 4388.34 um2 at west_height[5]
   PASS accept timing func slow slack: setup 1.082 ns, hold 0.624 ns
   PASS accept timing func fast slack: setup 2.932 ns, hold 0.191 ns
   PASS accept timing shift slow slack: setup 19.110 ns, hold 0.624 ns
   PASS accept timing shift fast slack: setup 22.056 ns, hold 0.191 ns

It then wrote release 1.0's views to ``build/handoff-1.0/``. They passed
``handoff_check.py`` and the read-back, and the acceptance refused them by
the antenna rule alone:

.. code-block:: text

   FAIL accept antennas: 31 of 50 nets into block inputs break the kit's rule, first west_height[3]: 108.28 um2 of metal on 0.1092 um2 of gate, over ANTENNACUMAREARATIO 200 at 0.00 um2 of diffusion (21.84 um2)
   the acceptance refuses build/handoff-1.0 as expected

Release 1.1's views have the same SHA-256 sums, every file, as those of
eco-5's build, written by another build of the same stage inputs, and a
second write of the views from eco-5's database gave the same sums again.
Release 1.0's views in this run match the sums listed for release 1.0 but
for the GDS and the two SPEF files, which release 1.0's final stage writes
with their write time.

Not checked in this run: density (the command does not check it; the
integration notes give the measured figures), and DRC beyond the 590 rules
that the release bars run (eco-5's recording run passed 862).

The layout picture is ``release11_layout.png``.
