# Natrolite-SNE

Natrolite-SNE is the surface normal estimation unit of a 3-D mapping processor.
It keeps a 2,048-point ring window in eight SRAM banks, gathers the 16
neighbors of each query from the kNN search unit, accumulates their
covariance, diagonalizes the 3x3 matrix with a fixed cyclic Jacobi engine
(12 rotations of 12 CORDIC micro-steps) and returns a Q1.14 normal a fixed
number of cycles after the query. It is hardened flat in ASAP7 at 1.125 GHz as
an L-shaped macro that wraps the kNN unit.

![Routed layout of run r13: banks in light green, M9 straps upright, M8 straps across, the notch empty at the upper right](runs/r13_layout.png)

The picture is the routed block of run r13 (commit c534f16) from the flow's
final report. Its placement map by unit is in `runs/r13_placement.png`.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| throughput | 12 cycles a normal with two lanes, 16 with one | 16 (LANES = 1) on the RTL and on both netlists; 12 on the two-lane build | sign-off bench and gatesim, r13, c534f16; `tests/run_lanes2.sh` in CI |
| latency | the same for every normal, at most 216 cycles | 171 on every normal (LANES = 1), also on the routed netlist; 175 with two lanes | sign-off bench and gatesim, r13, c534f16 |
| function | bit-exact against the reference model | every normal of the twelve bench runs, all 64 bits, on RTL and both netlists (24 of 24) | sign-off gatesim, r13, c534f16 |
| normal accuracy | stated in the specification | mean 0.046 degrees, largest 0.134 on planar neighborhoods | `model/accuracy.py`, e18f57a |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20; survivors 91 and 102 listed in `signoff/pending` | sign-off, r13, c534f16 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off, r13, c534f16 |
| four-state reset | no control output unknown after reset | 5 of 5 runs pass; the run without core reset fails as it should | `scripts/own_checks.sh`, r13 |
| die area | at most 41,642 um2 (169-step outline) | 41,642 um2: 228.15 x 182.52 um with a notch of 91.26 x 82.08 um | sign-off, r13, c534f16 |
| size | at most 100,000 cells | 83,209 after synthesis, 89,749 placed, 13,293 um2 | sign-off, r13, c534f16 |
| SLVT share | at most 25% | 20.5% | `scripts/own_checks.sh`, r13 |
| engine stage use | every stage 75% to 100% of the period | 722 to 854 ps (81.3% to 96.0%), every stage passes | `scripts/own_checks.sh`, r13 |
| datapath register fanout | at most 24 sinks | largest 23 (`u_rotation_engine/idle_column[631]`), none over 24 | `scripts/own_checks.sh`, r13 |
| setup | 889 ps at SS, every mode and corner | met: +21.8 ps at SS, +154.1 at TT, +213.9 at FF (func) | sign-off, r13, c534f16 |
| hold | met at every corner | met: +21.2 ps at SS, +15.2 at TT, +5.8 at FF, in both modes | sign-off, r13, c534f16 |
| clock trees | balanced, banks on the register tree | skew 46.2 ps, port skew 16.1 ps; cfg_clk mean 9.4 ps before core_clk's at SS | sign-off, r13, c534f16 |
| routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean | sign-off, r13, c534f16 |
| IR drop | 3% at SS, fed at the assumed bumps | 2.73% on VSS, 2.40% on VDD | sign-off, r13, c534f16 |
| power | reported | 75.0 mW at SS on the workload | sign-off, r13, c534f16 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable with their reasons | `runs/signoff.csv`, r13 |

Requirement 8 on the final database of r13 (`scripts/own_checks.sh`, whose
full output is in `runs/r13_release.rst`): the worst setup path of each
rotation engine stage at SS as a share of the 889 ps period, at least 75%,

| stage | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| used | 90.7% | 94.0% | 93.9% | 94.9% | 94.4% | 92.8% | 81.3% | 94.1% | 87.6% | 96.0% | 91.3% |

and the largest datapath register fanouts, scan connection counted, at most 24:

| register | sinks |
|---|---|
| `u_rotation_engine/idle_column[631]` | 23 |
| `u_rotation_engine/u_returning/q[10]` | 23 |
| `u_rotation_engine/vector_x[153]` | 23 |

## Status

Natrolite-SNE is signed off. Run r13 built the frozen RTL on the frozen
169-step outline with one uninterrupted `make signoff` from a clean checkout
of c534f16, and `signoff run` gave SIGNOFF PASS. Every own check passes on
its final database, and the release bars pass too (`--release`, below).

Hold, open in release 1.0 at -4.6 ps, is closed by repairing it on the global
routes, before the one detailed route, with 12 ps more margin for the port
inputs, the scan inputs and the paths between the clocks, the classes that
lost 9 to 19 ps in routing in r11 (`runs/r12_hold_closure.rst`). The ECO stage
of release 1.1's flow on the routed database found nothing to repair.

Release 1.2, which makes the degenerate threshold a register field
(`CONTROL.MIN_KEPT`), is specified, reviewed and verified on RTL, but not
made: no route of its ECO on release 1.1's final database both kept every
clock net except the new flops' leaf and met every routing rule (section
Release 1.2 below).

Two items stay listed in `signoff/pending` as the project's own: the control
mutants 91 and 102, which the sign-off bench does not kill (the mutant bar
is met). The IR drop meets its 3% limit but not the 2.5% aim (2.73% on VSS).

The scan enable, whose tree is never timed, needs 2.4 ns to settle at SS, so
transition tests launch off capture, not off shift. Their two pulses are
889 ps apart inside `core_clk` and between the clocks, and 1,778 ps apart
inside `cfg_clk`. The first follows the last shift edge by at least
2,513.2 ps plus twice the tester's offset between `scan_en` and the clocks
(run r13, commit c534f16). Stuck-at tests capture at the shift rate. Paths
into and out of the eight banks, the data ports and `scan_en` itself are not
tested at speed (integration notes, section Scan).

Two limits of what sign-off shows are stated below the release table:
what of the equivalence rests on simulation, and how much of the die the DRC
deck has read.

## Release

Release 1.1 is the layout of run r13, built from commit c534f16, with the
views, records and documents of the commit that carries this section.
`signoff run signoff/natrolite_sne.toml --release` on r13's build gives
SIGNOFF PASS: 29 checks pass, the record of figures among them, and 5 are
not applicable with their reasons (`runs/r13_release.rst`).

| item | state in release 1.1 |
|---|---|
| function, bench on RTL and netlists, equivalence, crossings | signed off by the sign-off run of r13; 50 equivalence points rest on simulation (below) |
| setup at every corner and mode | met, +21.8 ps at SS |
| hold at every corner and mode | met, +5.8 ps at FF |
| IR drop, DRC, LVS, routing, electrical, clocks, constraints | pass |
| die area, cells, power, goals | pass: 41,642 um2, 89,749 cells, 75.0 mW |
| mutants | pass (30 of 30, 18 of 20); survivors 91 and 102 listed |
| hand-off views | written from r13's final database by `make views` and checked by `scripts/check_views.py` |

What changed from release 1.0 (r11, 293a15c): hold is repaired on the global
routes before detailed routing (`flow/grt_repair.tcl`), the ECO stage is
safe as described above, and the RTL, outline, grid and constraints are
unchanged. The new build has 971 more hold buffers (89,749 cells placed,
88,778 in 1.0) and 1.0 ps more setup slack at SS.

The `rtl` check, which compares the final netlist with the RTL, proves 33,041
of its 33,091 compare points. The other
50, all registers of the rotation engine, rest on 64 random runs of 20,000
cycles, which found no difference: `idle_column[658]` to `[667]`, `[681]` to
`[691]` and `[706]` to `[714]` (the middle bits of the idle columns leaving
stage 9) and `new_qq[2]` to `[21]` (the stage 7 sum). Synthesis builds the
stage 9 product by the constant 107922 as the product by 53961 shifted one
place, while the check reads the RTL with the constant as written, so the
two multipliers share no internal points and each bit must be solved whole.
The cause for `new_qq` was not found. The check has no setting for more
proof effort, and the RTL freeze stands, so these points are left to
simulation.

The DRC deck reads a fifth of the die's 437 windows in each run, drawn at
random. On the build of run r13 (commit c534f16) it was run with the default
draw and with `--seed 1` to `--seed 18`, and all 19 draws were clean. By
`scripts/drc_windows.py`, they judged 282 of the 365 windows outside the
notch, and at least 8 windows in the notch, which hold no layout. The 83
windows outside the notch that were never drawn lie mostly over and beside
the banks: 40 along the top of the upper leg, 33 at the lower right, 6 at the
right edge below the notch and 4 at the bottom of the left edge. The r13 run
record names each of them under DRC windows.

## Release 1.2 (not made)

Release 1.2 adds `MIN_KEPT`, CONTROL bits 12:8 (read-write, reset value 3 by
`axi_aresetn`), and makes a query degenerate when it keeps fewer than
max(3, `MIN_KEPT`) neighbors. The interface specification gives the field,
the rule for a write or an AXI reset while queries flow (section Minimum kept
count) and the rows of the table where requests meet. Release 1.1's `rtl/`
and `constraints/` stay frozen: the RTL, testbench, model and case changes are
the patches `eco/01_rtl.patch` and `eco/02_bench.patch`, which `make eco-tree`
applies to a copy of the tree, and `signoff/natrolite_sne_eco.toml` judges
that copy with the same locked limits and a `[frozen]` table that starts
from release 1.1's final database.

| item | state |
|---|---|
| specification, interface, review rows E1 to E9 | written; E1 and E6 stay open (`doc/design_review.rst`) |
| bench on the patched RTL, coverage, mutants | pass: 12 of 12 runs, 99.8% of lines and 99.7% of branches, 30 of 30 and 18 of 20 (`signoff run --only lock,design,bench,coverage,mutants`, in CI) |
| two-lane bench on the patched tree | 11 of 11 (run by hand, not in CI) |
| patched synthesis | 83,253 cells, 5 registers more than release 1.1 |
| ECO to the global routes | 155 cells added, 34 removed, 9 hold buffers, chain 7 195 flops long, hold at FF by class equal to release 1.1's or better (`runs/r15_eco_global_route.rst`) |
| ECO detailed route | four attempts (run r16). The fourth held the clock and port nets as special wires with their pins set aside, routed to 0 violations and moved no clock net but the new flops' leaf |
| ECO sign-off of the fourth route | SIGNOFF FAIL, 27 checks pass (frozen, equivalence, gatesim, slack, IR among them): routing has 22 corner and end-of-line markers between held nets and signal wires beside them, and DRC 10 at the same places. Setup +21.8 ps at SS, hold +5.8 ps at FF, 164 cells added, 34 removed |
| own checks of the fourth route | 7 of 8 pass; fanout fails, because the copied cones load `u_axi_regs.aw_held` with 32 sinks and `u_held_copies/q[1]` with 27, over the 24 allowed |
| views of the fourth route | `make eco-views` passes `scripts/check_views.py`; chain 7 has 195 flops |
| `--release` | not run |

The router was the obstacle throughout. Read back from a routed database, it
saw 74 spacing violations on the clock nets' non-default rules with no edit
at all, and mending them cost untouched nets their pins (run r14);
`flow/eco_route.tcl` clears the rules for the route. It then rerouted an
untouched `cfg_clk` leaf next to the new cells (attempt 1), broke a port net
at its pin once the clock nets were held (attempt 2), and crashed writing
access points once the port nets were held too (attempt 3). The fourth
route kept every clock net, but the nets held as special wires were not
judged by the corner and end-of-line rules, which sign-off found broken in
22 places. `make signoff` runs release 1.1's flow and sign-off first, so
release 1.1 is still built and signed off by it (SIGNOFF PASS again in
r16); its ECO part ends in SIGNOFF FAIL until such a route is found.

## Using the repository


The test command, which CI runs through `.ci/run`, is:

    bash scripts/ci.sh

It runs the reference model tests, `signoff run --only lock,design,bench,coverage,mutants`
for release 1.1 and, on the patched tree of release 1.2, its model tests and
the same sign-off groups under `signoff/natrolite_sne_eco.toml`, the two-lane
build of the testbench, the flow through placement, `signoff run --early` on
the placed database, the floorplan check and the fault cases of the project's
own check scripts. It ends with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each saving its database under `build/natrolite_sne/`; `final` writes the GDS |
| `make signoff` | release 1.1's flow and `signoff run` with `--record`, then the ECO of release 1.2 and its `signoff run` with `--record`, then `scripts/own_checks.sh` on both final databases; the last four lines give the verdicts |
| `make eco-tree`, `make eco-synth` | the release 1.2 tree in `build/eco/tree/` (release 1.1's sources with `eco/*.patch` applied), and its synthesis by the release's own script as flow variant `eco` |
| `make eco-field`, `make eco-final` | the ECO on release 1.1's final database: plan, patch, placement, global route with hold repair (`flow/eco_field.tcl`), then detailed route (`flow/eco_route.tcl`), the rerouted-net check (`flow/eco_rerouted.py`), fill, final report and GDS, each step saving its database under `build/natrolite_sne/results/asap7/natrolite_sne/eco/` |
| `make eco-field-check` | the five new flops by name and chain 7 (195 flops) in a netlist of the ECO's global-routed database, and the same check failing on release 1.1's netlist |
| `make views`, `make eco-views` | GDS, LEF, a Liberty view for each corner, netlist, SPEF, the SDC of both modes and the scan chain table of release 1.1 in `build/natrolite_sne/views/` (release 1.2 in `views_eco/`), then `scripts/check_views.py` on them |
| `make hold-classes HOLD_STAGE=cts`, `grt` or `final` | the worst hold slack of the port inputs, scan inputs, clock crossings and each clock's registers at the tree, on the global routes or on sign-off's extraction |
| `make scan-enable-report` | the arrival and transition of `scan_en` at every SE pin at SS, and how long the tester must hold it around the shift and capture edges |
| `make at-speed-report` | the endpoints, pulse spacing and worst setup slack at SS of each launch and capture clock pair of the at-speed tests, and of the paths that they leave out |
| `bash tests/run_four_state.sh` | the four-state Icarus simulation of the control outputs after reset |
| `bash tests/run_scan_flush.sh NETLIST` | the scan flush of every chain of a gate-level netlist (`--self-test` breaks two chains) |
| `scripts/own_checks.sh [base\|eco]` | the project's own checks of release 1.1's or the ECO's final layout: four-state, scan flush, SLVT, fanout, utilization, stage use, clock tree |
| `make ci-place` | placement without timing repair, for CI |
| `python3 model/accuracy.py` | accuracy of the reference model against a double-precision eigen solver |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench vectors from the reference model |
| `bash tests/run_lanes2.sh` | the testbench on the two-lane build |
| `bash tests/run_check_faults.sh` | shows each project check failing on its bad inputs |
| `python3 scripts/drc_windows.py --notch 91.26,82.08 FOLDER...` | the DRC windows that each `signoff run --only drc --seed N` output folder shows were judged, and their union, with the empty windows of the notch counted apart |
| `python3 tests/unit/engine/run_engine.py`, `python3 tests/unit/lanes/run_lanes.py`, `bash tests/unit/front/run.sh`, `python3 tests/unit/periph/run_periph.py` | unit testbenches of the engine and selector, the lanes and former, the front end, and the output queue, counters and registers |
| `make map` | the placement map picture of `build/natrolite_sne/placed.odb` |

`build/` should be a link to a folder with room for the flow (for example
under `/var/cache`). Every database is rebuilt from the committed files.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with
`read_slang`), OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog 13,
Python 3 with NumPy and pytest.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, pipeline, arithmetic, latency, clocks, resets and floorplan |
| `doc/interface.rst` | ports, words, registers and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pin order, clock skew limit, resets, scan tests and power for the chip |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |
