Natrolite-SNE interface
=======================

Natrolite-SNE takes point writes and queries from the kNN search unit and
returns one normal for every accepted query, a fixed number of cycles later.
Everything here is seen at the ports of ``natrolite_sne`` and is enough to
verify the block from outside.

Ports
-----

=================  =========  =====  =========  ===========================================
port               direction  width  clock      function
=================  =========  =====  =========  ===========================================
``core_clk``       input      1                 core clock, 1.125 GHz
``core_rst_n``     input      1      core_clk   synchronous reset, active low
``cfg_clk``        input      1                 register clock, ``core_clk`` divided by two
``axi_aresetn``    input      1      cfg_clk    synchronous reset, active low
``qry_valid``      input      1      core_clk   query offered
``qry_ready``      output     1      core_clk   query accepted when both are high
``qry_data``       input      256    core_clk   query word
``pw_valid``       input      1      core_clk   point write offered
``pw_ready``       output     1      core_clk   point write accepted when both are high
``pw_slot``        input      11     core_clk   window slot
``pw_point``       input      48     core_clk   point
``nrm_valid``      output     1      core_clk   normal offered
``nrm_ready``      input      1      core_clk   normal taken when both are high
``nrm_data``       output     64     core_clk   normal word
``axi_awaddr``     input      12     cfg_clk    AXI4-Lite write address
``axi_awvalid``    input      1      cfg_clk
``axi_awready``    output     1      cfg_clk
``axi_wdata``      input      32     cfg_clk    write data
``axi_wstrb``      input      4      cfg_clk    byte enables
``axi_wvalid``     input      1      cfg_clk
``axi_wready``     output     1      cfg_clk
``axi_bresp``      output     2      cfg_clk    always OKAY (0)
``axi_bvalid``     output     1      cfg_clk
``axi_bready``     input      1      cfg_clk
``axi_araddr``     input      12     cfg_clk    read address
``axi_arvalid``    input      1      cfg_clk
``axi_arready``    output     1      cfg_clk
``axi_rdata``      output     32     cfg_clk    read data
``axi_rresp``      output     2      cfg_clk    always OKAY (0)
``axi_rvalid``     output     1      cfg_clk
``axi_rready``     input      1      cfg_clk
``scan_en``        input      1                 scan enable, 0 in functional mode
``scan_in``        input      8                 scan chain inputs
``scan_out``       output     8                 scan chain outputs, low in the RTL
=================  =========  =====  =========  ===========================================

Every output is driven straight from a register. A transfer on a valid/ready
port happens at a rising clock edge at which both signals are high.

Words
-----

Coordinates are 16-bit two's complement millimeters. A point is
``{z, y, x}``: x in bits 15:0, y in 31:16 and z in 47:32.

Query word (``qry_data``):

=========  ====================================================
bits       field
=========  ====================================================
47:0       query point ``{z, y, x}``
223:48     slot of neighbor ``i`` in bits ``48 + 11 i + 10 : 48 + 11 i``
239:224    valid mask, bit ``224 + i`` for neighbor ``i``
251:240    tag
255:252    reserved, ignored
=========  ====================================================

A slot may appear more than once in a query, and each valid copy counts as a
neighbor.

Normal word (``nrm_data``):

=========  ====================================================
bits       field
=========  ====================================================
15:0       x component, Q1.14 (16384 is 1.0)
31:16      y component, Q1.14
47:32      z component, Q1.14
59:48      tag of the query
60         degenerate: fewer than max(3, ``MIN_KEPT``) neighbors were kept
63:61      zero
=========  ====================================================

A neighbor is kept when its valid bit is set and its offset from the query
point is within -2,047 to 2,047 mm on every axis. A query is degenerate when it
keeps fewer than max(3, ``CONTROL.MIN_KEPT``) neighbors. The values 0 to 3
therefore all give a threshold of three, and 17 to 31 make every normal
degenerate, because a query keeps at most 16 neighbors. A degenerate normal has
all three components zero. The arithmetic is given in the specification (section
Rotation engine and section Selector), and the reference model gives every
normal bit for bit.

Normal operation
----------------

The block works in frames of F = 12 ``core_clk`` cycles (16 when the top is
built with one lane). ``qry_ready`` can be high only in the first cycle of a
frame, so at most one query is accepted a frame. The first cycle after a
``core_rst_n`` release is the first cycle of a frame.

``qry_ready`` is low in a frame when any of these holds:

* intake is disabled (``CONTROL.INTAKE_EN`` is 0). ``qry_ready`` takes
  ``INTAKE_EN`` from before the edge that starts the frame, so a write at that
  edge acts from the next frame,
* the previous query was a two-frame query (see below) and this is the frame
  after its acceptance,
* all Q credits are taken. A credit is taken when a query is accepted and is
  returned when its normal is transferred. Q is 16 (12 with one lane).

A query whose valid neighbors put more than two in any bank (``slot[2:0]``) is
a two-frame query. With one lane, only a query with more than 14 valid
neighbors in one bank is a two-frame query. While no query is a two-frame
query and ``nrm_ready`` stays high, the block accepts a query every F cycles.

A query accepted at edge A gives its normal on ``nrm_data`` with ``nrm_valid``
high from edge A + L, where L = 175 (171 with one lane), provided that the
output is free at that edge: ``nrm_valid`` is low, or the previous normal is
transferred at that same edge, and no older normal is waiting. While
``nrm_ready`` stays high this always holds, so every normal has latency L.
Otherwise the normal waits in order behind the older ones, leaves later, sets
``STATUS.LATE`` and counts in ``LATE_COUNT``. ``nrm_valid`` and ``nrm_data``
hold until the transfer. A waiting normal is loaded at the edge at which the
output register frees up.

Point writes
------------

A point write stores ``pw_point`` in slot ``pw_slot`` of the window.
``pw_ready`` is low only while the four-entry write buffer is full. While no
gather runs, one write a cycle is accepted. At full query rate, that is while a
query is accepted in every frame, at least two writes a frame are accepted with
two lanes. With one lane the buffer retires in order and a query can read the
bank of the head write in 14 of its 16 cycles, so at least one write a frame is
accepted on average, and a single frame can pass with none.

A query sees every point write accepted at an earlier edge than the query and
no point write accepted at the same edge or later.

Registers
---------

The AXI4-Lite slave has 12-bit addresses and 32-bit data. Address bits 1:0
are ignored. Unmapped addresses read as zero and ignore writes. Every response
is OKAY. Byte enables apply to the read-write registers, and a write to
``ORIGIN_COMMIT`` or ``STATUS`` acts only when ``axi_wstrb[0]`` is set. In
``CONTROL``, ``INTAKE_EN`` is written through byte lane 0 and ``MIN_KEPT``
through byte lane 1. Bits 7:1 and 31:13 of ``CONTROL`` read as zero and ignore
writes. In the other registers, bits outside the fields that the table gives
read as zero and ignore writes, and ``ORIGIN_COMMIT`` reads as zero.

======  ===============  ======  ===========  =====================================================
offset  name             access  reset        fields
======  ===============  ======  ===========  =====================================================
0x000   ID               RO      0x534E4531   identification
0x004   PARAMS           RO      see fields   LANES in 3:0, F in 15:8, D in 23:16
0x008   LATENCY          RO      L            L in 7:0
0x00C   CONTROL          RW      0x00000301   INTAKE_EN in bit 0, MIN_KEPT in 12:8
0x010   ORIGIN_XY        RW      0            shadow origin, x in 15:0, y in 31:16
0x014   ORIGIN_Z         RW      0            shadow origin, z in 15:0
0x018   ORIGIN_COMMIT    WO      0            writing 1 to bit 0 applies the shadow origin
0x01C   ACTIVE_XY        RO      0            committed origin, x in 15:0, y in 31:16
0x020   ACTIVE_Z         RO      0            committed origin, z in 15:0
0x024   STATUS           RW1C    0            LATE in bit 0, set by a late normal
0x030   QUERY_COUNT      RO      0            queries accepted
0x034   NORMAL_COUNT     RO      0            normals transferred
0x038   LATE_COUNT       RO      0            late normals
0x03C   WRITE_COUNT      RO      0            point writes accepted
0x040   TWO_FRAME_COUNT  RO      0            two-frame queries accepted
======  ===============  ======  ===========  =====================================================

The counters wrap at 2^32. Each counter moves one edge after its event, and
a two-frame query is counted three edges after its acceptance.
``STATUS.LATE`` is set at the edge of the late normal itself. ``STATUS.LATE``
and the counters are in the ``core_clk`` domain and reset by ``core_rst_n``
only. The other registers are reset by ``axi_aresetn`` only.

The slave takes a write address and its data in either order or together, and
performs the write at the edge at which ``axi_bvalid`` rises. ``axi_bvalid``
rises at the edge that takes the later of the address and the data. The slave
takes a new write address only after the response is transferred. A read
address is answered with ``axi_rvalid`` from the next edge, with the values
from before the edge at which the address was taken. Reads and writes are
independent.

Minimum kept count
~~~~~~~~~~~~~~~~~~

``MIN_KEPT`` is compared with a query's kept count once, at the query's
compare edge A + C. A is the acceptance edge, and C follows from the number V
of valid neighbors:

=========  ===================  =================================
build      query                C (``core_clk`` cycles)
=========  ===================  =================================
one lane   every query          10 + V
two lanes  two-frame query      10 + V
two lanes  one-frame query      10 + ceil(V/2), or one more
=========  ===================  =================================

A write changes ``MIN_KEPT`` at the edge E at which ``axi_bvalid`` rises, and
a compare at edge E itself still uses the old value. A query therefore uses the
new value when A + C > E and the old value otherwise. With two lanes the cycle
count of a one-frame query is left open, and a query with A + 10 + ceil(V/2) = E
can use either value. A query with V of two or less keeps at most two neighbors
and is degenerate at every value, so its compare edge does not matter and the
table does not hold for it.

If you need every normal of a sweep judged with one value, stop the queries
(clear ``INTAKE_EN`` or hold ``qry_valid`` low), wait until ``NORMAL_COUNT``
equals ``QUERY_COUNT``, write ``MIN_KEPT`` and then resume.

Release 1.1 fixes the threshold at three. In that release ``CONTROL`` reads
0x00000001 after reset and bits 12:8 read as zero and ignore writes.

Where requests meet
-------------------

================================================  ===========================================================
case                                              outcome
================================================  ===========================================================
point write and query at the same edge, same      the query does not see the write
slot
point write one edge before the query             the query sees the write
acceptance, same slot
point write one edge after the query              the query does not see the write, and later queries do
acceptance, same slot
two writes to one slot                            the later one wins for every query accepted after both
write to a slot that a pending query still        the write waits in the buffer until that read is done
reads
origin commit and query acceptance                a query accepted at the commit's edge or earlier uses
                                                  the old origin; a query accepted after it uses the new one
shadow write without commit                       no effect on any query
AXI read and write of one register at one edge    the read returns the value from before the write
STATUS clear and a late normal at one edge        the bit stays set
``MIN_KEPT`` write while queries are in flight    a query uses the new value when A + C > E, where E is the
                                                  edge at which ``axi_bvalid`` rises, and the old one
                                                  otherwise (section Minimum kept count)
AXI reset alone while queries are in flight       a query uses 3 when A + C > R0 and the old value
                                                  otherwise
counter read at the edge of a counted event or    the read returns the count without that event
one edge later
================================================  ===========================================================

Resets
------

Both resets are synchronous and active low, and each must be held for at
least two cycles of its own clock. The first edge that samples a reset low is
edge R0. The first edge after the reset that samples it high is edge E0.

``core_rst_n``:

* ``qry_ready``, ``pw_ready`` and ``nrm_valid`` are low after R0 and stay low
  until E0. A transfer at R0 itself is taken and then discarded by the reset.
* Every query accepted before or at R0 is dropped, with its normal, including
  normals waiting in the output queue. Buffered point writes are dropped, and
  after the reset the contents of all 2,048 slots are undefined: the kNN unit
  must write a slot again before any query reads it.
* The event counters and ``STATUS.LATE`` are zero from the edge after R0.
* Whether a normal that falls due at R0 itself sets ``STATUS.LATE``, as a read
  taken at R0 + 1 returns it, is left open.
* The first cycle after E0 is the first cycle of a frame, and a query or a
  point write can be accepted at the edge that ends it.
* The registers on ``cfg_clk`` keep their values, the committed origin too.

``axi_aresetn``:

* The AXI ready and valid outputs are low after R0 until E0. A transfer at R0
  is taken and then discarded: a write taken at R0 has no effect and gets no
  response, and a read taken at R0 gets no data.
* The registers take their reset values from the edge after R0. A query
  accepted at a ``core_clk`` edge after that edge uses the zero origin. A
  query accepted earlier keeps the origin that it captured.
* ``CONTROL.INTAKE_EN`` and ``CONTROL.MIN_KEPT`` are the exceptions. They are
  1 and 3 after R0 itself. The intake loads ``qry_ready`` from ``INTAKE_EN``
  at the end of a core reset, so it must be defined when both resets are
  asserted together at power-up.
* A query in flight compares its kept count with 3 when its compare edge
  A + C is after R0, and with the value from before the reset otherwise.
* An address can be accepted at the first edge after E0.
* The ``core_clk`` domain keeps running: queries, normals, counters and
  ``STATUS.LATE`` are not affected apart from the origin and ``MIN_KEPT``
  that a query uses.

A reset that is shorter than two cycles has no defined effect.
