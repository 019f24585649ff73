Depth unit specification
========================

The depth unit is the depth test stage of the render back end. It takes up to
eight 2x2 quads a cycle from the raster, evaluates the depth of every covered
sample from the quad's plane equation at the programmed sample locations,
tests it against a cached depth tile, writes the survivors back and returns a
pass mask for each quad to the color ROP. A block is eight ``depth_slice``
partitions and the shared top logic of ``depth_unit``. The core clock is
1.1 GHz (909 ps), and the hit rate of 8 quads of 16 samples gives 128 samples
a cycle, or 140.8 Gsamples/s.

Ports, registers and the exact outcomes at the interfaces are in the interface
document. This document gives the structure behind them.

Top units
---------

================== ============================================================
Unit               Function
================== ============================================================
quad_distributor   Eight lane input registers, the plane table (4 x 104 bits
                   in flops), the plane attach mux, the quad credit counters
                   that drive ``rast_ready``, the repeater stage of lanes 5
                   to 7, and the quad sequence numbers
sample_table       Master pattern table, 4 patterns x 16 samples x 8 bits.
                   Loads the active pattern into every slice over one 16-bit
                   bus in 8 cycles
config_regs        DEPTH_CTRL, DEPTH_BASE, COMMAND, STATUS, the core side of
                   the ring handshake, and the state-change sequencer
ring_node          Ring packet decode and forward on ``ring_clk``, and the ring
                   side of the handshake
mask_merge         Eight mask lanes with a buffer each, output registers at
                   the notch edges, mask credits to the slices
l2_arbiter         Request registers, a round-robin arbiter of the slices'
                   requests onto the L2 port with its choice registered a
                   cycle before the send, the 128-bit evict chain with a
                   register stage beside rows 0 and 1 and one beside rows 2
                   to 4, packed into 256-bit beats in the next cycle, the
                   256-bit fill broadcast with its beat a cycle behind its
                   valid and id and one more register stage for rows 0 and
                   1, the L2 credit counter
================== ============================================================

Wrappers keep every technology cell behind a module: ``clock_gate`` (an
integrated clock gate with test enable), ``sync_cell`` (two-flop synchronizer),
``reset_sync`` (asynchronous assert, synchronized release) and ``bank_ram``
(one ``fakeregfile_128x64``).

Slice units
-----------

==================== ==========================================================
Unit                 Function
==================== ==========================================================
slice_input          Input register, 8-entry quad FIFO, quad credit return
tile_tags            8-entry fully associative tag store in flops: tile
                     address, valid, dirty, nonuniform flag, plane-fit state,
                     LRU order
quad_base            Quad origin depth and the four pixel bases, two pipelined
                     32 x 11 multipliers
sample_lane          One per evaluated sample (``EVAL_LANES``): offset terms,
                     40-bit sum, D24 and D32F conversion
depth_bank           One SRAM bank with the compare, select, forward and read
                     bypass of its two samples (8 per slice)
miss_sequencer       Drain, victim choice, evict, fill, replay, flush and
                     invalidate
evict_encoder        Encoding choice, beat packing, and the output register
                     that drives the evict chain
fill_decoder         Raw and base-delta words into the banks, plane headers
                     into internal quads
mask_output          Mask FIFO and mask credits
==================== ==========================================================

Bank b holds samples 2b and 2b+1 of every quad, at address {slot[2:0],
quad[3:0]}, with sample 2b in bits [31:0]. A tile is 16 words in each of the
8 banks, and the 8 slots fill the 128 words.

Pipeline
--------

Cycle n is the nth clock period after the edge that accepted the quad.

===== ====== ==================================================================
Cycle Stage  Work
===== ====== ==================================================================
0     port   Quad accepted on ``rast_*``
1     T1     West-edge input register, plane attach, 140-bit bus to the slice
(2)   R      Lanes 5 to 7 only: repeater register, bus to the slice. Every
             later stage of these lanes is one cycle later
2     S0     Slice input register, FIFO write
3     S1     Issue from the FIFO head: tag lookup, hit or miss, pattern offsets
4-5   S2-S3  Quad origin and pixel bases. S3 also selects and Booth-recodes
             each lane's offsets and registers each bank's read address
6     S4     Sample offset terms and their sum, SRAM read address applied
7     S5     D24 or D32F conversion, SRAM read, read data and bypass
             registered, with each bank's forward select and test bits
8     S6     Compare, select, forward. Result and pass bits registered
9     S7     SRAM write from the result registers. The S6 pass register
             drives the slice's mask pins
10    M1     ``mask_merge`` output register drives ``rop_*``
===== ====== ==================================================================

The hit latency is therefore 10 cycles on lanes 0 to 4 and 11 cycles on
lanes 5 to 7, against the limit of 12. Lanes 5 to 7 feed the east column
(slices E0 to E2), about 540 um of quad bus from the west strip, so they use
the spare cycle for the repeater stage. One cycle is kept as margin. When the
mask FIFO is not empty, the mask leaves from the FIFO in order and the latency
grows by the time spent there.

Compare and forward
~~~~~~~~~~~~~~~~~~~

The compare-and-forward loop is cycle S6. The old value of a sample is the
registered read data, or the result register when the previous quad had the
same slot and quad address (distance 1). The forward select is computed in S5
from the two addresses and registered, so only a 2:1 mux sits ahead of the
32-bit compare. A write reaches the array at the edge that ends S7, so the
quads two and three behind it read stale data. Those distances are resolved
into the read-data register from the result register (distance 2) and from one
delayed copy of it (distance 3), youngest first. A read and a write to the
same word at the same edge return the old data, and the design never relies on
either value.

Misses
~~~~~~

A miss stops issue with the quad at the FIFO head. The sequencer waits until
every older quad has written back, then:

1. chooses the victim (the lowest-numbered free slot, else the least recently
   used),
2. if the victim is dirty, evicts it: a first read pass over its 16 words
   checks the deltas, and a second pass streams the chosen encoding,
3. reads the header beat of the missing tile, then its data beats,
4. writes raw and base-delta words straight into the banks, or rebuilds a
   plane tile by issuing 16 internal quads through the lanes with the header's
   plane and offsets, full coverage, the function ``always`` and writes on,
5. issues the quad again.

Internal quads produce no mask. The decoder never uses the local pattern copy
for a plane tile. Flush runs step 2 for every dirty tile and marks it clean.
Invalidate clears every valid bit.

Plane-fit state
~~~~~~~~~~~~~~~

Each tile slot keeps the plane that wrote it (104 bits), a 16-bit mask of quads
that this plane wrote entirely in one access, a broken flag and a nonuniform
flag. A fill clears all four. A quad that writes at least one sample records
its plane if none is recorded. A quad with another plane that writes any
sample sets the broken flag, which stays set until the next fill. A quad that
writes all 16 samples with the recorded plane sets its bit in the mask unless
the flag is set. A write under a nonuniform pattern sets the nonuniform flag.
Loading a pattern copy (word 0) clears the recorded plane and the mask of every
slot, but not the broken flag. The encoder chooses plane when the mask is full,
the nonuniform flag is clear and the current pattern is uniform, and writes the
current pattern's four offsets of pixel 0 into the header.

The internal quads of a plane rebuild belong to the fill. They leave the
plane-fit state and the dirty bit alone, because a tile rebuilt under one
pattern and refilled under another would otherwise count as fitted with
offsets that it was never written at. The nonuniform flag is implied by the
other rules, since every pattern load clears the mask, and is kept as a
second guard.

Forward and bypass distances count cycles, not quads, so a bubble between two
quads counts. Internal quads take part in the forward and the bypasses. A drain
is complete only when S2 to S7 are empty, the quad in S7 included, because the
first evict read may start in the next cycle.

Flow control
------------

Every valid/ready port is driven from a flop. Between the top and the slices,
quads and masks use credits, so no pipeline stage stalls in the middle.

The quad credit loop is 5 cycles: the counter in ``quad_distributor`` spends a
credit when it accepts a quad (cycle 0), the quad reaches the FIFO in cycle 2
and can issue in cycle 3, the freed entry's credit is registered in cycle 3 and
reaches the distributor's counter at the end of cycle 4, where it can open
``rast_ready`` for the next edge. One repeater stage in each direction adds 2
cycles, so the FIFO has 8 entries and the lane keeps full rate with both
stages. Lanes 5 to 7 have both stages, on the quad bus and on the credit
return, and a loop of 7 cycles. The same count sizes the mask loop:
``mask_merge`` keeps 8 entries a lane, and the slice's mask FIFO has 8
entries. A slice issues a quad only when the quads in flight after S1 plus the
masks in its FIFO are fewer than 8.

The lane input register captures ``rast_quad`` and ``rast_valid & rast_ready``
with no logic ahead of it, so the counter learns of an accept one cycle late.
A ready lane therefore keeps one credit back for the quad that may be accepted
at the coming edge. While the raster keeps a lane busy this costs no rate.

``l2_req_credit`` is registered at the port before the L2 credit counter, so a
returned credit can be spent one cycle after its pulse at the earliest. The L2
credit loop is one cycle longer than its wires, which the L2's request buffer
absorbs.

The arbiter registers its round-robin choice with the chosen request's
address and length, and sends from that register in the next cycle, so that
the port registers and their clock gates load from flops beside the port. A
read's credit is taken when the choice is made. A slice's request therefore
leaves on ``l2_req_valid`` three cycles after the slice raises it, and the
grant reaches the slice one cycle before that. An evict half leaves the slice
from an output register of its own, passes one chain stage and is packed into
its beat in the next cycle.

A fill beat's valid and id reach the slices of rows 2 to 4 one cycle after the
port, from the port registers, and its data one cycle later, from a second
register of the beat. Rows 0 and 1 get all three a cycle later again, from
registers beside those rows, so every slice sees the id one cycle ahead of the
data. The slice compares the id with its own in the cycle that the id arrives
and registers the result (``beat_take``), and that register alone opens the
clock gate of the beat register in the next cycle. The copies of that gate
clock their registers directly and lead them by about 114 ps, which leaves
too little of the port's share of the cycle for the compare and the enable's
fanout to the copies. Each L2 read takes one cycle more than with the id and
data together, so a miss that reads a header and then data beats takes two
more. The hit latency is unchanged.

The grant reaches a slice one cycle before its read request leaves the port,
and the slice opens the read at the grant. A beat sent up to one cycle before
the request (two for rows 0 and 1) would find the read open, so the arbiter
clears the valid of a beat whose id names the slice whose read is registered
for sending, at the port register and again at the register of rows 0 and 1.
Every slice therefore ignores a beat that reaches the port before its
request leaves. The clear adds a 3-bit compare to the path from
``l2_fill_id`` into the port's valid register and nothing to the beat's data
path, and it changes no latency.

The sequencer counts a read's beats down at ``beat_take``, and the decoder may
take a beat only while the count is above the beats taken and not yet
counted. A beat for the same slice in the cycle right after its read's last
beat is therefore ignored (Depth unit interface, section Slice partition
ports).

Every credit counter is zero after a reset. The sender of data raises a
registered link-up signal once its own reset has ended, and the receiver
grants its initial credits, one a cycle, only after it sees that
signal and its own reset has ended. The same rule holds on the L2 port, where
``l2_link_up`` is the block's signal. The Depth unit interface gives the edges
at which ``mask_link_up`` and ``l2_link_up`` rise (sections Slice partition
ports and L2 fill and evict port).

State changes
-------------

``config_regs`` runs every state change. It holds the captured ring write,
drops ``rast_ready`` and ``rast_plane_ready``, and waits until every lane input
register is empty, every slice reports ``idle`` with its quad credits all
returned, and the L2 arbiter is empty. It then runs flush and invalidate for a
base or format change, still under the old values, runs a command, applies the
write, and runs the pattern load for a change of the active pattern or a write
to one of its table entries. ``rast_ready`` rises again when every slice
reports ``pattern_loaded`` and every command has finished.

The accept enable passes a register beside each lane and the plane port, so
``rast_ready`` and ``rast_plane_ready`` fall and rise at the same edge. The
settings, command pulses and pattern words pass one register stage beside the
slice rows (one for rows 0 to 2, one for rows 3 and 4). The sequencer's waits
count one cycle for each of these stages.

Each slice registers the depth function, write enable and format beside its
pins in every cycle in which it is idle, because they reach the compare of
every bank and the S5 register of every lane. The base goes straight to the
sequencer's own copy, which is taken when a miss or a command starts. The
register costs no cycle, because every setting is in place long before a quad
can use it. The table counts edges of ``clk`` from the edge R at which
``rast_ready`` rises after a state change, with the first quad accepted at
R+1 on lanes 0 to 4. Lanes 5 to 7 use every setting one cycle later.

========== =========== ============== =========================================
Setting    Slice pins  Slice copy     First use
========== =========== ============== =========================================
func       R-1         R              R+8, test bits registered with the read
                                      data at the end of S5
write_en   R-1         R              R+8, with the test bits
format     R-1         R              R+7, S5 register of each lane at the end
                                      of S4
base       R-1         not registered R+4, the sequencer's copy at a miss, at
                                      the end of S1
========== =========== ============== =========================================

Every setting is therefore in place at least 7 cycles before its first use.
When a pattern load follows the write, R comes later and the margin grows.

Resets
------

Both resets are asserted asynchronously and released through ``reset_sync``.
Inside the core domain the reset is synchronous. It is pipelined to the slices
through two register stages in the top and a third in each slice beside its
``rst_n`` pin, so every core flop can be a scan flop. The third stage keeps the
reset's fanout tree off the port's budget, since every gated group's enable
takes the reset. The top's own reset follows a copy of that third stage, so
both levels leave reset in the same cycle. The local
reset forces the enable of every ``clock_gate`` whose group holds reset state,
or that state would keep its old value through the reset.

The ring domain has its own ``reset_sync``. The ring's copy of the core reset
passes through a two-flop synchronizer on assertion as well as release before
ring logic reads it, and the ring waits for the acknowledge to fall before it
starts a request.

Ring handshake
~~~~~~~~~~~~~~

The ring and the core meet through a four-phase request and acknowledge, each
seen through a two-flop synchronizer. The ring holds address, data and write
in flops that its reset does not clear. It loads them when it takes a request,
which is always while its request line is low, and raises the request only
after it has seen the acknowledge low. The core captures a request into a
holding register when it sees the request high, is armed and has applied the
previous one. For a read it captures the read data into a response register
at the same edge. It then raises the acknowledge, and drops it when it sees
the request low. The response register is read by the ring only while the
synchronized acknowledge is high.

A core reset disarms the core, and it arms again only once the ring has shown
that it has seen the reset. Two more levels cross for this, each through a
two-flop synchronizer: ``accepting`` from the core (armed) and ``reset_seen``
from the ring.

* While the ring sees ``accepting`` low and has no request up, it inverts
  ``reset_seen`` in every ring cycle.
* The core keeps the synchronized ``reset_seen`` of its last reset cycle, and
  arms at the first change from it, with the request seen low.
* The ring answers RESET when it sees ``accepting`` low, before it raises the
  request or while the request is up without an acknowledge. It raises a
  request only after it has seen ``accepting`` high at two ring edges in a row.

The ring inverts ``reset_seen`` only while no request is up, and it cannot
raise the next request within two ring edges of that. A request raised after
the core arms was therefore decided on a sample of ``accepting`` taken after
the core's reset began, and a request that the ring answers RESET cannot be
captured after that reset, because the core stays disarmed until a change of
``reset_seen`` that follows the request's fall. Neither rule depends on the
ratio of the two clocks. They need a core reset of at least three cycles
(the synchronizer's two and one), and the reset pipeline gives at least five.
A request answered RESET was never captured, or was captured before the core
reset that cleared its effect, and every request that the core captures after
a reset is answered OK.

Clocks, test and crossings
--------------------------

``clk`` enters on the south edge at the foot of the spine and is the only clock
of the slices. ``ring_clk`` clocks only ``ring_node``. The only crossings are the
ring handshake (request, acknowledge, ``accepting``, ``reset_seen``, and the
held address, data and response words qualified by them) and the two resets.

Inside a slice, each clock gate drives the registers of one column between the
SRAM banks, so that no clock wire has to cross a bank, and the tree balances
the registers of all gates to their common mean arrival. A gate whose enable
comes from an input port within the cycle is split into ICGx4 copies of at
most 16 registers each, which clock their registers without a tree below
them, so that the gate sits low on the tree and its enable keeps most of the
port's share of the cycle. A gate whose registers spread over more than
175 um (width plus height) is split the same way, because the tree below it
would reach across the slice and its registers would arrive far apart: this
is the fill beat gate, whose 256 registers span the slice's width. Each bank's clock pins
hang on a branch of their own that reaches the same mean. The banks therefore
take no intended skew: their read data has ample hold margin, the fill data
into them has little setup margin to give, and the 50 ps hold at their inputs
is met by hold buffers.

Every register group is clock-gated through ``clock_gate``, whose test enable
is ``scan_en``. All flops but the reset synchronizers are scan flops. In ``func``
mode ``scan_en`` and ``test_mode`` are 0 by case analysis. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 10 ns.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top distributes ``clk`` through a placed trunk of equal buffers, not
through one generated tree. The trunk starts at the ``clk`` pin at the foot of
the spine and ends at one node for each slice row. Each row node drives a
buffer beside the clock pin of each slice in its row and short chains to the
taps of the top's register groups in that row. The tree builder grows only the
trees below these taps, whose sinks are the clock gates and the few ungated
flops, and each clock gate drives its own registers without a tree. The skew
across the hierarchy, every register and SRAM clock pin of the top and of the
eight slices together, must stay within 100 ps at the slow, typical and fast
corners, and you judge it at the clock tree stage, before routing.

Every path from the trunk's common point to a row node holds the same number of
the same buffer, each driving the same length of wire and the same load, so
the delays of the eight slice pins agree at every corner and not only at the
one that the tree was built for. The common point lies at the height of the
middle slice row. From there the trunk climbs the spine in steps of half the
row pitch, and the feeder of row j turns down at the j-th step, so that its
climb and its descent add up to the same length for every row. A buffer that
drives only one branch would be faster than its neighbours, so each such
buffer drives a second branch that ends in a load (one buffer input), and the
two rows with one slice have a load in place of the missing slice's buffer.
The floorplan document gives the positions, the lengths and the delay of every
stage.

The top's registers are hung at the slices' own insertion. A slice's registers
arrive after its pin by its mean insertion, which you measure on the routed
slice with ``scripts/slice_insertion.tcl`` and set as ``SLICE_INSERTION`` in
``flow/top/config.mk``. Measure it again whenever the slice changes, because
the top aims at this figure:

============ ============== ================ ==================
Corner       Mean insertion Flops            SRAM clock pins
============ ============== ================ ==================
Slow (SS)    408.4 ps       378.8 to 467.3   380.7 to 404.2 ps
Typical (TT) 319.7 ps       295.1 to 372.0   296.5 to 314.5 ps
Fast (FF)    267.9 ps       244.9 to 317.8   246.9 to 261.6 ps
============ ============== ================ ==================

The figures are for the routed slice of runs record 029 (variant ``s17``)
with its extracted wires; the SRAM column gives both ``rclk`` and ``wclk``.
The routed slice of runs record 028 (``s8``), whose fill beat gate was not
split, read 430.0 ps at SS with its flops from 389.6 to 532.0 ps; that of
runs record 027 (``s6``) 404.0 ps, its flops 348.5 to 447.5 ps; and that of
runs record 024 357.7 ps, its flops 283.9 to 543.1 ps and its SRAM clock
pins 153.7 to 268.6 ps. After the tree,
the flow delays each tap, and then each clock gate and ungated flop below it,
in stages of the trunk's buffer placed beside its clock pin, until the mean
arrival of the registers behind it meets the slice pins' arrival plus
``SLICE_INSERTION`` at the slow corner, timed without derates as the slice's
figure is. A stage is about 20 ps at the slow corner, so each group lands
within 10 ps of the target. The stages and the chains to the taps step at most
60 um, so their delay scales from the slow to the fast corner by about 0.64,
as the slices' insertion does (0.63), and the groups stay aligned at the other
corners. A tap whose earliest group arrives after the target stops the flow,
because only a shorter chain can cure it.

The skew budget at each corner is shared out as follows:

=================================================== ==================
Part                                                Budget
=================================================== ==================
Slice pins against each other                       5 ps
Mean of each top register group against the target  plus or minus 10 ps
Top registers within one group                      20 ps
Slice flops and SRAM clock pins within one slice    50 ps
=================================================== ==================

The parts overlap rather than add: the top's registers fall within 20 ps of
the target and a slice's within its own 50 ps window around the same mean, so
the whole spread stays under 100 ps with room for a slice window that is not
centred on its mean. The slice's own spread is the part that is not met today:
259 ps for the flops alone and 389 ps with the SRAM clock pins at the slow
corner, so the target across the hierarchy cannot be met until the slice's
tree is balanced to its 50 ps. The top's port registers must stay within 5% of
the period (45.45 ps) of their mean at every corner, which the same alignment
gives.

At the clock tree stage, on the placement of variant ``pdnm6w`` with the
routed slice's extracted wires and the top's wires estimated from placement
(trials ``clk6`` and ``clk7``, which share one clock network), the
distribution measures:

============================================ ============ ============ ============
Figure                                       SS           TT           FF
============================================ ============ ============ ============
Skew across the hierarchy                    383.6 ps     296.2 ps     248.6 ps
Of it, inside one slice, at most             381.8 ps     294.5 ps     247.0 ps
Slices' mean arrivals against the top's      -0.3 to +1.5 +2.4 to +4.1 +4.0 to +5.7
Top's registers                              674.7 to     523.2 to     432.9 to
                                             706.6 ps     556.8 ps     472.6 ps
Top's port registers around their mean       -21.2 to     -18.8 to     -22.4 to
                                             +16.7 ps     +13.9 ps     +12.8 ps
Clock slew at the top's registers, worst     73.9 ps      52.1 ps      42.1 ps
============================================ ============ ============ ============

The top's part therefore holds its budget at every corner, and the figure
across the hierarchy is the slices' own spread. ``scripts/hierarchy_skew.tcl``
gives these figures from the flat design at each corner.

Insertion is kept short because the on-chip variation of 5% acts on the part
of two clock paths that they do not share. The trunk takes about 370 ps at the
slow corner from the pin to the slice pins, against 570 to 600 ps before (runs
record 024). The unshared part and the cost of the derates by class of path:

================================= ============== ============ ===========
Paths between                     Unshared,      Setup at SS  Hold at FF
                                  each side (SS)
================================= ============== ============ ===========
A top and a slice register of the 464 ps         46 ps        30 ps
same row
Registers of different rows, or   640 ps         64 ps        41 ps
the top's registers and a far row
================================= ============== ============ ===========

The same-row figure is the row node and the slice buffer (60 ps) and the
slice's 404 ps on one side (the routed slice of runs record 027; 358 ps in
runs record 024 gave 418 ps and 594 ps), matched by the tap chain, stages and gate on the
other; paths between rows add up to four fold stages (176 ps) on each side.
The cost is 5% late on the launch and 5% early on the capture, on top of the
setup uncertainty of 27 ps and the hold uncertainty of 8 ps. The slice's
insertion is the largest part.

Every clock gate with more than 16 clock sinks, or whose sinks spread over
more than 30 um (width plus height of their box), is split before the tree
into copies placed at the centres of groups of its sinks, and every gate is an
``ICGx4_ASAP7_75t_R`` that drives its group directly. A gate's
clock therefore arrives ahead of its registers only by the gate's own delay,
38 ps at the median and at most 70 ps at the slow corner, and that time comes
off the path to its enable. An enable that is computed in the cycle before the
gate opens, from registers of the same clock, has about 800 ps at the slow
corner, and one
that comes from an input port has that less the port's budget. An enable
whose logic does not fit must come from a registered, coarser condition, with
the exact condition kept as a hold mux ahead of the registers. On the netlist
of the RTL freeze (the placement of variant ``pdnm6w``, trial ``clk7``) these
enables miss at the slow corner after the tree and its repair:

================================== ========================== ========= ==================================
Clock gates (copies)               Enable from                Worst     Gate on instead
================================== ========================== ========= ==================================
``arbiter`` data (29), address (2) choice over ``requests[]`` -227.1 ps the registered choice (now in RTL)
``masks`` entry (51), output (6)   ``rop_ready[]``            -115.1 ps lane buffer not empty
``distributor`` plane entries (32) ``rast_plane_index``       -80.3 ps  ``rast_plane_ready``
``arbiter`` chain halves (8)       ``slice_*/evict_valid``    -63.6 ps  a registered flag (now in RTL)
``arbiter`` fill data (13)         ``l2_fill_valid``          -17.3 ps  a fill outstanding
``arbiter`` low half (2)           ``chain[].valid``          -2.0 ps
================================== ========================== ========= ==================================

The gates of a group stand beside their registers, so an enable that reaches
all the copies of a gate crosses the group's whole spread, up to 300 um for the
mask lanes from the ``rop_*`` pins at the notch. A plane gate cannot take its
enable a cycle earlier, because a quad accepted with a plane write to its
index takes the new plane in the same cycle.

``ring_clk`` keeps a tree of its own from its pin, built by the tree builder,
since only ``ring_node`` uses it.

Sizing
------

The lanes are designed lean so that the planned 16 fit. Trial synthesis counts
the slice with ``EVAL_LANES`` = 16 and 8. Sixteen lanes are kept while that
slice stays within the 52,000-cell bar and closes timing, because 8 lanes halve
the rate and miss both throughput goals. The counts are in the runs record.

The planned size is about 67,000 placed cells a slice and about 26,000 for the
top, both before the clock tree, or about 560,000 for the block. The first
estimates were 26,000 and 15,000. They were corrected after the trial
synthesis, because the count comes from the function. At 16 lanes the slice
synthesized to 73,263 cells (runs record 001), and the sample lanes hold
37,856 of them, each with four Booth-selected
44-bit offset terms, a carry-save tree, a 44-bit adder and both format
conversions.

The sign-off's size check counts synthesized logic cells, buffers and ties
aside, against 1.5 times the bar of the specification's limits (52,000 a
slice, 30,000 for the top), and both levels pass it. Clock tree cells, repair
buffers and port buffers are not part of the plan. ``make cell-classes``
counts them apart from the logic on a database.

.. list-table:: Cells by class on the routed databases (runs record 024, ``make cell-classes``)
   :header-rows: 1

   * - Class
     - Slice
     - Top
   * - Logic
     - 62,510
     - 20,750
   * - Clock tree
     - 1,679
     - 1,362
   * - Hold repair buffers
     - 12,060
     - 10,044
   * - Setup repair buffers
     - 1,920
     - 4,963
   * - Port buffers
     - 3,887
     - 1,047
   * - Placed, without taps and fill
     - 82,056
     - 38,166

The sign-off's size check read 62,778 logic cells for the slice against
78,000 and 17,861 for the top against 45,000. The top's repair buffers follow
from its clock skew across the hierarchy, and must fall once the clock
distribution is balanced.
