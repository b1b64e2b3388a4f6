Run r16: release 1.2 ECO, four detailed routes
==============================================

Release 1.1 was rebuilt with ``make final NUM_CORES=8`` in a fresh clone of
commit 8b1bd6f with an empty ``build/`` in 70 minutes. Its final netlist and
DEF are byte-identical to r13's (commit c534f16, built with 12 threads). The
release 1.2 tree and its synthesis followed (``make eco-tree eco-synth``),
then ``make eco-final NUM_CORES=8`` in the same clone, once for each route
attempt below. The plan, patch, placement and global route of the ECO gave
the same figures as r15 in every attempt: 155 cells added (5 flops on
``clknet_4_7__leaf_cfg_clk``, 150 gates), 34 removed, 9 hold buffers, 217
fillers moved out of the way, 137 nets stripped, chain 7 195 flops long.

Hold by class on the ECO's global routes, at FF, in ps (``eco_field_route.log``):

=================  ===========  ===========
class              release 1.1  ECO
=================  ===========  ===========
ports              +27.1        +27.1
scan inputs        +28.5        +28.5
core to cfg        +27.8        +27.8
cfg to core        +27.7        +27.8
core               +13.4        +13.4
cfg                +15.1        +15.1
=================  ===========  ===========

The first three detailed routes failed, and the fourth gave a routed
database that keeps every clock net other than the new flops' leaf. Each
attempt with its outcome and cause, and what the next one changed:

=======  ==============================================  ================================================  ============================================
attempt  how the route was made                          outcome                                           cause
=======  ==============================================  ================================================  ============================================
1        clock nets' non-default rules cleared for the   0 violations after 16 min 43 s (723 after         the router mends violations near the new
         route (run r14), every wire open to the router  iteration 0); 164 new nets, 178 nets rerouted:    cells by ripping up existing nets, clock
         (commit 2d58c18)                                the 137 stripped, 41 more, among them the         leaves included
                                                         untouched leaf ``clknet_4_6__leaf_cfg_clk`` (18
                                                         shapes); ``flow/eco_rerouted.py`` stopped the
                                                         stage
2        as 1, and every routed clock net held as a      the router stopped on the held nets' guides       the router ripped up the port net and could
         special copy of its wire, the wire set aside    (DRT-0218); with the guides cleared it reached    not reach its port pin again, as with
         (42a59d8, then bed6064)                         137 violations, then broke ``axi_araddr[2]`` at   ``cfg_clk`` in r11
                                                         its pin (checkConnectivity) and crashed writing
                                                         access points
3        as 2, and every routed port net held too (1256  0 violations after 15 min 12 s (754 after         a crash inside the router's write of pin
         nets, 71,710 shapes; 07f60f8)                   iteration 0), then a crash (signal 11) in         access points (``dbITerm::setAccessPoint``),
                                                         ``updateDbAccessPoints`` before the database was  seen only with special nets held
                                                         written
4        as 3, and the held nets' pins disconnected for  0 violations after 13 min 34 s (749 after         none: ``flow/eco_rerouted.py`` passes
         the route and connected again after it          iteration 0); 164 new nets, 265 nets rerouted,
         (2c626a3; the run used the same code before     of which the only clock net is the new flops'
         its comment was written)                        leaf ``clknet_4_7__leaf_cfg_clk``
=======  ==============================================  ================================================  ============================================

Sign-off of the fourth route
----------------------------

``make signoff NUM_CORES=8`` then ran at commit 2c626a3 in the same clone.
Every stage of release 1.1 and of the ECO was up to date, so it ran the two
sign-offs and the own checks only. It is not the uninterrupted run from a
clean checkout that the release needs, since the stages had been built
before, at the commits named above, with the same inputs.

Release 1.1 passed again::

    SIGNOFF PASS natrolite_sne: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks (base): 8 passed, 0 failed

The ECO failed routing and DRC::

    PASS  frozen       7 of 7 items passed, 133 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  gatesim      24 of 24 items passed, 621 s
    FAIL  routing      5 of 8 items passed, 698 s
            fail rules/Corner_Spacing/M3: 18 in .../routing/violations.txt: _00816_ and clknet_leaf_316_core_clk_regs at 131.715 105.000 um, ...
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: clknet_6_8__leaf_core_clk_regs and eco_net_126 at 81.439 8.352 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: clknet_6_8__leaf_core_clk_regs and eco_net_126 at 81.439 8.364 um
    FAIL  drc          3 of 5 items passed, 847 s
            fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (128.66, 97.80) in natrolite_sne, ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (81.42, 8.36) in natrolite_sne, (81.45, 8.36) in natrolite_sne; stock blocks have none
    SIGNOFF FAIL natrolite_sne_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Of the 22 markers, 21 lie between a held clock net and a signal net and one
between the held port net ``qry_data[134]`` and a signal net, each signal net
one that the router placed or moved beside the held shapes, some of them far
from the new cells. Held as special wires, the clock and port nets were
apparently judged against the router's own wires by spacing and shorts only,
not by the corner and end-of-line rules, which sign-off's check applies.
The frozen check passed
with the 34 removed cells and the five new flops as its only changes, and
``make eco-views`` on this database passed ``scripts/check_views.py``, with
chain 7 at 195 flops on ``cfg_clk`` and the other chains unchanged.

The DRC markers are the deck's view of the same places. Its other figures
equal attempt 1's: setup +21.8 ps at SS, hold +5.8 ps at FF and +21.2 at SS,
89,879 cells placed, 13,306 um2, 75.1 mW, IR 2.73%, skew 46.2 ps, port skew
16.1 ps, cells_added 164, cells_removed 34, nets_rerouted 470. The run wrote
the ECO's rows to ``runs/signoff.csv`` (``--record``); release 1.1's rows
did not change.

The own checks passed on release 1.1 (8 of 8) and failed one of 8 on the
ECO's database::

    FAIL check_fanout: largest fanout 32 sinks on u_axi_regs.aw_held/QN, 2 registers over 24

The copied cones of the CONTROL write and read logic take ``aw_held`` (32
sinks) and ``u_held_copies/q[1]`` (27 sinks) directly, where release 1.1's
synthesis had them at most 23. The ECO plan joins new gates to the nets
that exist and adds no copy of a register, so a next ECO must spread those
loads over the held copies or buffer them.

The picture is the ECO's final database of the fourth route
(``runs/r16_layout.png``). The new cells lie along the bottom edge near the
AXI ports and are too few to see at this scale.

Attempt 1's database
--------------------

Attempt 1's database breaks the rule that no clock
net but the new flops' leaf is rerouted, so it is not release 1.2. It was
filled and reported by the flow (``do-finish``, ``do-gds`` of the eco
variant) and judged by ``signoff run signoff/natrolite_sne_eco.toml -j 8``
at commit 07f60f8::

    FAIL  frozen       6 of 7 items passed, 150 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    SIGNOFF FAIL natrolite_sne_eco (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed: bench and gatesim on the patched RTL, the patched
synthesis and the ECO netlist (24 of 24), equivalence with the patched
synthesis, the RTL check, structure, crossings, slack in both modes at every
corner, electrical, clocks, routing, LVS, DRC (default draw), IR and power.
The ``FILLER_*`` exception was removed afterwards, since sign-off counts no
filler as a change. The record check failed because ``runs/signoff.csv`` has
no rows for this configuration, which only a run with ``--record`` writes.

==========================  ================  ===================
figure                      r13, release 1.1  r16 attempt 1 (ECO)
==========================  ================  ===================
cells after synthesis       83,209            83,253
cells placed                89,749            89,879
cell area (um2)             13,293            13,306
setup slack at SS (ps)      +21.8             +21.8
hold slack at FF (ps)       +5.8              +5.8
hold slack at SS (ps)       +21.2             +21.2
clock skew (ps)             46.2              46.3
port skew (ps)              16.1              16.1
IR drop                     2.73%             2.73%
power at SS (mW)            75.0              75.1
router markers, DRC         0, 0              0, 0
cells added, removed        (start)           164, 34
nets rerouted (sign-off)    (start)           398
==========================  ================  ===================

``flow/eco_rerouted.py`` counts 164 new nets and 178 rerouted ones on the
same database, where sign-off counts 398 rerouted. The two counts were not
reconciled. Hold by class after extraction (``make hold-classes
HOLD_VARIANT=eco``) was not run, so row E1 of the review stays open.

Not done
--------

Release 1.2 is not made: no route both kept the clock nets and met every
rule. No ``--release`` run was made, and the README's targets stay those of
release 1.1. A next route would hold the clock nets with their corner and
end-of-line rules respected, for example by routing the changed nets in a
scratch session from the DEF with the held nets as blockages drawn with
those rules' halos, then splicing the wires into the database, or by
keeping the clock nets regular and restoring any clock wire that the router
moves before a last route of the signal nets around it.
