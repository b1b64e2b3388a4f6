Run r06: placement after the engine rework
==========================================

The RTL and synthesis flow of d7cba91 were synthesized and placed with
``make place NUM_CORES=4`` on the 173-step outline. The rotator stages now
sum both steps in carry-save form with one Brent-Kung adder, the vector
stages sum the second step for both directions and select by the sign, and
a project synthesis script maps once with structural choices in place of the
stock speed script.

.. image:: r06_placement.png

Lines from the logs and the project's checks::

    [INFO RSZ-0094] Found 538 endpoints with setup violations.
    worst slack max -8.6
    tns max -8.6
    PASS check_slvt: SLVT share 21.5%
    PASS report_stage_use: every stage uses 667 to 889 ps
    FAIL check_fanout: 165 registers over 24, largest u_selector/table_seq at 1,009

======================================  ==============  ==============
figure                                  r04             r06
======================================  ==============  ==============
cells after synthesis                   122,665         88,280
placed cells (no macros, taps, fill)    128,024         86,613
placed engine cells                     74,902          38,923
placed cell area (um2)                  15,919          12,613
utilization over the L                  60.2%           50.9%
WNS at SS after repair (ps)             -119.7          -8.6
TNS at SS after repair (ps)             -33,404         -8.6
SLVT share                              20.9%           21.5%
registers over 24 sinks                 700             165
global placement congestion             1.04            1.07
======================================  ==============  ==============

Worst setup path of each engine stage at SS in ps (``report_stage_use.tcl``):

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
run    0     1     2     3     4     5     6     7     8     9     10
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
r04    951   1007  923   997   1009  990   912   980   911   928   1002
r06    839   848   843   871   871   874   748   886   788   806   888
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The one endpoint still failing is ``u_event_counters.late_count[31]``.
Stages 10 and 7 have 1.2 and 3.1 ps of slack left, stages 3 to 5 about 15
ps, so the tree and routing will likely take them negative.

The stock speed script had rebalanced every cone five times, which doubled
the cells of the prefix adders and still left them slow. Flattening the
engine was also tried in synthesis alone and relaxed the rotator stages to
the slowest stage (845 to 920 ps), so the step modules keep their hierarchy.
Without SLVT the rotator stages took 733 to 786 ps, so SLVT is kept out of
them only.

Not run: clock tree, hold, the fast corner and routing. The registers over
24 sinks outside the engine were fixed next (15faba6).
