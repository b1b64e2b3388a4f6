Run r15: release 1.2 ECO to the global routes
==============================================

``make eco-field eco-field-check NUM_CORES=4`` (commit c73a806) ran the release 1.2 ECO on
the final database of run r13 (release 1.1, commit c534f16), with the patched
RTL's synthesis from ``make eco-synth``. The three sessions took 2 minutes
(patch), 35 seconds (place) and 5 minutes (global route and repair). The
stage stops at ``eco_grt.odb``: detailed routing, extraction and sign-off were
not run.

What changed
------------

``flow/eco_plan.py`` compared every register's cone in the two syntheses.
7,995 of 10,759 had the same structure. ABC had rebuilt the rest (the write
buffer, the output queue, the lanes), so those were simulated with 16,384
random patterns: 5 differed, and ABC proved 2,758 of the remaining 2,759
equal. ``axi_rdata[12]`` was left open and copied with the others::

    eco_plan: 5 registers differ in 16384 random patterns, 2759 agree
    eco_plan: 2758 proven equal, 1 left open and copied
    eco_plan: 150 gates in the cones of 11 registers

The patch added the five ``min_kept`` flops (SDFHx1_ASAP7_75t_L, like the
flops around them) and 150 gates, and moved ``axi_rdata[12:8]`` and
``product_degenerate`` to the new cones. The old read logic of those five
bits and the constant compare were left without loads, so 34 cells went
(11 OA222, 5 OA21, 5 OA211 and 13 others). 292 nets changed connections.

Of the 16 ``cfg_clk`` leaf nets, 5 clock an endpoint of a path from
``core_clk``: the four leaves of ``axi_rdata`` and the leaf of ``aw_word[5]``,
whose scan input takes ``scan_in[7]``. The new flops went on
``clknet_4_7__leaf_cfg_clk``, the free leaf nearest to them, whose ten flops
hold ``w_data``, ``w_strb``, ``shadow_xy`` and the held copies. They sit 3 to
6 um from those flops and entered chain 7 at ``net11093``, for 3.4 um more
chain wire.

The 155 new cells were placed in filler room with every other cell locked,
at most 2.2 um from their targets, and 207 fillers went. Hold repair added 9
buffers (10 more fillers went). 137 nets lost their wires, among them the
leaf and one scan enable net (``net7097``), and 301 nets have no wires and go
to the detailed route. No other clock net changed.

Timing on the global routes
---------------------------

Worst slack in ps by class, with the specification's constraints and the
port budgets measured on the same wires. Setup is at SS, hold at FF.

==================  ===========  ===========  ============
class               release 1.1  after patch  after repair
==================  ===========  ===========  ============
setup, ports        +8.3         +8.3         +8.3
setup, cfg to core  +144.8       +156.6       +156.6
setup, core         -5.2         -5.2         -5.2
setup, cfg          +535.2       +513.7       +513.7
hold, ports         +27.1        +1.4         +27.1
hold, scan inputs   +28.5        +28.5        +28.5
hold, core to cfg   +27.8        +27.8        +27.8
hold, cfg to core   +27.7        -0.9         +27.8
hold, core          +13.4        +13.4        +13.4
hold, cfg           +15.1        +14.4        +15.1
==================  ===========  ===========  ============

The new paths from the AXI ports to the ``min_kept`` flops and from those
flops to ``product_degenerate`` missed hold before repair. The repair met
them with the release's margins (15 ps, and 12 ps more for ports, scan inputs
and crossings). The setup miss inside ``core_clk`` is release 1.1's own on
global-route estimates (it signed off at +21.8 ps), and the repair left it
alone. The new paths have 189 ps of setup slack.

Faults on the way
-----------------

A structural comparison alone called 2,764 registers changed, because ABC
maps the whole netlist again. Simulation and the ABC proof cut that to six.

``estimate_parasitics -global_routing`` stopped with EST-0005 on the placed
database: the router loads saved guides only when every net has some, and
the new nets had none. An end of the incremental route in that state would
also have replaced every net's guides. The patch session now keeps the
incremental route open while it edits and routes the new and changed nets
before it saves.

The first incremental route after placement ended in congestion (GRT-0116,
284 edges over capacity), because the changed nets kept their old wires. They
are now stripped before the route. The later reports show one or two edges
over capacity and the last one none, so the incremental routes run with
``-allow_congestion`` and each reports its figure.

With every old cell marked untouchable, hold repair could not buffer a load
on one (RSZ-3009 on the compare output). Old cells are now kept only during
setup repair, and buffers go only on the patched nets and on the data inputs
of the leaf's flops.

Checks
------

``make eco-field-check`` traces the chains of a netlist of ``eco_grt.odb``::

    check_eco_field: chain 7: 190 flops in the release, 195 in the ECO, 195 expected, on cfg_clk
    check_eco_field: every new flop is on chain 7
    PASS check_eco_field: 5 new flops on chain 7

On release 1.1's own netlist the same check fails with 7 faults, as it
should. Equivalence of the ECO netlist with the patched synthesis, the
routed timing and the bench on the ECO netlist remain for sign-off after
the detailed route.
