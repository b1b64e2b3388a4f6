Run r09: the freeze candidate from a clean checkout
===================================================

``make signoff NUM_CORES=10`` ran in a fresh clone of commit 99aef25 (RTL of
the freeze candidate 0e58d24, 173-step outline) with an empty ``build/``. It
stopped at the ECO stage's repair step on DRT-0509 (the router no longer
takes ``-bottom_routing_layer``; that step had never run before, since r08
kept its routed database). Commit df030a5 changed only ``flow/eco.tcl``, the
clone was brought to it, and ``make signoff NUM_CORES=10`` went on from the
ECO stage: every stage before it kept its database, because the content of
its inputs was unchanged. The repair step then stopped again, now in its
router's third iteration on DRT-1231 (no access point on
``u_rotation_engine/idle_diagonal[139]$_DFF_P_/D``, beside the new hold
buffers). 49eb267 makes the step keep the routed database in that case, and
since the repair would end the same way, the build went on with
``make signoff NUM_CORES=10 NATROLITE_ECO_REPAIR=0``, which keeps the routed
database after the timing step. The figures below are from that build: one
clean checkout, resumed twice at the ECO stage, not one uninterrupted run.

.. image:: r09_placement.png

The picture is the placement density by unit, in the colours of r08: engine
red, selector orange, output queue cyan, lanes and matrix former green,
gather and intake purple, banks' logic blue, AXI slave olive, banks dark
grey, the notch hatched.

What changed since r08
----------------------

* Grid (d86a1ed): via stacks two cuts wide in the middle of each M9 strap in
  place of the strap's full width, no M8 straps, M8 stack pads grown to
  80 nm by a POST_PDN hook, rows under the notch ending 1.08 um below it.
  The kit's deck on four windows of the new grid alone left only the AUX
  classes that stock blocks break too.
* ECO stage (cf4f1cb, df030a5): the routed database is no longer written
  after extraction, which had dropped the router's patches.
* Scan ports (f471b03): each scan port gets its own port buffer.
* Bank clock gates (c142bd2): on a leaf buffer's input net, one level up.
* IR feed points (99aef25): the assumed bumps of the integration notes, in
  place of every M9 strap over its whole length.

Placement, clock tree and routing
---------------------------------

Lines from the logs::

    worst slack max -4.2
    tns max -13.3
    cfg_clk balance after 10 buffers: core_clk mean minus cfg_clk mean -1.5 ps
    [INFO RSZ-0032] Inserted 3617 hold buffers.
    worst slack max -50.7
    worst slack min 9.5
    M3             1057862        267620           25.30%             0 /  0 /  0
    Total          4774184        632515           13.25%             0 /  0 /  0

Global routing had no overflow, with M3 at 25.3% (r08: 32%, when the stacks
closed the strap columns). Detailed routing converged in its seventh
iteration, in 61 minutes at 10 threads with 29.9 GB at its peak::

    iteration   0       1      2      3    4    5    6
    markers     18,586  2,102  1,393  27   3    1    0

r08's router still had 19,141 markers after two iterations.

ECO stage
---------

The timing step extracted the routed database::

    ECO timing before
    worst slack max -49.9
    worst slack min -7.1
    tns max -1188.5

The repair step added 159 hold buffers (957 nets touched, 227 wires
removed); its router went from 571 markers to 123 in two iterations and then
stopped on DRT-1231. The final database is therefore the routed one, without
the repair.

Stage times at 10 threads: synthesis 2.6 minutes, floorplan 2, placement
10.4, clock tree 10.7, global route 7, detailed route 61, ECO timing step 4, final
stage and GDS 5, the whole sign-off run 31 (``-j 10``). The failed repair
attempts took 55 minutes more.

Sign-off
--------

``signoff run signoff/natrolite_sne.toml --record -j 10``, in both modes at
every corner::

    SIGNOFF FAIL natrolite_sne (not signed off): 22 passed; failed: routing, lvs, electrical; open: ir, drc, slack

routing, lvs and electrical pass every item of their own; they failed only on
their pending rows from r08, which no longer applied (``nothing fails under
the pending row ...: remove the row``), and those rows are gone.
With the three rows removed, ``signoff run --only routing,lvs,electrical
--out build/signoff_recheck -j 5`` on the same build gave routing 6 of 6, lvs 7 of 7 and electrical 13 of 13 items passed (SIGNOFF PARTIAL, as --only gives).

==============================  ==========================================
figure                          value
==============================  ==========================================
setup WNS, func, SS             -39.2 ps (71 endpoints, 0.86 ns in all)
setup WNS, func, TT and FF      +96.9 ps, +159.9 ps
hold WNS, func and shift        -14.0 ps SS, -8.7 ps TT, -9.1 ps FF (22
                                endpoints at FF, from scan_in[5])
clock skew, port skew           40.8 ps, 17.8 ps
router markers                  0 (365,571 um of wire, 809,948 vias)
DRC                             M6.W.3 104 markers at the query pins on
                                the notch edge; 22,933 markers in 15 rules
                                that stock blocks break too
LVS                             clean (no shorts, no opens)
IR drop at SS, assumed bumps    12.1% VSS (bank 7), 9.1% VDD (bank 4)
power at SS workload            74.3 mW (28.1 mW of it the banks)
placed cells, cell area         87,796, 13,116 um2 (44.2% of the core)
testbench on netlists           24 of 24, 16 cycles a normal, latency 170
mutants                         30 of 30 and 18 of 20
coverage                        99.8% lines, 99.7% branches
==============================  ==========================================

Against r08: router markers 47,864 to 0, DRC items failing 11 to 1, LVS
shorts 52 to 0, setup -49.2 to -39.2 ps. The IR drop is not comparable: r08
fed every strap over its whole length, r09 the assumed bumps. Its worst
points moved from under the notch to the bank supply pins.

The project's own checks
------------------------

``scripts/own_checks.sh``, run by ``make signoff`` on the final database:

============  =======  ===================================================
check         verdict  figure
============  =======  ===================================================
four-state    PASS     5 of 5 runs, the run without core reset fails
scan flush    PASS     8 chains, 10,512 flops; the self-test fails as it should
SLVT          PASS     21.6% of 87,796 cells
fanout        FAIL     63 registers over 24, largest 52 (u_selector/flip_4)
utilization   PASS     floorplan check, 0 failures; 52.3% of the L
stage use     PASS     755 to 880 ps (stages 0 to 10: 828, 860, 865,
                       870, 854, 852, 755, 879, 770, 880, 866)
clock tree    PASS     core_clk skew 37.5 ps at SS; banks +55.4 to +70.3 ps
                       from the register mean (limit 89)
============  =======  ===================================================

With extracted parasitics the cfg_clk registers sit 36.8 ps after the
core_clk mean at SS (9.7 ps at FF), against -1.5 ps with the placement
estimate that the balance used.

Weaknesses seen in this run
---------------------------

* The ECO's hold repair is not routable as written: DRT-1231 on a pin next
  to the new buffers. The known remedy, stripping the wires of the nets on
  that pin too and routing again, is not scripted yet, and hold misses of up
  to 14 ps remain.
* Hold at SS and FF is worst from ``scan_in[5]`` through its new port buffer
  to a scan input, a path that the flow's hold repair saw with the placement
  estimate only.
* The IR analysis was not run before this build on the new grid, so the bank
  pins' two-cut stacks were not judged against the banks' current beforehand.
