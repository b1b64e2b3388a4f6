Natrolite-SNE design review
===========================

The plan was reviewed before design work by reviewers with no part in it, who
had only the requirements and the plan. A second reading of the plan and the
requirements added cases S1 to S5, and the four-state simulation found S6.
Every finding below held for the plan. The last column names the test or run
that covers it. Bench runs are named by their ``+test=`` argument. The sign-off
bench is the one-lane build, because ``LANES`` is 1 at the top, and it runs in
the ``bench`` item of ``signoff run`` in CI and on the synthesized and routed
netlists in the ``gatesim`` item. ``tests/run_lanes2.sh`` runs the same tests on
the two-lane build. A row that is not closed says so and names the run that
will close it.

=====  ======================================================  ========  ==================================================  ==========================================
id     failing case                                            severity  fix, or reason for none                             covered by
=====  ======================================================  ========  ==================================================  ==========================================
R1     Columns of V mixed at unequal CORDIC gain: the plane    high      The idle column is multiplied by K in every pass    model tests (tilted planes), bench
       x + z = 0 comes out 12 degrees off.                               and the selector corrects K^-12 once.                ``edges``, engine unit test
R2     A one-entry holding register overflows when two         high      Two-entry holding buffer. L = E F + 12 D - 1 + B,   bench ``conflicts``, lanes unit test
       one-frame queries wait for the engine at once.                    stated once in the specification.
R3     Rounding after the common shift overflows (C_xx =       high      The shift is the smallest for which every rounded   model tests, lanes unit test, bench
       131,071 at s = 2 gives 32,768).                                   entry fits 16 bits.                                 ``edges``
R4     One lane does not fit its 16-cycle frame with the       medium    One lane issues exactly V reads, back to back.      sign-off bench ``workload`` (LANES = 1),
       bound ceil(16/LANES) + 1.                                                                                             16 cycles a normal on the routed netlist
                                                                                                                             of r09
R5     Synthesis merges the copies of the direction bits and   high      Copies in ``sne_fanout_copies``, which keeps its    ``scripts/check_fanout.py`` in
       the pass index, leaving one flop with about 160 sinks.            hierarchy, with keep attributes. The selector's     ``scripts/own_checks.sh`` on the final
       The selector's operand registers and the bank parity              operands are copied in a pipeline stage of their    database: r13 passes, largest 23 sinks
       copies still fail on the final database of r09: 63                own, which adds one cycle to L, and the bank        (r09: 63 registers over 24).
       registers over 24 sinks, the largest 52                           parity gets one more copy.
       (``u_selector/flip_4``).
R6     Event counters on cfg_clk miss core_clk events.         medium    Counters in the core_clk domain, cleared by         bench ``core_reset``, ``registers``
                                                                         core_rst_n, read over the synchronous path.
R7     The origin is half updated between its two AXI words,   high      Shadow words and a commit. The intake captures      bench ``origin``
       and applied late to queries in flight.                            the committed origin at acceptance.
R8     Latency is not constant when nrm_ready stalls.          medium    L holds while nrm_ready stays high. A late normal   bench ``stalls``
                                                                         sets STATUS.LATE and counts. Q = ceil(L/F) + 1.
R9     Banks 0 to 3 barely fit under the notch.                medium    The bottom row extends left of the notch line as    ``scripts/check_floorplan.py``, global
                                                                         its channels need.                                  route overflow of the routed runs
R10    Two doubled micro-steps do not fit one stage in LVT.    medium    SLVT where the mapping needs it, none in the        ``scripts/report_stage_use.tcl``,
                                                                         rotator steps, which meet the period without it.    ``scripts/check_slvt.py``
R11    Engine stages 9 and 10 held only registers.             medium    Rotators in stages 4 to 9, the CK correction in     ``scripts/report_stage_use.tcl``
                                                                         stage 9, the CIK correction and write-back in
                                                                         stage 10.
R12    The locked size of 100,000 cells is twice the           low       None. The locked figure is a ceiling. The placed    placed cell count in the records of the
       estimate.                                                         cell count is reported and sets LANES.              placement runs, signoff ``size``
R13    M5 straps over the banks break the rule that power is   medium    Horizontal M8 straps meshed with the vertical M9    ``scripts/check_floorplan.py``, signoff
       on M8 and M9. The grid of r09 has no M8 straps at                 straps, with via stacks to the M1 and M2 rails      ``grid`` and ``ir``: r13 passes, 2.73%
       all.                                                              and the banks' M4 supply pins.                      on VSS and 2.40% on VDD.
S1     The skew between the core_clk and cfg_clk ports is not  high      A 25 ps port skew allowance is added to the         constraints, ``signoff run --early``
       constrained, so the origin and counter crossings can              uncertainty between the clocks, both ways, setup
       fail hold in the chip.                                            and hold. The integration notes give it as a chip
                                                                         limit.
S2     core_rst_n drops buffered point writes while the old    medium    After core_rst_n every slot is undefined and must   bench ``core_reset`` (the window is
       points stay readable.                                             be written again before a query reads it.           rewritten after each reset)
S3     A registered ready cannot go low in the first reset     high      Each reset is registered. Handshake outputs clear   bench ``core_reset``, ``axi_reset``,
       cycle, so a transfer is accepted and lost.                        at the first reset edge, the logic one edge         ``both_resets``
                                                                         later. A transfer at the first edge is taken and
                                                                         then discarded, as specified.
S4     With one lane, queries that read one bank in every      medium    A one-lane query with more than 14 reads in one     front-end unit test, sign-off bench
       cycle starve buffered writes to that bank.                        bank holds the scheduler for two frames.            ``conflicts`` (LANES = 1)
S5     The sticky late bit on cfg_clk can miss a one-cycle     medium    The bit is in the core_clk domain beside its        bench ``stalls``, ``registers``
       late event, and the resets disagree.                              counter, cleared by core_rst_n, read as a level.
S6     With both resets at their minimum length at power-up,   high      CONTROL.INTAKE_EN and the status clear pulse are    ``tests/run_four_state.sh`` (runs
       qry_ready is unknown after core_rst_n ends, because               cleared by the axi_aresetn pin at the first         ``power_up_lanes1`` and ``_lanes2``),
       CONTROL.INTAKE_EN takes its reset value one cfg_clk               cfg_clk edge that samples it low.                   periph unit test
       edge later.
=====  ======================================================  ========  ==================================================  ==========================================

Release 1.2
-----------

The release 1.2 change was reviewed in the same way by a reviewer with no part
in it, who had the requirements, the plan's section on release 1.2, the
specification, the patches in ``eco/``, the sign-off configuration of the ECO
and its scripts as far as they were written. E1 and E2 were found in the plan
before the change was made. E3 to E9 were found on the change itself, with the
patched copy's bench, copies of the patched RTL that each carried one
deliberate change and were then discarded, and a short OpenROAD session. The
``MIN_KEPT`` rows of the specification, its reset and its byte lane held in
every case that was worked. A row that is still open names the run that will
close it.

=====  ======================================================  ========  ==================================================  ==========================================
id     failing case                                            severity  fix, or reason for none                             covered by
=====  ======================================================  ========  ==================================================  ==========================================
E1     New flops on the ``cfg_clk`` leaf of the AXI read-data  high      The five flops go on a ``cfg_clk`` leaf that        ``make hold-classes HOLD_STAGE=final`` on
       registers move that leaf's clock later. Hold from                 clocks no core_clk-to-cfg_clk endpoint. Hold by     sign-off's extraction of run r17 (and its trial)
       core_clk to cfg_clk at FF has +10.6 ps in release 1.1,            class is timed and repaired on the ECO's global     (``runs/r17_release_1_2.rst``): no class
       and the one trial that rerouted a ``cfg_clk`` net took            routes, with the extra 12 ps for ports, scan        lost more than 1.1 ps against release 1.1
       that class from -1.6 to -25.8 ps.                                 inputs and crossings, before the detailed route.    at SS or FF; the new flops' leaf arrives
                                                                         Closed by run r17.                     at most 2.4 ps later at its old sinks at
                                                                                                                             SS.
E2     The register run breaks on the patched RTL. CONTROL     medium    The model, the case generator and its cases change  the patched bench on RTL and both ECO
       reads 0x301 after reset, and the write of 0xFFFFFFFE              with the RTL and the bench in the ``eco/`` patch.   netlists within 40 s, and the mutant and
       with strobes 1110 sets ``MIN_KEPT`` to 31, so every               Each case header carries its kept count, and the    coverage bars on the patched copy. On RTL
       later normal is degenerate against a model that fixes             ``registers`` and ``axi_reset`` runs take the       all twelve runs pass in 21 s, mutants and
       the threshold at three.                                           field's cases.                                      coverage pass. The netlists are open until
                                                                                                                             the ECO's run.
E3     ``signoff/natrolite_sne_eco.toml`` has no ``[frozen]``  high      Fixed. The ``[frozen]`` table starts from release   ``signoff run
       table, so sign-off's frozen check is not applicable               1.1's final database and keeps ports, pins, pin     signoff/natrolite_sne_eco.toml`` on the
       ("the configuration freezes nothing"). The ECO could              order, outline, placement and clock tree. Its       database of attempt 1 of run r16
       move or remove any cell of release 1.1, or add sinks              exceptions, with their reason, are the 34 removed   (``runs/r16_release_1_2.rst``).
       to any clock net, and still pass.                                 cells and the five new flops (sign-off counts no
                                                                         filler as a change). No goal bounds cells_added or
                                                                         nets_rerouted yet, because no ECO route completed
                                                                         under the clock rule to measure them against the
                                                                         plan.
E4     No run applies core_rst_n while ``MIN_KEPT`` differs    medium    Closed. The ``core_reset`` run sets ``MIN_KEPT``    ``core_reset`` in the sign-off bench of
       from 3, so the rule that core_rst_n does not touch the            to 2 by a write of 0xFFFFE2FE with strobes 0010     the ECO configuration (12 of 12 runs pass,
       field is untested. A copy of the patched RTL whose                before its eleven core resets, and reads CONTROL    with mutants and coverage) and in
       field is also set to 3 by core_rst_n passes all twelve            after each, expecting 0x201. The value 2 judges     ``tests/run_lanes2.sh`` on the patched
       runs. Fifteen other single changes to the field                   every query as 3 does. The copy whose field is      copy. On the changed copy only
       (compare, byte lane, reset source and value, one-edge             also set to 3 by core_rst_n fails that run alone    ``core_reset`` fails.
       shifts on either clock, four-bit and saturated values)            (0x301 read, 0x201 expected), and the patched RTL
       each fail at least one run.                                       passes it.
E5     The route step's list of rerouted nets                  medium    Fixed. ``flow/eco_rerouted.py`` reads each net's    On r13's database routed again with no
       (``flow/eco_route.tcl``) compares each wire's                     segments and vias through the Python API, compares  edit (run r14) it finds no changed net, on
       ``getLength``, which the installed OpenROAD returns as            them with release 1.1's final database, and fails   a copy with one cfg_clk leaf's wire
       a pointer string (``_..._p_uint64_t``) that is new on             on a clock net rerouted with unchanged pins.        removed it fails, and in attempt 1 of r16
       every call, and its ``count``, which also changes when            ``make eco-final`` stops on that failure.           it stopped the stage on
       a clock net loses its taper marks. Two reads of an                                                                    ``clknet_4_6__leaf_cfg_clk``.
       unchanged wire differ, so every routed net, clock nets
       included, is listed as rerouted, and the ECO cannot
       show that it rerouted no clock net beyond the leaf.
E6     The ECO repairs setup and hold on its new nets but      medium    Fixed. ``flow/eco_field.tcl`` runs                  Run r17 and its trial: the repair added no 
       never slew or capacitance. Each new flop takes the                ``repair_design`` on the ECO's nets, with every     cell (``design repair: 0 cells added``),
       drive of its synthesized DFFHQN, and the QN of SDFHx1             other net and cell kept, before its setup and hold  and sign-off's electrical check passed, 13
       at SS reaches the 320 ps Liberty limit at about 28 fF             repair on the global routes, and lists each cell    of 13 items.
       (272 ps at 23 fF, 535 ps at 46 fF). That is about 150             that it adds.
       um of wire at the platform's 0.17 fF/um, and every
       ``MIN_KEPT`` net runs from the AXI slave at the bottom
       edge to the count compare beside the matrix former.
E7     Neither CI nor ``make signoff`` runs release 1.2.       medium    Fixed. CI builds the patched copy and runs its      ``scripts/ci.sh`` (11 of 11 steps on a
       ``scripts/ci.sh`` judges only                                     model tests and                                     clean clone of e0950ff).
       ``signoff/natrolite_sne.toml``, so the patched copy's             ``lock,design,bench,coverage,mutants`` of the ECO
       bench, model tests and two-lane bench run on no                   configuration. ``make signoff`` builds the ECO
       landing, and ``make signoff`` neither builds the ECO              after release 1.1's sign-off and runs its sign-off
       nor runs its sign-off configuration.                              and own checks. The two-lane bench on the patched
                                                                         copy is still run by hand.
E8     The two-lane bench never aims a change of ``MIN_KEPT``  low       Closed. With two lanes, aimed ``MIN_KEPT`` writes   ``tests/run_lanes2.sh`` on the patched
       at a one-frame query, because ``boundary_target``                 and AXI resets also take one-frame queries and      copy, 11 of 11 runs pass. ``registers``
       passes by every query whose compare edge is open by               count their hits apart, by S less the cfg_clk       aims nine writes, which meet one-frame
       one cycle. With S = A + 10 + ceil(V/2), the                       edge. The ``axi_reset`` run makes six aimed resets  queries at S = E + 1, E and E - 1 once
       specification's outcomes at S = E - 1 (old), S = E                on two lanes instead of three. A copy whose         each and two-frame compare edges twice
       (either) and S = E + 1 (new) are judged only where                compare sees the field one core_clk edge late       each. ``axi_reset`` meets each of the six
       traffic happens to land.                                          fails at a one-frame query with S = E + 1, and a    cases once.
                                                                         copy whose field takes a write one cfg_clk edge
                                                                         early fails at S = E - 1.
E9     A comment that ``eco/01_rtl.patch`` adds to             low       Closed. The comment in ``eco/01_rtl.patch`` now     ``axi_reset``, whose aimed query with its
       ``sne_axi_regs`` says that the count compare sees 3               says that the compare still takes the old value at  compare edge at R0 keeps the old value.
       from the first edge that samples ``axi_aresetn`` low.             R0 and sees 3 from the next core_clk edge. No
       The compare at R0 takes the old value, as the                     logic changed.
       specification states, and sees 3 from R0 + 1.
E10    The copied cones of the CONTROL write and read logic    medium    Fixed. The plan takes each cone net that an         The own fanout check on run r17 and its
       load ``u_axi_regs.aw_held`` with 32 sinks and                     existing gate of release 1.1 already computes from  trial: largest 23 sinks, none over 24, at
       ``u_held_copies/q[1]`` with 27, over the 24 that the              that gate, found by simulation and proven with      the global route and on the final
       requirements allow a datapath register.                           ABC, instead of copying it: 72 gates copied         database.
                                                                         instead of 150, and ``aw_held`` gains 2 loads
                                                                         instead of 10. No load is moved between held
                                                                         copies, which sign-off's equivalence could not
                                                                         match.
=====  ======================================================  ========  ==================================================  ==========================================
