# Natrolite-SNE

Natrolite-SNE is the surface normal estimation unit of a 3-D mapping processor.
It keeps a 2,048-point ring window in eight SRAM banks, gathers the 16
neighbors of each query from the kNN search unit, accumulates their
covariance, diagonalizes the 3x3 matrix with a fixed cyclic Jacobi engine
(12 rotations of 12 CORDIC micro-steps) and returns a Q1.14 normal a fixed
number of cycles after the query. It is hardened flat in ASAP7 at 1.125 GHz as
an L-shaped macro that wraps the kNN unit.

![Placement of run r04: cell density by unit, banks in grey, the notch hatched](runs/r04_placement.png)

The picture is the placement of run r04 (commit 35a4458): engine red,
selector orange, output queue cyan, lanes and matrix former green, gather and
intake purple, banks' logic blue, AXI slave olive. The kNN unit sits in the hatched notch.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| throughput | 12 cycles a normal with two lanes, 16 with one | 16 (LANES = 1); 12 on the two-lane build | bench `workload`, 6aa3920; `tests/run_lanes2.sh`, 6aa3920 |
| latency | the same for every normal, at most 216 cycles | 170 on every normal (LANES = 1); 174 with two lanes | bench, 6aa3920 |
| function | bit-exact against the reference model | every normal of the twelve runs, all 64 bits | bench, 6aa3920 |
| normal accuracy | stated in the specification | mean 0.046 degrees, largest 0.134 on planar neighborhoods | `model/accuracy.py`, e18f57a |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `signoff --only mutants`, 6aa3920 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `signoff --only coverage`, 35a4458 |
| core_clk at SS, setup | 889 ps with OCV and uncertainty (WNS about -45 ps at placement) | WNS -119.7 ps, TNS -33.4 ns after placement | r04, 35a4458 |
| size | about 50,000 placed cells | 128,024 placed cells, 15,919 um2 | r04, 35a4458 |
| utilization of the L | 53% at the first outline | 52.4% at sizing (r03), 60.2% after placement of the larger netlist | r04, 35a4458 |
| SLVT share | at most 25% | 20.9% | r04, 35a4458 |
| engine stage use | every stage at least 75% of the period | 911 to 1,009 ps, over the period in every stage | r04, 35a4458 |
| datapath register fanout | at most 24 sinks | 1,009 (`u_selector/table_seq`), 700 registers over 24 | r04, 35a4458 |
| routing, IR drop, DRC, LVS, hold | signals M2 to M7, power M8 and M9, 3% drop | not run | none |
| sign-off | SIGNOFF PASS | not run whole | none |

## Status

Natrolite-SNE is not signed off. The specification, the bit-exact reference
model, the full RTL at full size (2,048 points, 16 neighbors, 12 rotations of
12 micro-steps), the self-checking testbench, the constraints of both modes and
the flow through placement on the designed L floorplan are in place, and CI
holds the bench, mutants, coverage, the placed floorplan and the early
sign-off run.

Open, with figures in `signoff/pending`: the design misses 889 ps by
120 ps at SS after placement, because every rotation engine stage needs 911
to 1,009 ps; the netlist is 2.6 times the cell estimate and has outgrown its
outline; many datapath
registers drive more than 24 sinks; the front end is not held at the notch
corner; the clock tree, routing, GDS and the whole sign-off run are not done.
LANES is 1, because the one-lane netlist is nearer the cell estimate (run
r01), so the block gives one normal every 16 cycles.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    bash scripts/ci.sh

It runs the reference model tests, `signoff run --only lock,design,bench,coverage,mutants`,
the two-lane build of the testbench, the flow through placement, `signoff run
--early` on the placed database, the floorplan check and the fault cases of the
project's own check scripts. It ends with a line `ci: N passed, N failed`.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/natrolite_sne/` |
| `make ci-place` | placement without timing repair, for CI |
| `python3 model/accuracy.py` | accuracy of the reference model against a double-precision eigen solver |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench vectors from the reference model |
| `bash tests/run_lanes2.sh` | the testbench on the two-lane build |
| `bash tests/run_check_faults.sh` | shows each project check failing on its bad inputs |
| `python3 tests/unit/engine/run_engine.py`, `python3 tests/unit/lanes/run_lanes.py`, `bash tests/unit/front/run.sh`, `python3 tests/unit/periph/run_periph.py` | unit testbenches of the engine and selector, the lanes and former, the front end, and the output queue, counters and registers |
| `make map` | the placement map picture of `build/natrolite_sne/placed.odb` |

`build/` should be a link to a folder with room for the flow (for example
under `/var/cache`). Every database is rebuilt from the committed files.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Python 3 with NumPy and pytest.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | units, pipeline, arithmetic, latency, clocks, resets and floorplan |
| `doc/interface.rst` | ports, words, registers and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pin order, clock skew limit, resets and power for the chip |
| `doc/design_review.rst` | the review findings with their fixes and tests |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |
