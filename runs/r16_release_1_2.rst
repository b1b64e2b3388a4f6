Run r16: release 1.2 ECO, three detailed routes
===============================================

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

No attempt gave a routed database that keeps every clock net other than the
new flops' leaf, so release 1.2 is not made. The three detailed routes, each
with its cause and what the next one changed:

=======  ===========================================  ==============================================  ============================================
attempt  how the route was made                       outcome                                         cause
=======  ===========================================  ==============================================  ============================================
1        clock nets' non-default rules cleared for     0 violations after 16 min 43 s (723 after       the router mends violations near the new
         the route (run r14), every wire open to the   iteration 0); 164 new nets, 178 nets            cells by ripping up existing nets, clock
         router (commit 2d58c18)                       rerouted: the 137 stripped, 41 more, among      leaves included
                                                       them the untouched leaf
                                                       ``clknet_4_6__leaf_cfg_clk`` (18 shapes);
                                                       ``flow/eco_rerouted.py`` stopped the stage
2        as 1, and every routed clock net held as a    the router stopped on the held nets' guides     the router ripped up the port net and could
         special copy of its wire, the wire set        (DRT-0218); with the guides cleared it reached  not reach its port pin again, as with
         aside (42a59d8, then bed6064)                 137 violations, then broke ``axi_araddr[2]``    ``cfg_clk`` in r11
                                                       at its pin (checkConnectivity) and crashed
                                                       writing access points
3        as 2, and every routed port net held too      0 violations after 15 min 12 s (754 after       a crash inside the router's write of pin
         (1256 nets, 71,710 shapes; 07f60f8)           iteration 0), then a crash (signal 11) in       access points (``dbITerm::setAccessPoint``
                                                       ``updateDbAccessPoints`` before the database    from ``io::Writer::updateDbAccessPoints``),
                                                       was written                                     seen only with special nets held
=======  ===========================================  ==============================================  ============================================

Best figures
------------

Attempt 1 is the only routed ECO database. It breaks the rule that no clock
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

``make signoff`` was not run uninterrupted from a clean checkout with the
ECO, since the ECO's route does not complete. No ``--release`` run, no
``make eco-views`` and no integration figures of release 1.2 exist.

A fourth route was not tried in the time left. The next one would take
attempt 3's held nets without the crash, for example by disconnecting the
held nets' pins for the route as well, or route the changed nets in a
scratch session from the DEF and splice their wires into the database.
