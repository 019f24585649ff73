Depth unit interface
====================

This document gives everything that is seen at the ports and registers of
``depth_unit`` and of its partition ``depth_slice``. A testbench or a reference
model can be written from it alone. Bit ranges are inclusive and little-endian.
All core-domain ports are sampled and driven at the rising edge of ``clk``,
all ring ports at the rising edge of ``ring_clk``.

Block ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ===================================================
Port           Dir   Width  Function
============== ===== ====== ===================================================
clk            in    1      Core clock, 1.1 GHz (909 ps)
rst_n          in    1      Core reset, active low, asserted asynchronously
ring_clk       in    1      Register ring clock, 100 MHz, asynchronous to clk
ring_rst_n     in    1      Ring reset, active low, asserted asynchronously
scan_en        in    1      Scan shift enable. 0 in functional mode
test_mode      in    1      Test mode. 0 in functional mode
scan_in        in    39     Scan chain inputs (see Scan chains)
scan_out       out   39     Scan chain outputs
============== ===== ====== ===================================================

Raster input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== =================================================
Port             Dir   Width  Function
================ ===== ====== =================================================
rast_valid       in    8      Quad valid, one bit per lane
rast_ready       out   8      Lane accepts a quad. Driven from a flop
rast_quad        in    320    Lane i uses bits [40i+39:40i], format below
rast_plane_valid in    1      Plane-equation write valid
rast_plane_ready out   1      Plane write accepted. Driven from a flop
rast_plane_index in    2      Plane table entry written
rast_plane_data  in    104    Plane equation, format below
================ ===== ====== =================================================

A transfer happens at a rising edge where valid and ready are both 1.
Valid may rise without waiting for ready, and a valid quad must stay
unchanged until it is accepted.

Quad word (40 bits):

======== ====== ===============================================================
Bits     Field  Meaning
======== ====== ===============================================================
[9:0]    qx     Quad x in the screen, in quads (pixel x = 2 * qx)
[19:10]  qy     Quad y in the screen, in quads
[35:20]  cover  Sample coverage. Bit k is pixel k/4, sample k%4
[37:36]  plane  Plane table index
[39:38]  --     Reserved, must be 0, not read
======== ====== ===============================================================

Pixel p of a quad is at (2*qx + p%2, 2*qy + p/2). The tile address of a quad
is {qy[9:2], qx[9:2]} (16 bits) and its quad index in the tile is
{qy[1:0], qx[1:0]}.

Plane word (104 bits), two's complement, with 32 fraction bits:

========= ====== ==============================================================
Bits      Field  Meaning
========= ====== ==============================================================
[39:0]    z0     Depth at pixel (0, 0), signed, value z0 / 2^32
[71:40]   dzdx   Depth step per pixel in x, signed, value dzdx / 2^32
[103:72]  dzdy   Depth step per pixel in y, signed, value dzdy / 2^32
========= ====== ==============================================================

Rules for the raster:

* A quad takes the plane that is in the table in the cycle it is accepted. A
  quad accepted in the same cycle as a plane write to its index takes the new
  plane.
* The raster must not rewrite a plane index while a quad that uses that index
  waits on any lane.
* A quad must not use a plane index that has not been written since the last
  core reset.
* Every quad of one 8x8 tile must be sent on the same lane, because a tile is
  cached in exactly one slice. A tile may move to another lane only after an
  invalidate (a COMMAND invalidate, or a DEPTH_BASE or ``format`` change) or a
  core reset. Quads of one lane are processed in order.
* Quads on different lanes are independent, so their relative order is free.

Pass masks to the color ROP (notch edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ====== ======================================================
Port        Dir   Width  Function
=========== ===== ====== ======================================================
rop_valid   out   8      Mask valid, one bit per lane. Driven from a flop
rop_ready   in    8      ROP accepts the mask
rop_mask    out   176    Lane i uses bits [22i+21:22i]
=========== ===== ====== ======================================================

Mask word (22 bits): bits [15:0] are the pass mask of the quad's 16 samples,
bits [21:16] are the lane's quad sequence number, which counts the quads
accepted on that lane modulo 64 and is 0 for the first quad after a core reset.
Masks of one lane leave in the order of the quads. A sample passes when it is
covered and its depth test passes. ``rop_valid`` may stay high with
``rop_ready`` low for any time, and the block keeps accepting quads until its
buffers are full.

L2 fill and evict port
~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ===================================================
Port           Dir   Width  Function
============== ===== ====== ===================================================
l2_link_up     out   1      Block can count request credits. Driven from a flop
l2_req_valid   out   1      Request, one per cycle at most. Driven from a flop
l2_req_write   out   1      1: write one beat, 0: read l2_req_len + 1 beats
l2_req_addr    out   30     Beat address (32-byte units)
l2_req_len     out   6      Read length minus one. 0 on writes
l2_req_id      out   3      Requesting slice, returned with the fill
l2_req_data    out   256    Write data. 0 on reads
l2_req_credit  in    1      One request credit returned
l2_fill_valid  in    1      Fill beat valid
l2_fill_id     in    3      Slice that requested the read
l2_fill_data   in    256    Fill beat
============== ===== ====== ===================================================

The request side is credit based. The block sends a request only while it holds
a credit, and each request uses one. The L2 returns a credit by a one-cycle
pulse on ``l2_req_credit`` for each request that it has taken out of its
buffer. The block registers the pulse at the port, so the credit counts from
the cycle after the pulse and the credit loop is one cycle longer than the
wires. The L2's request buffer must cover that cycle. The block's counter holds
up to 15 credits. The counter is zero after a core reset. ``l2_link_up``
rises at the sixth rising edge of ``clk`` after ``rst_n`` rises. The L2
grants its initial credits only after it has seen ``l2_link_up`` high and its
own reset has ended, so no credit is lost whichever side leaves reset first.

The credit rule needs the block and the L2 to be in reset together for at
least one cycle, so ``rst_n`` must stay low for at least 8 cycles of ``clk``.
Each slice has at most one read outstanding.

The L2 applies requests in the order they arrive. A read returns exactly
``l2_req_len + 1`` beats, in address order, on ``l2_fill_*``. Beats of one read
are never interleaved with beats of another, and reads return in request order.
Gaps between beats are allowed. The fill side has no flow control, because a
slice reads only into space that it has reserved. A fill beat whose id names a
slice with no read outstanding is ignored.

Register ring (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ====== ================================================
Port              Dir   Width  Function
================= ===== ====== ================================================
ring_in_valid     in    1      Packet valid
ring_in_resp      in    1      Packet is a response
ring_in_write     in    1      Write request (1) or read request (0)
ring_in_hop       in    4      Nodes still to pass before the target
ring_in_addr      in    12     Register word address
ring_in_data      in    32     Write data, or read data of a response
ring_in_status    in    2      Status of a response
ring_out_*        out          Same fields, driven from flops
================= ===== ====== ================================================

Every packet that enters at a ring clock edge leaves on ``ring_out_*`` one
ring cycle later, with these exceptions. A request (``resp`` = 0) with
``hop`` > 0 leaves with ``hop`` decremented. A request with ``hop`` = 0 is taken
by this node and does not leave. Its response leaves later, in the first ring
cycle in which no packet is being forwarded, with ``resp`` = 1, ``hop`` = 0, the
request's ``write`` and ``addr``, the read data (reads) or write data (writes)
in ``data``, and a status. The ring master keeps at most one request to this
node outstanding. A request that arrives while the node already holds one is
answered at once with status BUSY.

======= ======= ===============================================================
Status  Name    Meaning
======= ======= ===============================================================
0       OK      Access done. A write has been captured by the core
1       RESET   The core was in reset or had just left it (section Resets). No
                register changed, reads give 0
2       ERROR   No register at this address, also during a core reset. No
                effect, reads give 0
3       BUSY    The node held another request. No effect, reads give 0
======= ======= ===============================================================

Packets that arrive while ``ring_rst_n`` is asserted, or in the first two ring
cycles after it is released, are dropped, because the release passes through a
two-flop synchronizer.

Registers
---------

The registers are in the core domain and are reached through the ring. A
write that changes depth state waits until every lane and slice is empty, see
State changes.

======== =============== ==== ===========================================================
Address  Name            Acc  Fields
======== =============== ==== ===========================================================
0x000    DEPTH_CTRL      RW   [2:0] func, [3] write_en, [4] format, [9:8] pattern
0x001    DEPTH_BASE      RW   [23:0] base, in 2 KiB units
0x002    COMMAND         W    [0] flush, [1] invalidate. Reads give 0
0x003    STATUS          R    [0] busy, [1] flush_done, [2] invalidate_done
0x010+n  SAMPLE_PATTERN  RW   n = 4*pattern + pixel. [8j+3:8j] x, [8j+7:8j+4] y of sample j
======== =============== ==== ===========================================================

All fields reset to 0, and unlisted bits read 0 and ignore writes. ``func``
selects the depth test: 0 never, 1 less, 2 equal, 3 less-equal, 4 greater,
5 not-equal, 6 greater-equal, 7 always. The test compares the new depth with
the stored depth as unsigned 32-bit integers, new on the left. ``write_en``
stores the new depth of every passing sample. ``format`` is 0 for D24 unorm and
1 for D32F. ``pattern`` selects the active sample pattern.

Sample offsets are signed 4-bit values in 1/16 pixel. A pattern is uniform
when all four pixels have the same four offsets as pixel 0.

``busy`` is 1 while a state change or command runs. ``flush_done`` and
``invalidate_done`` are set when the command finishes and cleared when the
next command starts, and the flush and invalidate of a DEPTH_BASE or
``format`` change clear and set them in the same way. A COMMAND write with
both bits set flushes and then invalidates. A COMMAND write of 0 runs no
command and leaves both bits as they are.

Depth evaluation
----------------

All sums are taken modulo 2^40 in two's complement. For the quad at (qx, qy)
with plane (z0, dzdx, dzdy):

* zq = z0 + dzdx * 2qx + dzdy * 2qy
* pixel p: zp = zq + (p%2) * dzdx + (p/2) * dzdy
* sample j of pixel p, offsets (ox, oy): z = zp + floor((dzdx*ox + dzdy*oy) / 16)

The value z/2^32 is converted to the stored 32-bit depth:

* D24: 0 if z < 0, 0x00FFFFFF if z >= 2^32, else z[31:8].
* D32F: 0 if z <= 0, 0x3F800000 if z >= 2^32, else the float32 of z/2^32
  rounded toward zero: with n the index of the leading one of z[31:0], exponent
  95 + n and mantissa the 23 bits below the leading one (zero filled).

Both results compare as unsigned integers in the order of their values.

Depth tile in L2
----------------

A tile is 8x8 pixels by 4 samples of 32 bits. Its slot starts at beat address
{(base + tile address)[23:0], 6'b0}, so a slot is 64 beats. Beat 0 is the
header, whose bits [1:0] give the encoding.

=========== ======= =========== ===============================================
Encoding    [1:0]   Data beats  Header fields
=========== ======= =========== ===============================================
raw         0       1 to 32     none
base-delta  1       1 to 16     [63:32] base
plane       2       none        [79:40] z0, [111:80] dzdx, [143:112] dzdy,
                                [175:144] offsets of samples 0 to 3
=========== ======= =========== ===============================================

Unused header bits are written as 0 and not read. Encoding 3 is never written
and is read as raw. In the plane header, sample j's offsets are at
[144+8j+3:144+8j] (x) and [144+8j+7:144+8j+4] (y).

* Raw: beat 1 + 2w + h holds samples 8h to 8h+7 of quad w, sample 8h+k at
  bits [32k+31:32k].
* Base-delta: beat 1 + w holds the 16 samples of quad w, sample k at bits
  [16k+15:16k] as a signed delta from the base. The base is sample 0 of quad 0.
  The encoding is used when every sample lies within -32768 to 32767 of it.
* Plane: every sample is the depth evaluation of the header's plane at the
  header's four offsets, in the current format.

The encoder chooses plane only for a tile that one plane covered and wrote
entirely since the tile was filled, under one uniform pattern, with no write
under a nonuniform pattern since the fill. Otherwise it chooses base-delta when
every delta fits, else raw. An evict is one write burst of beat 0 then the
data beats, in order, and no other request leaves the L2 port between its
beats.

Cache and ordering
------------------

Each slice caches 8 tiles. A tile hit costs nothing. On a miss, issue stops,
every older quad writes back, the victim is chosen (the lowest-numbered free
slot, else the least recently used one), written back if dirty, the tile is
read and decoded, and the quad is issued again. A hit or a fill makes a slot
the most recently used.

Outcomes where requests meet on one address or resource:

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
Plane write and quad on its index together   The quad takes the new plane
Back-to-back quads on one tile and quad      The later quad tests against the earlier one's
                                             result, at full rate
Miss on a tile whose evict is in flight      The evict write reaches the L2 before the read,
                                             so the read returns the evicted data
Quads on different lanes                     Independent, order between lanes is free
Ring write during traffic                    Applied between two quads: every quad accepted
                                             before the change uses the old state, every
                                             later one the new state
Ring write to a register during a core reset Status RESET, no effect
Ring reset during a held core write          Applied completely or not at all. The response is
                                             lost. A read-back shows which
Core reset during a ring access              Status OK if the ring saw the core's acknowledge
                                             before the reset, else RESET. The reset then
                                             returns every register to 0. A write captured
                                             just before the reset can be answered RESET
                                             although a flush or invalidate it started has
                                             already begun, and a command answered OK can be
                                             dropped before it runs
Two slices missing in one cycle              Round-robin at the L2 arbiter, order free
Flush of a slice with several dirty tiles    Written back in any order
============================================ ==================================================

State changes
-------------

A write to DEPTH_CTRL, DEPTH_BASE, COMMAND or SAMPLE_PATTERN is a state change.
``rast_ready`` and ``rast_plane_ready`` fall and the lanes and slices drain. Then,
in this order:

* DEPTH_BASE, or a change of ``format``: flush, then invalidate, under the old
  base and format, so the cached tiles go back to the buffer they came from.
* COMMAND: the command runs.
* The write is applied.
* A change of ``pattern``, or a SAMPLE_PATTERN write to the active pattern:
  every slice reloads its local pattern copy and clears the plane-fit state of
  every cached tile.

A write to STATUS is answered OK and has no effect. Reads are answered
without a drain, once any held write has been applied, so a read during the
pattern load that follows the write shows the new values and ``busy`` = 1.
When a write changes both ``format`` and ``pattern``, the flush runs under the
old pattern.

``rast_ready`` rises only when all of this is done and every slice reports its
pattern copy complete. Quads accepted after the change use the new state.

The drain waits until every accepted quad has issued in its slice, and a slice
issues a quad only while its mask FIFO has room. A ROP lane that holds
``rop_ready`` low can therefore hold a state change, and ``rast_ready`` of
every lane with it, for as long as it does.

Resets
------

A core reset clears every core-domain register but the plane table and drops
the cached tiles without writing them back. ``rast_ready``,
``rast_plane_ready``, ``rop_valid``, ``l2_req_valid`` and ``l2_link_up`` fall
at the first rising edge of ``clk`` after ``rst_n`` falls and stay low while
the reset lasts. After it the block loads the active pattern into every slice
before ``rast_ready`` rises. The ring keeps running and answers an access to a
register with status RESET. The core takes ring accesses again only once the
ring has seen its reset, so an access that reaches the node up to five cycles
of ``ring_clk`` after ``rst_n`` rises, or after ``ring_rst_n`` rises if that is
later (50 ns at 10 ns), can still be answered RESET, with no effect.

A ring reset clears the ring node's state and its side of the handshake. The
core keeps its registers. A request that the core captured is applied, and
its response is lost.

Scan chains
-----------

=============== ===============================================================
Chain           Contents
=============== ===============================================================
0 to 31         Slice s, chain c is chain 4s + c
32 to 37        Top core-domain flops
38              Ring-domain flops
=============== ===============================================================

Every flop but the reset synchronizers' is on a chain. Chains shift on rising
edges with ``scan_en`` = 1 and ``test_mode`` = 1. The ASAP7 scan flop has only an
inverted output, so a chain may invert data. The chain order is in the flow's
scan report.

Slice partition ports
---------------------

``depth_slice`` is hardened once and placed eight times. Its ports are all
core-domain. ``rst_n`` here is the synchronous, pipelined core reset.

=============== ===== ====== ==================================================
Port            Dir   Width  Function
=============== ===== ====== ==================================================
clk             in    1      Core clock
rst_n           in    1      Synchronous reset, active low
scan_en         in    1      Scan shift enable
test_mode       in    1      Test mode
scan_in         in    4      Scan chain inputs
scan_out        out   4      Scan chain outputs
slice_id        in    3      Slice number, tied at the top
quad_link_up    in    1      Distributor lane can count credits
quad_valid      in    1      Quad from the distributor
quad_data       in    140    {dzdy, dzdx, z0, cover, qy, qx}
quad_credit     out   1      One input FIFO entry freed
mask_link_up    out   1      Slice can count mask credits
mask_valid      out   1      Pass mask valid
mask_pass       out   16     Pass mask
mask_credit     in    1      One mask buffer entry freed at the top
cfg_func        in    3      Depth function
cfg_write       in    1      Depth write enable
cfg_format      in    1      0 D24, 1 D32F
cfg_base        in    24     Depth buffer base
pattern_valid   in    1      Pattern word valid
pattern_word    in    3      Word number 0 to 7
pattern_data    in    16     Offsets of samples 2(w%2) and 2(w%2)+1 of pixel w/2
pattern_loaded  out   1      Local pattern copy complete
cmd_flush       in    1      Flush pulse
cmd_invalidate  in    1      Invalidate pulse
idle            out   1      No quad, miss or command in progress
l2_req_valid    out   1      Request to the arbiter, held until granted
l2_req_write    out   1      1: write burst of l2_req_len + 1 beats
l2_req_addr     out   30     First beat address
l2_req_len      out   6      Beats minus one
l2_grant        in    1      Request granted
evict_credit    in    1      One evict half may be sent
evict_valid     out   1      Evict half valid
evict_data      out   128    Evict half. 0 when not valid
fill_valid      in    1      Fill beat valid, a cycle ahead of its fill_data
fill_id         in    3      Destination slice, with fill_valid
fill_data       in    256    Fill beat, in the cycle after its fill_valid
=============== ===== ====== ==================================================

``quad_data`` is {dzdy[31:0], dzdx[31:0], z0[39:0], cover[15:0], qy[9:0], qx[9:0]}.
A pattern word w is {sample 2(w%2)+1, sample 2(w%2)} of pixel w/2, 8 bits each as
in SAMPLE_PATTERN. Word 0 clears ``pattern_loaded`` and the plane-fit state of
every tile, word 7 sets ``pattern_loaded``. The words are sent on consecutive
cycles, and the top reads ``pattern_loaded`` from the second cycle after word 7.

Credits: the slice grants 8 quad credits, one a cycle, once ``quad_link_up`` is
1 and its own reset has ended, and then one for each FIFO entry freed. It raises
``mask_link_up`` at the third rising edge of ``clk`` that samples ``rst_n``
high. The top grants its mask credits only after it sees ``mask_link_up``.

Commands: ``cmd_flush`` and ``cmd_invalidate`` in the same cycle flush and
then invalidate. ``idle`` is registered. The top waits two cycles after a
command pulse, then waits for ``idle`` from every slice.

Settings: the slice copies ``cfg_func``, ``cfg_write`` and ``cfg_format`` into
a register at the end of every cycle in which ``idle`` is 1 or ``rst_n`` is 0,
and its quads use that copy. The top changes them only while every slice is
idle, at least 7 cycles before a quad first uses them (see the specification,
section State changes). ``cfg_base`` is read when a miss or a command starts.

L2: a write burst is granted once, then the slice sends ``2(len+1)`` halves,
one for each ``evict_credit`` pulse that it has received, low half of each beat
first. ``evict_valid`` and ``evict_data`` are driven from the slice's output
register, and ``evict_data`` is 0 in every cycle in which ``evict_valid`` is 0.
A read is granted once, and its beats arrive later on ``fill_*``.

Fill: the top drives ``fill_valid`` and ``fill_id`` of a beat one cycle ahead
of its ``fill_data``. Beats may come in consecutive cycles, so the data of one
beat is on the pins together with the valid and id of the next. The slice
takes a beat when ``fill_valid`` is 1, ``fill_id`` equals ``slice_id`` and its
read has a beat that it has not yet taken. It ignores every other beat, which
includes a beat for it in the cycle right after its read's last beat. The
lead is the same on every slice row (see the specification, section Flow
control), and the block's ``l2_fill_*`` port has no such lead.
