Run r17: release 1.2 under the revised clock-wiring rule
========================================================

The clock-wiring rule of the ECO route changed after run r16 (architecture,
section "Clock wiring in the ECO route (after run r16)"): the clock tree's
cells, places, pins and sinks stay as in release 1.1, no clock trunk net and
no clock port net is rerouted, and a clock leaf's wire may move where the
router needs room, each moved leaf listed and measured. This record has
three parts:

- the trial: the changed ECO scripts run in the clone of r16, on its release
  1.1 build, partly by hand;
- run r17: the ECO part of ``make signoff`` at commit 67e77d9 in the same
  clone (``make eco-final NUM_CORES=8``, then the ECO's ``signoff run
  --record``, ``scripts/own_checks.sh eco``, ``signoff run --release`` and
  ``make eco-views``), with release 1.1's stages marked as built (``make
  -o``). That build of release 1.1 is byte-identical to r13's (run r16), and
  ``make signoff`` signed it off in r16;
- the uninterrupted ``make signoff NUM_CORES=8`` from a clean checkout of
  7e4d98e, started at 22:54. It did not finish: 33 minutes into release
  1.1's detailed route, the kernel's out-of-memory killer ended the router
  (29.1 GB) while a ``signoff run --release`` of the trial ran beside it.
  Such a run takes about three and a half hours, which did not fit the rest
  of the session, so it is open. An earlier clean run, at 655cf3b, was
  stopped 48 minutes in, when the trial showed that its rerouted-net check
  called every clock leaf a trunk (fixed in 7e4d98e).

Changes before the trial
------------------------

- **Fanout (E10).** ``flow/eco_plan.py --layout`` shares the gates that
  release 1.1's layout already has. A cone net of the patched synthesis
  whose value equals that of a gate output of the released synthesis in
  16,384 random patterns is a candidate. The layout must still hold that gate
  with the same function. Each candidate is proven equal with ABC
  (``&fraig`` on a miter of the two cones) before it is shared. Of the 150
  cone nets, 80 were candidates, 7 of those were left open by ABC and not
  shared, and the cones took 43 nets from existing gates. The plan copies 72
  gates instead of 150 and removes 31 cells instead of 34: three gates of the
  old CONTROL read logic (``_37384_``, ``_37391_``, ``_37403_``) now feed the
  new cones. ``u_axi_regs.aw_held`` gets 2 new loads instead of 10, and the
  held copies none.
- **Electrical repair (E6).** ``flow/eco_field.tcl`` runs ``repair_design``
  on the ECO's nets before its setup and hold repair, with the rest of the
  design kept, and lists each cell that it adds.
- **Route.** ``flow/eco_route.tcl`` has three routes, each a session that
  saves its own database: *held* (the fourth route of r16: clock and port
  nets held as special wires, now with their guides put back after it),
  *repair* (route (a): the held route's database with those nets regular
  again, so that the router mends what it now sees) and *free* (route (b):
  the first route of r16, every wire open). The nets with non-default rules
  give the router a copy of their wire and get their own back when the
  router left its shapes as they were, so that no rule mark changes (r16's
  first route wrote all 22 with taper marks). ``make eco-final`` takes the
  repair route if the router's report is empty and ``flow/eco_rerouted.py``
  passes, else the free route under the same judgement, else it stops. A
  route that stops with DRT-1231 (a pin without access) strips the net on
  that pin and runs again, up to five times.
- **Rerouted-net check.** ``flow/eco_rerouted.py`` now fails on a rerouted
  clock trunk net (a clock net that drives a cell whose output is a clock
  net), a rerouted clock port net, and a net whose pins changed unless the
  ECO's ledger names the net or every pin that it gained or lost belongs to a
  cell that the ledger adds, removes or resizes. It lists each moved clock
  leaf with its shapes changed. ``make eco-rerouted-faults`` runs it on the
  routed ECO and on three bad copies of it.

The trial
---------

Commands, in the clone of r16 with the scripts above copied in (commits
eb38389 to 7e4d98e): the plan and the three sessions of
``flow/eco_field.tcl`` by hand, then ``make eco-final NUM_CORES=8`` with the
global-routed database marked old, ``signoff run
signoff/natrolite_sne_eco.toml -j 6`` and ``make eco-rerouted-faults``.

ECO to the global routes (``eco_field_*.log``): 77 cells added by the patch
(72 gates and the 5 ``MIN_KEPT`` flops on ``clknet_4_7__leaf_cfg_clk``), 31
removed, 103 nets stripped, 106 fillers moved out of the way; design repair
added no cell; setup of the new paths +83.7 ps at SS before repair; hold
repair added 6 buffers (``hold13831`` to ``hold13836``). Hold by class at FF
after repair equals release 1.1's within 0.1 ps: ports +27.1, scan +28.5,
core to cfg +27.8, cfg to core +27.8, core +13.4, cfg +15.0 ps. The own
fanout check on ``eco_grt.odb`` passes: largest 23 sinks
(``u_rotation_engine/idle_column[631]``), none over 24.

Routes:

=======  =======================================  =============================================================
route    time                                     outcome
=======  =======================================  =============================================================
held     18 min                                   618 violations after iteration 0, 0 after five iterations
repair   two attempts, 28 min                     attempt 1 stopped on DRT-1231 at
                                                  ``g_lane[0].u_cov_lane.u_clear_copies/q[8]$_DFF_P_/SE``; its
                                                  net ``net6428`` lost its wires; attempt 2 reached 0
                                                  violations in iteration 0 and stopped on DRT-0206
                                                  (checkConnectivity): the port net ``qry_data[134]`` lost
                                                  its connection to ``hold13425/A``. Route (a) breaks a port
                                                  pin, as the held port net ``axi_araddr[2]`` broke in r16's
                                                  second route
free     32 min (with the clean run of r17        519 violations after iteration 0, 0 after five iterations;
         beside it)                               the 22 nets with rules got their own wires back
=======  =======================================  =============================================================

The judgement of the free route first failed: ``flow/eco_rerouted.py``
read each master's sequential flag without Liberty, where it is false, so it
called every clock leaf a trunk. Fixed in 7e4d98e (a trunk drives a cell
that drives a clock net), the free route passed:

::

    eco_rerouted: clock leaf moved: clknet_leaf_488_core_clk_regs, 51 of its shapes differ (104 before), pins unchanged
    eco_rerouted: clock leaf moved: clknet_4_7__leaf_cfg_clk, 98 of its shapes differ (63 before), pins changed by the ECO
    eco_rerouted: 83 new nets routed, 31 nets removed, 147 nets rerouted, 2 clock leaves moved
    PASS eco_rerouted: no clock trunk or clock port net rerouted, and every changed pin has an ECO reason

Of the 147 rerouted nets, 103 changed their pins by the ECO and 44 did not.

``make eco-rerouted-faults`` on the trial's routed database::

    eco_rerouted_faults: good database: exit 0, PASS eco_rerouted: ...
    eco_rerouted_faults: trunk (wire of clknet_0_core_clk removed): exit 1, FAIL eco_rerouted: 1 faults, such as clock trunk net clknet_0_core_clk rerouted (38 shapes differ)
    eco_rerouted_faults: port (wire of cfg_clk removed): exit 1, FAIL eco_rerouted: 1 faults, such as clock port net cfg_clk rerouted (68 shapes differ)
    eco_rerouted_faults: pins (u_selector/flip_reference\[32\]$_DFF_P_/SI disconnected from _00005_): exit 1, FAIL eco_rerouted: 1 faults, such as _00005_ changed its pins without an ECO reason: u_selector/flip_reference\[32\]$_DFF_P_/SI
    PASS eco_rerouted_faults: the good database passes and each of the three bad copies fails

Sign-off of the trial (``signoff run signoff/natrolite_sne_eco.toml -j 6``
on the free route, the configuration as of 83dce22, before the goals):
SIGNOFF PASS, 30 checks pass, 4 not applicable (antenna, rebuilt, levels,
faults). Frozen 7 of 7 (31 placement and 5 clock-tree changes allowed by its
exceptions), routing 6 of 6, DRC 3 of 3 (0 judged markers), equivalence,
gate simulation 24 of 24, slack 36 of 36. Figures: setup +21.8 ps at SS,
hold +5.8 ps at FF, 89,801 cells placed, 13,299 um2 of cells, 75.1 mW, IR
drop 2.73%, cells_added 83, cells_removed 31, nets_rerouted 261 (83 new, 31
removed and the 147 that ``eco_rerouted`` lists).

Own checks of the trial's final database (``bash scripts/own_checks.sh
eco``): 8 passed, 0 failed. Scan flush of 8 chains and 10,736 flops (chain 7
with the five new flops), its self-test, SLVT 20.5% of 89,801 cells, fanout
largest 23 sinks (``u_rotation_engine/idle_column[631]``), utilization,
stage use, clock tree and four-state all pass.

Hold by class after extraction on the trial (``make hold-classes
HOLD_STAGE=final``, sign-off's SPEF of each build), in ps:

=============  =========  =========  =========  =========
class          1.1 SS     ECO SS     1.1 FF     ECO FF
=============  =========  =========  =========  =========
ports          +53.4      +53.6      +21.4      +21.4
scan inputs    +50.5      +50.4      +15.9      +15.8
core to cfg    +61.0      +62.3      +10.6      +9.5
cfg to core    +107.6     +108.5     +28.0      +28.3
core           +21.2      +21.3      +5.8       +5.8
cfg            +40.2      +40.3      +14.3      +14.3
=============  =========  =========  =========  =========

No class lost more than 2 ps; the largest loss is 1.1 ps, core to cfg at
FF (``u_axi_regs.axi_rdata[31]`` in both builds).

Clock arrival at the moved leaves' sinks (``make clock-arrival``), late
arrival at SS and early arrival at FF, ECO less release 1.1:

==================================  ===========  =====  ============  =====================================
clock net                           arrival      sinks  worst change  at
==================================  ===========  =====  ============  =====================================
``clknet_4_7__leaf_cfg_clk``        late at SS   10     +2.40 ps      ``u_axi_regs.w_strb[0]``
``clknet_4_7__leaf_cfg_clk``        early at FF  10     +1.44 ps      ``u_axi_regs.w_strb[0]``
``clknet_leaf_488_core_clk_regs``   late at SS   17     +0.13 ps      ``u_event_counters.write_count[5]``
``clknet_leaf_488_core_clk_regs``   early at FF  17     +0.12 ps      ``u_event_counters.normal_count[11]``
==================================  ===========  =====  ============  =====================================

The new flops' leaf also gained its five ``MIN_KEPT`` sinks, which release
1.1 does not have.

Run r17
-------

``make eco-final NUM_CORES=8`` at 67e77d9 in the clone of r16 (00:06 to
01:19 UTC), then ``signoff run signoff/natrolite_sne_eco.toml --record -j
12`` (15 min), ``bash scripts/own_checks.sh eco``, ``signoff run --release``
in its own ``--out`` and ``make eco-views``, one after the other
(``chain17.sh`` outside the repository). Every figure of the ECO equals the
trial's:

- plan 72 gates and 5 flops, 31 cells removed, design repair 0 cells, hold
  repair 6 buffers;
- held route 0 violations; repair route stopped on DRT-1231 at the same SE
  pin, then on DRT-0206 at ``qry_data[134]``; free route taken, with 0
  violations in the router's report and ``eco_rerouted`` passing: 83 new
  nets, 31 removed, 147 rerouted, 2 clock leaves moved
  (``clknet_leaf_488_core_clk_regs``, 51 shapes; ``clknet_4_7__leaf_cfg_clk``,
  98 shapes, the new flops' leaf), no trunk or clock port net rerouted.

Sign-off of the ECO::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS natrolite_sne_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(``record`` is not applicable in a run with ``--record``: it wrote 17
figures to ``runs/signoff.csv``.) The frozen items: ports, pins, pin order,
outline, placement and clock tree 0 changes outside the exceptions, and no
exception that matches nothing.

==================================  ===============  ==================
figure                              release 1.1 r13  release 1.2 r17
==================================  ===============  ==================
setup slack at SS                   +21.8 ps         +21.8 ps
hold slack at FF                    +5.8 ps          +5.8 ps
clock skew                          46.2 ps          46.4 ps
cells after synthesis               83,209           83,253
cells placed                        89,749           89,801
cell area                           13,293 um2       13,299 um2
power at SS on the workload         75.0 mW          75.1 mW
IR drop                             2.73%            2.73%
DRC judged markers                  0                0
lines and branches covered          99.8%, 99.7%     99.8%, 99.7%
cells added, removed, moved         \-               83, 31, 0
nets rerouted (sign-off's count)    \-               261 (goal at most 400)
==================================  ===============  ==================

The goals hold: 83 cells added against at most 90, 31 removed against at
most 31, 261 nets rerouted against at most 400.

Hold by class after extraction (``make hold-classes HOLD_STAGE=final``) and
clock arrival at the moved leaves (``make clock-arrival``) on r17's
database give the same figures, to 0.1 ps, as the trial's two tables below:
no class lost more than 1.1 ps, and the largest change of clock arrival at
an old sink is +2.40 ps (late, SS) at ``u_axi_regs.w_strb[0]`` on the new
flops' leaf.

Own checks of r17's final database: 8 passed, 0 failed. ``signoff run
signoff/natrolite_sne_eco.toml --release -j 12 --out
build/signoff/release_eco``::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS natrolite_sne_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco-views`` wrote the views of release 1.2 and
``scripts/check_views.py`` passed them: 10,736 scan flops, chain 7 195
flops on ``cfg_clk``, chains 0 to 6 as in release 1.1; clock to output at
worst 602.2 ps at SS and 378.2 ps at FF over 218 tables.

Counts of rerouted nets
-----------------------

In r16, ``flow/eco_rerouted.py`` counted 178 rerouted nets on attempt 1 where
sign-off counted 398, and 265 on attempt 4 where sign-off counted 470. The
DEF files that sign-off's frozen check wrote for each (``start.def`` and
``final.def``) were compared net by net, each net's routing statements as a
set:

=========  ========  ===========  ===========  ===================  =====================
attempt    new nets  removed nets  routing text  eco_rerouted        sign-off nets_rerouted
                                   differs
=========  ========  ===========  ===========  ===================  =====================
1          164       34           200          178                  398 = 164 + 34 + 200
4          164       34           272          265                  470 = 164 + 34 + 272
=========  ========  ===========  ===========  ===================  =====================

Sign-off counts new, removed and changed nets together; ``eco_rerouted``
counts only nets of release 1.1 that are still there and whose segments,
vias or patch places changed, and gives the new and removed nets as figures
of their own. The rest of the difference is in how a wire is written:

- attempt 1: 22 nets, exactly the nets with non-default rules (``cfg_clk``,
  ``core_clk``, ``core_clk_regs``, the eight ``cfg_clk_balance_net_*`` and
  the ``clknet_0_*``, ``clknet_1_*`` and ``clknet_2_*`` trunk nets). Their
  shapes are the same, but the router wrote every segment again with the
  default rule, so the DEF marks each one ``TAPER``. Since this run the
  route keeps those nets' own wires where their shapes did not move.
- attempt 4: 7 nets (``_03032_``, ``_13805_``, ``_15917_``, ``_17436_``,
  ``net13031``, ``net5978``, ``u_rotation_engine/_02879_``) with the same
  segments and vias. On ``_03032_``, the one read in full, the final DEF
  has one statement more than the start DEF, a patch
  ``M4 ( 171765 88956 ) RECT ( -82 -12 -45 12 )``, while the Python
  decoder finds one patch on that net in both databases; the other six were
  not read.

Targets of the ECO
------------------

Set in ``signoff/natrolite_sne_eco.toml`` before run r17 (commit 655cf3b),
from the plan as the trial gave it:

=============  ===  ==============================================================================
figure         max  derivation
=============  ===  ==============================================================================
cells_added     90  77 cells of the plan (72 gates, 5 flops) and at most 13 repair cells (r15 took
                    9 at the same margins, the trial 6)
cells_removed   31  the plan's sweep; no margin, since the sweep is exact
nets_rerouted  400  sign-off's count: 83 new nets, 31 removed, 103 stripped and 6 split by the hold
                    buffers, 223 in all, and at most 177 more that the router moves around them (r16
                    moved 41 and 128 beyond those it was given, and retagged 22)
=============  ===  ==============================================================================
