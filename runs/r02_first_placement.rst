Run r02: first placement, two lanes
===================================

The first full-size placement ran on the two-lane netlist of commit e0d0bf4
plus the front-end timing rewrite of the gather scheduler (committed in
0c116d2), with the flow of a6deb50 (outline of 181 steps, 244.35 x 195.48 um,
sized for that netlist). Placement used timing-driven and routability-driven
global placement, ``repair_design``, ``repair_timing`` at the slow corner
limited to 10% of the failing endpoints, and detailed placement. Scan flops
were swapped in at the floorplan and the chains stitched after global
placement.

.. image:: r02_placement.png

The picture (``flow/placement_map.py``) shows the cell density, tinted by the
unit of the flip-flops in each 1.6 um bin: engine red, lanes and matrix
former green, gather and intake purple, point banks and write buffer blue,
output queue cyan, AXI slave and counters olive. The banks are grey and the
notch is hatched.

Lines from the logs::

    [INFO GPL-1005] Routability final weighted congestion: 1.0524
    [INFO RSZ-0094] Found 3859 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3040 instances: 278 up, 0 up match, 0 down, 2762 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -313.64
    tns max -418830.06

==============================  ==================  ==================
figure                          after global place  after repair
==============================  ==================  ==================
WNS at SS (ps)                  -460.2              -313.6
TNS at SS (ps)                  -417,157            -418,830
failing endpoints               3,859               3,358
placed cells                                        137,036
taps and end caps                                   5,053
placed cell area (um2)                              16,710.9
utilization over the L                              57.0%
SLVT share of cells                                 12.5%
scan chains                                         7 x 1,541 (core_clk),
                                                    1 x 185 (cfg_clk)
==============================  ==================  ==================

Diagnosis
---------

The netlist is 2.3 times the estimate, and about 3,400 endpoints miss by up to
314 ps. The worst paths are of three kinds:

* ``qry_valid`` (356 ps of input delay) straight into the 32-bit increment of
  ``u_event_counters.query_count``, and the other event counters alike,
* the shared multipliers of the matrix former (``sum_product``,
  ``count_product``),
* the rotation engine's stage 7 (``new_pp``, ``new_qq``: the CG multiply and
  the half-sum add) and the three-input adds of the vectoring stages.

Routability-driven placement stopped at a weighted congestion of 1.05 and
reverted to its best point. The engine's flip-flops spread over the whole
lower leg, because the engine's logic is half the design.

Next
----

The counters and the matrix former are cut by registering their inputs and
splitting the multipliers. The engine needs its stage work rebalanced, which is
the larger task. The outline is resized for the one-lane netlist that LANES = 1
gives (run r03). Hold, the fast corner, the clock tree and routing were not
run.
