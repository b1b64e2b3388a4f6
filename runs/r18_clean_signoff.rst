Run r18: make signoff from a clean checkout
===========================================

``make signoff NUM_CORES=8`` started at 09:05 in a fresh clone of commit
621269f with an empty ``build/`` and ran without a stop. It built release
1.1 from the RTL to GDS, signed it off and ran the own checks, then built
release 1.2's ECO on that database. Its ECO build ended at 14:41 with the same outcome as r17, and
the run was stopped by hand at 14:50, during release 1.2's sign-off,
because the time for it had run out. By then 16 of release 1.2's checks had
given PASS (among them slack, frozen, electrical, equiv, bench and
coverage) and none had failed. Its last lines and its exit
status were therefore not seen. Beside it ran one
CI run (during release 1.1's detailed route, which took about 80 minutes,
twice as long as in r16) and, in other folders, the views and hold reports
below.

Exit status
-----------

``make signoff`` runs ``scripts/make_signoff.sh`` from 621269f on. The
script keeps the status of each part, does not judge release 1.2 when its
ECO build stopped, prints a verdict line for each part and a last line
``make signoff: PASS`` or ``make signoff: FAIL`` with the failed parts, and
exits 0 only when both releases give SIGNOFF PASS and both own-check runs
pass. Before, the recipe joined the parts with ``;`` and piped each into
``tee``, so it exited 0 after any verdict. r18 was stopped before the
script's last lines, so this run shows no exit status.

Release 1.1
-----------

The sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` equal
those of r13 in every row (the file is unchanged), and the flow's picture
of the routed block is byte-identical to ``r13_layout.png``.

::

    SIGNOFF PASS natrolite_sne: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks (base): 8 passed, 0 failed

Release 1.2
-----------

The ECO build gave every figure of r17. The repair route stopped on the same
pins, attempt 1 on DRT-1231 at
``g_lane[0].u_cov_lane.u_clear_copies/q[8]/SE`` and attempt 2 on
DRT-0206, and the free route was taken::

    eco_route: the repair route stopped or failed its judgement; the free route follows
    eco_route: the free route leaves 0 violations in the router report
    eco_rerouted: clock leaf moved: clknet_leaf_488_core_clk_regs, 51 of its shapes differ (104 before), pins unchanged
    eco_rerouted: clock leaf moved: clknet_4_7__leaf_cfg_clk, 98 of its shapes differ (63 before), pins changed by the ECO
    PASS eco_rerouted: no clock trunk or clock port net rerouted, and every changed pin has an ECO reason
    FIGURE eco_new_nets 83
    FIGURE eco_removed_nets 31
    FIGURE eco_nets_rerouted 147
    eco_route: the free route is taken

Release 1.2's sign-off and its own checks were not run to the end on r18's
ECO, so its sign-off figures stand as those of r17.

Hold at the bank inputs
-----------------------

The worst hold slack of both releases ends at a bank input, and the banks'
``fakeram_256x64`` model has a typical view only, with a flat 50 ps hold
constraint that the flow uses at every corner. The 10% derate of the
constraints is a cell-delay derate, so it scales the macro's arcs and leaves
its setup and hold checks as they are. The figure at the bank inputs is
therefore an estimate. ``make hold-classes HOLD_STAGE=final`` with
``HOLD_MODE=func`` and ``shift`` (commit e31e99c, on r18's databases and
sign-off's extraction of each, release 1.2's from its sign-off run before
the stop) times each mode's own constraints and splits the
worst endpoint between the bank inputs and the rest:

==========  =====  ======  ==============================  =============================================
release     mode   corner  bank inputs (estimate)          every other endpoint
==========  =====  ======  ==============================  =============================================
1.1         func   SS      +60.2 ps, bank 2 ``wd_in[45]``  +21.2 ps, ``u_offset_copies/q[61]`` SI pin
1.1         func   FF      +5.8 ps, bank 3 ``addr_in[1]``  +10.6 ps, ``u_axi_regs.axi_rdata[31]`` D pin
1.1         shift  SS      none timed                      +34.5 ps, ``rotator_w[695]`` SI pin
1.1         shift  FF      none timed                      +10.6 ps, ``u_axi_regs.axi_rdata[31]`` D pin
1.2         func   SS      +60.2 ps, bank 2 ``wd_in[45]``  +21.3 ps, ``u_offset_copies/q[61]`` SI pin
1.2         func   FF      +5.8 ps, bank 3 ``addr_in[1]``  +9.5 ps, ``u_axi_regs.axi_rdata[31]`` D pin
1.2         shift  SS      none timed                      +34.7 ps, ``rotator_w[695]`` SI pin
1.2         shift  FF      none timed                      +9.5 ps, ``u_axi_regs.axi_rdata[31]`` D pin
==========  =====  ======  ==============================  =============================================

The README and the integration notes give the hold figure with its
endpoints and mark the bank figure as an estimate.

Views
-----

``make views`` at e748bc1 wrote release 1.1's views from r18's final
database, in a second clone whose build folder links to r18's results, with
``-o`` on ``final.gds``. ``make eco-views`` at b3091a7 wrote release 1.2's
views from r18's ECO database the same way, after the ECO build had ended. The func SDC that is
handed over is now the mode func constraints file, and the models are
written from it without ``set_driving_cell``. Before, both came from the
flow's ``6_final.sdc``, which the global-route step writes after the flow
has freed ``scan_en``: it has no case analysis and a false path from
``scan_en`` that neither mode's constraints have. ``check_views.py`` on
release 1.1's views::

    check_views: PASS  func SDC: case analysis and exceptions as in the func constraints (set_case_analysis 0 [ get_ports scan_en ])
    check_views: PASS  models' SDC: case analysis and exceptions as in the func constraints (set_case_analysis 0 [ get_ports scan_en ])
    check_views: PASS  models' SDC without set_driving_cell
    PASS check_views: build/natrolite_sne/views

and on a copy of them in which both files are r18's ``6_final.sdc``::

    check_views: FAIL  the func SDC differs from the func constraints in case analysis or exceptions: added ['set_false_path -from [ get_ports scan_en ]'], missing ['set_case_analysis 0 [ get_ports scan_en ]']
    check_views: FAIL  the models' SDC differs from the func constraints in case analysis or exceptions: added ['set_false_path -from [ get_ports scan_en ]'], missing ['set_case_analysis 0 [ get_ports scan_en ]']
    FAIL check_views: 2 faults

Release 1.2's views pass too, with the same three SDC lines, chain 7 at
195 flops, 10,736 scan flops, worst setup 106.6 ps (SS) and 24.0 ps (FF) at
``qry_valid`` against mean ``core_clk`` arrivals of 276.7 and 187.8 ps, and
clock-to-output 602.2 and 378.2 ps. Every other figure of release 1.1's
views equals r13's: the L of 34,151.3 um2 with the
notch free on every layer, the pins of the four edges in the notes' order,
worst setup 106.6 ps (SS) and 24.0 ps (FF) at ``qry_valid`` against mean
``core_clk`` arrivals of 276.6 and 187.8 ps, clock-to-output 601.6 and
377.7 ps, and 10,731 scan flops.

Not run
-------

- Release 1.2's sign-off and own checks.
- ``signoff run --release`` on r18's databases.
- ``make clock-arrival``, ``make scan-enable-report`` and ``make
  at-speed-report`` on r18's databases.
