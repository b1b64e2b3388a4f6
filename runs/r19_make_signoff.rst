Run r19: make signoff to its exit status
========================================

``make signoff NUM_CORES=8`` at commit 2ab1422, started at 15:31:49 and
ended at 17:29:00 (1 h 57 min) with exit status 0. It ran in r18's clone,
brought forward from 621269f to 2ab1422 with no local change, so its build
folder held r18's databases of both releases. Between the two runs only
r18's views and hold reports were written into that folder; no database of
a stage changed.

Stages
------

Every stage reruns when the content of its inputs changes. Before the run,
the input records of synthesis, floorplan, placement, clock trees, routing,
ECO and the final stage were written again and none changed, so ``make``
rebuilt no stage of release 1.1 and went straight to its sign-off. Release
1.2's tree was copied again, since two test files that it copies
(``tests/cases/views_case.py`` and ``tests/run_check_faults.sh``) changed
between 621269f and 2ab1422. The input record of the tree's synthesis did
not change, so ``make eco-final`` inside ``make signoff`` had nothing to do
and exited 0 with an empty log. Both sign-offs therefore judged r18's
databases: release 1.1 built from the RTL at 621269f, and release 1.2's ECO
built on it.

Exit status
-----------

The last lines of ``make signoff``::

    release 1.1: SIGNOFF PASS natrolite_sne: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    release 1.1 own checks: own checks (base): 8 passed, 0 failed (exit 0)
    release 1.2: SIGNOFF PASS natrolite_sne_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (exit 0)
    release 1.2 own checks: own checks (eco): 8 passed, 0 failed (exit 0)
    make signoff: PASS, both releases signed off and both own-check runs passed

and the exit status that the calling shell recorded: 0. This run shows the
passing side only; no run has shown ``make signoff`` exiting 1 on a failed
part, which rests on reading ``scripts/make_signoff.sh``.

Figures
-------

Both ``--record`` runs wrote to ``runs/signoff.csv`` and left it unchanged:
release 1.1's figures are r13's and release 1.2's are r17's. The flow's
pictures of the two routed blocks in this build folder are byte-identical
to ``r13_layout.png`` and ``r17_layout.png``, so no new picture is
committed. The row of r19 in ``runs.rst`` gives release 1.2's cell area;
the slack figures are the same in both releases.

===================  ===========  ===========
figure               release 1.1  release 1.2
===================  ===========  ===========
setup at SS          +21.8 ps     +21.8 ps
hold at FF           +5.8 ps      +5.8 ps
cell area            13,293 um2   13,299 um2
power at SS          75.0 mW      75.1 mW
synthesized cells    83,209       83,253
timed endpoints      44,084       44,104
===================  ===========  ===========

The hold figure of both releases ends at bank 3's ``addr_in[1]`` and is an
estimate on the banks' typical-only view (``runs/r18_clean_signoff.rst``,
section Hold at the bank inputs). Release 1.2's ``frozen`` check passed 7 of
7 items and its ``goals`` check 7 of 7. The own checks passed 8 of 8 for
each release: four_state, scan_flush, scan_flush_fault, slvt, fanout,
utilization, stage_use and clock_tree.

Beside it
---------

Each ran in the same clone after the part of ``make signoff`` that it reads
had ended, or in a clone of its own:

- CI, ``bash .ci/run`` on a fresh clone of 2ab1422 with an empty HOME and
  ``NUM_CORES=6``: ``ci: 11 passed, 0 failed``, 42 min, exit 0.
- ``make scan-enable-report`` and ``make at-speed-report`` on release 1.1's
  final database and sign-off's SS extraction of this run: PASS, every
  figure equal to r13's (``scan_en`` settles 2,131.9 ps before the first
  shift edge and 2,160.5 ps before capture; last shift edge to capture at
  least 2,513.2 ps; launch off capture +21.8 ps inside ``core_clk``,
  +982.8 ps inside ``cfg_clk``, +38.5 ps from the data inputs).
- ``signoff run signoff/natrolite_sne.toml --release -j 6`` with its own
  ``--out``: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and
  faults not applicable), exit 0.
- ``signoff run signoff/natrolite_sne_eco.toml --release -j 8`` with its own
  ``--out``: SIGNOFF PASS, 30 passed (antenna, rebuilt, levels and faults
  not applicable), exit 0.
- ``make clock-arrival`` on this run's extractions of both releases: PASS,
  the moved leaves as in r17; the worst change at an old sink is +2.40 ps
  late at SS on ``clknet_4_7__leaf_cfg_clk`` (``u_axi_regs.w_strb[0]``) and
  +0.13 ps on ``clknet_leaf_488_core_clk_regs``, with the five
  ``min_kept`` flops as new sinks.

Not run
-------

- A ``make signoff`` from an empty build folder at 2ab1422. Run r18 built
  both releases from the RTL at 621269f, and no stage's inputs changed
  since; at r18's pace a build from nothing takes about 6.5 h.
- ``make views`` and ``make eco-views``: r18's views were written at
  e748bc1 and b3091a7, and the view scripts are unchanged since.
