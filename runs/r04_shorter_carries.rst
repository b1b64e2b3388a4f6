Run r04: placement after the carry-chain changes
================================================

The RTL of 35a4458 (engine steps, engine and selector with kept hierarchy,
stage 7 in one sum, carry-save lanes and former, split counters) was
synthesized and placed by ``make place NUM_CORES=6`` with the flow and the
outline of a6deb50 (173 steps). The outline was not resized, so the design
starts denser than the 53% of the specification.

.. image:: r04_placement.png

With the hierarchy kept, every cell carries its unit's name, so the whole
area is tinted: engine red, selector orange, output queue cyan, lanes and
matrix former green, gather and intake purple, banks' logic blue, AXI slave
olive.

Lines from the logs and the project's checks::

    [INFO GPL-1005] Routability final weighted congestion: 1.0408
    [INFO RSZ-0094] Found 794 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -119.74
    tns max -33403.50
    check_floorplan: cells 15919.3 um2, macros 5617.9 um2, L 35792.0 um2
    PASS check_slvt: SLVT share 20.9% of 128024 cells (limit 25%)
    FAIL check_fanout: largest fanout 1009 sinks on u_selector/table_seq[0]/QN, 700 registers over 24
    FAIL report_stage_use: 11 of 11 stages outside 667 to 889 ps

======================================  ==============  ==============
figure                                  r03             r04
======================================  ==============  ==============
cells after synthesis                   100,382         122,657
placed cells (no macros, taps, fill)    120,313         128,024
placed cell area (um2)                  14,664          15,919
utilization over the L                  56.7%           60.2%
endpoints failing before repair         2,933           794
WNS at SS after repair (ps)             -306.4          -119.7
TNS at SS after repair (ps)             -405,775        -33,404
SLVT share                              12.3%           20.9%
largest datapath register fanout        1,009           1,009
registers over 24 sinks                 531             700
======================================  ==============  ==============

Worst setup path of each engine stage at SS (``scripts/report_stage_use.tcl``):

=====  ===========  ===========  ==========================================
stage  r03 (ps)     r04 (ps)     r04 endpoint
=====  ===========  ===========  ==========================================
0      1118.4       951.2        ``half_sum[20]``
1      1192.9       1007.0       ``vector_x[48]``
2      1181.5       923.0        stage 2 direction bit copy
3      1178.9       996.5        stage 3 direction bit copy
4      1193.1       1008.7       ``rotator_u[454]``
5      1187.7       989.8        ``vector_x[144]``
6      1193.8       912.3        ``rotator_u[671]``
7      1189.4       979.5        ``new_qq[18]``
8      1167.9       911.0        ``rotator_w[857]``
9      1169.2       927.7        ``rotator_u[886]``
10     1177.3       1001.7       ``done_vectors[191]``
=====  ===========  ===========  ==========================================

Diagnosis
---------

Flat synthesis had mapped every adder of the block to the depth of the
slowest one, so cheap adds became long carry chains. Keeping the hierarchy of
the engine's step modules, the engine and the selector, and writing the
lanes' and the former's arithmetic in carry-save form with prefix adders,
took 2,100 endpoints out of the failing set and WNS from -306 to -120 ps. The
cost is 22% more cells after synthesis and 8.6% more placed area, so the
outline is now 60.2% full and must be resized (183 steps) before the next run.

The engine stays 23 to 120 ps over the period in every stage. The vectoring
stages 1, 3 and 5 and the rotator stage 4 are worst, with the direction bits'
fanout on their paths, and stage 10 with its constant multiplies. The
query-table index and the former's slot flags still drive hundreds of sinks.
Now that the hierarchy is kept, instance names contain '/', which the power
check's SAIF reader is known not to accept, so flat names will be needed for
that check.

Not run: clock tree, hold, the fast corner and routing.
