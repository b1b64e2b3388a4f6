Natrolite-SNE specification
===========================

Natrolite-SNE estimates a surface normal for every query that the kNN search
unit sends. It keeps a 2,048-point ring window in eight SRAM banks, gathers the
16 neighbors of a query, accumulates their covariance, diagonalizes the 3x3
matrix with a fixed cyclic Jacobi engine, and returns the eigenvector of the
smallest eigenvalue as a Q1.14 normal. The block is hardened flat in ASAP7 as
the level ``natrolite_sne`` with ``core_clk`` at 1.125 GHz (889 ps).

The ports, handshakes, registers and ordering rules that you see from outside
are in the interface specification (doc/interface.rst). This document gives the
internal organization, the arithmetic that the reference model and the RTL both
follow bit for bit, and the floorplan and clocking.

Parameters
----------

=========================  ===========  ===========
item                       LANES = 2    LANES = 1
=========================  ===========  ===========
frame length F (cycles)    12           16
engine entry E (frames)    3            2
ring depth D (stages)      11           11
selector depth B (cycles)  8            8
latency L (cycles)         175          171
output queue Q (entries)   16           12
normal interval            12           16
=========================  ===========  ===========

L = E F + 12 D - 1 + B. Q = ceil(L / F) + 1. LANES is a parameter of the top
module. It is set to 1, because the first synthesis gave 100,382 cells with one
lane and 115,232 with two, and one lane is nearer the estimate of 50,000 (see
the run records). The two-lane build stays supported and tested.

Units and pipeline
------------------

The design is frame based. A frame is F cycles of ``core_clk`` and a frame
phase counter runs from 0 to F - 1. At most one query is accepted in a frame,
always in phase 0, and every later event for that query happens at a fixed
offset from its acceptance edge, so the latency is the constant L.

In the table, an offset is the number of ``core_clk`` edges after the edge at
which the query was accepted (edge 0). The offsets are those of the slowest
query, one that reads 16 neighbors one a cycle.

=====================  =============================================  ================
unit                   function                                       offset (LANES=2)
=====================  =============================================  ================
intake                 accepts a query in phase 0, captures origin    0
gather scheduler       bank counts, read schedule, up to LANES reads  1 to 16
point banks            eight ``fakeram_256x64``, write buffer,        3 to 20
                       crossbar
covariance lanes       offsets, range drop, six products, nine sums   4 to 23
matrix former          C = n S - S S, common shift and rounding       up to 30
holding buffer         two entries, waits for the engine entry        until 36
rotation engine        ring of D = 11 stages, 12 passes               36 to 167
selector               smallest diagonal, gain correction, flip       168 to 174
output queue           output register and Q entries                  L = 175
=====================  =============================================  ================

Intake
~~~~~~

``qry_ready`` is a register. It is high in a phase-0 cycle only if the core is
out of reset, intake is enabled (``CONTROL.INTAKE_EN``), the gather scheduler
is free for the next frame, and a credit is free. A credit is taken at
acceptance and returned when the normal is transferred at the output, so the
credits count queries in flight plus normals waiting. There are Q credits.

At acceptance the intake stores the query's slots and valid mask for the
gather scheduler, and writes the tag and the flip reference into a 16-entry
query table indexed by a 4-bit sequence number that travels with the query.
The flip reference is the committed origin less the query point, three 17-bit
signed values, taken from the origin in force before the acceptance edge.

Gather scheduler and point banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank of slot ``s`` is ``s[2:0]`` and its word is ``s[10:3]``. The 48-bit
point is stored in bits 47:0 of the 64-bit word and bits 63:48 are written as
zero. Each bank sits behind an SRAM wrapper with its own clock gate, which is
enabled only in cycles in which the bank reads or writes.

With two lanes, a query whose valid neighbors put at most two in every bank is
a one-frame query: its reads are issued in at most ceil(V/2) + 1 cycles, never
two reads to one bank in a cycle, and the scheduler is free for the next
frame. Any other query is a two-frame query. It is read one neighbor a cycle in
slot order (at most 16 cycles), and the intake skips the next frame.

With one lane, reads are issued one a cycle in slot order, exactly V cycles,
and the reads of the next query follow with no bubble. A query with more than
14 valid neighbors in one bank holds the scheduler for two frames.

The 8-to-LANES crossbar takes the read data of the bank that each lane read in
the previous cycle.

Write buffer and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~

Accepted point writes enter a four-entry write buffer in order. Each entry
records the query sequence number in force when it was accepted, so it is known
for every query whether the write is older (accepted in an earlier cycle than
the query) or younger (accepted in the query's acceptance cycle or later).

* The head of the buffer retires to its bank in a cycle in which that bank has
  no read, at most one write a cycle.
* A write does not retire while a query older than it still has to read the
  same slot. The write stays invisible to that query.
* A read takes its data from the youngest buffered write to the same slot that
  is older than the reading query, if there is one, and from the bank
  otherwise.

These three rules give the ordering of the interface specification: a query
sees every point write accepted in an earlier cycle and no write accepted in
its own cycle or later. ``pw_ready`` is a register and is high while the buffer
will have a free entry in the next cycle. While no gather runs, one write a
cycle is accepted. At full query rate, that is while a query is accepted in
every frame, at least two writes a frame are accepted with two lanes. With one
lane the buffer retires in order and a query can read the bank of the head
write in 14 of its 16 cycles, so at least one write a frame is accepted on
average, and a single frame can pass with none.

Covariance lanes
~~~~~~~~~~~~~~~~

Each lane takes one gathered point a cycle. For neighbor ``j`` with point
``p_j`` and query point ``q``, the offset is ``d = p_j - q`` per axis (17-bit
signed). A neighbor with any ``|d| > 2047`` is dropped. The lanes then
accumulate, over the kept neighbors, the count ``n`` and

* the sums ``Sx``, ``Sy``, ``Sz`` of the 12-bit offsets (16-bit signed),
* the products ``Sxx``, ``Syy``, ``Szz``, ``Sxy``, ``Sxz``, ``Syz`` (27-bit
  signed).

The matrix former adds the sums of the lanes. Every sum is exact, so the order
of accumulation does not matter.

Matrix former
~~~~~~~~~~~~~

The exact integer matrix is ``C_ab = n S_ab - S_a S_b`` for the six entries
(``C_xx``, ``C_yy``, ``C_zz``, ``C_xy``, ``C_xz``, ``C_yz``). Each fits 32 bits
signed. The former then scales all six entries by one common right shift
``s``:

* For ``s = 0`` the entry is unchanged. For ``s > 0`` the rounded value is
  ``sign(C) * floor((|C| + 2^(s-1)) / 2^s)``, that is, rounding to nearest
  with ties away from zero.
* ``s`` is the smallest value, from 0 up, for which every rounded entry lies
  in -32,768 to 32,767.

The entry ``C_xx = 131,071`` shows why the rule is stated on the rounded value:
at ``s = 2`` it rounds to 32,768, which does not fit, so ``s = 3`` and the
entry becomes 16,384.

A query with ``n < max(3, MIN_KEPT)`` is degenerate, where ``MIN_KEPT`` is
bits 12:8 of the ``CONTROL`` register. Its matrix still passes through the
engine, and the selector outputs a zero normal with the degenerate flag set.
Release 1.1 compares ``n`` with the constant three.

The compare register ``product_degenerate`` samples ``n`` and ``MIN_KEPT``
once for each query, at the edge at which the former loads the products of
the query's last group. That edge follows the query's last read by a fixed
number of cycles, so its offset from acceptance grows with the number of read
cycles and, unlike the latency L, differs between queries. The interface
specification (section Minimum kept count) gives the offset for each build and
the rule for a write. A query with two valid neighbors or fewer can wait one or
two cycles more behind the previous query, but it keeps at most two neighbors
and is degenerate at every value of ``MIN_KEPT``.

The scaled matrix waits in a two-entry holding buffer and enters the engine at
offset E F, which is always a frame boundary. A one-frame query is ready as
early as offset 21 and the next one is accepted at offset 12, so two matrices
can wait at once.

Rotation engine
~~~~~~~~~~~~~~~

The engine is a ring of D = 11 pipeline stages. A matrix enters stage 0 at
offset E F and passes the ring 12 times. Pass ``k`` (0 to 11) works on the
pair ``(p, q)`` and leaves index ``r`` idle:

==========  =====  =====  =====
k mod 3     p      q      r
==========  =====  =====  =====
0           0      1      2
1           0      2      1
2           1      2      0
==========  =====  =====  =====

Matrices enter F cycles apart, and because D and F have no common factor, each
lands in a free slot of the ring. A matrix leaves stage 10 after its twelfth
pass exactly one cycle before the slot is needed again at full rate.

Number formats inside the engine:

=================================  ======  ==============  ==================
quantity                           width   fraction bits   start value
=================================  ======  ==============  ==================
matrix entries ``a`` (ring)        22      4               scaled entry x 16
vectoring ``x``, ``y``             25      4
rotator values (pair and V rows)   24      4 (a), 14 (V)
eigenvector entries ``V`` (ring)   24      14              identity x 2^14
=================================  ======  ==============  ==================

All shifts are arithmetic right shifts that truncate toward minus infinity
(``>>>``). ``sigma(y)`` is +1 for ``y >= 0`` and -1 otherwise. ``sigma * v``
means the shifted value, then negated if ``sigma`` is -1.

One pass, for pair ``(p, q)`` with idle ``r``::

    x[0] = a_pp - a_qq
    y[0] = 2 * a_pq
    for i in 0 .. 11:                          # doubled vectoring steps
        t = sigma(y[i])
        sx = (i == 0) ? x[i] << 1 : x[i] >>> (i - 1)
        sy = (i == 0) ? y[i] << 1 : y[i] >>> (i - 1)
        x[i+1] = x[i] - (x[i] >>> 2i) + t * sy
        y[i+1] = y[i] - (y[i] >>> 2i) - t * sx
        dir[i] = t

    for each pair (u, w) in (a_pr, a_qr) and (V[m][p], V[m][q]), m = 0 .. 2:
        for i in 0 .. 11:                      # single-step rotators
            u, w = u + dir[i] * (w >>> i), w - dir[i] * (u >>> i)

    h      = (a_pp + a_qq) >>> 1
    g      = (x[12] * CG) >>> 17
    a_pp'  = h + g
    a_qq'  = h - g
    a_pq'  = 0
    a_pr'  = (u_pr * CIK) >>> 16               # u_pr, u_qr: rotated off-diagonal pair
    a_qr'  = (u_qr * CIK) >>> 16
    a_rr'  = a_rr
    V[m][r]' = (V[m][r] * CK) >>> 16           # idle column times K
    V[m][p]', V[m][q]' = rotated rows

Both updates of a rotator step use the values from before the step. Every
value in a pass is computed from the matrix and V as they were at the start of
the pass.

The doubled step rotates ``(x, y)`` by twice ``atan(2^-i)``. It equals two
single steps with the same direction, so the same 12 direction bits rotate the
off-diagonal pair and the eigenvector rows by half the vectoring angle, which
is the Jacobi angle that zeroes ``a_pq``. The vectoring gain is ``K^2`` and the
rotator gain is ``K``, where ``K`` is the product of ``sqrt(1 + 2^-2i)`` over
``i = 0 .. 11``. The idle column of V is multiplied by ``K`` in every pass, so
all three columns carry the same gain ``K^k`` after pass ``k``, and the
selector corrects ``K^-12`` once.

Constants (all rounded to nearest from double precision):

======  =======================  =========
name    value                    integer
======  =======================  =========
K       1.6467601926846949
CG      2^17 / (2 K^2)           24167
CIK     2^16 / K                 39797
CK      2^16 K                   107922
CS      2^24 / K^12              42185
======  =======================  =========

The pass index and the direction bits fan out to hundreds of adder and
multiplexer inputs. They are registered in copies, one for each group of at
most 24 loads, inside a module that keeps its hierarchy, so that no datapath
register drives more than 24 sinks.

Stage map (D = 11):

=======  ==========================================  =================================
stage    vectoring                                   rotators and the rest
=======  ==========================================  =================================
0        pair select, ``x[0]``, ``y[0]``, step 0
1 to 5   steps 1 to 10, two a stage
6        step 11
7                                                    ``g``, new diagonal entries
4 to 9                                               rotator steps, two a stage
9                                                    ``CK`` correction of the idle
                                                     column
10                                                   ``CIK`` correction, write-back
                                                     by pass index
=======  ==========================================  =================================

Each rotator stage adds both of its steps in one carry-save sum with one
carry-propagate adder. The shifted intermediate value of the first step is
written exactly as the shifted terms plus the carry out of their low bits,
so the result is the same as two steps in a row. Each vectoring stage sums
its second step for both directions and selects by the sign after the first
step. The results are bit-exact with the reference model.

Selector
~~~~~~~~

After pass 11 the selector takes the index ``k`` of the smallest diagonal
entry, comparing signed values, and the lowest index on ties. The normal is
column ``k`` of V, corrected as ``n_m = (V[m][k] * CS) >>> 24`` (Q1.14, 16
bits). With the flip reference ``f = origin - q`` from the query table, the dot
product ``n . f`` is computed exactly. If it is negative, all three
components are negated. A degenerate query gives ``(0, 0, 0)`` with the flag
set.

The selector has seven register stages, which are listed in the table.
Stages 3 and 6 only copy registers, so that no operand bit drives more than
its own row or column of a product or one component. Stage 3 also reads the
flip reference and the tag from the query table.

=====  ===========================================================
stage  work
=====  ===========================================================
1      smallest diagonal and its column of V
2      gain correction by CS
3      copies of the normal, query table read
4      the three products ``n_m f_m`` as carry-save words
5      sum of the products and its sign
6      copies of the flip and degenerate flags for each component
7      negation and clearing of the components
=====  ===========================================================

Output queue
~~~~~~~~~~~~

The selector hands the normal to the output queue at offset L - 1, and the
queue loads it into the output register at offset L when that register is free
or is being transferred in that cycle and no older normal waits. Otherwise the
normal waits in the queue, is counted as late, and sets ``STATUS.LATE``. The
queue holds Q - 1 entries behind the output register, and credits make sure it
never overflows.

Registers and event counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and its registers are on ``cfg_clk``. The event counters
and the late-normal status bit are in the ``core_clk`` domain beside the events
that they count, are cleared by ``core_rst_n``, and are read by the slave over
the timed synchronous path between the two clocks.

The five ``MIN_KEPT`` flops are on ``cfg_clk`` in the slave and drive the
compare register ``product_degenerate`` on ``core_clk`` directly, as a timed
synchronous path in the other direction. A ``core_clk`` register that samples
at a ``cfg_clk`` edge takes the value from before that edge. Like
``INTAKE_EN``, the field is set to its reset value 3 by the raw
``axi_aresetn`` at the first edge that samples it low, and ``core_rst_n``
does not touch it.

Accuracy of the reference model
-------------------------------

The reference model (model/natrolite_model.py) is the arithmetic above in
integers. Its accuracy against a double-precision eigen solver on planar
neighborhoods is measured by ``python3 model/accuracy.py`` and stated here.

Each row is 3,000 random planes with 16 neighbors spread over a square of the
given half-width around the query point and normal noise of the given standard
deviation (``python3 model/accuracy.py --count 3000``, seed 1). The error is
the angle between the model's normal and the eigenvector of the smallest
eigenvalue of the exact integer matrix, computed in double precision.

===========  ==========  ==========  ===============  ==========
extent (mm)  noise (mm)  mean (deg)  99th pct. (deg)  max (deg)
===========  ==========  ==========  ===============  ==========
200          1           0.047       0.096            0.116
800          3           0.046       0.098            0.134
2000         10          0.046       0.096            0.124
===========  ==========  ==========  ===============  ==========

In this sample the length of the normal is within 3.0e-4 of one. The largest
figures vary from sample to sample, and seeds 2 and 3 with the same count give
angles of up to 0.144 degrees and length errors of up to 3.3e-4. The plane
x + z = 0, which mixes two columns in every sweep, and its y and xy variants
are held within 0.2 degrees by the model tests.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything except the AXI4-Lite slave and its registers,
which run on ``cfg_clk``. ``cfg_clk`` is ``core_clk`` divided by two in the
chip's clock controller. Its rising edges coincide with every second
``core_clk`` rising edge at the ports, so the two clocks are timed together
and no synchronizer is used between them. The constraints add a port skew
allowance of 25 ps to the uncertainty between the two clocks, in both
directions, for setup and hold and at both corners. The chip must keep the skew
between the two clock ports within 25 ps.

Both resets are synchronous and active low. Each is registered once in its own
domain. The handshake outputs of a domain (``qry_ready``, ``pw_ready`` and
``nrm_valid`` on ``core_clk``, the AXI ready and valid outputs on ``cfg_clk``)
are cleared by the first edge that samples the reset low, and the logic behind
them is reset from the registered reset one edge later. Only control state has
a reset. Datapath registers carry a valid bit instead. The minimum length of
each reset is two cycles of its own clock. Their effects are given in the
interface specification.

Full scan uses the ASAP7 scan flop SDFH, swapped in after synthesis, with
chains that never mix the two clocks. The RTL declares ``scan_en``,
``scan_in[7:0]`` and ``scan_out[7:0]`` with the outputs tied low. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``sne_clock_gate``, with the test
enable on ``scan_en``: one for each bank and one for each covariance lane.

In scan shift (mode ``shift``) both clock ports run at 5.0 ns with ``scan_en``
held at 1. Inputs are budgeted at 40% of the period and outputs at 50%, the
fractions that the query and normal ports have in functional mode.

Size
----

The block is planned at about 88,000 placed standard cells with one lane, plus
the eight banks. The first estimate of 50,000 placed cells took the rotation
engine as about half of the logic, which it is, but it left out most of the
exact integer arithmetic around the engine. The locked ceiling of 100,000
cells still holds.

The figures below come from the one-lane netlist of commit 0e58d24, the RTL
freeze candidate that run r09 took to sign-off. Its flat synthesis has 84,018
standard cells, and the final database of r09 has 87,796 placed cells. Nearly
all of the 3,778 cells added after synthesis are hold buffers (3,617 inserted
after the clock tree). Scan flops replace the flops one for one, so they add
area but no cells.

The rotation engine and the selector keep their hierarchy in the flat
synthesis, so their counts are exact for that netlist. The other units are
counted in a synthesis of the same RTL with every module kept. It has 86,628
cells, 2,610 more than the flat netlist, because no logic is shared across
unit boundaries.

=============================  ========================  ======  ======  =====
unit                           instance                  cells   flops   share
=============================  ========================  ======  ======  =====
rotation engine                ``u_rotation_engine``     39,931  4,355   46%
matrix former                  ``u_matrix_former``       12,506  1,486   14%
selector                       ``u_selector``            9,789   542     11%
covariance lane                ``g_lane[0].u_cov_lane``  7,160   688     8%
intake                         ``u_intake``              6,144   1,399   7%
output queue                   ``u_output_queue``        3,164   745     4%
write buffer                   ``u_write_buffer``        2,258   279     3%
point banks, logic only        ``u_point_banks``         1,726   449     2%
AXI4-Lite slave and registers  ``u_axi_regs``            1,289   189     1%
holding buffer                 ``u_holding_buffer``      1,004   204     1%
event counters                 ``u_event_counters``      952     168     1%
gather scheduler               ``u_gather``              692     34      1%
top level                                                13      2
total, every module kept                                 86,628  10,540
=============================  ========================  ======  ======  =====

The engine is 39,931 cells against about 25,000 in the estimate. Each of the
12 micro-steps of a pass has adders of its own, in the vectoring and in each of
the four rotated pairs, so the engine holds 24 rotator step blocks (16,128
cells) and six vectoring step blocks (10,472 cells) beside its 4,355 flops.
One lane is about 7,200 cells against 5,000. The other units come to 39,537
cells against about 15,000, and most of the difference is exact integer
arithmetic: the matrix former forms ``n S - S S`` and applies the common shift
and rounding, and the selector applies the gain correction and the flip dot
product.

Floorplan
---------

The die is the bounding box of an L. The notch at the upper-right corner takes
40% of the width and 45% of the height, and the bounding box is 1.25 wide to 1
tall, so the L's area is 0.82 of the bounding box. The kNN search unit sits in
the notch. The notch has a hard placement blockage and routing blockages on
every layer, no rows and no power grid.

The outline is sized from the first synthesis of the one-lane netlist (run
r03), counting the standard cells, the extra width of the scan flops and the
eight banks, at 53% utilization of the L:

==========================================  ==============
item                                        value
==========================================  ==============
standard cell area after synthesis          11,637 um2
extra area of the scan flops                768 um2
eight banks (16.72 x 42 um)                 5,618 um2
area to place                               18,023 um2
L area at 53%                               34,006 um2
bounding box (L area / 0.82)                41,471 um2
height of the box, sqrt(box / 1.25)         182.1 um
==========================================  ==============

The figures are those of the one-lane netlist of the RTL freeze (commit
0e58d24). The height is rounded up to 169 steps of 1.08 um, with the width at
1.35 um a step, so that both edges stay on the row and site grids:

=======================  =============
dimension                value
=======================  =============
bounding box             228.15 x 182.52 um
notch                    91.26 x 82.08 um
notch lower-left corner  (136.89, 100.44) um
L area                   34,151 um2
utilization at sizing    52.8%
=======================  =============

The outline was fixed at RTL freeze. Its bounding box of 41,642 um2 is the
specification's die area limit.

================================  ==============================================
region                            contents
================================  ==============================================
inner corner, beside the notch    intake, gather scheduler, write buffer,
                                  crossbar, covariance lanes
under the notch                   banks 0 to 3 in a row along the bottom edge
top of the upper-left leg         banks 4 to 7 in a row, clear of the notch edge
left half of the lower leg        rotation engine ring
left edge                         selector, output queue, normal output pins
bottom edge, left of the banks    AXI4-Lite slave, clock, reset and scan pins
================================  ==============================================

The front end needs no placement region. Placed by connectivity alone, the
intake and gather scheduler sit against the notch's inner corner, between
the query pins and the banks' channels, in run r11 (its placement map). None
of its setup paths fails there. Its only misses in r11 are hold paths of at
most 4.6 ps from the query and point ports into the intake and write buffer,
which a region at the notch corner would shorten further rather than mend.

Banks are placed as mirrored pairs whose pin edges face a shared channel that
opens toward the crossbar, with a keep-out for the input hold buffers. Query
pins are on the notch's vertical inner edge (M4 and M6), point write pins on
its horizontal inner edge (M5 and M3), normal pins on the left edge and AXI
pins on the bottom edge, in the order of the pin-order table in the integration
notes. Signals route on M2 to M7 and power straps are on M8 and M9 only. The
power grid is a mesh of horizontal M8 and vertical M9 straps of both supplies,
joined at every crossing of one supply, with via stacks from the cell rails
and the banks' supply pins up to it.
