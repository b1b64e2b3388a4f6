Run r03: placement of the one-lane netlist
==========================================

The one-lane netlist (``LANES = 1``, RTL of bca6d20, which is unchanged from
0c116d2) was synthesized and placed with the flow settings of a6deb50: the
outline resized to 173 steps (233.55 x 186.84 um, notch 93.42 x 83.97 um),
the same hooks as run r02, ``NUM_CORES = 6``. Synthesis, floorplan and
placement were run stage by stage from ORFS in a separate work folder, with
the settings that ``make place`` passes.

.. image:: r03_placement.png

Lines from the logs and the project's checks::

    [INFO GPL-1005] Routability final weighted congestion: 1.0345
    [INFO RSZ-0094] Found 2933 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -306.42
    tns max -405775.03
    check_floorplan: cells 14663.5 um2, macros 5617.9 um2, L 35792.0 um2
    PASS check_slvt: SLVT share 12.3% of 120313 cells (limit 25%)
    FAIL check_fanout: largest fanout 1009 sinks on u_selector.table_seq[0]/QN, 531 registers over 24
    FAIL report_stage_use: 11 of 11 stages outside 667 to 889 ps

======================================  ===================  ==============
figure                                  r02 (two lanes)      r03 (one lane)
======================================  ===================  ==============
cells after synthesis                   115,232              100,382
placed cells (no macros, taps, fill)    137,036              120,313
placed cell area (um2)                  16,711               14,664
utilization over the L                  57.0%                56.7%
WNS at SS after repair (ps)             -313.6               -306.4
TNS at SS after repair (ps)             -418,830             -405,775
endpoints failing before repair         3,859                2,933
SLVT share                              12.5%                12.3%
largest datapath register fanout        1,008                1,009
routability weighted congestion         1.052                1.035
======================================  ===================  ==============

Worst setup path of each rotation engine stage at SS, from
``scripts/report_stage_use.tcl`` on the placed database (estimated
parasitics), against 667 ps (75% of the period) and 889 ps:

=====  =========  =======  ===========================================================
stage  used (ps)  share    endpoint
=====  =========  =======  ===========================================================
0      1118.4     125.8%   ``u_sign_0/q[3]`` (first direction bit)
1      1192.9     134.2%   direction bit copy of stage 1
2      1181.5     132.9%   ``vector_y[74]``
3      1178.9     132.6%   ``vector_x[97]``
4      1193.1     134.2%   ``vector_y[123]``
5      1187.7     133.6%   ``rotator_w[527]``
6      1193.8     134.3%   ``rotator_u[647]``
7      1189.4     133.8%   ``new_pp[20]``
8      1167.9     131.4%   ``rotator_w[814]``
9      1169.2     131.5%   ``rotator_w[908]``
10     1177.3     132.4%   ``ring_matrix[109]``
=====  =========  =======  ===========================================================

Diagnosis
---------

Every engine stage uses at least 75% of the period, so the rule of the
specification against empty stages holds, but every stage is about 300 ps too
long. The work is evenly spread, so the engine as a whole needs about a third
more time than eleven stages of 889 ps give. Two doubled vectoring steps or two
rotator steps in series, with their direction-bit fanout, do not fit a stage at
SS with the LVT and RVT cells that the repair chose (SLVT is only 12.3%).
The choices are faster adders in the vectoring and rotator stages (carry-save
forms, SLVT on those stages, up to the 25% cap), or D = 13, which the plan
allows only with two lanes (latency 198).

The gather scheduler and intake (purple) were placed in the middle of the
lower leg, away from the notch corner that the plan gives them, so the query
bus crosses half the block. The front end needs a placement region at the
inner corner.

The selector's query-table index (``table_seq``) drives 1,009 multiplexer
inputs, and 531 datapath registers drive more than 24 sinks: the copies of
the plan's fanout rule exist only for the engine's direction bits and pass
index.

Not run: clock tree, hold, the fast corner and routing.
