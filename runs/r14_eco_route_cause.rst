Run r14: why an ECO could not be routed on the routed block
===========================================================

Every earlier ECO that added cells to a routed database (r09, r10, r11) ended
in the detailed router with a pin that had no access point (DRT-1231, on
``u_event_counters.event_pulse[1]$_SDFF_PN0_/D`` in r11) or with the
``cfg_clk`` port net left broken (DRT-0206, ``cfg_clk 1 pin not visited``:
the router could no longer reach the port pin at all). Neither net had been
touched by the ECO. Two trials on release 1.1's routed database (r13,
commit c534f16, ``5_route.odb``) found the cause. Both ran the ECO's steps
with no edit at all: fillers removed, ``global_route -start_incremental``
and ``-end_incremental``, then ``detailed_route`` with the flow's settings,
six threads.

Trials
------

=========================  ===============================  ===============================
                           trial 1, rules as routed         trial 2, rules cleared
=========================  ===============================  ===============================
pin access                 5 min 35 s                       7 min 6 s
violations, iteration 0    74 (Metal Spacing, 41 on M1,     0
                           33 on M2), 13 min 32 s            12 min 5 s
violations, iteration 1    74, 13 min 13 s                  not run (nothing to mend)
end                        DRT-1231 on event_pulse[1]/D     0 violations, database written
                           in iteration 2
nets whose wires changed   not written                      none (``flow/eco_rerouted.py``)
peak memory                27.6 GB                          26.9 GB
=========================  ===============================  ===============================

Cause
-----

The block's 22 clock trunk nets carry the tree builder's non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_3``: default widths, double spacing). Where such a
net reaches a cell pin, the router tapers it to the default rule, and the
routed wires mark those segments (211 tapered segments, 177 of them on M1
and M2). Read back from a routed database, the router found 74 spacing
violations on M1 and M2 in a layout that it had routed clean, and none once
the rules were cleared, so the rules alone make them. Trial 1 stopped before
it wrote its violation report, so their places were not seen. The likely
reading is that the router judges the clock wires by their double spacing
along their whole length, tapers included. To mend the violations it rips up
nets around them, and rerouting those needs access points that the wires in
place now block. That fits both earlier failures: ``event_pulse[1]/D`` lost
its access, and the ``cfg_clk`` port net, a rule net that runs along the
bottom edge to its first balance buffer, came apart at its pin.

Fix
---

``flow/eco_route.tcl`` clears the non-default rules of the clock nets before
the ECO's detailed route and sets them again afterwards. With the rules
cleared, the router reads every existing wire as clean and routes only what
has no wires: in trial 2 no net changed its geometry. The router writes every
wire back, and the 22 clock nets lose their taper marks in the process (the
encoded wire is shorter, the shapes are the same). A new wire that the ECO
routes beside a clock trunk is held to the default spacing, not the double
one. ``flow/eco_rerouted.py`` then compares every net's segments and vias
with release 1.1's final database, lists the nets that changed, and fails
if a clock net changed without gaining or losing a pin. It was seen to fail
on a copy of trial 2's database with the wire of one ``cfg_clk`` leaf net
removed.

Not checked
-----------

Trial 2 did not extract or time its database, because no wire moved. The
ECO of release 1.2 is the first route with the fix that has new cells.
