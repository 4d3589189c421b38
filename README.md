# Nalanda-CPL

Nalanda-CPL is the lead coplanarity analyzer of a 3D inspection-head vision
ASIC. It takes a height image from the west at two pixels per cycle, labels the
lead tips as 8-connected components in one pass, passes the image on to the east
at a constant latency of 6 cycles, and after each frame searches the seating
plane over up to 512 tips and reports every tip's lift, the coplanarity and a
verdict on a valid/ready stream. It is one flat IHP SG13G2 block, `nalanda_cpl`,
at 115 MHz, with eight SRAM macros.

![routed layout, run route-11](runs/route11_layout.png)

The design is signed off: one `make signoff` from a clean checkout of commit
`f79abfb` ran end to end, through the ECO stage, the command's whole run in
both modes at every corner and the own checks, and the command gave SIGNOFF
PASS with every own check passing (run route-11, 230 minutes at eight
threads). `signoff/pending` is empty. `runs/route11.rst` gives the tool's
lines, the thin margins and the three surviving mutants.

## RTL freeze

The RTL was frozen at commit `667ad69`, which registers each lane's tip word on
entry (the route-4 record asked for it: the read bus from the tip store into
the lanes missed setup by 1.085 ns). Later RTL changes need a reason from a
report, a review or a failing test. These have been made since:

| Commit | Change | Reason |
|---|---|---|
| `b99d777` | both gradients divided side by side | sign-off goals check, route-8: `search_cycles_beyond_streaming: 1608 (at most 1476)` |
| `f03fe7d` | the entering tip's word read in the cycle that the reduction ends | as above |

Each pass is 8 or 9 cycles shorter, so the workload's search takes 3,513
cycles at the ports (1,465 beyond streaming) instead of 3,656, for 962 more
cells in the solver. `b99d777` also passed the word straight into the solver,
which a trial global route timed at -5.8 ns; `f03fe7d` took that out. The outline was fixed on the netlist of `667ad69` for
47% utilization, cells and macros over the core, at 1.6:1 west to east, and
the flow keeps it for later netlists (`floorplan_core` in the setup):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| core | 2,211.36 | 1,383.48 | 3,059,372 |
| die | 2,231.52 | 1,406.16 | 3,137,874 |

## Targets and results

Figures name their run (`runs/README.rst`, with its commit). Sign-off figures
come from the `signoff` command's whole run on that run's database; the flow's
own figures are marked as such.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner, setup | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.243 ns, TNS 0, met in both modes at every corner (sign-off); +0.231 ns in the flow | route-11 |
| hold, fast corner | met, 50 ps uncertainty | +0.021 ns, met in both modes at every corner (sign-off) | route-11 |
| ring clock and scan shift | 25 MHz | met (sign-off, modes func and shift); shift setup +18.5 ns slow | route-11 |
| port budgets | west 3.5 ns, east 3.9 ns, report 4.3 ns, ring 16 ns | met; the sign-off's sdc check holds the constraints to them | route-11 |
| clock skew at the port registers | 0.30 ns in each port group (own); 0.5 ns from the mean (sign-off) | at most 0.240 ns in a group (report input, slow) by the own check; sign-off 0.271 ns, 0 of 151 port registers over | route-11 |
| clock insertion at the port registers | at most 3.0 ns (own) | 2.939 ns slow, 1.385 ns fast at most (report input) | route-11 |
| clock slew | 150 ps at the typical corner (sign-off) | 86.0 ps | route-11 |
| pass-through latency, pin to pin | constant, at most 7 cycles | 6 cycles in every bench run; 7 flops on every loop-free west-to-east path of the routed netlist (paths through the registers that feed back on themselves, into east_tip and east_label, are listed and left out) | route-11 |
| outline | 1.6:1, west to east, 47% at freeze | core 2,211.36 x 1,383.48 um, 1.598:1; 47.3% at the floorplan, 52.4% routed | route-11 |
| edges and pin order | west, east, north as specified, none south | every pin on its edge and in the order of pin_order.txt (west 31, east 77, north 28) | route-11 |
| layers | Metal1 to Metal5 for signals | routing check passes with Metal5 as the top signal layer; no global-route overflow | route-11 |
| static IR drop | 3% per rail | 0.129% VDD, 0.130% VSS, ideal feed at every TopMetal1 pin | route-11 |
| power | not specified | 51.8 mW on the workload (typical corner) | route-11 |
| DRC, LVS | clean, no waiver | DRC passes (862 rules of the kit's KLayout deck, density not checked); LVS passes with the SRAMs as black boxes | route-11 |
| antennas | none | none | route-11 |
| slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 1.467 ns against 1.5, worst SRAM output load 17.2 fF against 64 | route-11 |
| scan | 8 chains on core_clk, 1 on ring_clk | every chain shifts at its traced length, 667 or 668 flops on core_clk and 269 on ring_clk | route-11 |
| four-state after reset | no control output unknown | every control output known in test and functional mode; scan outputs carry unknown scan data | route-11 |
| size | about 32,000 cells | 56,919 cells after synthesis, 63,427 placed | route-11 |
| coverage, lines and branches | 90% | 98.5% lines, 97.6% branches | route-11 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | route-11 |
| pixel rate, frames dropped | 2 pixels a cycle, none | 2.0, 0 | route-11 (bench, workload) |
| search of 512 tips, 16 passes | 16 x 512 / LANES + 1,476 cycles | 3,513 cycles at the ports, drain and extraction included: 1,465 beyond streaming | route-11 (bench, workload) |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin order | written by `make handoff` in both modes, checked against one another and accepted by a top built from them alone | route-11 database |

The cell count is 1.78 times the planned 32,000 at the smallest legal lane
count. Neither the function nor the lane count was changed to reach the plan's
number.

## Layout of the tree

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, scan shift and four-state benches |
| `model/` | reference model, case generator and model tests |
| `tests/cases/` | generated test cases and the own checks' bad inputs |
| `constraints/` | SDC: clocks, ports, crossings, and the `func`, `shift` and flow modes |
| `flow/` | Yosys and OpenROAD stage scripts; `flow/nalanda_cpl/` holds the block's setup, outline, floorplan, pin order, power grid and ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The flow
reads the kit's ORFS platform files in place from
`$FLOW_HOME/platforms/ihp-sg13g2` and copies nothing into the tree.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and the case-file check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supply
connections), the floorplan and scan target check with its bad cases, and
`signoff run --early` on the placed database. It took 674 s at four threads
alone (commit `f03fe7d`), 26 minutes beside an eight-thread flow run (commit
`f79abfb`) and about 13 minutes alone on another machine of the same kind
(commit `e0497ba`).

The whole sign-off, from a clean checkout to GDS, the command and the own
checks: 127 minutes at eight threads in route-9 and 230 minutes in route-11,
on another machine of the same kind, where detailed routing, the ECO's
reroute rounds and DRC each took about twice as long:

    make signoff

`make signoff` fails while the command's verdict is not SIGNOFF PASS; with
`RECORD=1` the command also writes the run's figures to `runs/signoff.csv`,
and with `RELEASE=1` it applies its release bars, under which nothing may be
open and the figures must lie within 2% of `runs/signoff.csv`. The command
refuses to record in a release run, so `make` refuses the two together.
The ECO stage between routing and the final database (`ECO=1`, the default)
repairs slew, capacitance, setup, hold and antennas on the extracted routed
database, extracted as the sign-off extracts (its via resistances,
capacitance times 1.12 at the slow corner and 0.88 at the fast one). A pass
is judged at the margins that repair keeps (hold 0.10 ns at both corners,
setup 0.15 ns, 10% of every slew and capacitance limit free). After
`repair_timing -hold`, which estimates every net by placement, the pass reads
the extracted parasitics again and gives each register or SRAM input still
under the hold margin a `sg13g2_dlygate4sd3_1` where its setup has 2.0 ns to
spare; an output port under the margin is reported, since its hold rests on
the port budget. Its detailed route stops after six iterations; the nets that
the router's markers name then lose their wires and are routed again, and
nets over the antenna ratio get diodes once a round's routes are clean and
complete, for up to `ECO_RIP_ROUNDS` (5) rounds. `ECO_PASSES` (3) passes run,
each extracting and judging the one before it; a pass that finds nothing to
repair changes nothing. The last pass's own routes are judged only by the
sign-off. `ECO=0` takes the routed database as it is.

Stages, each restarting from the previous stage's saved database and redone
only when the content of its inputs changes:

    make synth floorplan place cts groute route eco final
    make synth-count        # cells by unit after synthesis

The own checks alone, on the final database: `make own-checks`, or
`scan-shift`, `four-state`, `port-targets`, `power-gating` and their `-bad`
targets.

The hand-off views of the final database (GDS, abstract LEF with antenna
areas, Liberty in both modes at the slow and fast corners with supply pins,
constraints for a top, scan-inserted netlist, SPEF at both corners, SDC of
both modes, pin order, SHA-256 sums) go to `build/handoff/`. They are checked
against one another, read back, and accepted by a top that is built, routed
and timed from them alone (`doc/integration.rst`):

    make handoff

## Sign-off notes

The block is one flat level, so flat timing across a hierarchy does not apply.
The project's own scripts cover what the command does not measure:

| Script | Checks |
|---|---|
| `scripts/scan_shift.py` | every chain traced in the netlist and shifted in Verilator, lengths equal |
| `scripts/four_state.py` | no control output unknown after reset, in Icarus with the kit's cell models, in test and functional mode |
| `scripts/power_gating.py` | in the RTL bench wrapped by `tb/power_gating_tb.sv`, tip banks enabled only to be written or read, lane and solver clocks rising only after their gate took the enable, and the solver's differences changing only on a load |
| `scripts/port_targets.tcl` | utilization and outline, clock skew and insertion delay at the port registers, pin sides and order |
| `scripts/passthrough_latency.py` | flops on every west-to-east path of the netlist |
| `scripts/check_floorplan.tcl` | placed design against the floorplan and scan targets, in CI |
| `scripts/handoff_check.py` | hand-off views present, their pins, directions and outline alike, antenna values on the abstract's pins, Liberty corners distinct and supplies as pg pins, both modes' clocks, the SHA-256 sums |
| `scripts/handoff_read.tcl` | the abstract and the four Liberty views read back into OpenROAD without a warning |
| `scripts/handoff_accept.tcl` | a top built from the views alone: the block placed as a macro, its supplies joined from TopMetal2, every signal routed on Metal2 to Metal5 without a marker, antenna ratios with the abstract's partial areas, timing in both modes at both corners |

Each has bad inputs in `tests/cases/` that it must refuse. The scan outputs
carry unknown scan data after a reset, since the chains end on datapath
registers without a reset, and the four-state check reports them without
failing.

Three mutants of the command's sample survive its bench: 7 (tip bank 2's
enable held at 1), 17 (lane 0's test enable inverted at lane 1's clock gate,
which opens that gate in functional mode) and 94 (the solver's `dax` loaded in
every cycle). The first two change only power. For the third, a reading of
the solver found no step that reads `dax` after a cycle in which the extra
load changes it, so no directed case at the ports was written; that is an
argument from the RTL, not a proof. The specification states each
behaviour, and the own power-gating check asserts it and fails on each of the
three mutants (`tests/cases/power_gating_bad/`). The command's mutant figure
still counts them as survivors, since its bench does not run the wrapper
with those assertions.
