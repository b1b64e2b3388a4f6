# Natrolite-SNE

Natrolite-SNE is the surface normal estimation unit of a 3-D mapping processor.
It keeps a 2,048-point ring window in eight SRAM banks, gathers the 16
neighbors of each query from the kNN search unit, accumulates their
covariance, diagonalizes the 3x3 matrix with a fixed cyclic Jacobi engine
(12 rotations of 12 CORDIC micro-steps) and returns a Q1.14 normal a fixed
number of cycles after the query. It is hardened flat in ASAP7 at 1.125 GHz as
an L-shaped macro that wraps the kNN unit.

LAYOUT-PICTURE

## Targets and results

RESULTS-TABLE

## Status

STATUS-TEXT

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    bash scripts/ci.sh

It runs the reference model tests, `signoff run --only lock,design,bench,mutants`,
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
