Protocol models
===============

Three Murphi models check the protocols that the depth unit must get right.
``model/murphi/l2_exchange.m`` models the miss, evict and fill exchange between
two slices, ``l2_arbiter`` and the L2 over the credit-based request port.
``model/murphi/rmw_pipeline.m`` models one slice's read-modify-write pipeline
cycle by cycle, from issue in S1 to the bank write in S7, with its tag store,
bypasses, miss sequencer and plane-fit state. These two were written before the
RTL. ``model/murphi/ring_handshake.m`` models the request and acknowledge
handshake between ``ring_node`` and ``config_regs`` edge by edge across core
and ring resets, as the RTL implements it. Each is checked exhaustively by
rumur at the smallest size at which requests collide.

Running the models
------------------

The models need the Debian package ``rumur``. From the top of the repository,
``make model`` runs ``make -C model/murphi``, which generates each verifier in
``build/murphi/``, compiles it with ``cc -O2 -mcx16`` and runs it on two
threads. It prints the progress of each run and the cover counts, and it fails
when a property fails or a run takes longer than 300 seconds. The
verifier's full output, with any counterexample, is in
``build/murphi/NAME.log``.

``make -C model/murphi faults`` builds each broken variant listed below by a
``sed`` edit of a model, checks that the edit changed the model, and runs it on
one thread so that its counterexample is the shortest one. The target passes
only when every variant fails with a counterexample.

L2 exchange model
-----------------

The model holds two slices with two tiles each and one cache slot each, the
arbiter with its round-robin pointer, the block's credit counter, the credit
pulses in flight, an L2 buffer of two requests and the L2's memory of the four
tiles. A tile in L2 is a header beat and, for the raw encoding, one data beat.
A slice can write its cached tile, miss on its other tile, flush its tile and
invalidate a clean tile. A miss evicts the dirty victim (header then data, or
the header alone for a plane tile), reads the header and then, for a raw tile,
the data beat. The encoder's choice between plane and raw is free.

A core reset can come once in mid-traffic, besides the reset at power-up. The
block and the L2 each enter reset in either order and leave it in either
order. The block raises ``l2_link_up`` one step after it leaves reset, and the
L2 grants its two initial credits, one at a time, after it has seen
``l2_link_up`` high and its own reset has ended. A reset clears the block's
slots, sequencers, arbiter and counter, and the L2's buffer and the credit
pulses that it is sending. Fill beats that arrive during the block's reset are
dropped.

Data are reduced to one flag for each copy of a tile (the cached slot, each L2
beat, each write in the buffer) that says whether the copy holds the last
write. A write to a cached tile clears the flag of every other copy.

The model checks these properties:

=========================== ====================================================
Property                    Check
=========================== ====================================================
Data                        Every fill returns a header and data beat that hold
                            the last write. When a slice is idle and the buffer
                            is empty, the L2 holds the last write of every tile
                            that is not dirty in a slot
Order                       Every fill beat reaches a slice that waits for
                            exactly that beat of that tile. The L2 applies
                            requests in arrival order, as the interface
                            document states
Credits                     When both sides are up, the credits in the counter,
                            in flight, in the L2 buffer and not yet granted
                            add up to the buffer size. No request reaches a
                            full buffer and the counter never passes 15
Fairness                    The arbiter never passes over a waiting slice twice
Deadlock                    From every state the exchange can return to rest:
                            both sides up, every slice idle, no burst, the
                            buffer empty and every credit back in the counter
=========================== ====================================================

The model leaves out the evict chain's halves and ``evict_credit`` (the
arbiter takes one whole beat from the slice when it sends it), reads longer
than one beat, the base-delta encoding (the raw encoding stands for it), the
other six slices, slots beyond one a slice, and every timing between steps.

Pipeline model
--------------

The model is one slice. Each rule is one clock cycle, in which the quad at the
FIFO head is issued, misses or is absent, and every pipeline register moves
on. The stages S2 to S7 and the delayed copy behind S7 are registers, with the
bank read port, the read-data register, the registered forward select, the
result register and the delayed copy of it, as the specification's section
Compare and forward describes them. The bank returns the old word when a read
and a write meet at one edge, and the model reports an error when a quad or an
evict would use such a read.

A miss stops issue. The sequencer waits until S2 to S7 are empty, chooses the
victim (the lowest-numbered free slot, else the least recently used), reads
the words of a dirty victim one a cycle, writes the L2 copy, and then either
writes the filled words into the bank one a cycle or issues one internal quad
a word with the header's plane and offsets. The missing quad then issues
again. The plane-fit state follows the specification's section Plane-fit
state, and the encoder chooses the plane encoding when the mask is full, the
nonuniform flag is clear and the current pattern is uniform. While the slice is
empty, the active pattern can be loaded with any offsets, which stands for a
change of the active pattern and for a write to one of its entries.

A quad carries one sample, at pixel 1, and its depth is its plane (0 or 1)
added modulo 2 to the sample's offset, so depths are one bit. The plane
encoding keeps pixel 0's offset, so a tile rebuilt from it is right only under
the pattern that wrote it, and never under a nonuniform pattern. Every quad
writes its depth, as with full coverage, the function ``always`` and writes on.

The model runs at two sizes, because one size with two slots and two quads a
tile does not finish in five minutes. The makefile writes the second size by
changing the model's three constants:

====================== ===== ===== ============ ===============================
Size                   Slots Tiles Quads a tile Collisions it reaches
====================== ===== ===== ============ ===============================
``rmw_pipeline``       2     3     1            Bypass between slots, victim
                                                choice by the LRU order
``rmw_pipeline_quads`` 1     2     2            Bypass between quads of a
                                                tile, a tile written partly
                                                under each pattern, an evict
                                                on every miss
====================== ===== ===== ============ ===============================

To keep the state count down, a hit's slot and quad address are drawn when it
enters S4 and its plane when it reaches S6, because no earlier step depends on
them, and the least recently used order is updated in S4 instead of S1, which
the victim choice after the drain cannot tell apart. Every value that no stage
will read (the read port output of a bypassed read, the delayed copy when no
quad will take it, a victim's words after it is reallocated, the L2 copy of a
dirty tile) is undefined, so that reading it is an error.

The model checks these properties:

=========================== ====================================================
Property                    Check
=========================== ====================================================
Data                        The old depth that a quad uses in S6 equals the
                            last depth written to its word in issue order. Each
                            evict read, each filled word and each rebuilt depth
                            equals the last write. A clean cached tile matches
                            its L2 copy
Order                       Reads and writes take effect in issue order, which
                            the data check tests at every S6. A replayed quad
                            hits, and a tile has at most one slot
Deadlock                    From every state the quad at the FIFO head can
                            issue
=========================== ====================================================

The model leaves out the depth compare and the pass masks, partial coverage,
the mask FIFO and the quad credits (an absent quad at the FIFO head stands for
every issue stall), ``EVAL_LANES`` = 8, the eight cycles of a pattern load,
flush, invalidate and the core reset, the base-delta encoding, and the first
evict pass, whose reads are merged with the second.

Ring handshake model
--------------------

The model holds the handshake registers of ``ring_node`` (``holding``,
``requesting``, ``responding``, ``accepting_before``, ``reset_toggle`` and the
held packet's write bit) and of ``config_regs`` (``acknowledged``, ``armed``,
``reset_seen_level`` and ``hold_valid``), with the two-flop synchronizers
between them: ``acknowledge`` and ``accepting`` into the ring domain, the
request and ``reset_seen`` into the core domain. Each rule is one edge of
``clk`` or ``ring_clk``, at which that side's registers and synchronizer
stages are updated from their values before the edge, as the RTL updates
them. The synchronizers take no reset. The two clocks interleave freely,
except that ``ring_clk`` has at least two ``clk`` edges between its own edges.
A synchronizer stage that samples a changing signal takes the old or the new
value, depending on which edge comes first.

``rst_n`` and ``ring_rst_n`` can each be asserted at any time and any number
of times. The reset synchronizer and the reset pipeline hold ``config_regs`` in
reset for at least five ``clk`` edges, and the ring's reset synchronizer holds
the node in reset for at least two ``ring_clk`` edges, however short the pulse
on the pin. Both sides start in reset with their registers cleared.

A read or a write for the node can arrive at any ``ring_clk`` edge at which the
node holds no packet and is out of reset. A packet that passes the node, or a
BUSY reply, delays the response by a cycle. A captured write is held and takes
effect at a ``clk`` edge chosen freely after its capture, which stands for the
drain, the flush and invalidate pulses and the register update at FINISH. A
read, like a write to STATUS, is captured and not held.

The model checks these properties:

=========================== ====================================================
Property                    Check
=========================== ====================================================
Status OK                   A request answered OK was captured by the core
Status RESET                A write answered RESET leaves no effect: it is not
                            applied after the latest core reset, before the
                            answer or after it
Deadlock                    From every state the handshake can return to rest:
                            both sides out of reset, the core armed, no packet
                            at the node, no write held and the acknowledge low
=========================== ====================================================

The RESET property excuses a write that took effect before the core reset that
led to the answer, because that reset returns every register that the write can
set to 0. The covers show that case and the others at the edge of the rules
(see Decisions and gaps).

The model leaves out the packet fields, the address decode and the ERROR
status, the read data, the states and waits of the state change sequencer
(the free choice of the edge at which a write takes effect stands for them),
scan and test mode, and any upper limit on the number of ``clk`` edges in a
ring cycle, so the ring can be arbitrarily slow.

Results
-------

The runs were made with rumur 2025.02.02 on two threads. The times are for
checking alone and vary with the load on the machine. Compiling adds about ten
seconds to each, and ``make model`` takes about two and a half minutes in all.
The broken variants take about two and a half minutes on one thread.

====================== ========== ============ ======= ======
Model                  States     Rules fired  Time    Result
====================== ========== ============ ======= ======
``l2_exchange``        1,597,725  5,877,216    27 s    pass
``rmw_pipeline``       2,330,520  13,535,832   70 s    pass
``rmw_pipeline_quads`` 712,680    4,159,856    18 s    pass
``ring_handshake``     34,224     96,795       1 s     pass
====================== ========== ============ ======= ======

Every cover was reached. In the L2 model a read waits in the L2 buffer behind a
write of its own tile, both slices request together, the L2 waits for
``l2_link_up``, and the block is up before the L2 leaves reset. In the pipeline
model the forward and both bypasses are taken, a plane tile is rebuilt under
another pattern than the one that wrote it, and a replayed quad follows an
internal quad on its word. In the ring handshake model a write is held at the
node while the core is in reset, a write is answered RESET, a request that
the core captured is answered RESET, a write that took effect just before a
core reset is answered RESET, a write is answered OK after a core reset
dropped it from the holding register, and a ring reset drops a request that
the core captured.

Broken variants
---------------

Each variant below fails with the counterexample shown. Each counterexample is
a case for the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Variant
     - Counterexample
     - Test case
   * - ``credit_before_link_up``: the L2 grants without waiting for ``l2_link_up``
     - The L2 leaves reset first and grants a credit while the block is still in reset, so the credit is lost and the counts no longer add up (90 states).
     - The L2 model leaves reset before the block. No credit may arrive before ``l2_link_up`` rises, and the block must send as many requests as the L2 model has buffer entries.
   * - ``grant_during_burst``: the arbiter grants while an evict burst is under way
     - A slice evicts its dirty tile and raises its fill read at once. The read passes the evict beats, the fill overwrites the slot, and the evict then sends the new tile's data (10,664 states).
     - One slice evicts a dirty raw tile and reads the missing one while the other slice requests. Every evict beat must reach the L2 port before any later request, and a refill of the evicted tile must return the evicted data.
   * - ``resets_apart``: the two sides need not be in reset together
     - The L2 enters and leaves a reset before the block's reset has reached ``l2_link_up``, sees the old high level and grants. The block's reset then drops the credit (573 states).
     - A core reset of one cycle, with the L2 model's reset following ``rst_n`` directly. The block must end with exactly the L2 model's credit count.
   * - ``no_distance_1_forward``
     - Of two back-to-back quads on one word, the second uses the stale read data (900 states).
     - Back-to-back quads on one word with different planes, checked by mask and final depth.
   * - ``no_distance_2_bypass``
     - A quad two cycles behind a write reads the bank before the write lands (4,668 states).
     - Quads on one word two cycles apart, also with a quad on another word between them.
   * - ``no_distance_3_bypass``
     - A quad three cycles behind a write relies on a read that meets the write at one edge (984 states).
     - Quads on one word three cycles apart, with and without bubbles between them.
   * - ``bypass_ignores_slot``: the compare leaves out the slot
     - Two tiles in different slots have the same quad address, and a quad takes the other tile's result (7,512 states).
     - Quads on the same quad address of two cached tiles at distances one to three.
   * - ``drain_ignores_s7``
     - A miss evicts the tile that the quad in S7 is writing, and the first evict read meets that write (2,604 states).
     - A miss right behind a write to the victim tile. The evict beats must carry the written depth.
   * - ``pattern_keeps_plane_fit``: a pattern load leaves the plane-fit state alone
     - A tile written entirely by one plane under uniform pattern 0 is evicted after a switch to uniform pattern 1 and rebuilt at pattern 1's offsets (692,193 states).
     - The bench run of the design review, finding DR-1: switch between two uniform patterns with dirty plane-fit tiles cached, evict, refill and check later masks.
   * - ``rebuild_tracks_plane_fit``: the internal quads of a rebuild record the plane-fit state
     - A plane tile encoded under uniform pattern 0 is refilled under uniform pattern 1. Its internal quads fill the mask, one quad is written again with the same plane, and the evict chooses plane with pattern 1's offsets (905,979 states).
     - Evict a plane tile under uniform pattern 0, switch to uniform pattern 1, refill it, write one quad with the same plane, evict, refill and check every sample.
   * - ``arm_on_request_low``: after its reset the core arms once it sees the request low, the rule before the ``reset_seen`` handshake
     - A write reaches the node while the core is in reset. The ring starts its request on two armed samples taken before the reset. The core leaves reset while the request is still low in its synchronizer, arms, then captures and applies the write, and the ring, which now sees the core disarmed, answers RESET (8,479 states).
     - The bench's reset write sweep (``then=reset_write``), which fails on the RTL with this rule.
   * - ``request_on_one_sample``: the ring starts a request on one armed sample
     - The core arms after a first reset and a second reset starts. The ring's last toggle of ``reset_seen``, made while it still saw the first reset, reaches the core after the second one and arms it. The ring starts a write's request on one armed sample taken before the second reset, the core captures and applies the write, and the ring then sees the second reset and answers RESET (8,052 states).
     - Two core resets a few ring cycles apart, the second starting as the core arms after the first, with a write reaching the node during the second. A write answered RESET must read back 0. The bench's reset write sweep (``then=reset_write``) runs it with pairs of 8-cycle resets, and fails on the RTL with this rule.
   * - ``short_core_reset``: ``config_regs`` is in reset for two ``clk`` edges
     - A toggle of ``reset_seen`` that is still in the core's synchronizer at the last reset edge arrives after the reset and arms the core, although the ring has not seen that reset. A write is then captured, applied and answered RESET as above (7,091 states).
     - None in the bench, because the reset pipeline gives ``config_regs`` at least five reset edges. Three are enough, so a change that shortens that pipeline must keep at least three.

Decisions and gaps
------------------

The documents left the following open. Each model takes the choice below, and
the specification and the interface document should state it.

* The arbiter grants no other request while a granted write burst still has
  halves to come. A slice may raise its fill read as soon as its evict is
  granted, so without this rule the fill can overtake the evict
  (``grant_during_burst``).
* The link-up rule of the interface document, section L2 fill and evict port,
  keeps credits only if the block and the L2 are in reset together for at
  least one cycle. An L2 that left reset while ``l2_link_up`` was still high
  from before would grant credits that the block then drops
  (``resets_apart``). ``l2_link_up`` falls at the first rising edge of ``clk``
  after ``rst_n`` falls, and the interface sets a minimum length of ``rst_n``
  so that the L2, which shares it, is in reset while ``l2_link_up`` is low.
  The model assumes that both sides are in reset together.
* With the resets overlapping, no fill beat can reach a slice that has no read
  outstanding, so the interface's rule that such a beat is ignored is never
  needed. Each slice has at most one read outstanding, so the block does not
  rely on reads of different slices returning in request order.
* The internal quads of a plane rebuild leave the plane-fit state and the
  dirty bit alone. The specification's rule that a quad which writes records
  its plane would otherwise apply to them (``rebuild_tracks_plane_fit``). A
  rebuilt tile that is later written partly is therefore evicted as
  base-delta or raw.
* A pattern load returns the plane-fit state of every slot to empty, including
  a slot that another plane's write had blocked "for good until the next
  fill". Keeping the block through a load is also correct, and the two-quad
  size passes with it.
* The nonuniform flag is redundant. The encoder also requires the current
  pattern to be uniform, and every pattern load clears the plane and the mask,
  so a tile written under a nonuniform pattern can never have a full mask
  under a uniform one. The two-quad size passes without the flag.
* The distances of the forward and the bypasses count cycles, not quads. The
  compares use the valid bits of S6, S7 and the position behind S7, so a
  bubble counts as a position.
* The drain is complete when S2 to S7 are empty. The sequencer may present the
  first evict read in that cycle, so the quad in S7 must count as not yet
  written back (``drain_ignores_s7``).
* Internal quads take part in the forward and the bypasses like other quads,
  so a replayed quad right behind the rebuild of its word reads the rebuilt
  depth.
* The OK property of the ring handshake model holds only if ``clk`` has at
  least two edges in a ring cycle (at 1.1 GHz and 100 MHz it has eleven).
  With one, an acknowledge left over from a request that a ring reset cut off
  answers the next request OK, although the core never captured it.
* A request that the core captured just before a core reset is answered RESET
  when no ``ring_clk`` edge samples the acknowledge before the reset clears
  it. The reset drops the held write, so the write has no effect, but the
  interface document, section Cache and ordering, gives OK for an access that
  the core captured before the reset. The exact rule is OK when the ring saw
  the acknowledge before the reset.
* A write can even take effect and still be answered RESET. In the RTL the
  core captures a request at the third ``clk`` edge after it rises at the
  earliest, and a write that needs no flush or invalidate reaches FINISH seven
  edges later, so the capture, the update at FINISH and the first edge of a
  core reset fit in one ring cycle of eleven ``clk`` edges. The reset then
  returns the register to 0, so a read-back cannot tell, but for a cycle or
  two the new state applied. A COMMAND or DEPTH_BASE write can also have sent
  its flush or invalidate pulse. The status table's "no register changed"
  holds only for the state after the reset.
* A write answered OK can still be dropped by a core reset that comes before
  FINISH. The interface allows it, because the reset returns every register
  to 0, but a COMMAND flush answered OK may then never run, and the reset
  drops the dirty tiles without writing them back. OK means that the core
  captured the write, not that it completed.
