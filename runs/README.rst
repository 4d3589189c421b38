Runs
====

Each row is one run of the flow that decided something. Rows trial-8 to route-4
give WNS and TNS at the slow corner and hold at the fast corner in the flow's
own timing, with the flow SDC (``scan_en`` and ``test_mode`` free), 5% derates
and 0.26 ns setup uncertainty. Rows from route-5 on give the worst figure of
the whole ``signoff run`` over both modes and every corner, with its own
extraction. Records are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-8
     - 188959d
     - 8
     - clock tree
     - +0.106
     - 0
     - +0.051
     - 0 (trial global route at placement)
     - not routed
     - 879,388 after synthesis
   * - trial-4
     - 87bfe51
     - 4
     - global route
     - -0.104
     - -0.95
     - -0.082
     - 0
     - not routed
     - 715,029 after synthesis

   * - route-4
     - 87bfe51
     - 4
     - final and GDS
     - -1.085 (extracted)
     - -51.91
     - -0.059
     - 0
     - 0 router markers, 16 antenna nets
     - 884,966 placed

   * - route-5
     - 87cc120
     - 4
     - final and GDS, whole sign-off
     - -1.527 (sign-off)
     - -16.58 (33 endpoints)
     - -0.147
     - 0
     - 0, DRC and LVS pass
     - 882,216 placed
   * - route-6
     - 7b06d39
     - 4
     - final and GDS, whole sign-off, own checks
     - met (sign-off)
     - 0
     - -0.017 (8 endpoints)
     - 0
     - 0, DRC and LVS pass, 1 antenna net
     - 897,526 placed
   * - route-7
     - 813fdb9
     - 4
     - final and GDS with ECO, whole sign-off, own checks, one command
     - +0.208 (sign-off)
     - 0
     - +0.011
     - 0
     - 0, DRC and LVS pass, 1 antenna net
     - 905,819 placed
   * - route-8
     - 290ca74
     - 4
     - second ECO pass on route-7's routed database, whole sign-off, own checks
     - +0.182 (sign-off)
     - 0
     - +0.085
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 906,487 placed
   * - route-9
     - f03fe7d
     - 4
     - final and GDS with ECO, whole sign-off, own checks, one command
     - -0.049 (sign-off, 9 endpoints)
     - not kept
     - +0.029
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 923,702 placed
   * - route-10
     - ce19c88, see below
     - 4
     - final and GDS with ECO, whole sign-off, own checks
     - met (sign-off)
     - 0
     - met (sign-off); +0.021 in the flow
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 923,584 placed
   * - route-11
     - f79abfb
     - 4
     - final and GDS with ECO, whole sign-off, own checks, one command; hand-off views
     - +0.243 (sign-off)
     - 0
     - +0.021
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 923,584 placed
   * - release-1
     - a38c18b
     - 4
     - final and GDS with ECO, whole sign-off under the release bars with the
       lock compared, own checks, one command; hand-off views accepted
     - +0.246 (sign-off)
     - 0
     - +0.096
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 923,807 final
   * - eco-3
     - working tree
     - 4
     - release 1.1's ECO on release-1's database, rounds routing the clock
       nets again; whole sign-off under the release bars
     - +0.244 (sign-off), under the +0.246 goal
     - 0
     - +0.103
     - 0
     - 0, DRC and LVS pass, no antenna net
     - not kept
   * - eco-5
     - working tree (stage inputs of ab7ff1f)
     - 4
     - release 1.1's ECO on release-1's database, clock nets held; whole
       sign-off with ``--record``, own checks, hand-off views accepted
     - +0.246 (sign-off)
     - 0
     - +0.103
     - 0
     - 0, DRC (862 rules) and LVS pass, no antenna net
     - 924,259 final
   * - release-1.1
     - ab7ff1f
     - 4
     - release 1.0's final database rebuilt, ECO to GDS, both configurations'
       whole sign-off under the release bars with the lock compared, own
       checks on both databases; hand-off views accepted, release 1.0's refused
     - +0.246 (sign-off)
     - 0
     - +0.103
     - 0
     - 0, DRC and LVS pass, no antenna net
     - 924,259 final
   * - l8-trial
     - working tree (stage inputs of 1a57537)
     - 8
     - the derivative's synthesis, outline, placement, clock tree and global
       route in ``build/l8`` (flow's own timing); its bench with mutants
       (l8-bench) and the command's early run (l8-early)
     - +0.964 placed, +0.090 after the tree, 0.000 at global route
     - 0
     - +0.100 after the tree, +0.089 at global route
     - 0
     - not routed
     - 939,431 after synthesis (scan flops, no ABC buffers)
   * - l8-pass1
     - 30f3313
     - 8
     - the derivative's first full pass: GDS in ``build/l8`` with lane
       regions, three ECO passes; whole sign-off SIGNOFF FAIL (clocks,
       electrical), own checks and hand-off views
     - +0.166 (sign-off); +0.039 placed (flow)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 (862 rules), LVS passes; 0 router violations, 0 antenna nets
     - 1,101,510 final
   * - l8-repeat
     - d69821f
     - 8
     - l8-pass1's stage inputs built again on another machine: placement and
       tree repeated, routes did not; two ECO passes changed it; whole
       sign-off at e566174 SIGNOFF OPEN (clocks), die-area goal met; own checks
       and hand-off views
     - +0.156 (sign-off); +0.039 placed (flow)
     - 0
     - +0.104 (sign-off)
     - 0
     - 0 (862 rules), LVS passes; 0 router violations, 0 antenna nets
     - 1,101,168 final
   * - antenna-1
     - 004a9d9
     - 8
     - a diode beside every SRAM input from global route on; built again
       from an empty folder; whole sign-off SIGNOFF OPEN (clocks); the
       strict antenna check finds no SRAM input, 2 cell inputs at 200.6 and
       200.1. Release 1.0's flow (fa304b0) routed but its ECO stopped
       (GRT-0183)
     - +0.313 (sign-off); +0.039 placed (flow)
     - 0
     - +0.105 (sign-off)
     - 0
     - 0 (862 rules), LVS passes; 0 router violations, 0 antenna nets by
       the command; 2 nets by the strict count
     - 1,114,375 final
   * - antenna-2
     - 10f6cae, 131f2fa
     - 4
     - release 1.0's ECO and final stage on antenna-1's routed database
       (its antenna repair now on the flow's layers) and release 1.1's ECO
       on it (slew buffer beside the loads); whole sign-offs: release 1.0
       SIGNOFF FAIL (electrical, one SRAM pin's slew), release 1.1
       SIGNOFF FAIL (goal of setup +0.246 missed at +0.154); the strict antenna check passes both GDS
     - +0.149 (1.0), +0.154 (1.1) (sign-off)
     - 0
     - +0.101 (1.0), +0.101 (1.1) (sign-off)
     - 0
     - 0 (862 rules) in both, LVS passes; 0 router violations, 0 antenna
       nets by the command and by the strict count
     - 934,772 (1.0), 935,113 (1.1) final

``signoff.csv`` holds the main figures of run antenna-2's two builds
(``nalanda_cpl`` and ``nalanda_cpl_eco``), written by their whole sign-offs
with ``--record``. Up to commit ``3ee47ca`` it held release 1.1's, written by
``signoff run --record`` on eco-5's database before the release run, and
release-1's, written by ``signoff run --record`` on that run's database in a
run of its own after the release run (the command refuses to record in a
release run; that run also gave SIGNOFF PASS, 29 checks passed, ``record``
not applicable). Release-1 itself was compared with route-11's figures and
passed that check; the file held route-7's before that, and route-8 passed
against them.

Route-10 ran in a clean clone of ``ce19c88``, which was brought forward to
``fc62d5f`` (the ECO's setup margin) during its detailed route, before its ECO
stage began, and to ``d11e7e3`` (the pending rows emptied) before its sign-off;
a first sign-off attempt on it was stopped after the early checks. Its
sign-off gave SIGNOFF PASS with 28 checks passed. Its build, reports and
``signoff.csv`` were lost when the machine was replaced, so its row keeps only
the figures written down at the time, and route-11 repeats it as one command
from one commit.

Records: ``trial.rst`` (rows trial-8 and trial-4), ``route.rst`` (route-4),
``route5.rst`` (route-5), ``route6.rst`` (route-6), ``route7.rst`` (route-7),
``route8.rst`` (route-8), ``route9.rst`` (route-9), ``route11.rst``
(route-11), ``release1.rst`` (release-1), ``eco1.rst`` (eco-1 to eco-5),
``release11.rst`` (release-1.1), ``l8_trial.rst`` (l8-trial, with the
derivative's bench and early runs l8-bench and l8-early), ``l8_pass1.rst``
(l8-pass1), ``l8_repeat.rst`` (l8-repeat), ``antenna1.rst`` (antenna-1) and
``antenna2.rst`` (antenna-2). ``signoff.csv`` also holds the
derivative's figures (``nalanda_cpl_l8``), written by run antenna-1's whole
sign-off with ``--record``; run l8-repeat's are the file's rows at commit
``c7de389`` and run l8-pass1's at ``aab1879``.
