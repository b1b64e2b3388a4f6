# Natrolite-SNE

Natrolite-SNE is the surface normal estimation unit of a 3-D mapping processor.
It keeps a 2,048-point ring window in eight SRAM banks, gathers the 16
neighbors of each query from the kNN search unit, accumulates their
covariance, diagonalizes the 3x3 matrix with a fixed cyclic Jacobi engine and
returns a Q1.14 normal a fixed number of cycles after the query. It is
hardened flat in ASAP7 at 1.125 GHz as an L-shaped macro that wraps the kNN
unit.

![Routed layout of run r13: banks in light green, M9 straps upright, M8 straps across, the notch empty at the upper right](runs/r13_layout.png)

The routed block of run r13 (commit c534f16), release 1.1, from the flow's
final report. Release 1.2's ECO, from run r17, is in
`runs/r17_layout.png`.

## Targets and results

Release 1.1, run r13, commit c534f16, unless a row says otherwise. Run r18
rebuilt it from a clean checkout of 621269f with `make signoff`, which wrote
the same sign-off figures (`runs/r18_clean_signoff.rst`). Run r19 ran
`make signoff` to its end at 2ab1422 on r18's build: exit status 0, both
releases SIGNOFF PASS, own checks 8 of 8 for each, figures unchanged
(`runs/r19_make_signoff.rst`).

| target | required | measured |
|---|---|---|
| throughput | 12 cycles a normal with two lanes, 16 with one | 16 (LANES = 1) on RTL and both netlists; 12 on the two-lane build (`tests/run_lanes2.sh`, CI) |
| latency | the same for every normal, at most 216 cycles | 171 on every normal; 175 with two lanes |
| function | bit-exact against the reference model | 24 of 24 bench runs on RTL and both netlists, all 64 bits |
| normal accuracy | stated in the specification | mean 0.046 degrees, largest 0.134 on the seed-1 sample of 3,000 planes a row (`model/accuracy.py --count 3000 --seed 1`, e18f57a) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 |
| coverage | 90% of lines and branches | 99.8% and 99.7% |
| four-state reset | no control output unknown after reset | 5 of 5 runs pass (`scripts/own_checks.sh`) |
| die area | at most 41,642 um2 | 41,642 um2: 228.15 x 182.52 um with a 91.26 x 82.08 um notch |
| size | at most 100,000 cells | 83,209 after synthesis, 89,749 placed |
| SLVT share | at most 25% | 20.5% |
| engine stage use | every stage 75% to 100% of the period | 81.3% to 96.0% |
| datapath register fanout | at most 24 sinks | largest 23 |
| setup | 889 ps at SS, every mode and corner | +21.8 ps at SS |
| hold | met at every corner | +5.8 ps at FF at the bank inputs (`g_bank[3].bank_addr[1]` to the bank's `addr_in[1]`), an estimate on the typical-only bank view; +10.6 ps at FF at every other endpoint (`u_axi_regs.axi_rdata[31]`, r18) |
| clock trees | balanced, banks on the register tree | skew 46.2 ps, port skew 16.1 ps |
| routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean |
| IR drop | 3% at SS at the assumed bumps | 2.73% on VSS |
| power | reported | 75.0 mW at SS on the workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` PASS, 29 (`runs/r13_release.rst`) |

Release 1.2 (the ECO of run r17, commit 67e77d9, on release 1.1's final
database): the same bench, coverage and mutant figures on the patched RTL
and netlists; setup +21.8 ps at SS; hold +5.8 ps at FF at the bank inputs
(an estimate on the typical-only bank view), and +9.5 ps at FF at every
other endpoint (`u_axi_regs.axi_rdata[31]`, r18's ECO);
89,801 cells placed, 75.1 mW, IR drop 2.73%, 83 cells added (goal at most 90), 31 removed (at
most 31), 0 moved, 261 nets rerouted (at most 400), largest fanout 23;
SIGNOFF PASS with 29 checks (`runs/r17_release_1_2.rst`).

## Status

Closed, with the commit that gave the figures:

- Release 1.1 is signed off (c534f16, run r13). Run r16 rebuilt it in a
  fresh clone (`make final`, byte-identical to r13) and `make signoff`
  signed it off again at 2c626a3.
- Release 1.2 (`CONTROL.MIN_KEPT`) is specified, verified on RTL, routed
  under the revised clock-wiring rule and signed off (run r17, 67e77d9):
  `make eco-final` took the free route after the repair route broke a port
  pin, moved two clock leaves (the new flops' own and
  `clknet_leaf_488_core_clk_regs`, at most +2.4 ps of clock arrival at an
  old sink), kept every trunk and clock port net, and gave SIGNOFF PASS with
  the ECO's goals met and the own checks 8 of 8. Hold by class after
  extraction is within 1.1 ps of release 1.1's.
- `make signoff` exits 0 only when both releases give SIGNOFF PASS and both
  own-check runs pass. Run r19 (2ab1422) ran it to its end in 1 h 57 min on
  r18's build, in which no stage's inputs had changed since 621269f, so no
  stage was rebuilt: release 1.1 SIGNOFF PASS with 28 checks, release 1.2
  SIGNOFF PASS with 29, own checks 8 of 8 for each, exit status 0
  (`runs/r19_make_signoff.rst`). No run has yet shown it exiting 1 on a
  failed part, and no single `make signoff` has run from an empty build
  folder to its exit status: r18 started from one at 621269f and was
  stopped in release 1.2's sign-off.

Open:

- Hold at the bank inputs rests on the banks' typical-only view, whose flat
  50 ps hold check the flow uses at every corner, so the block's worst hold
  figure (+5.8 ps at FF) is an estimate with no fast view and no margin
  behind it. Every other endpoint has at least +10.6 ps at FF in release
  1.1 and +9.5 ps in release 1.2 (r18).
- The control mutants 91 and 102, which the sign-off bench does not kill
  (the bar is met), in `signoff/pending`.
- The IR drop meets its 3% limit but not the 2.5% aim (2.73% on VSS).
- 50 of the 33,091 equivalence points of the `rtl` check rest on 64 random
  runs of 20,000 cycles, not on proof (`runs/r13_release.rst`).
- The DRC deck judges a draw of a fifth of the die's windows in each run, and
  its draw is not uniform: 19 draws on r13's build left 83 of the 365
  windows outside the notch never judged, where a uniform draw would leave
  about 5. The windows judged least lie over and beside the banks: 40 along
  the top of the upper leg, 33 at the lower right, 6 at the right edge below
  the notch and 4 at the bottom of the left edge (`runs/r13_release.rst`,
  section DRC windows). Routing there is judged by the routing check only.
- Transition tests launch off capture: the scan enable needs 2.4 ns to
  settle at SS (integration notes, section Scan).

## Releases

| release | build | state |
|---|---|---|
| 1.0 | r11, 293a15c | superseded: hold missed by 4.6 ps |
| 1.1 | r13, c534f16; rebuilt by r18 at 621269f | signed off (r13; again by `make signoff` in r19, 2ab1422); `--release` PASS (29 checks, r13 and r19); views checked (r18's, written from the mode func constraints at e748bc1) |
| 1.2 | r17, 67e77d9: ECO on 1.1's final database (`eco/`, `signoff/natrolite_sne_eco.toml`); rebuilt by r18 at 621269f | signed off (r17; again by `make signoff` in r19, 2ab1422, on r18's build); `--release` PASS (30 checks, r17 and r19); views written by `make eco-views` from the mode func constraints and passed by `scripts/check_views.py` (r18's at b3091a7, chain 7: 195 flops) |

Release 1.2 is the ECO layout of run r17, built by `make eco-final` at
commit 67e77d9 on release 1.1's final database, with the views and records
of the commit that carries this section.
`signoff run signoff/natrolite_sne_eco.toml --release` on it gives SIGNOFF
PASS, 30 checks. Release 1.1 stays as it was: `make signoff` builds and
signs off release 1.1 before it builds the ECO, and did so in r16.

Release 1.2 adds `MIN_KEPT` in CONTROL bits 12:8 (reset value 3 by
`axi_aresetn`): a query is degenerate when it keeps fewer than
max(3, `MIN_KEPT`) neighbors. Release 1.1's `rtl/` and `constraints/` stay
frozen; the changes are the patches in `eco/`, and the layout is an ECO on
release 1.1's final database that moves no cell of release 1.1: 83 cells
added (72 gates, the 5 `MIN_KEPT` flops on chain 7, now 195 flops long, and 6
hold buffers) and 31 removed. Two clock leaves moved, the new flops' own
`clknet_4_7__leaf_cfg_clk` and `clknet_leaf_488_core_clk_regs`, with at most
+2.4 ps of clock arrival at an old sink; no clock trunk or clock port net
moved (`runs/r17_release_1_2.rst`).

## Building and testing

`build/` should be a link to a folder with room for the flow (for example
under `/var/cache`). Every database is rebuilt from the committed files.

The test command, which CI runs through `.ci/run`, is:

    bash scripts/ci.sh

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
for both configurations (release 1.2 on the patched tree), the two-lane
bench, the flow through placement with `signoff run --early`, the floorplan
check and the fault cases of the project's own checks, and ends with
`ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make synth` ... `make final` | release 1.1's flow stages, each saving its database under `build/natrolite_sne/` |
| `make signoff` | release 1.1's flow and sign-off, the ECO of release 1.2 and its sign-off, and `scripts/own_checks.sh` on both (`scripts/make_signoff.sh`); the last lines give each part's verdict, release 1.2 is not judged when its ECO build stopped, and the exit status is 0 only when both releases give SIGNOFF PASS and both own-check runs pass |
| `make eco-tree`, `make eco-synth` | the patched tree in `build/eco/tree/` and its synthesis |
| `make eco-field`, `make eco-final` | the ECO: plan, patch, placement, global route and repairs (`flow/eco_field.tcl`), then the held, repair and free routes (`flow/eco_route.tcl`) judged by `flow/eco_rerouted.py`, fill and GDS |
| `make eco-rerouted-faults` | `flow/eco_rerouted.py` on the routed ECO and on three bad copies of it |
| `make clock-arrival` | clock arrival at the moved leaves' sinks, release 1.1 against the ECO |
| `make hold-classes HOLD_STAGE=cts`, `grt` or `final` (`HOLD_VARIANT=eco`, `HOLD_MODE=func` or `shift`) | the worst hold slack of each path class, and of the bank inputs against every other endpoint |
| `make views`, `make eco-views` | the hand-off views and `scripts/check_views.py` |
| `make scan-enable-report`, `make at-speed-report` | the scan enable's settling and the at-speed test pulses at SS |
| `bash tests/run_check_faults.sh` | each own check failing on its bad inputs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with `read_slang`),
OpenROAD, OpenSTA, ABC, KLayout, Verilator 5, Icarus Verilog 13 and Python 3
with NumPy and pytest.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, pipeline, arithmetic, latency, clocks, resets and floorplan |
| `doc/interface.rst` | ports, words, registers and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pin order, clocks, resets, scan tests and power for the chip |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |
