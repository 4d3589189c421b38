# Nalanda-CPL

Nalanda-CPL is the lead coplanarity analyzer of a 3D inspection-head vision
ASIC. It takes a height image from the west at two pixels per cycle, labels the
lead tips as 8-connected components in one pass, passes the image on to the east
at a constant latency of 6 cycles, and after each frame searches the seating
plane over up to 512 tips and reports every tip's lift, the coplanarity and a
verdict on a valid/ready stream. It is one flat IHP SG13G2 block, `nalanda_cpl`,
at 115 MHz, with eight SRAM macros.

![routed layout, run route-4](runs/route_layout.png)

The design is not signed off. This tree holds the full-size RTL, its
testbench, reference model and cases, the constraints by mode and the project's
own Yosys and OpenROAD flow. The flow has been run to a routed database and a
GDS (run route-4), which misses setup at the slow corner; no whole sign-off run
has been made yet. Open items stand in `signoff/pending`.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given there,
and from `signoff run --only lock,design,bench,coverage,mutants` at the commit
that carries this README. The timing figures come from the flow's own
extraction and are not sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | placed WNS +0.038 ns, TNS 0 (flow SDC, ideal clocks); routed WNS -1.085 ns, TNS -51.91 (flow extraction) | trial-4, route-4 |
| hold, fast corner | met | -0.059 ns routed (flow extraction) | route-4 |
| global-route overflow | 0 | 0 | trial-4, route-4 |
| router DRC markers | 0 | 0; 16 antenna nets | route-4 |
| size | about 32,000 cells | 53,358 cells without ABC buffers (56,281 with) | trial, LANES 4 |
| LANES | 4 to 8 | 4 (8 gave 68,953 cells) | trial |
| utilization, cells and macros over core | 47% | 47.0% at the floorplan, 51.4% routed | trial-4, route-4 |
| outline | 1.6:1, west to east | core 2,207.5 x 1,379.7 um | trial |
| pass-through latency | constant, at most 7 cycles | 6 cycles, constant (RTL) | bench, every run |
| coverage, lines and branches | 90% | passes | `signoff --only coverage` |
| pixel rate | 2 pixels a cycle | 2.0 | bench, workload |
| frames dropped in the workload | 0 | 0 | bench, workload |
| search of 512 tips, 16 passes | 16 x 512 / LANES + 1,476 cycles | 3,640 cycles measured at the ports, which include extraction (see pending) | bench, workload |
| static IR drop | 3% per rail | not yet measured | |

The cell count is 1.67 times the planned 32,000 at the smallest legal lane
count. The largest units are the lanes (3,615 cells each), the solver (10,460)
and extraction (8,390). The figures are given here, and neither the function
nor the lane count was changed to reach the plan's number.

## Layout of the tree

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model, case generator and model tests |
| `tests/cases/` | generated test cases and the floorplan check's bad inputs |
| `constraints/` | SDC: clocks, ports, crossings, and the `func`, `shift` and flow modes |
| `flow/` | Yosys and OpenROAD stage scripts; `flow/nalanda_cpl/` holds the block's setup, outline, floorplan and power grid |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Python 3,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The flow reads the kit's
ORFS platform files in place from `$FLOW_HOME/platforms/ihp-sg13g2` and copies
nothing into the tree.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and the case-file check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections), the
floorplan and scan target check and its bad cases, and `signoff run --early`
on the placed database.

Stages, each restarting from the previous stage's saved database and redone
only when the content of its inputs changes:

    make synth floorplan place cts groute route final
    make synth-count        # cells by unit after synthesis

## Sign-off notes

The block is one flat level, so flat timing across a hierarchy does not apply.
Utilization, clock skew and insertion delay at the port registers, pin sides
and order are measured by the project's own scripts, since the command's
figures count the bounding box and one level's registers. The scan shift
simulation through every chain and the four-state reset simulation are not
written yet and stand in `signoff/pending`.
