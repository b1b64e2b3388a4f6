Run r08: the freeze candidate through the whole flow
====================================================

The RTL of 0e58d24 (engine rework, engine and front-end registers held to
24 sinks, the single-copy selector, Icarus-compatible RTL and the
CONTROL.INTAKE_EN reset fix) was taken through the whole flow with
``make final NUM_CORES=10`` at commit 310447a, on the 173-step outline.

.. image:: r08_placement.png

The picture is the placement density by unit: engine red, selector orange,
output queue cyan, lanes and matrix former green, gather and intake purple,
banks' logic blue, AXI slave olive, banks grey.

Placement
---------

Lines from the logs and the project's checks::

    [INFO GPL-1005] Routability final weighted congestion: 1.0474
    [INFO RSZ-0094] Found 640 endpoints with setup violations.
    worst slack max -13.1
    tns max -13.9
    PASS check_slvt: SLVT share 22.6% of 81935 cells (limit 25%)
    PASS report_stage_use: every stage uses 667 to 889 ps
    FAIL check_fanout: largest fanout 52 sinks on u_selector/flip_4/QN, 63 registers over 24
    check_floorplan: cells 12223.6 um2, macros 5617.9 um2, L 35792.0 um2
    check_floorplan: utilization over the L 49.8%

Worst setup path of each engine stage at SS in ps (``report_stage_use.tcl``):

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
run    0     1     2     3     4     5     6     7     8     9     10
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
r06    839   848   843   871   871   874   748   886   788   806   888
r08    848   876   878   868   877   883   756   874   816   879   860
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Clock tree
----------

The cfg_clk root took ten balance buffers::

    cfg_clk balance after 0 buffers: core_clk mean minus cfg_clk mean 237.1 ps
    cfg_clk balance after 10 buffers: core_clk mean minus cfg_clk mean -0.7 ps

Setup went from -61.9 ps before repair to -59.1 ps after the bounded
repair, and hold from -85.9 ps to +9.2 ps with 3,821 hold buffers.
``scripts/report_clock_tree.tcl`` on the tree, with placement parasitics::

    clock      corner   sinks       min       max      mean      skew
    core_clk   slow     10322     391.1     427.4     402.7      36.3
    core_clk   fast     10322     224.4     262.5     241.2      38.1
    cfg_clk    slow       190     408.1     412.7     410.5       4.6
    cfg_clk    fast       190     233.1     237.2     235.2       4.1
    cfg_clk mean minus core_clk mean at slow: 7.8 ps
    u_point_banks.g_bank[0].u_sram.u_macro    slow   478.2 ps (+75.5)  fast   279.2 ps (+37.9)
    FAIL report_clock_tree: u_point_banks.g_bank[6].u_sram.u_macro clock is 93.4 ps from the register mean at slow

The ICGx4 took the bank clocks from about +185 ps (r05) to +75 to +93 ps.
Moving the gates one level up the register tree would take about one buffer
off. That is not done yet.

Routing
-------

Global routing finished without overflow (M2 33%, M3 32%, 538,257 um).
Detailed routing converged slowly. The first iteration ended with 53,837
markers, most of them shorts and spacing on M2 and M3::

    [INFO DRT-0199]   Number of violations = 53837.
    Short                0      2   1785     44  16952      7     34     10     19      4     11      4      9

and the second iteration still had 34,875 at 70% after 19 minutes. At that
pace the 30 iterations of the flow would not have ended in the time left, so
the router was stopped and run again with ``DETAILED_ROUTE_END_ITERATION=1``
and ``NATROLITE_ECO_REPAIR=0`` (77f1b69), to reach a GDS and a whole
sign-off run however dirty. The routed database of this run is therefore not
clean, and the ECO stage keeps it as it is.

The second run of the router (two iterations) ended at 19,141 markers, and
most of them are shorts on M3::

    [INFO DRT-0199]   Number of violations = 19141.
    Short                0    144      1  14653      0      1      0      1      0      0
    Total wire length = 377755 um.
    Total number of vias = 826496.

Their cause has not been looked into yet. The ECO stage extracted the routed
design and kept it, since repair was off::

    worst slack max -49.2
    worst slack min -11.0
    tns max -3187.5
    ECO: repair is off, the routed database is kept with hold at -11.0 ps

Fill, the final report and the GDS followed (ed8e5a2, after the ECO stage's
first attempt stopped on a missing ``sta::corners`` command).

=============================  ==============  ==============  ==============
figure                         placement       clock tree      routed
=============================  ==============  ==============  ==============
setup WNS at SS (ps)           -13.1           -59.1           -49.2
setup TNS (ps)                 -13.9           -4,533          -3,188
hold WNS (ps)                                  +9.2            -11.0
global route overflow                                          0
router markers                                                 19,141
=============================  ==============  ==============  ==============

Sign-off
--------

``signoff run signoff/natrolite_sne.toml --record -j 12`` on the final
layout, in both modes at every corner, took 28 minutes::

    SIGNOFF FAIL natrolite_sne (not signed off): 22 passed; failed: routing, ir, drc, lvs, electrical, record; open: slack

The ``record`` item failed only on a pending row that no longer applied, and
that row is gone. Passed: lock, placement, size, structure, design, bench,
coverage, grid, equiv, macros, crossings, parasitics, corners, power,
gatesim, rtl, mutants, exceptions, clocks, constrained, sdc and goals. The
testbench passes on the synthesized and the routed netlist from three random
starts and from all ones (24 of 24), and the routed netlist gives one normal
every 16 cycles at a latency of 170 cycles on every normal.

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func, SS             -49.2 ps (151 endpoints)
hold WNS, func and shift, FF    -9.6 ps (14 endpoints into bank write data)
clock skew, port skew           38.5 ps, 21.5 ps
power at TT                     74.5 mW (28.1 mW of it the banks)
static IR drop                  19.0% VDD, 10.3% VSS
router markers                  47,864
placed cells, cell area         88,083, 13,136 um2
==============================  ==========================================

Most router and DRC markers come from two causes. The M2-to-M9 via stack of
every row fills each strap column on M3 to M7, so the router leaves M3
shorts to VDD there (14,652), and the grid's M8-to-M9 via arrays break V8
spacing and width (V8.S.1-2, V8.W.1). The next run needs narrower stacks
(fewer cuts in each array of ``add_pdn_connect``) and a wider M8-to-M9 cut
pitch, then a router with all its iterations. The IR drop is worst just
under the notch, where the straps of the lower right part end.

The project's own checks on the final database (``scripts/own_checks.sh``):

============  =======  ===================================================
check         verdict  figure
============  =======  ===================================================
four-state    PASS     5 of 5 runs, the run without core reset fails
scan flush    PASS     8 chains, 10,512 flops; the self-test fails as it should
SLVT          PASS     21.5% of 88,083 cells (run again under openroad -python)
fanout        FAIL     63 registers over 24, largest 52 (u_selector/flip_4)
utilization   PASS     floorplan check, 0 failures
stage use     FAIL     stage 1 at 891.1 ps, the others 759.7 to 887.1 ps
clock tree    FAIL     banks 6 and 7 at +95.7 and +92.2 ps from the mean
============  =======  ===================================================

With extracted parasitics the cfg_clk registers sit 36.8 ps after the
core_clk mean at SS, against 7.8 ps with the placement estimate that the
balance used.
