Run r13: release 1.1
====================

``make signoff NUM_CORES=12`` ran uninterrupted in a fresh clone of commit
c534f16 with an empty ``build/``. Since r12, only the pending row for hold
was removed, two comments were corrected and the ECO's route step records a
failure before it starts, a step that did not run here. The run took 45
minutes to the GDS, 11 minutes of sign-off and 6 of the project's own checks.

Sign-off gave ``SIGNOFF PASS natrolite_sne: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and the own checks passed
8 of 8. The final netlist and DEF are byte for byte those of r12, and every
figure that sign-off recorded in ``runs/signoff.csv`` equals r12's, so the
tables of ``r12_hold_closure.rst`` hold for r13 too.

.. image:: r13_layout.png

The picture is the routed block from the flow's final report: banks 4 to 7
along the top of the upper leg, banks 0 to 3 along the bottom of the lower
leg, the notch empty at the upper right, the M9 straps upright and the M8
straps across.

.. image:: r13_placement.png

The placement map by unit, in the colours of r09.

Figures
-------

=====================================  ==========================================
figure                                 r13
=====================================  ==========================================
setup, func                            +21.8 ps at SS, +154.1 at TT, +213.9 at FF
hold, func and shift                   +21.2 ps at SS, +15.2 at TT, +5.8 at FF
worst hold path at FF                  ``g_bank[3].bank_addr[1]`` to the bank's
                                       ``addr_in[1]`` (typical bank view)
cells                                  83,209 after synthesis, 89,749 placed
cell area, die                         13,293 um2, 41,642 um2
clock skew, port skew                  46.2 ps, 16.1 ps
cfg_clk mean against core_clk's, SS    9.4 ps earlier
IR drop at SS                          2.73% (17.2 mV) VSS, 2.40% (15.1 mV) VDD
power at SS                            75.0 mW
DRC, LVS, routing                      0 judged markers (25,537 stock), clean, 0
coverage, mutants                      99.8% and 99.7%, 30 of 30 and 18 of 20
latency, interval                      171 and 16 cycles
=====================================  ==========================================

The own checks (``scripts/own_checks.sh``) gave::

    PASS check_slvt: SLVT share 20.5% of 89749 cells (limit 25%)
    PASS check_fanout: largest fanout 23 sinks on u_rotation_engine/idle_column[631]/QN, 0 registers over 24
    PASS check_floorplan: 0 failures
    PASS report_stage_use: every stage uses 667 to 889 ps
    PASS report_clock_tree
    PASS scan_chains: 8 chains, 10731 flops
    own checks: 8 passed, 0 failed

Stage use at SS, in ps of the 889 ps period used by the worst path::

    stage registers  slack ps   used ps    used
    0           364      82.5     806.5   90.7%
    1           371      53.5     835.5   94.0%
    2           376      54.3     834.7   93.9%
    3           424      45.3     843.7   94.9%
    4           428      50.2     838.8   94.4%
    5           416      63.9     825.1   92.8%
    6           395     166.4     722.6   81.3%
    7           390      52.5     836.5   94.1%
    8           388     110.5     778.5   87.6%
    9           400      35.4     853.6   96.0%
    10          393      77.4     811.6   91.3%

Release bars
------------

``signoff run signoff/natrolite_sne.toml --release`` on r13's build, with its
own output folder, gave::

    PASS  slack        36 of 36 items passed
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_lanes=1 bench_normal_interval=16 bench_latency=171 synth_cells=83209 die_area_um2=41642 core_area_um2=40760 cell_area_um2=13293 wire_length_um=3.7191e+05 power_mw=75.044 period_ns=0.889 setup_slack_ns=0.021766 hold_slack_ns=0.005766 timed_endpoints=44084 exceptions=2 excepted_endpoints=0 normal_interval_excess=0 latency_spread=0
    SIGNOFF PASS natrolite_sne: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars nothing may be open, so the project's own pending row
for the control mutants 91 and 102 stands outside them: the mutant bar (70%
of control mutants) is met at 90%.

Views
-----

``make views`` on r13's build wrote the views, and ``scripts/check_views.py``
passed every check on them::

    check_views: PASS  SS: 313 qry_*/pw_* inputs within their budget, worst setup 106.6 ps at qry_valid + core_clk mean arrival 276.6 + input delay 356 against 889 - 27 ps; allowance for setup 229.4 ps, tolerance 10
    check_views: PASS  FF: 313 qry_*/pw_* inputs within their budget, worst setup 24.0 ps at qry_valid + core_clk mean arrival 187.8 + input delay 356 against 889 - 27 ps; allowance for setup 318.2 ps, tolerance 10
    check_views: PASS  clock-to-output: worst 601.6 ps at SS, 377.7 ps at FF over 218 tables
    check_views: PASS  scan chains 0: 1506 on core_clk, 1: 1506 on core_clk, 2: 1506 on core_clk, 3: 1506 on core_clk, 4: 1506 on core_clk, 5: 1506 on core_clk, 6: 1505 on core_clk, 7: 190 on cfg_clk
    PASS check_views: .../build/natrolite_sne/views

The integration notes give their figures.

Scan enable
-----------

``make scan-enable-report`` on r13's final database and sign-off's SS
parasitics::

    scan_enable_report: scan_en drives 10731 scan flop SE pins and 9 clock gate SE pins through 1036 buffers
    scan_en at 10731 scan flop SE pins, ps             rise       fall
    latest arrival from the port                     2404.7     2421.9
    worst transition at SE                            114.4       85.4
    TESTER scan_en rise stable 2131.9 ps before the first shift edge
    TESTER scan_en fall stable 2160.5 ps before the capture edge
    TESTER scan_en fall stable 352.8 ps after the last shift edge
    TESTER scan_en rise stable 330.1 ps after the capture edge
    PASS scan_enable_report

The enable's tree is never timed in the flow, so its 1,036 buffers are
placed for slew and load only, and the last of the 10,740 SE pins sees the
enable 2.4 ns after the port. The tester must therefore leave about 2.5 ns
between the last shift edge and the first capture pulse, longer than a
``core_clk`` period, so transition tests cannot launch off shift. This is a
weakness of the release and is stated in the integration notes.

At-speed tests
--------------

``make at-speed-report`` was added after the release and run on r13's final
database with sign-off's SS parasitics and the constraints of mode func::

    at_speed_report: core_clk, scan flops 10541, clock gates of scan flops 1
    at_speed_report: cfg_clk, scan flops 190, clock gates of scan flops 0
    at_speed_report: SRAM macros 8, clock gates of SRAM macros 8

    class        paths                        endpoints spacing ps   slack ps  worst endpoint
    core_clk     core_clk to core_clk             10539      889.0       21.8  u_rotation_engine/idle_column[695]$_DFF_P_/D
    cfg_clk      cfg_clk to cfg_clk                 189     1778.0      982.8  u_axi_regs.origin[44]$_SDFFE_PN0P_/D
    core_to_cfg  core_clk to cfg_clk                 32      889.0      423.8  u_axi_regs.axi_rdata[12]$_SDFFCE_PN0P_/D
    cfg_to_core  cfg_clk to core_clk                 67      889.0      344.7  u_event_counters.status_late$_SDFF_PN0_/D
    into_banks   scan flops to banks                472      889.0      363.5  u_point_banks.g_bank[3].u_sram.u_macro/wd_in[47]
    out_of_banks banks to scan flops                 48      889.0      106.3  u_point_banks.beat_point[6]$_DFF_P_/D
    from_inputs  data inputs to scan flops         1552      889.0       38.5  u_output_queue.entry_normal[0][37]$_DFFE_PP_/D
    to_outputs   scan flops to data outputs         101      889.0      151.4  nrm_data[26]

    PASS at_speed_report

Each pair of launch and capture clocks is timed at the spacing that a
launch-off-capture test gives it, 889 ps except inside ``cfg_clk``, and the
worst of the four, +21.8 ps inside ``core_clk``, equals sign-off's worst
setup slack. So transition tests can run at speed on every path between scan
flops, with the gaps around ``scan_en`` from the report above. The paths into
and out of the banks and those of the data ports are timed but not tested at
speed. The integration notes give the tests that follow. The report fails on
a missing database (case ``at_speed_missing`` of
``tests/run_check_faults.sh``). No test patterns were generated or simulated,
so the coverage of these tests is not known.

DRC windows
-----------

The drc check runs the deck on 88 of the die's 437 windows, drawn at random
with a bias toward windows that hold more signal wires. On r13's build it
was run with the default draw and with ``--seed 1`` to ``--seed 18``, each
seed with its own ``--out``. Every draw passed with no judged marker:

=========  =====  ========  =============  ======  =====
draw       drc    time (s)  stock markers  placed  empty
=========  =====  ========  =============  ======  =====
default    pass        605         25,537      88      0
seed 1     pass      1,293         24,321      88      0
seed 2     pass      1,287         25,277      88      0
seed 3     pass        851         24,196      87      1
seed 4     pass        879         25,007      87      1
seed 5     pass      1,868         24,724      87      1
seed 6     pass      1,893         25,633      88      0
seed 7     pass      1,439         25,007      87      1
seed 8     pass      1,412         24,590      86      2
seed 9     pass      1,339         25,089      87      1
seed 10    pass      1,299         24,782      88      0
seed 11    pass      1,448         23,686      85      3
seed 12    pass      1,461         24,984      88      0
seed 13    pass      1,271         24,859      87      1
seed 14    pass      1,315         24,529      87      1
seed 15    pass      1,402         25,375      88      0
seed 16    pass      1,438         25,265      88      0
seed 17    pass      1,498         24,524      88      0
seed 18    pass      1,510         25,241      88      0
=========  =====  ========  =============  ======  =====

``scripts/drc_windows.py --notch 91.26,82.08`` places each window of the
output folders on the check's grid (23 by 19 windows of 9.92 by 9.61 um,
with a halo of 0.6 um) and checks that every folder holds the 88 windows
that its report names. Of the 365 windows outside the notch, the 19 draws
judged 282::

    drc_windows: 282 of the 365 windows outside the notch judged
    drc_windows: 12 empty windows in all, with 8 different taps, so at least 8 of them different
    PASS drc_windows: at least 290 of 437 windows judged in all, 282 placed and 12 empty

     18 ...#.##...#.#.         
     17 ..........#.##         
     16 #....##...#.##         
     15 .....##...#.##         
     14 ..#.##########         
     13 ##############         
     12 ##############         
     11 ##############         
     10 ###################....
      9 #####################..
      8 #######################
      7 #######################
      6 #######################
      5 .######################
      4 ######################.
      3 .#############.....#...
      2 ##############....#..#.
      1 .###########....#......
      0 .############..##....#.

Row 0 is at the bottom, column 0 at the left, ``#`` marks a judged window,
``.`` one never drawn and a blank a window wholly in the notch. The 83
windows never drawn, given as (column,row), lie mostly over the banks and
beside them, where few signal wires run, so the draw seldom picks them:

================================  =====  ====================================================
area                              count  windows never drawn
================================  =====  ====================================================
top of the upper leg, banks 4-7      40  (0,14) (0,15) (0,17) (0,18), (1,14) to (1,18),
                                         (2,15) to (2,18), (3,14) to (3,17), (4,15) to
                                         (4,18), (5,17), (6,17), (7,15) to (7,18), (8,15) to
                                         (8,18), (9,15) to (9,18), (11,15) to (11,18), (13,18)
lower right, banks 0-3               33  (12,1), (13,0) (13,1), (14,0) to (14,3), (15,1) to
                                         (15,3), (16,2) (16,3), (17,0) to (17,3), (18,0)
                                         (18,1) (18,3), (19,0) to (19,2), (20,0) to (20,3),
                                         (21,1) (21,3), (22,0) to (22,4)
right edge below the notch            6  (19,10) (20,10) (21,9) (21,10) (22,9) (22,10)
left edge near the bottom             4  (0,0) (0,1) (0,3) (0,5)
================================  =====  ====================================================

The deck's draw is not uniform. Were each draw a uniform fifth of the die
(88 of 437 windows), a window would escape all 19 draws with a chance of
0.8 to the 19th power, 1.4%, and about 5 of the 365 windows outside the notch
would be left, not 83. The windows that hold the fewest signal wires, over
the banks of the upper leg and the lower right, are judged least, and those
above are judged by no draw. This is an open limit of what sign-off shows on
this die. No run of the deck over the whole GDS was made, so in those 83
windows only the routing check, on the technology LEF's rules over the whole
die, judged the layout (0 markers in run r13).

Twelve windows of the draws hold no layout of their own. Each carries only
the notch blockage and the one tap that the check adds to every window for
the latch-up rule, so each lies in the notch. That tap sits on the notch
edge and cannot tell which notch window it came with, so the script counts
these windows apart as empty. Their taps lie at eight different places, and
each window carries the tap nearest its own centre, so at least eight
different notch windows were judged.

The first version of the script placed a window by all of its shapes, tap
included. It put window 87 of ``--seed 3`` on the cell of window 12, next to
the vertical notch edge, and stopped there. It put window 87 of ``--seed 4``
on cell (20,10) below the horizontal edge, which none of the 19 draws holds,
so the count of 237 that was first given here held one window too many. It
also stopped on window 87 of ``--seed 12``, a sparse window at (18,2) over
banks 1 and 2, whose tap lies 11 um outside it in 32 of its 1,185 shapes.
The script now sets empty windows aside and accepts a cell whose stray
shapes are those of one tap.

The default draw ran within the whole sign-off of r13. The seeds ran in
pairs beside other jobs (seeds 5 to 18 with ``-j 2``), so their times vary
with the load.

Equivalence
-----------

The ``rtl`` check proved 33,041 of its 33,091 compare points and left 50 to
its 64 random runs of 20,000 cycles, which found no difference. All 50 are
rotation engine registers: ``idle_column[658]`` to ``[667]``, ``[681]`` to
``[691]`` and ``[706]`` to ``[714]``, the middle bits (25 to 35) of the
stage 9 product of a 24-bit value by the gain constant 107922, and
``new_qq[2]`` to ``[21]``, bits 19 to 38 of the stage 7 sum. Yosys rewrites
the product as the product by 53961 shifted by one place (the $mul's B width
drops from 17 to 16 bits), while the check reads the RTL with the constant
as written, so the two multipliers share no internal points and each bit
must be solved whole within the check's conflict limit. A copy of the
stage 7 and 9 logic, read as the check reads it, proved every idle column
bit once the RTL wrote the product with its odd factor. The cause for
``new_qq`` was not found on that copy. The check offers no setting for more
proof effort, and the RTL is frozen, so the 50 points stay on simulation.
Outside the check, on a copy of its unproven remainder, ABC's SAT solver
with higher conflict limits proved 38 of the 50 and left 12 ``new_qq``
points undecided after 30 minutes each, and an exhaustive simulation found
the 30 ``idle_column`` cones equal over all 2^25 input values. This study is
no part of sign-off.

ECO on r11's routed database
----------------------------

The ECO stage found nothing to repair in r12 and r13, so its repair and route
steps were tried on r11's routed database, which misses hold, in a folder of
their own and alone on the machine. The repair step read sign-off's figures
(-4.7 ps of hold), kept the 753 clock cells and their nets, found no setup
violation and inserted 12 hold buffers, 92 cells changed in all. Its route
sessions gave::

    [ERROR DRT-1231] Pin u_event_counters.event_pulse\[1\]$_SDFF_PN0_/D does not have access point
    ECO: the route stopped on 1 pins without access and 0 broken nets; they are listed for the next attempt
    ECO: 1 listed cells and 0 listed nets, 4 more wires removed
    Error: checkConnectivity break, net cfg_clk
    [ERROR DRT-0206] checkConnectivity error.
    ECO FAIL: detailed route stopped without a pin or net to strip (DRT-0206)

The second session routed to 0 violations and then broke the ``cfg_clk``
port net, which the ECO had not touched, as in r10 and r11. The step
recorded "fail", so the routed database would have gone on, which is the
safe outcome. Two weaknesses stay. The router's break message goes to the
session's output and not to the route log that the step reads, so the step
did not name ``cfg_clk`` as a clock net that is never routed again, although
the outcome is the same. And an ECO that adds cells to this routed block has
not been routed in any trial, so hold must be met before detailed routing,
as the flow now does, and the ECO stage is a guard rather than a repair.
Earlier trials of these sessions, run beside other detailed routes, were
ended by the kernel's out-of-memory killer and also left "fail".
