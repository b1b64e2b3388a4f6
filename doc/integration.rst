Natrolite-SNE integration notes
===============================

Natrolite-SNE is hardened flat as the level ``natrolite_sne``, an L-shaped
block that wraps the kNN search unit. The kNN unit sits in the notch at the
upper-right corner, and the query and point write ports face it across the
notch's two inner edges. This note gives you what the chip needs from the
block's outside: the outline, the pin order, the clocks and resets, scan, and
the power grid with the bump positions that it assumes.

The block is built with ``make synth``, ``make floorplan`` and ``make place``
from the repository root. Each target writes its database under
``build/natrolite_sne/`` and is redone when the content of its inputs changes.
``make ci-place`` places the block without timing repair, for the CI check,
and ``make image`` draws the placed block.

Outline
-------

The die is the bounding box of the L, 1.25 wide to 1 tall. The notch takes
40% of the width and 45% of the height, so the L covers 0.82 of the box. The
outline is sized for 53% utilization of the L, counting the standard cells,
the scan flops and the eight SRAM macros. The outline is stepped in units of
1.35 um by 1.08 um, so that the width stays on the 0.054 um site grid, the
height stays on the 0.27 um row grid and the ratio is exactly 1.25. The notch
height is rounded to a whole row.

The sizes are derived in the specification (section Floorplan) from the
one-lane netlist of the RTL freeze: a bounding box of 228.15 x 182.52 um
with a notch of 91.26 x 82.08 um whose lower-left corner is at
(136.89, 100.44) um. Every flop is mapped to DFFHQN in synthesis
and later swapped for the 0.27 um wider SDFH, which the sizing counts.

The notch is the upper-right corner of the die. It has a hard
placement blockage, routing obstructions on every layer from M1 to M9, no
rows and no power grid. The rows of the core start 1.08 um inside the die on
every side. The sizes are computed by ``flow/outline.py``, and the step count
is ``OUTLINE_STEPS`` in ``flow/config.mk``.

Banks
-----

The eight ``fakeram_256x64`` banks have all their pins on the left edge on M4.
They are placed as two rows of two mirrored pairs. In each pair the left bank
is mirrored (MY), so that both pin edges face a shared channel that opens
toward the crossbar at the notch's inner corner.

=============  ==================================
banks          row
=============  ==================================
0 to 3         along the bottom edge, under the
               notch, flush with the right edge
4 to 7         along the top edge of the upper
               left leg, 10.8 um clear of the
               notch edge
=============  ==================================

Each channel is 10.8 um wide. The two banks of a channel bring 278 signal
pins into it, and at the channel mouth the vertical layers M3, M5 and M7 give
64 tracks per um. At half of that capacity, 278 nets need 8.7 um, which is
rounded up to 200 sites. Beside each pin edge a strip 1.62 um wide is kept
free of logic by a soft placement blockage. It holds the hold buffers that the
SRAM inputs need at every corner, about five BUFx2 (0.073 um2) on each of the
74 data and control inputs, which is 27 um2 a bank or 40% of the strip. The
soft blockage holds off global placement only, so the hold repairs after the
clock tree and on the global routes can fill it.

Pin order
---------

Every port is placed by ``flow/pins.tcl`` in the order below. Pins are spread
evenly along their span and alternate between the two layers that are listed,
starting with the first. On the horizontal edges the pins use vertical layers,
so they are spread over the stretches between the M9 strap columns only, with
0.4 um to spare on each side, because the via stack of each strap column
blocks every vertical track under it. M7 is kept off these edges, because the
detailed router found no way out of some M7 pins, which as the top routing
layer have no layer above them to leave by. The query and point write pins sit just inside the
L, with their outer edge on the notch boundary.

=======================  ==========  ======================  ==========================================
edge                     layers      span                    order
=======================  ==========  ======================  ==========================================
notch, vertical inner    M4, M6      whole edge, upward      ``qry_valid``, ``qry_ready``,
edge                                 from the inner corner   ``qry_data[0]`` to ``qry_data[255]``
notch, horizontal        M5, M3      whole edge, rightward   ``pw_valid``, ``pw_ready``,
inner edge                           from the inner corner   ``pw_slot[0]`` to ``pw_slot[10]``,
                                                             ``pw_point[0]`` to ``pw_point[47]``
left edge                M4, M6      40 um about the         ``nrm_valid``, ``nrm_ready``,
                                     middle, upward          ``nrm_data[0]`` to ``nrm_data[63]``
bottom edge, left of     M5, M3      from 8 um to the        ``scan_in[0]`` to ``scan_in[7]``,
the banks                            banks, rightward        ``scan_out[0]`` to ``scan_out[7]``,
                                                             ``scan_en``, ``axi_aresetn``,
                                                             AXI write address, write data, write
                                                             response, read address and read data
                                                             channels, ``cfg_clk``, ``core_rst_n``,
                                                             ``core_clk``
=======================  ==========  ======================  ==========================================

Within the AXI group the order is ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[0]`` to ``[11]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[0]`` to ``[31]``, ``axi_wstrb[0]`` to ``[3]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[0]`` to ``[1]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[0]`` to ``[11]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[0]`` to ``[31]``, ``axi_rresp[0]`` to ``[1]``.

The kNN unit should present its query and point write pins in the same order
along the facing notch edges, so that the buses cross the gap without
twisting.

Clocks
------

``cfg_clk`` is ``core_clk`` divided by two in the chip's clock controller,
and its rising edges coincide with every second ``core_clk`` rising edge at
the ports. The block times the two clocks together and has no synchronizer
between them. The constraints allow 25 ps of skew between the two clock ports
in both directions, so the chip must deliver the two clocks to
``core_clk`` and ``cfg_clk`` within 25 ps of each other at both corners.

Both clock pins are on the bottom edge. The clock trees of the block start at
these pins and are built by the flow as follows:

* the tree builder makes one tree for the ``core_clk`` registers, one for the
  ``cfg_clk`` registers and one below the covariance lane's clock gate,
* each bank's clock gate is then moved onto the nearest leaf buffer of the
  ``core_clk`` register tree and sized to ICGx4, so the bank clock follows the
  registers by the delay of its gate,
* buffers are added in front of the ``cfg_clk`` root until the mean arrival of
  its registers matches that of the ``core_clk`` registers at SS, because the
  two clocks are timed together.

``scripts/report_clock_tree.tcl`` reports the insertion delay and skew of
both clocks and of the bank clock pins at both corners. It fails when the
skew of a clock exceeds 89 ps, when the two means differ by more than 44 ps
or when a bank clock pin is more than 89 ps from the register mean.

Resets
------

Both resets are synchronous and active low, and each must be held low for at
least two cycles of its own clock. The interface specification (section
Resets) gives their full effect. In short:

===============  ==========  ===========================================================
reset            clock       effect while it is asserted
===============  ==========  ===========================================================
``core_rst_n``   core_clk    ``qry_ready``, ``pw_ready`` and ``nrm_valid`` are low,
                             queries in flight and buffered point writes are dropped, the
                             event counters and ``STATUS.LATE`` clear. The point window
                             must be written again before any query reads it.
``axi_aresetn``  cfg_clk     The AXI ready and valid outputs are low and the registers
                             take their reset values. The core keeps running.
===============  ==========  ===========================================================

A reset of one domain leaves the other domain alone, so you can reset them
separately. The chip must drive each reset from a register on the reset's
own clock, because the block registers it only once and the input is timed
against that clock with the budget of the other ports.

Scan
----

Every flip-flop is an SDFH scan flop with its scan enable on ``scan_en``. The
chains are stitched in placement order from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes the two clocks. The chains are shared out
by flop count. ``core_clk`` takes the first chains and ``cfg_clk`` the last,
at least one. The SDFH cell has only an inverted output, so the data inverts
at every stage along a chain. In shift mode both clock ports run at 5.0 ns
with ``scan_en`` held at 1.

``tests/run_scan_flush.sh`` traces the chains in a gate-level netlist (length,
clock and inversion parity of each) and shifts a random stream through all of
them in Icarus. Each ``scan_out`` must repeat its ``scan_in`` after exactly
the chain's length with the traced parity. With ``--self-test`` it breaks two
chains in a copy of the netlist and must then fail on exactly those chains.

The chains of the signed-off netlist are listed below. ``make views`` traces
them in the netlist of the views and writes one line a chain (index, length,
parity, clock) to ``build/natrolite_sne/views/scan_chains.txt``. You can
write the table again from any gate-level netlist with::

    python3 scripts/scan_chains.py build/natrolite_sne/views/6_final.v --table scan_chains.txt

=====  ===============  ================  ============  ==========
chain  input            output            clock         flops
=====  ===============  ================  ============  ==========
0      ``scan_in[0]``   ``scan_out[0]``   ``core_clk``  1506
1      ``scan_in[1]``   ``scan_out[1]``   ``core_clk``  1506
2      ``scan_in[2]``   ``scan_out[2]``   ``core_clk``  1506
3      ``scan_in[3]``   ``scan_out[3]``   ``core_clk``  1506
4      ``scan_in[4]``   ``scan_out[4]``   ``core_clk``  1506
5      ``scan_in[5]``   ``scan_out[5]``   ``core_clk``  1506
6      ``scan_in[6]``   ``scan_out[6]``   ``core_clk``  1505
7      ``scan_in[7]``   ``scan_out[7]``   ``cfg_clk``   190
=====  ===============  ================  ============  ==========

The table is that of the final netlist of run r13: 10,731 scan flops, the
seven ``core_clk`` chains within one flop of each other and the ``cfg_clk``
registers of the AXI slave on a chain of their own. The scan ports of chain 7
are therefore timed against ``cfg_clk`` in the timing models.

Release 1.2 adds the register field ``CONTROL.MIN_KEPT`` (bits 12:8, reset
value 3 by ``axi_aresetn``; interface specification, section Minimum kept
count). Its five flops are scan flops on chain 7, clocked by the ``cfg_clk``
leaf ``clknet_4_7__leaf_cfg_clk``, so in release 1.2 chain 7 holds 195 flops
and the block 10,736 scan flops; the other chains are unchanged (final
netlist of run r17, ``scripts/scan_chains.py``). Release 1.2 keeps release
1.1's outline, pins, pin order, placement and clock tree cells (sign-off's
frozen check, run r17), so the rest of this note holds for both releases.
Its views are written by ``make eco-views`` to
``build/natrolite_sne/views_eco/``.

``scan_en`` is held constant in both modes of the constraints, so sign-off
times no path from it and the flow leaves its buffer tree out of timing
repair. The tree reaches the SE pin of every scan flop and of the nine clock
gates, and it is slow to settle, so the tester must keep ``scan_en`` stable
around the clock edges for the times in the table below. You can measure them
on a final database with ``make scan-enable-report``, which reads the SS
parasitics written by sign-off, applies the 5% OCV derate and drives
``scan_en`` and both clock ports with ``BUFx2_ASAP7_75t_R``, as the
constraints do. ``SCAN_ENABLE_DB``, ``SCAN_ENABLE_SPEF`` and
``SCAN_ENABLE_PORT`` select another database, SPEF or port. Every time is
taken from the edge at the port, so the driving cell counts on both the
enable side and the clock side. The time before an edge is the enable's
arrival at a flop plus the SE setup time from Liberty, less the earliest
clock arrival at that flop, and the time after an edge is the latest clock
arrival plus the SE hold time, less the earliest enable arrival. Both are
the worst over every flop and clock gate. Clock uncertainty and tester skew
are not included, so you must add your own.

=========================================================  ========================
``scan_en`` at SS, run r13 (c534f16)                       figure
=========================================================  ========================
buffers in the tree                                        1,036
latest arrival at an SE pin, rise and fall                 2,404.7 ps, 2,421.9 ps
worst transition at an SE pin, rise and fall               114.4 ps, 85.4 ps
SE setup time of the scan flops                            31.7 ps to 59.7 ps
``core_clk`` arrival at its 10,541 scan flops              300.6 ps to 399.0 ps
``cfg_clk`` arrival at its 190 scan flops                  303.0 ps to 361.5 ps
high before the first shift edge                           2,131.9 ps
high after the last shift edge                             352.8 ps
low before the first capture pulse                         2,160.5 ps
low after the last capture pulse                           330.1 ps
last shift edge to first capture pulse, at least           2,513.2 ps
last capture pulse to first shift edge, at least           2,462.0 ps
=========================================================  ========================

Note that ``scan_en`` must not change at a clock edge, because the flops
next to its pin see it well before their own clock. A capture pulse is any
clock pulse while ``scan_en`` is low, so the launch pulse of a transition
test is its first capture pulse.

At-speed tests
~~~~~~~~~~~~~~

Transition tests launch off capture. You shift a pattern in at 5.0 ns, take
``scan_en`` low, give the clock ports a launch pulse and a capture pulse at
the functional spacing, and shift the result out at 5.0 ns. Launch off shift
cannot run at speed, because its capture pulse would follow the last shift
edge by one functional period, and ``scan_en`` needs at least 2,513.2 ps
between the two (table above).

Every pulse while ``scan_en`` is low must be an edge of the functional
waveform at the ports. That waveform has a ``core_clk`` edge every 889 ps and
a ``cfg_clk`` edge with every second ``core_clk`` edge, within the 25 ps of
skew that the section Clocks allows, and each pulse keeps its functional high
time. No two such pulses are closer than in functional operation, so the
timing of mode func covers every test, hold included. Each test needs only
the two pulses in the table below, and it can carry other pulses of the
waveform as well. The slack figures assume a test clock within the clock
uncertainty of the functional constraints.

==============================  =================================  =========  ==========  ============
test                            pulses while ``scan_en`` is low    spacing    endpoints   setup slack
                                                                                          at SS, r13
==============================  =================================  =========  ==========  ============
transition in ``core_clk``      ``core_clk``, then ``core_clk``    889 ps     10,539      +21.8 ps
transition in ``cfg_clk``       ``cfg_clk``, then ``cfg_clk``      1,778 ps   189         +982.8 ps
transition from ``core_clk``    ``core_clk`` between two           889 ps     32          +423.8 ps
to ``cfg_clk``                  ``cfg_clk`` edges, then
                                ``cfg_clk``
transition from ``cfg_clk``     ``cfg_clk``, then ``core_clk``     889 ps     67          +344.7 ps
to ``core_clk``
stuck-at                        one pulse on both clocks           one pulse  all above   no pair
                                at once
==============================  =================================  =========  ==========  ============

In the two crossing tests the pulses keep the phase of the divider. From
``core_clk`` to ``cfg_clk``, the launch pulse is a ``core_clk`` edge that has
no ``cfg_clk`` edge with it, and ``cfg_clk`` captures on the next
``core_clk`` edge, 889 ps later. A launch on an edge that both clocks share
would leave 1,778 ps to the next ``cfg_clk`` edge and test these paths at half
speed. From ``cfg_clk`` to ``core_clk``, the launch pulse is on an edge that
both clocks share, and ``core_clk`` captures 889 ps later, on the edge
between two ``cfg_clk`` edges.

The flops of the covariance lane take a pulse only while the lane's clock
gate is enabled, because the gate's test enable is ``scan_en``, which is low
during the pulses. Your ATPG tool must therefore model the clock gates.

Every test steps through the times below at the ports. Here *e* is the
largest offset between a ``scan_en`` edge and the clock edges that the tester
and the chip's wiring to the ports can add, which the figures above leave
out. The stuck-at test has one capture pulse, so its first and last pulse
are the same.

==========================================  =============================================
step                                        time at the ports, SS, run r13 (c534f16)
==========================================  =============================================
shift in                                    5.0 ns on both clocks, ``scan_en`` high
``scan_en`` falls                           at least 352.8 ps + *e* after the last shift
                                            edge
first capture pulse                         at least 2,160.5 ps + *e* after ``scan_en``
                                            falls, and so at least 2,513.2 ps + 2\ *e*
                                            after the last shift edge
last capture pulse                          the spacing of the test after the first,
                                            with ``scan_en`` still low
``scan_en`` rises                           at least 330.1 ps + *e* after the last
                                            capture pulse
first shift edge of the unload              at least 2,131.9 ps + *e* after ``scan_en``
                                            rises, and so at least 2,462.0 ps + 2\ *e*
                                            after the last capture pulse
==========================================  =============================================

On a tester that keeps every edge on the 5.0 ns shift grid, you can place
the first capture pulse one shift period after the last shift edge and the
first unload edge one period after the last capture pulse, with ``scan_en``
switched 2.5 ns after each. With the figures of run r13 this tolerates *e*
up to 339.5 ps.

The endpoints and slacks of the table above come from ``make
at-speed-report`` on the final database of run r13 (commit c534f16), with the
SS parasitics of sign-off and the constraints of mode func. The report sorts
the scan flops and clock gates by clock and gives, for each pair of launch
and capture clocks, the number of endpoints, the spacing of the tightest
edge pair and the worst setup slack. Its ``core_clk`` figure, +21.8 ps, is
sign-off's worst setup slack. Hold is that of mode func and is met at every
corner. Its worst in run r13 is +5.8 ps at FF at a bank input (``addr_in[1]``
of bank 3). That figure is an estimate, because the banks have a typical view
only, with a flat 50 ps hold constraint at every corner. Every other endpoint
has at least +10.6 ps at FF in modes func and shift (run r18, ``make
hold-classes HOLD_MODE=func`` and ``shift``). ``AT_SPEED_DB``, ``AT_SPEED_SPEF`` and
``AT_SPEED_SDC`` select another database, SPEF or constraint file.

The paths below are timed in mode func but not tested at speed. The figures
are from the same report on run r13.

=============================  =========  ===========  ====================================
paths                          endpoints  setup slack  reason
                                          at SS, r13
=============================  =========  ===========  ====================================
scan flops to the eight banks  472        +363.5 ps    No chain reaches a bank input or a
and to their clock gates'                              bank's clock gate, so no test
enables                                                observes these paths, at speed or
                                                       at the shift rate.
banks to the ``beat_point``    48         +106.3 ps    Scan does not load the banks, so the
flops                                                  ATPG tool must treat them as black
                                                       boxes. The 48 flops then capture an
                                                       unknown value wherever a bank
                                                       output reaches them.
data inputs to scan flops      1,552      +38.5 ps     The tester holds the inputs during
                                                       the capture pulses.
scan flops to data outputs     101        +151.4 ps    The tester does not strobe the
                                                       outputs between the capture pulses.
``scan_en`` to the SE pins     10,740     not timed    The enable is constant during the
                                                       capture pulses. The chain test and
                                                       the capture of any pattern show its
                                                       stuck-at faults.
=============================  =========  ===========  ====================================

No test patterns have been generated or simulated for the block, so the
fault coverage of these tests is not known.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its power pins are the
M9 straps. The grid is a mesh of vertical M9 and horizontal M8 straps, with
via stacks down to the cell rails and to the banks' M4 supply pins:

=====================  =========================================================
Part                   Geometry
=====================  =========================================================
M1 and M2 rails        the rails of the standard cell rows, 18 nm wide
M9 straps              1.6 um wide, a VSS and a VDD strap 2.0 um apart in every
                       10.8 um, the first VSS strap centred 2.0 um from the core
                       edge
M8 straps              1.6 um wide, a VSS and a VDD strap 5.13 um apart (19
                       rows) in every 10.8 um, the first VSS strap centred
                       5.4 um from the core edge, each centred on a rail of its
                       own net
M8 to M9 vias          an array at every crossing of straps of one net, 14 by 14
                       cuts at a 0.114 um pitch
rail stacks            M2 to M9 in the middle of each strap column, on every
                       rail of the column's net, two cuts wide (V5 has one)
bank stacks            M4 to M9 on every supply pin under a strap of its net,
                       four cuts wide (V5 has one)
M7 spines              under the M9 straps, joining the stacks that are cut back
                       beside an M8 strap
=====================  =========================================================

The kit asks 1 um between an M8 edge of 1 um or more and any other M8 shape,
and a stack lands on M8 on its way to M9. So a stack whose M8 landing pad
would lie within 1 um of an M8 strap, of either net, ends on M7, and a spine
on M7 joins it to the nearest full stacks above and below it in the same
column. A stack whose pad lies wholly on an M8 strap of its own net merges
into it, and the crossing's via array takes the place of its V8 cuts. About
half of the 11,000 stacks are cut back, and every rail still reaches M9 in
every strap column of its net. pdngen draws the rails, the M9 straps and the
stacks, and ``flow/pdn_mesh.tcl`` then draws the M8 straps, the spines and
the via arrays, because pdngen's own stacks would cross the other net's M8
straps.

Four cuts keep a bank stack's M5 pad within the 0.48 um that M5 allows across
its direction. pdngen leaves out the stacks of the VDD strap that covers only
the last 1.36 um of bank 7's pins (55 PDN-0195 warnings), so bank 7 takes VDD
through its other VDD strap. The 10.8 um
pitch puts a VDD and a VSS strap over every 16.72 um wide bank. The grid stops
at the notch, so the kNN unit can run its own grid over it: the straps end
1.0 um short of the notch, and the rows under the notch end 1.08 um below it,
so that every rail there still reaches a strap.

The static IR drop limit is 3% of the supply on each rail at the slow corner,
with 3 mW for each SRAM macro. The block's analysis feeds each rail at bump
positions that are assumed here and must be confirmed by the chip: a bump of
each rail every 50 um in both directions, the VSS bumps offset from the VDD
bumps by 25 um in x and y, counted from the block's lower left corner (VDD at
25 um + 50 um steps in x and y, VSS at 50 um + 50 um steps), each bump a 20 um
square pad reaching the M9 straps of its net under it, and no bump over the
notch. ``scripts/bump_sources.py`` turns these into the analysis's feed
points (``signoff/natrolite_sne.power.toml``, generated by it): every strap of
the bump's net under the pad, on the pad's centre line and 8 um above and
below it. With these feed points, sign-off read a static drop of 2.73% (17.2 mV) on
VSS and 2.40% (15.1 mV) on VDD at SS in run r13, at 75.0 mW. The worst VSS
point lies in the lower-left corner, 35 um from the nearest VSS bump, and the
worst VDD point at the notch's inner corner. The drop in the package and the chip grid down to the
bumps is not part of the block's 3%, and the chip's own budget must allow for
the block's drop on top of its own.

Hand-off views
--------------

``make views`` writes the views of the final database to
``build/natrolite_sne/views/`` and then checks them with
``scripts/check_views.py``. The chip reads the following files:

============================  ======================================================
file                          contents
============================  ======================================================
``natrolite_sne.lef``         abstract with the bounding box as its size, every pin
                              where it is placed and obstructions on each occupied
                              layer over the L only
``natrolite_sne_slow.lib``    timing model at SS
``natrolite_sne_fast.lib``    timing model at FF
``natrolite_sne_slow.json``   mean register arrival of each clock at SS, and the
                              ports whose worst path passes a bank
``natrolite_sne_fast.json``   the same at FF
``6_final.v``                 scan-inserted netlist
``6_final.spef``              parasitics of the final database
``6_final.gds``               layout, with the bank cells empty
``natrolite_sne_func.sdc``    constraints of mode func
``natrolite_sne_models.sdc``  constraints of mode func without
                              ``set_driving_cell``, from which the models are
                              written
``natrolite_sne_shift.sdc``   constraints of mode shift
``scan_chains.txt``           scan chains, as in the table above
============================  ======================================================

The abstract's obstructions are clipped to the L, so the notch is free on
every layer and the kNN unit can be placed and routed in it. The pins on the
notch edges lie inside the L with their outer edge on the notch boundary, so
you reach them from the notch side. ``check_views.py`` reads the written LEF
back, reports the obstructions of each layer and fails if any of them reaches
into the notch. It also sorts the pins by edge and compares them with the pin
order table above, including the alternation of layers.

On the abstract of run r13, ``check_views.py`` read the same obstruction on
every layer that the layout occupies (M1 to M9, Pad and the threshold voltage
layers LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP): two rectangles covering the
L, 34,151.3 um2, with the notch free. The pins of all four edges (258 on the
notch's vertical edge, 61 on its horizontal edge, 66 on the left edge and 127
on the bottom edge) matched the pin order table above, layers included.

Each timing model is written in a session that holds only its own corner, from
the constraints of mode func without ``set_driving_cell``
(``natrolite_sne_models.sdc``), so no arc contains the delay of a driving cell
at the clock ports. ``check_views.py`` fails if that file or the delivered
``natrolite_sne_func.sdc`` differs from the constraints of mode func in case
analysis or exceptions, or if the models' file sets a driving cell. The ``axi_*`` ports are timed
against ``cfg_clk`` and every other port against ``core_clk``. A query or
point write input (``qry_*``, ``pw_*``) has 356 ps of the period outside the
block, measured from the mean register arrival of ``core_clk``. Its setup
figure in the model, which is measured from the clock port, must therefore
satisfy::

    setup + mean core_clk arrival + 356 ps <= 889 ps - 27 ps of setup uncertainty

at both corners. ``check_views.py`` checks this for every such input with
10 ps of tolerance, because the constraints refer the input delay to the
register nearest the mean arrival rather than to the mean itself.

The views of run r13 give these figures, and ``check_views.py`` read the same
worst setup, arrival and clock-to-output figures in the views of run r18,
written from the constraints of mode func. They were not compared with the
block's own timing reports port by port.

======================================  ==========  ==========
figure                                  SS          FF
======================================  ==========  ==========
mean ``core_clk`` register arrival      276.6 ps    187.8 ps
worst ``qry_*``/``pw_*`` setup          106.6 ps    24.0 ps
  (both at ``qry_valid``)
setup + arrival + 356 ps                739.2 ps    567.8 ps
limit, 889 ps - 27 ps                   862 ps      862 ps
worst normal port clock-to-output       558.7 ps    322.1 ps
  (``nrm_data[26]``, 10 fF)
worst AXI input setup                   237.7 ps    95.2 ps
======================================  ==========  ==========

What the Liberty models leave out
---------------------------------

A timing model keeps only the arcs between ports and registers. The internal
paths between ``core_clk`` and ``cfg_clk`` registers, which carry the
configuration registers into the core and ``STATUS.LATE`` and the event
counters back to the AXI slave, are in neither model. The block closes them
with 25 ps of skew allowed between the two clock ports in both directions, so
the chip must deliver the two clocks within 25 ps of each other at both
corners, as the section Clocks states. The models cannot check this for you.

``write_timing_model`` leaves out the on-chip variation derates of the
constraints, so the figures are those of each corner without derating, and
the chip's timing must apply its own. The models are written in mode func
with ``scan_en`` held at 0, so they contain no shift timing, which the
constraints of mode shift cover.

The ``fakeram_256x64`` banks have a typical view only, which the flow uses
at both corners. Every figure whose worst path passes a bank is therefore an
estimate. The ports concerned are listed in the corner's ``.json`` file, and
``check_views.py`` marks their figures as estimates.

In the views of run r13 no port's worst path passes a bank at either corner,
so no figure of the models rests on the typical bank model.
