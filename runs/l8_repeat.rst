Eight-lane derivative: the first pass built again, and its die-area goal
========================================================================

Run l8-repeat of the run table: the derivative built from an empty build
folder on a replaced machine by ``make l8-final`` at 12 threads, at commit
``d69821f`` with the locked limits of ``e566174`` beside it (stage inputs
those of ``30f3313``, run l8-pass1's), from 03:02 to 04:36 UTC on
2026-12-26; then, on its final database, ``signoff run
signoff/nalanda_cpl_l8.toml --only bench,placement,goals``, two whole
``signoff run signoff/nalanda_cpl_l8.toml -j 12`` (the second with
``--record``), ``make l8-own-checks`` and ``make l8-handoff``, at commit
``e566174``. Slack figures are ns; the flow's own figures use the flow SDC
(``scan_en`` and ``test_mode`` free), scan flops, clock gates, 5% derates and
0.26 ns setup uncertainty.

Die-area goal
-------------

The derivative's locked limits (``signoff/nalanda_cpl_l8.limits.toml``) hold
its frozen outline as the goal ``die_area_um2``, 3,527,181 to 3,527,191 um2.
``signoff run signoff/nalanda_cpl_l8.toml --only bench,placement,goals -j 2
--out build/signoff/l8_goals`` (04:49 UTC) measured it on the final
database; the goals check passed, 11 of 11 items (``report.json``):

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   die_area_um2/min   pass   3.5272e+06 (at least 3.5272e+06)
   die_area_um2/max   pass   3.5272e+06 (at most 3.5272e+06)
   figures: ... die_area_um2=3.5272e+06 core_area_um2=3.4439e+06 cell_area_um2=1.1012e+06

The figure in ``report.json`` is 3,527,186.3424 um2 (die 2,368.32 x
1,489.32 um). Both whole runs below passed the goals check with the same
figure. A first ``--only goals`` run measured no figure at all and failed
all 9 items it then had ("this run measured no figure"): goals judge figures
that other checks give, here ``bench`` and ``placement``.

Flow
----

Synthesis (73,235 cells by the command's count, as in l8-pass1),
floorplan, placement and clock tree gave l8-pass1's figures:

.. code-block:: text

   3_place  slow: setup WNS 0.039 TNS 0.00, hold WNS -0.333 TNS -14.77
            fast: setup WNS 2.722 TNS 0.00, hold WNS -0.142 TNS -6.30
   4_cts    slow: setup WNS 0.165 TNS 0.00, hold WNS 0.191 TNS 0.00
            fast: setup WNS 2.534 TNS 0.00, hold WNS 0.101 TNS 0.00

From global route on the figures differ from l8-pass1's, on the same stage
inputs and thread count; the cause was not looked for:

.. code-block:: text

   stage                           l8-repeat                  l8-pass1
   global route, before repair     -0.903                     -0.969
   global route, after repair      -0.066 (TNS -0.37)         -0.028 (TNS -0.16)
   detailed route                  1,556 s, 0 violations      1,312 s, 0 violations
   ECO passes that changed it      2 (the third: no change)   3
   final cells                     79,867 (1,101,168 um2)     79,906 (1,101,510 um2)
   final slow setup, fast hold     +0.194, +0.104             +0.214, +0.101

Global route had no overflow (Metal2 34.22%, Metal3 43.84%, Metal4 6.66%,
Metal5 12.05%); antenna repair found 233 nets and inserted 122 diodes, then 8
more, and ended with none. The ECO stage (``flow/nalanda_cpl_l8/eco.tcl``,
03:40 to 04:33 UTC):

.. code-block:: text

   pass  input slow setup  input fast hold  slew/cap   diodes  slew buffers  hold cells  nets routed
   1     -0.034            +0.012           66         49      34            4 (+10)     327
   2     +0.110            +0.093            0          0       4            0 (+2)       21
   3     +0.194            +0.104            0          0       0            0             0

Pass 1 took five rounds (18, 7 and 16 router markers and 24 and 1 antenna
diodes), pass 2 three (20 and 16 markers, 4 diodes); each ended with only the
123 spacings between clock nets and rails that the ECO leaves alone. Pass 3
found no slew, capacitance, antenna or hold item (13% of the slew limit free
by extraction) and changed nothing, so the final database is pass 2's.
Utilization 51.7% routed; total power 0.244 W (flow's estimate).

.. image:: l8_repeat_layout.png

Sign-off
--------

The first whole run (``--out build/signoff/l8_repeat``, 04:44 to 05:33 UTC,
DRC 2,935 s of it) ran with l8-pass1's ``tb/pending`` rows:

.. code-block:: text

   SIGNOFF FAIL nalanda_cpl_l8 (not signed off): 27 passed; failed: electrical, record; open: clocks;
     not applicable: frozen, rebuilt, levels, faults

   electrical pending/slew/*: nothing fails under the pending row nalanda_cpl_l8:electrical:slew/*: remove the row
   electrical pending/capacitance/*: nothing fails under the pending row nalanda_cpl_l8:electrical:capacitance/*: remove the row
   clocks port_skew/func/slow_1p08V_125C/core_clk: 0.64842 ns (at most 0.5), u_report.tip_level[1]_reg/CLK at 3.295, mean 2.646; 1 of 151 port registers over
   record excepted_endpoints: 2998, recorded as 3000 (within 0.02)
   figures: ... setup_slack_ns=0.15636 hold_slack_ns=0.10363 timed_endpoints=29504 exceptions=12 excepted_endpoints=2998 power_mw=53.047 wire_length_um=4.347e+06

So every slew and capacitance item passed in this database; the port skew
miss stands (0.648 ns, 0.664 in l8-pass1); and the figures moved from those
that l8-pass1 recorded in ``runs/signoff.csv``. Setup +0.156 ns and hold
+0.104 ns by the command's extraction; DRC (862 rules, density not checked),
LVS, antennas, routing, IR, goals and every other check passed.

``tb/pending`` then took this database's misses in place of l8-pass1's (the
two electrical rows out, the port skew row with its new figure, the own
checks' rows below), and the second whole run, with ``--record``
(``--out build/signoff/l8_record``, from 05:37 UTC), wrote this run's
figures to ``runs/signoff.csv`` (rows ``nalanda_cpl_l8``) and ended at 06:33
UTC (DRC 3,095 s):

.. code-block:: text

   SIGNOFF OPEN nalanda_cpl_l8 (not signed off): 28 passed; open: clocks;
     not applicable: frozen, rebuilt, levels, faults, record

   clocks port_skew/func/slow_1p08V_125C/core_clk: 0.64842 ns (at most 0.5), ... 1 of 151 port registers over [open: ...]
   goals 11 of 11 items passed
   record 22 figures were written to runs/signoff.csv, not compared

Every failing item is on the pending list; ``electrical`` passed. The
recorded figures that moved from l8-pass1's: setup 0.156363 ns (0.166018),
hold 0.103632 ns (0.108399), cell area 1.10117e+06 um2 (1.10151e+06), wire
length 4.34696e+06 um (4.35031e+06), power 53.0471 mW (53.0611), timed
endpoints 29,504 (29,505), excepted endpoints 2,998 (3,000).

The clock tree above ``u_report.tip_level[1]_reg`` is l8-pass1's, read from
this final database with OpenROAD: the register at (2036.2, 691.7) um, its
leaf buffer ``clkbuf_leaf_331_core_clk_regs`` beside it, and that leaf's
parent ``clkbuf_7_126_0_core_clk_regs`` at (2003.0, 907.2) um, north across
tip bank 3, whose own parent stands back at y 885 um and the one above at
y 688 um.

Own checks
----------

``make l8-own-checks L8_THREADS=3 PORT_THREADS=2`` (ending at 05:05 UTC)
on the final database; every bad input was refused as it must be. Four lines
failed, and three that failed in l8-pass1 passed; all others passed:

.. code-block:: text

   FAIL clock skew report input slow: 0.552 ns from u_report.out_tip[4]_reg to u_report.tip_level[1]_reg, limit 0.30 ns
   FAIL clock insertion report input slow: 3.348 ns at u_report.tip_level[1]_reg, limit 3.0 ns
   FAIL clock skew report input fast: 0.391 ns from u_report.out_tip[4]_reg to u_report.tip_level[1]_reg, limit 0.30 ns
   FAIL diodes: 1 of 50 inputs with no diode within 40.0 um of the pin, first ring_shift
   PASS clock insertion report outputs slow: 2.996 ns at u_report.rpt_data[14]_reg, limit 3.0 ns
   PASS max_slew: 10.0% of the limit free at worst, place22454/A at 1.3493 against 1.5000 (slow), at least 10%
   PASS max_capacitance: 29.2% of the limit free at worst, place22355/X at 0.21233 against 0.30000 (slow), at least 10%

``ring_shift``'s pin is on the north edge at y 1,488.6 um and its input
buffer ``input6516`` at y 805.1 um. Antenna repair at global route put
``ANTENNA_154`` beside that buffer, 680 um from the pin, and the ECO counts
any diode on an input's net as the input's own, so it placed 49 input diodes,
not 50. The scan shift, four-state, power-gating, extra-cases, RTL freeze,
outline, pin and latency checks passed, and the floorplan check passed at
the floorplan, placement, clock tree and final database. The lane regions'
density, counting every cell inside:

.. code-block:: text

   stage        lanes 0,1   lanes 2,3   lanes 4,5   lanes 6,7   lane flops inside
   3_place        58.8%       55.4%       55.4%       54.2%       354 of 354 each
   4_cts          63.0%       59.3%       60.0%       58.5%       354 of 354 each
   6_final        63.7%       60.2%       61.2%       59.1%       353, 354, 354, 354

``make l8-handoff`` (05:38 to 05:41 UTC) wrote the views one corner to a
session; all 67 checks passed, the acceptance top with 480 um west wires among
them (nearest input net ``west_height[25]`` at 2.6% of the kit's cumulative
diffusion ratio; setup +0.827 and hold +0.517 ns slow, hold +0.194 ns fast).

What failed or went unchecked
-----------------------------

- Open: the port skew at ``u_report.tip_level[1]_reg`` (sign-off) and the
  report input's skew and insertion (own), from the same branch; the missing
  input diode on ``ring_shift`` (own). Each stands in ``tb/pending``.
- The route is not repeatable across machines: the same stage inputs at the
  same thread count gave l8-pass1's figures up to the clock tree and others
  from global route on. Which of l8-pass1's misses recur therefore depends
  on the machine: the ECO's slew and capacitance misses of l8-pass1 did not
  recur here, and the ECO's fixed three passes did not come into play, since
  its third pass changed nothing.
- DRC ran the kit's deck without density, with the SRAMs as black boxes;
  LVS compares with the SRAMs as black boxes. The block carries no fill.
- The command's mutant sample counts survivors 7, 30 and 94, as in
  l8-pass1.
- Release 1.x was not rebuilt or signed off in this session.
