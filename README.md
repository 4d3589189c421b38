# Nalanda-CPL

Nalanda-CPL is the lead coplanarity analyzer of a 3D inspection-head vision
ASIC. It takes a height image from the west at two pixels per cycle, labels the
lead tips as 8-connected components in one pass, passes the image on to the east
at a constant latency of 6 cycles, and after each frame searches the seating
plane over up to 512 tips and reports every tip's lift, the coplanarity and a
verdict on a valid/ready stream. It is one flat IHP SG13G2 block, `nalanda_cpl`,
at 115 MHz, with eight SRAM macros.

![routed layout, run release-1.1](runs/release11_layout.png)

Release 1.1 is signed off. It is an ECO on release 1.0's final database
that puts an antenna diode on every input, so that a top may route wires of
any length it uses into the pins, and buffers the nets whose extracted slew
was inside the flow's 10% margin. One `make signoff NUM_THREADS=8 RELEASE=1`
in a clean checkout of commit `ab7ff1f`, with the specification's locked
limits beside it, ran the command under its release bars on release 1.0's
configuration and on the ECO's, and every own check on both databases: SIGNOFF
PASS for both, `frozen` passing in the ECO's (run release-1.1,
`runs/release11.rst`). The clean build's release 1.0 stages had been made
by `make final` at the previous commit, whose stage inputs are the same, and
`make signoff` found them up to date and built the ECO itself. `make handoff` then wrote release 1.1's views, the
acceptance check passed on them with 480 um top wires into the west inputs,
and it refused release 1.0's views by the kit's antenna rule.
No item of release 1.x is pending. Release 1.0 stays
buildable and signed off beside it, from its own commit, and the ECO runs on
a copy of its database.

Release 1.x's GDS breaks the kit's antenna rule at two SRAM inputs, although
both sign-offs passed. Measured on the GDS with the SRAMs' own wires and
gates, and with a diode or driver counted only from the metal that joins it,
`u_labeler.u_prev_row.u_macro/B_ADDR[8]` reaches 229 and `B_ADDR[4]` 224 on
Metal2, against 200, in release 1.0's and release 1.1's GDS as built at
commit `c7de389`; the derivative's, `B_ADDR[5]`, 237. The command's antenna
and DRC checks pass them: its deck counts a diffusion that only a higher
metal joins, and OpenROAD's `check_antennas` adds no macro's own wire. Those
figures were not measured by a run of this project. From commit `1e62eee`
the flow puts a diode beside every SRAM input, and each design's own checks
run the kit's antenna deck with that stricter count on its final GDS
(section "Diodes at the SRAM inputs"). `make` therefore no longer rebuilds
release 1.x's released databases: they build from their release commits.
What `make` builds at this commit from release 1.x's sources is not a
release: run antenna-2 built it, and its state is in that section.

The eight-lane derivative (`LANES` = 8, `signoff/nalanda_cpl_l8.toml`) is not
signed off: its whole pass is recorded with every miss in `tb/pending`,
and its RTL and outline are frozen, the outline held by its sign-off as a
die-area goal (section "Eight-lane derivative" below).
Up to commit `c7de389` release 1.x's stage inputs were those of its release
commit: on 2026-12-25 at commit `22f6a23`, `make final NUM_THREADS=8` and
`make eco-final` rebuilt them from an empty build folder, every stage's stamp
equalled the one that the release commit's Makefile computes on the same
files, and `make handoff-views` gave all 16 sums of release 1.1's views below
(GDS and SPEF included) and 13 of release 1.0's 16 (its GDS and SPEF carry
their write time).

## Release 1.1

| | |
|---|---|
| version | 1.1 |
| commit | `ab7ff1f` |
| run | release-1.1, `make signoff NUM_THREADS=8 RELEASE=1` in a clean checkout with the locked limits beside it, then `make handoff NUM_THREADS=8` on its databases (`runs/release11.rst`) |
| what changed | an `sg13g2_antennanp` (2.0 um2 of diffusion) on each of the 50 inputs beside its pin; buffers at the drivers of the 6 nets whose extracted slew was inside the 10% margin and delay cells at 3 endpoints whose extracted hold was inside 0.10 ns; GDS and SPEF written without their write time |
| signed off | SIGNOFF PASS under the release bars for `signoff/nalanda_cpl.toml` (30 checks) and `signoff/nalanda_cpl_eco.toml` (30 checks, `frozen` keeping ports, pins, pin order, outline, logic, clock tree and placement, goals of setup +0.246 ns and hold +0.096 ns met); every own check on both databases and every hand-off check passed |
| pending | none: `signoff/pending` is empty and no bench item is pending |

What stays open, none of it a failed check:

- The worst slew by pin keeps 10.0% of its limit (`_075583_/A`, 1.3498 of
  1.5 ns), exactly the margin; setup is +0.246 ns and hold +0.103 ns.
- The router marks 83 spacings between the clock nets and the rails in every
  ECO session, by the clock nets' non-default rule. The ECO leaves those nets
  alone, since the sign-off's routing check, which measures by the LEF's
  rules, found none of them; no tool here checked them against the
  non-default rule.
- The ECO's rounds use release 1.0's `flow/nalanda_cpl/eco_guides.tcl` and
  `eco_route.tcl` unchanged, and `eco/repair.tcl` repeats some lines of its
  `eco.tcl`, so that release 1.0 rebuilds.
- The search takes 1,465 cycles beyond streaming against 1,476; the report
  input's clock insertion is 2.923 ns against the own 3.0 ns.
- The command's mutant sample counts survivors 7, 17 and 94 in the release
  run; the own power-gating check fails on each. In the recording run of
  eco-5 it proved 17 equivalent, with the same RTL and bench.
- The block carries no metal fill and leaves every layer below the kit's
  global density minimum (`doc/integration.rst`); the top fills.

Hand-off views, as the release run wrote them to `build/handoff/`. The
release run's build and the build that recorded the figures, whose stage
inputs are those of `ab7ff1f`, gave these sums for every file, the GDS and
both SPEF files included.

| File | View | SHA-256 |
|---|---|---|
| `nalanda_cpl.fast.spef` | parasitics, fast corner | `a5bac6365233da2070fcedb899ea9ad71d9801edc98ce1fb83f2d6d05cbc09b5` |
| `nalanda_cpl.func.sdc` | block constraints, func | `f931ee7034458e588e3ee6c09c98fca1ca43287e481fa48f7f50ed837d18c1cf` |
| `nalanda_cpl.gds` | layout | `e2a2100c226da56c31a37ea188923ba557a00246fffeb9af2ee0f6357ba9e08c` |
| `nalanda_cpl.lef` | abstract, with antenna areas and the input diodes' diffusion | `ec4b2f1ff3f6c59379058a19b7e968dc9be0645fcbd52f9c7e1612302658a363` |
| `nalanda_cpl.shift.sdc` | block constraints, shift | `bcc774b0be66f71c606192fe66d10a53974688765097e554a1715ac1f8c69c06` |
| `nalanda_cpl.slow.spef` | parasitics, slow corner | `e347a12306677be5a4719c614ab024395421bc3522ba74b9644d9121c86beb7f` |
| `nalanda_cpl.v` | scan-inserted netlist | `74b7cf54d5e03fc70f7e992b7d1e65d6500eec96ba43dbe6de10dbe96d509591` |
| `nalanda_cpl_func_fast.lib` | Liberty, func, fast corner | `16ec0b738cb0d8d2134d447752898ca0dd275c1b8c3b80e430f320fb6c202e30` |
| `nalanda_cpl_func_fast.top.sdc` | top constraints for that view | `bf1a5d5451c1c9b388a3cf217ea308bf69fde840520021f4a58a86f73b8a3c6b` |
| `nalanda_cpl_func_slow.lib` | Liberty, func, slow corner | `6ec3c6e31684dd312192e215bb79ac9c26fe2fb601d093aeba00f6ae8fa01152` |
| `nalanda_cpl_func_slow.top.sdc` | top constraints for that view | `c909f73f125741a7fef4863eb03e817586932dad659fe92892ae873a12e47100` |
| `nalanda_cpl_shift_fast.lib` | Liberty, shift, fast corner | `03c4084f177109ae0337509f43217f4df20c8c6ed72d990d4d21c4b5b2e16ddd` |
| `nalanda_cpl_shift_fast.top.sdc` | top constraints for that view | `9b70bd0f9c1648042fcf33dae3438e438bb89ba75af9237867353a986b829fb4` |
| `nalanda_cpl_shift_slow.lib` | Liberty, shift, slow corner | `4b0d09b78ffb9fd9bcc10e04607fde4be9aed491128ff94bf88baed23fd04726` |
| `nalanda_cpl_shift_slow.top.sdc` | top constraints for that view | `084b26b4753052af7c2907e8439f368b05456ffdb8e12c4d6529c9778d34daeb` |
| `pin_order.txt` | pin order | `32a58f5571a42b3c7ccaaf51c6c5e5c2120436999a8fff5fdd58fe5ec9f97956` |

## Release 1.0

| | |
|---|---|
| version | 1.0 |
| commit | `a38c18b` |
| run | release-1, `make signoff NUM_THREADS=8 RELEASE=1` from a clean checkout with the locked limits beside it, then `make handoff NUM_THREADS=8` on its database (`runs/release1.rst`) |
| signed off | SIGNOFF PASS under the release bars, 30 checks passed (`lock`, `goals` and `record` among them), none failed or pending; every own check and every hand-off check passed, the acceptance check included |
| pending | none: `signoff/pending` is empty and no bench item is pending |

Release 1.0's section is as it was released. What stayed open in it, none
of it a failed check (release 1.1 closes the first two):

- Hold at the fast corner is +0.096 ns against the flow's repair margin of
  0.10 ns; the flow's and the sign-off's figures agree.
- The worst slew is 1.451 ns against 1.5 (3.3% free). The flow repairs to
  10%, but its resizer judges a net by the placement estimate (29.9 fF of wire
  on that net, 80.7 fF extracted) and leaves it; the ECO gives hold misses by
  extraction a delay cell but has no such step for slew. The last ECO pass's
  own reroute is judged only by the sign-off.
- The search takes 1,465 cycles beyond streaming against 1,476; the report
  input's clock insertion is 2.947 ns against the own 3.0 ns, with its reason
  in the specification.
- The command's mutant sample counts survivors 7, 17 and 94; the own
  power-gating check fails on each.
- DRC under the release bars ran 590 rules: the command leaves the kit's
  extra rules out of a release of over 10,000 cells. Route-11's database, run
  without the release bars, passed 862. Density was not checked.

Hand-off views, as the release run wrote them to `build/handoff/`. A repeat at
eight threads gives the same files, except that the GDS carries the time it
was written in its library and structure headers and each SPEF in its
`*DATE` line, so those three sums change with the run (the first release attempt, on `6afb606`, whose stage inputs are the same,
gave a netlist, abstract, Liberty views and constraints identical byte for
byte, and GDS and SPEF that differ only there).

| File | View | SHA-256 |
|---|---|---|
| `nalanda_cpl.fast.spef` | parasitics, fast corner | `f05e46471d967b9422aeddacc84f8871cd76f81515d1d63cf97af19d426e3868` |
| `nalanda_cpl.func.sdc` | block constraints, func | `f931ee7034458e588e3ee6c09c98fca1ca43287e481fa48f7f50ed837d18c1cf` |
| `nalanda_cpl.gds` | layout | `2e53b07457671c73fc2ddb5aca2ed2e777fea7d63dee905dfc04a479e4534a87` |
| `nalanda_cpl.lef` | abstract, with antenna areas | `7801f973cedda0e356b9218139dc955837925f326ebf22258c48c0d14696520a` |
| `nalanda_cpl.shift.sdc` | block constraints, shift | `bcc774b0be66f71c606192fe66d10a53974688765097e554a1715ac1f8c69c06` |
| `nalanda_cpl.slow.spef` | parasitics, slow corner | `ae81fabde66942452e8a6c78a0a5284ce34fc53716d87afa0f145d5b4f4551fa` |
| `nalanda_cpl.v` | scan-inserted netlist | `99a310e450176e81e5c7c41a7905672042fb3aff2c18797bb6491ca57e3da122` |
| `nalanda_cpl_func_fast.lib` | Liberty, func, fast corner | `fcc3fc2ef25a3c0aaef511b93c8c28324648d5b94cf1746a5fe4b3a31f93f5f0` |
| `nalanda_cpl_func_fast.top.sdc` | top constraints for that view | `30a7b7671a984efd626d7280024e80ef5fac82babdb479676dd7223fe3760ad0` |
| `nalanda_cpl_func_slow.lib` | Liberty, func, slow corner | `c328d8a9bb0d7794839732be3e66649fd6a5c455849b951477d195654e8dab10` |
| `nalanda_cpl_func_slow.top.sdc` | top constraints for that view | `99b4ca7db40990117a411b2ee8d8ddf8e5ee5ae877acc1b6e7757aa8dfe992fb` |
| `nalanda_cpl_shift_fast.lib` | Liberty, shift, fast corner | `447c0692d3e6bc9e8c9319bf8dd560690cca016a16f2533353776a19fb77eced` |
| `nalanda_cpl_shift_fast.top.sdc` | top constraints for that view | `fdf3500bb5f62b1ced7fb7de1f79d95630dceab9b61d8cf22be19e0a471e5fa2` |
| `nalanda_cpl_shift_slow.lib` | Liberty, shift, slow corner | `3be1e258486c3ec8bf384e94c48196e22c2e70a712e47f034013270b2a8c23a2` |
| `nalanda_cpl_shift_slow.top.sdc` | top constraints for that view | `3cccaaca7c23084d4b9e61377f77dcb158992fcb59450450b2300d835038940a` |
| `pin_order.txt` | pin order | `32a58f5571a42b3c7ccaaf51c6c5e5c2120436999a8fff5fdd58fe5ec9f97956` |

## Eight-lane derivative

The derivative is the same block at `LANES` = 8 (`design_l8.json`,
`rtl/cpl_pkg_l8.sv`), hardened beside release 1.1 in `build/l8` on an outline
of its own, with its own sign-off configuration `signoff/nalanda_cpl_l8.toml`.
It is not signed off. Its first full pass, run l8-pass1 at commit `30f3313`
(`runs/l8_pass1.rst`), went from synthesis to GDS and through one whole
`signoff run signoff/nalanda_cpl_l8.toml`. Run l8-repeat
(`runs/l8_repeat.rst`) built the same stage inputs again from an empty build
folder on another machine: placement and the clock tree repeated, the routes
did not. Run antenna-1 (`runs/antenna1.rst`) built it again with a diode
beside every SRAM input, at stage inputs of commit `004a9d9`: its whole
sign-off gave SIGNOFF OPEN, 28 checks passed and `clocks` open on the port
skew at `u_report.tip_level[1]_reg`, as in l8-repeat; its misses, the strict
antenna check's two cell inputs among them, stand in `tb/pending`, each with
its figure. Its RTL is frozen at the
files of `design_l8.json` as of commit `1a57537` (`make l8-freeze-check`),
and its outline is fixed in the specification (section "Eight-lane
derivative") and held by its sign-off as the locked goal `die_area_um2`,
3,527,181 to 3,527,191 um2, which run l8-repeat met (3,527,186 um2):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| core | 2,348.16 | 1,466.64 | 3,443,905 |
| die | 2,368.32 | 1,489.32 | 3,527,186 |

Figures of run antenna-1 (`runs/antenna1.rst`, stage inputs of `004a9d9`,
with a diode beside every SRAM input), unless a row names run l8-repeat;
the bench figures are also those of run l8-bench (`runs/l8_trial.rst`):

| Target | Limit | Measured |
|---|---|---|
| search of 512 tips, 16 passes | at most 2,500 cycles | 2,489 cycles (bench, sign-off) |
| die area | 3,527,181 to 3,527,191 um2 (goal) | 3,527,186 um2 (sign-off goals) |
| placed setup, slow corner, flow's timing | within about 5% of 8.695 ns (no worse than -0.43 ns) | +0.039 ns, TNS 0 |
| setup and hold (sign-off) | met in both modes at every corner | met: setup +0.313 ns, hold +0.105 ns, both modes, every corner |
| lane pairs in their channels | pair 2k, 2k+1 under bank k, at most 65% | density 54.2% to 58.8% placed, 58.5% to 63.0% after the tree, 59.8% to 63.9% routed; every lane flop in its region up to the tree, 353 of 354 of lanes 0 and 1 routed |
| slew and capacitance | Liberty and SDC limits, 10% free (own) | met: 11.4% of the slew limit and 30.0% of the capacitance limit free at worst |
| clock skew at the port registers | 0.5 ns from the mean (sign-off); 0.30 ns and 3.0 ns insertion (own) | missed: `u_report.tip_level[1]_reg` 0.683 ns from the mean, 2 of 151 port registers over (sign-off); report input 0.591 ns skew and 3.386 ns insertion at the slow corner, report outputs 3.047 ns insertion (own) |
| antennas, input diodes | a diode within 40 um of every input; 480 um top wires accepted; the kit's rule in the GDS | a diode within 30.4 um of each of the 50 inputs (own); the acceptance top with 480 um west wires passed (run l8-repeat's views); 2,170 diodes at the SRAM inputs and no SRAM input over the rule; missed: 2 nets at 200.6 and 200.1 against 200 by the strict count (own), none at an SRAM input |
| size | 64,000 cells (the command's bar 96,000) | 63,269 by the command's count (buffers and ties aside), 73,235 after synthesis, 82,156 in the final database, 2,170 of them SRAM-input diodes |
| cell area, utilization | 47% at the floorplan | 47.0% at the floorplan, 52.1% routed |

What stands open for the derivative, besides the misses above: its routes
do not repeat across machines, so l8-pass1's slew and capacitance misses
(nets of its ECO's third pass) did not recur in l8-repeat, whose third pass
changed nothing; the ECO still runs a fixed three passes, where release
1.1's repeats until a pass changes nothing, and counts any diode on an
input's net as the input's own; a slew buffer beside the loads leaves a
long wire on the buffer's input; the command's mutant sample leaves
survivors 7, 30 and 94 (30 is killed by the own check `extra-cases`, which
the command's design check, at most twelve bench runs, keeps out of its
bench). The derivative's `make l8-handoff` wrote its views to
`build/l8_handoff`, and their 67 checks and the acceptance passed.

## Diodes at the SRAM inputs

Each SRAM input brings a gate and a piece of the macro's own wire that the
macro's LEF gives as partial metal area: `B_ADDR` of the 2P macros 13.3 um2
of Metal2 on a gate of 0.20 um2, a ratio of 66 against the kit's 200 before
any route reaches it. OpenROAD's `check_antennas` leaves that wire out, and
the command's deck passes a net whose diffusion joins it only through a
higher metal, so a long Metal2 route into such a pin broke the kit's rule
in the GDS while every check passed. The global-route stage
(`flow/macro_diodes.tcl`) therefore puts an `sg13g2_antennanp` beside each
of the 2,104 SRAM inputs before the route, each in one of the four rows past
the macro's halo within 3 um of its pin's x, and again after the repair rounds
on each input that a repair split from its diode; the legalizer moves the
other cells. A tie cell or driver beside a pin would protect it too, but the
legalizer moves those when the diodes come, so only diodes count.

`scripts/antenna_strict.py` stands in for the command on this rule: it runs
a run-time copy of the kit's `antenna.drc` in which a diffusion counts only
from the metal that joins it, on each final GDS with the SRAMs merged in,
and fails on any marker. The command's own antenna and DRC checks stay as
they are and pass on all three designs before and after the diodes; no
pending row can hold this, since no item of the command fails.

Run antenna-1 (`runs/antenna1.rst`) built the derivative from an empty build
folder; run antenna-2 (`runs/antenna2.rst`) built release 1.0's flow from
antenna-1's routed database and release 1.1's ECO on it:

| Design | Diodes at SRAM inputs | Strict antenna check on the final GDS | Sign-off |
|---|---|---|---|
| derivative (`build/l8`), run antenna-1 | 2,170: 2,104 before global routing and 66 after its repair rounds, the farthest 49.9 um from its pin there | no SRAM input over the rule; missed: 2 cell inputs at 200.6 and 200.1 against 200, which `check_antennas` reads at 196.74 and 199.18 (`tb/pending`) | SIGNOFF OPEN, 28 checks passed, `clocks` open on the port skew (0.683 ns against 0.5, in `tb/pending`); setup +0.313 ns, hold +0.105 ns; the command's `antenna` and `drc` pass |
| release 1.0's flow (`build/flow`), run antenna-2 | 2,225: 2,104 and 121; the ECO's antenna repair 103 more | passes: 31 rules, no marker | SIGNOFF FAIL, 28 checks passed, `electrical` failed on one pin: `u_tipstore.u_tip_bank2.u_macro/A_BM[31]` 0.7776 ns against the SRAM's 0.5952 at the slow corner (a net that the flow's last ECO pass routed and no pass judged; in `tb/pending`, with which `--only electrical` gives open); setup +0.149 ns, hold +0.101 ns; `antenna`, `drc` (862 rules) and `lvs` pass |
| release 1.1's ECO (`build/eco`), run antenna-2 | release 1.0's 2,225 (its rounds add 2 on other nets, and it puts 50 at the block's inputs) | passes: 31 rules, no marker | SIGNOFF FAIL, 29 checks passed, `goals` failed on setup only: +0.154 ns against the goal of +0.246 ns, run release-1's figure, since its input gives +0.149 (in `tb/pending`); hold +0.101 ns; `electrical`, `frozen`, `antenna`, `drc` (862 rules) and `lvs` pass |

The two flow changes of run antenna-2: release 1.0's ECO sets the
global-route layers before its antenna repair, whose reroute on the default
layers had stopped at `GRT-0183`; release 1.1's ECO puts a slew buffer
beside the loads when the driver is outside the margin, since a buffer at
the driver left `A_BM[31]` over its limit pass after pass.

Release 1.x's signed-off databases come from their release commits and keep
the two antenna faults above; what `make` builds here from release 1.x's
sources is not a release and has no hand-off views. What stays open:
release 1.0's build fails `electrical` on `A_BM[31]` and release 1.1's misses its setup goal (both in `tb/pending`), so neither is signed off; the strict count's two cell inputs in the derivative, which the
flow's antenna repair would reach with a margin under 200 after detailed
routing (now it repairs only what `check_antennas` reads over 200); the
derivative's port skew and the own port targets in `tb/pending`.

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
| core clock, slow corner, setup | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.246 ns, TNS 0, met in both modes at every corner (sign-off, +0.24621); +0.246 ns in the flow; goal no worse than release 1.0's +0.246 ns met | release-1.1 |
| hold, fast corner | met, 50 ps uncertainty | +0.103 ns, met in both modes at every corner (sign-off); the ECO repairs to 0.10 ns by extraction; goal no worse than release 1.0's +0.096 ns met | release-1.1 |
| ring clock and scan shift | 25 MHz | met (sign-off, modes func and shift) | release-1.1 |
| port budgets | west 3.5 ns, east 3.9 ns, report 4.3 ns, ring 16 ns | met; the sign-off's sdc check holds the constraints to them | release-1.1 |
| clock skew at the port registers | 0.30 ns in each port group (own); 0.5 ns from the mean (sign-off) | at most 0.250 ns in a group (report input, slow) by the own check; sign-off 0.280 ns, 0 of 151 port registers over | release-1.1 |
| clock insertion at the port registers | at most 3.0 ns (own) | 2.923 ns slow, 1.384 ns fast at most (report input; the specification gives the reason it stands) | release-1.1 |
| clock slew | 150 ps at the typical corner (sign-off) | 85.8 ps | release-1.1 |
| pass-through latency, pin to pin | constant, at most 7 cycles; unchanged by the ECO | 6 cycles in every bench run (goal 6 to 6 met); 7 flops on every loop-free west-to-east path of the routed netlist (paths through the registers that feed back on themselves, into east_tip and east_label, are listed and left out) | release-1.1 |
| outline | 1.6:1, west to east, 47% at freeze; unchanged by the ECO | core 2,211.36 x 1,383.48 um, 1.598:1; die 3,137,874 um2 (the locked goal); 47.3% at the floorplan, 52.4% routed; frozen outline unchanged | release-1.1 |
| edges and pin order | west, east, north as specified, none south; unchanged by the ECO | every pin on its edge and in the order of pin_order.txt (west 31, east 77, north 28); frozen pins and pin order unchanged | release-1.1 |
| layers | Metal1 to Metal5 for signals | routing check passes with Metal5 as the top signal layer | release-1.1 |
| static IR drop | 3% per rail | 0.129% VDD, 0.131% VSS, ideal feed at every TopMetal1 pin | release-1.1 |
| power | not specified | 51.8 mW on the workload (typical corner) | release-1.1 |
| DRC, LVS | clean, no waiver | DRC passes (590 rules of the kit's KLayout deck under the release bars, which leave out the kit's extra rules at this size; 862 in the recording run, eco-5; density not checked); LVS passes with the SRAMs as black boxes | release-1.1 |
| antennas | none inside; a top wire of any length into each input | missed inside: the command's check and `check_antennas` found none, but two SRAM inputs break the kit's rule in the GDS when a diffusion counts only from the metal that joins it (`u_labeler.u_prev_row.u_macro/B_ADDR[8]` 229 and `B_ADDR[4]` 224 on Metal2 against 200, not measured by a run here; section "Diodes at the SRAM inputs"); a diode of 2.0 um2 on each of the 50 inputs, and the acceptance top with 480 um west wires within the kit's rule (nearest net at 2.5% of its limit); release 1.0's views refused by it; run antenna-2's build of release 1.x's sources, with diodes at the SRAM inputs, passes the strict count (not a release) | release-1.1, antenna-2 |
| slew, capacitance, fanout | Liberty and SDC limits; 10% of each limit free (the flow's margin) | met; by pin at both corners at least 10.0% of the slew limit free (`_075583_/A` 1.3498 of 1.5 ns) and 28.9% of the capacitance limit (own check); worst SRAM output load 20.0 fF against 64 (sign-off) | release-1.1 |
| scan | 8 chains on core_clk, 1 on ring_clk | every chain shifts at its traced length, 667 or 668 flops on core_clk and 269 on ring_clk | release-1.1 |
| four-state after reset | no control output unknown | every control output known in test and functional mode; scan outputs carry unknown scan data | release-1.1 |
| size | about 32,000 cells | 56,919 cells after synthesis, 63,514 in the final database | release-1.1 |
| coverage, lines and branches | 90% | 98.5% lines, 97.6% branches | release-1.1 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; the own power-gating check fails on each of the three survivors | release-1.1 |
| pixel rate, frames dropped | 2 pixels a cycle, none | 2.0, 0 | release-1.1 (bench, workload) |
| search of 512 tips, 16 passes | 16 x 512 / LANES + 1,476 cycles | 3,513 cycles at the ports, drain and extraction included: 1,465 beyond streaming | release-1.1 (bench, workload) |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin order | written by `make handoff`: Liberty in both modes at both corners with supply pins, antenna areas and the diodes' diffusion on every pin; checked against one another and accepted by a top built, routed and timed from them alone; the same sums from two builds | release-1.1 |

The cell count is 1.78 times the planned 32,000 at the smallest legal lane
count. Neither the function nor the lane count was changed to reach the plan's
number.

## Layout of the tree

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, scan shift, four-state and power-gating benches; `tb/pending`, the open-item list |
| `model/` | reference model, case generator and model tests |
| `tests/cases/` | generated test cases and the own checks' bad inputs |
| `constraints/` | SDC: clocks, ports, crossings, and the `func`, `shift` and flow modes |
| `flow/` | Yosys and OpenROAD stage scripts; `flow/nalanda_cpl/` holds the block's setup, outline, floorplan, pin order, power grid and ECO; `flow/nalanda_cpl_l8/` the eight-lane derivative's setup, frozen outline, floorplan and ECO stage (other files link to release 1.x's) |
| `eco/` | release 1.1's ECO on release 1.0's final database |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration (the part shared with the derivative, release 1.x's block part, release 1.0's, release 1.1's and the derivative's) and the locked limits |
| `design.json`, `design_l8.json` | design descriptions of release 1.x and of the derivative, which lists `rtl/cpl_pkg_l8.sv` (`LANES` = 8) in place of `rtl/cpl_pkg.sv` |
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
connections), the floorplan and scan target check with its bad cases,
`signoff run --early` on the placed database, and the strict antenna check on
its three small layouts (`make antenna-strict-cases`). Beside them, on
`CI_L8_THREADS` (4) and `CI_L8_BENCH_THREADS` (3) threads, it runs the same
for the eight-lane derivative (`make ci-l8`): `signoff run
signoff/nalanda_cpl_l8.toml --only lock,design,bench,coverage,mutants`, its
RTL freeze check, its flow through placement with the flow's checks and the
floorplan check, and its `--early` run. At commit `fa304b0` it passed in
about 28 minutes in a clean clone with an empty HOME on 2 threads for each
part, beside two flow runs and a sign-off. At commit `7336dce` it passed in
849 s in a clean clone with an empty HOME on 4 threads for each part, alone
on the machine; at `22f6a23`, in 839 s on 2, 2 and 1 threads beside an
8-thread flow run (989 s at `8d03f92`, before the lane regions). It took 674 s at four threads
alone (commit `f03fe7d`), 26 minutes beside an eight-thread flow run (commit
`f79abfb`), about 13 minutes alone on another machine of the same kind
(commit `e0497ba`) and 11 minutes beside an eight-thread flow run on a faster
one (commit `4d9256c`).

The whole sign-off, from a clean checkout to GDS, the command and the own
checks: in release-1.1, 124 minutes for release 1.0's stages and then 68 for
the rest (release 1.0's sign-off beside the 48-minute ECO, then the ECO's
sign-off and own checks); 156 minutes at eight threads in release-1, of
which release 1.0's three ECO passes of five reroute rounds each took 101; 127 minutes in route-9 and 230
minutes in route-11, on other machines of the same kind, where placement took
up to three times as long:

    make signoff

`make signoff` then builds and signs off the derivative (`make l8-signoff`),
so it fails while the derivative is open. It fails while the command's
verdict is not SIGNOFF PASS; with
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

Release 1.1's ECO (`make eco-final`) copies release 1.0's final database and
its sign-off extraction to `build/eco/` and runs `eco/repair.tcl` on them: a
diode on each input net beside its pin, a `sg13g2_buf_4` at the driver of
each net with a pin under 10% of its slew limit at either corner, read pin by
pin from the timer's list on the extracted parasitics, and a delay cell at
each endpoint under 0.10 ns of extracted hold. The rounds of release 1.0's
ECO route the changed nets, and `eco/held_markers.py` keeps the router's
spacing markers on clock nets that the ECO did not change out of them. Each
pass extracts and judges the one before, and the ECO ends at the first pass
that changes nothing; one that still changes the database at the fourth
fails. The ECO runs at eight threads whatever `NUM_THREADS` says, since its
routes repeat exactly only at one count. The final stage of release 1.0 then
writes the ECO's database, GDS and SPEF, and `eco/fixed_dates.py` sets their
write times to zero and the epoch. `make signoff` runs release 1.0's
sign-off and own checks while the ECO builds, then the ECO's sign-off
(`signoff/nalanda_cpl_eco.toml`) and the own checks on its database, among
them `scripts/eco_check.tcl`, which must also fail on release 1.0's.

The eight-lane derivative builds in `build/l8` at 12 threads, whatever
`NUM_THREADS` says, with release 1.0's stage scripts and its own settings
(`DESIGN=nalanda_cpl_l8 DESIGN_JSON=design_l8.json`). Its ECO stage
(`flow/nalanda_cpl_l8/eco.tcl`) puts the input diodes and the slew buffers
by extraction in before release 1.0's repair on the extracted database, and
its rounds hold the router's rail-to-clock spacing markers as release 1.1's
do:

    make l8-final           # to GDS
    make l8-signoff         # the command on signoff/nalanda_cpl_l8.toml, then l8-own-checks
    make l8-own-checks      # own checks on build/l8: scan, four-state, ports, power gating,
                            # extra cases, the floorplan check at four stages, eco_check.tcl
    make l8-handoff         # views in build/l8_handoff, checked and accepted with 480 um west wires
    make l8-bench           # the command's bench, coverage and mutants at eight lanes
    make l8-freeze-check    # the derivative's RTL against its freeze manifest

Stages, each restarting from the previous stage's saved database and redone
only when the content of its inputs changes:

    make synth floorplan place cts groute route eco final
    make synth-count        # cells by unit after synthesis

The own checks alone, on the final database: `make own-checks`, or
`scan-shift`, `four-state`, `port-targets`, `power-gating` and their `-bad`
targets. The strict antenna check on a final GDS, about 15 to 30 minutes a
design at `ANTENNA_THREADS` (4), which `make signoff`, `eco-own-checks` and
`l8-own-checks` also run:

    make antenna-strict       # build/flow/6_final.gds
    make eco-antenna-strict   # build/eco/6_final.gds
    make l8-antenna-strict    # build/l8/6_final.gds

The hand-off views of release 1.1's final database (GDS, abstract LEF with antenna
areas, Liberty in both modes at the slow and fast corners with supply pins,
constraints for a top, scan-inserted netlist, SPEF at both corners, SDC of
both modes, pin order, SHA-256 sums) go to `build/handoff/`. They are checked
against one another, read back, and accepted by a top that is built, routed
and timed from them alone (`doc/integration.rst`). Release 1.0's views then
go to `build/handoff-1.0/`, where the acceptance must refuse them by the
antenna rule, and the integration notes' density and static-pin figures to
the ECO's reports:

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
| `scripts/check_floorplan.tcl` | placed design against the floorplan and scan targets, in CI; for the derivative also after the clock tree and on the final database, with each channel's density |
| `scripts/rtl_freeze.py` | the derivative's RTL files against the SHA-256 sums of its freeze (`flow/nalanda_cpl_l8/rtl_freeze.sha256`), in CI |
| `scripts/extra_cases.py` | the RTL bench on case files beyond the command's twelve bench runs (`extreme_sum_parity`), for both lane counts |
| `scripts/handoff_check.py` | hand-off views present, their pins, directions and outline alike, antenna values on the abstract's pins (for release 1.1 a diode's diffusion on every input), Liberty corners distinct and supplies as pg pins, both modes' clocks, the SHA-256 sums |
| `scripts/handoff_read.tcl` | the abstract and the four Liberty views read back into OpenROAD without a warning |
| `scripts/antenna_strict.py` | the kit's antenna rules on the final GDS, SRAMs' own metal and gates included, with a diode or driver counted only from the metal that joins it (a run-time copy of the kit's `antenna.drc` with three edits); any marker fails |
| `scripts/eco_check.tcl` | release 1.1's targets on its final database: a diode within 40 um of every input pin, 10% of every slew and capacitance limit free, pin by pin at both corners |
| `scripts/layer_density.py` | metal density of the GDS per layer, over the die and in the kit's 800 um windows (figures for the integration notes) |
| `scripts/static_pins.tcl` | latency of `scan_en` and `test_mode` to the registers at the slow corner (figures for the integration notes) |
| `scripts/handoff_accept.tcl` | a top built from the views alone: the block placed as a macro with its west inputs driven from 480 um away, its supplies joined from TopMetal2, every signal routed on Metal2 to Metal5 without a marker, each input net judged by the kit's antenna rule with the abstract's partial and diffusion areas, timing in both modes at both corners |

Each has bad inputs that it must refuse: in `tests/cases/`, and for
`eco_check.tcl` release 1.0's database. `antenna_strict.py` must fail on two
small layouts that `tests/cases/antenna_strict/make_gds.py` writes at run
time from the kit's cells, an inverter with 100 um2 of Metal2 on its input
and no diode, and the same with a diode joined only through Metal3, and pass
a third whose diode joins on Metal2 (`make antenna-strict-cases`, in CI). `layer_density.py` and
`static_pins.tcl` only report figures; each was seen once to fail on a wrong
layer or port name, and neither has a bad input in the Makefile. The scan outputs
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
