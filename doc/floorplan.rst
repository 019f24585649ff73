Depth unit floorplan
====================

The block is an L: a west leg of five slice rows and a south leg of three,
with the northeast fifth of the bounding box left to the color ROP's
compression cache. The ``depth_slice`` partition is hardened once and placed
eight times. This document derives the sizes from the synthesized cell
counts and gives the track budget of every channel and strip, the clocking
and the power grid. The scripts that build it are in ``flow/scripts``, and
``scripts/check_floorplan.tcl`` holds the placed design to it.

Slice
-----

Cell count
~~~~~~~~~~

The first synthesis of the slice (Yosys through ORFS, slow corner, empty
adder map, ``-noabc``, LVT, RVT and SLVT) gave these counts (runs record
001):

=============== ========== ============== =================================
``EVAL_LANES``  Cells      Cell area      Of which
=============== ========== ============== =================================
16              73,263     9,068 um2      37,856 in the 16 sample lanes,
                                          6,873 flops, 5,034 buffers
8               56,391     7,126 um2      6,394 flops
=============== ========== ============== =================================

Cell area excludes the eight SRAM banks. Sixteen lanes are kept, because
eight halve the rate and miss both throughput goals. After the RTL changes
of runs record 008 the slice synthesizes to 66,506 cells (8,501 um2 without
the banks) and places at 66,967 cells. That is 2.6 times the planned 26,000
cells and over the 52,000-cell bar, and it is listed as a miss.

Core size
~~~~~~~~~

The utilization target of 54% counts cells, tap cells and macros over the
core, and it is held on the placed design, because placement adds buffers
and the scan swap enlarges every flop. The first slice, sized for 54% at the
floorplan, placed at 60.8% (runs record 002), so the core is sized from the
placed cells of the previous run.

============================= ===========
Item                          Area
============================= ===========
Placed cells (record 008)     9,091 um2
Tap cells                     about 125 um2
SRAM banks, 8 x 8.36 x 33.6   2,247 um2
Total                         11,463 um2
Core at 54%                   21,228 um2
============================= ===========

The height is fixed by the bank rows: two rows of banks 33.6 um high, flush
with the north and south edges, and a central band of 38 um between them.
That is 105.2 um, rounded up to 390 placement rows (105.30 um). The width
is then 21,228 / 105.30 = 201.6 um, and 201.96 um (3,740 sites) is used.
The die adds 1.08 um on every side for the pins, so the slice is
204.12 x 107.46 um. The placed utilization is 53.9%.

Banks and channels
~~~~~~~~~~~~~~~~~~

Bank b holds samples 2b and 2b+1, and its two lanes and its compare logic sit
beside it. In each row two pairs of banks face each other across a bank
channel of 36 um. The SRAM pins are M4 stubs on the macro's west edge, so
the west bank of each pair is mirrored about the y axis (``MY``) and the east
bank is not (``R0``). No bank is rotated.

============================= ===================================================
Region                        Size and contents
============================= ===================================================
South row                     Banks 0 and 1 (west pair), 2 and 3 (east pair)
North row                     Banks 4 and 5 (west pair), 6 and 7 (east pair)
Bank channel (4)              36.0 x 33.6 um: lanes, compare, select, forward
Central band                  38.1 um high, full width: input FIFO, tags,
                              quad base, miss sequencer, codecs, mask output
West, middle and east margins 32.17 um each, beside the bank rows
Keep-out around each bank     1.5 um in x and 1.08 um in y
============================= ===================================================

The width left over beyond the two pairs (201.96 - 2 x 52.72 = 96.52 um)
is split equally into the west margin, the gap between the pairs and the
east margin, so that each channel has placement area on its open side.

Pins
~~~~

The quad input (``quad_*``) is on the west edge, level with the central
band. Every other signal pin (clock, reset, L2, evict, fill, mask, pattern,
configuration and scan) is on the east edge, which faces the spine in both
columns of the top. Pins are on M4 and are ordered by the pin placer. The
slice routes signals on M2 to M6.

Power
~~~~~

M1 and M2 follow the rows. M5 straps (0.12 um, 5.4 um pitch) run north to
south and M6 straps (0.288 um, 5.4 um pitch) run east to west. The M6
straps are the slice's supply pins, which the top reaches from M7. Over each
bank, M5 straps at a 2.7 um pitch cross the bank's M4 supply rails. The
regular M5 pair at the inner edge of the M6 band (x = 174.12 um, section M6
bands at the slices' pin edges) is left out, because every slice wire that
leaves M6 for the pins drops to M4 there, and that pair's via stacks held the
six last violations of the slice's detailed route in runs record 025. The
row-end pair 1.3 um west of the edge feeds those rows.

The rows beside a bank end at its halo. Where the regular M5 pair stands
more than 1 um inside such a row end, ``flow/scripts/slice_pdn.tcl`` places
one more pair just inside it, so that no rail is fed from one end only. That
adds seven pairs, at every row end but the one east of bank 1. Without them
the rails beside the banks ran up to 4.4 um past their last strap, and the
clock buffer ``clkbuf_3_1_0_clk``, on such a VSS stub west of bank 1, dropped
9.08 mV (1.30%) while its VDD, on a full row, dropped 4.15 mV (runs record
024). On a copy of that route with only the grid rebuilt, the sign-off reads
0.52% on VDD and 0.50% on VSS, both at ``clkbuf_3_5_0_clk`` in the central
band.

Top
---

Outline
~~~~~~~

Every size below is in um, from the slice's 204.12 x 107.46.

=================== ========== ===================================================
Region              Size       Contents
=================== ========== ===================================================
West strip          15.98      ``quad_distributor``, raster pins
West column         204.12     Slices W0 (south, ``slice_0``) to W4 (``slice_4``),
                               unmirrored
Spine               11.99      Clock trunk, mask and L2 wiring, ``mask_merge``,
                               ``l2_arbiter`` at the notch's inner corner
East column         204.12     Slices E0 (``slice_5``) to E2 (``slice_7``),
                               mirrored about the y axis
East strip          11.99      Quad buses of the east lanes, the planned L2 pins
South strip         12         ``ring_node``, ``config_regs``, ``sample_table``,
                               clock, reset, ring and scan pins
Row channels        9.996      Between slice rows, four on the west, two on the east
Notch-south strip   42         Above E2: mask pins of E2 and the planned L2 route
North strip         88.15      Above W4: L2 pin buffers and spare area
=================== ========== ===================================================

The strips of 16 and 12 um become 15.98 and 11.99 um because the slices
stand on the placement sites (0.054 um), so that the mirrored copies keep
their tracks. The width is 15.984 + 2 x 204.12 + 11.988 + 11.988 =
448.2 um (8,300 sites). The rows step by 117.456 um, a whole number of M4
tracks (2,447 of 0.048 um), so that every slice's M4 pins stand on the top's
tracks; a pitch of 117.46 um put each row 4 nm further off, and the router
then found no access to some pins (runs record 011). The notch starts at the east column's west edge,
rounded up to the next site at x = 232.146 um, so it is 216.054 um wide. Its south edge is at
12 + 2 x 117.456 + 107.46 + 42 = 396.37 um, rounded to the rows at
396.36 um. For the notch to be a fifth of the bounding box of height H:

   216.054 x (H - 396.36) = 0.2 x 448.2 x H, so H = 677.42 um

rounded up to 2,509 rows, 677.43 um. The west column ends at
12 + 4 x 117.456 + 107.46 = 589.28 um, so the north strip is 88.15 um. The
notch is 0.2000 of the bounding box of 448.2 x 677.43 um (0.304 mm2), and
the block is 0.243 mm2.

The widened notch-south strip (42 um instead of the plan's 20) carries the
planned revision's L2 route, 256 bits in and 256 out from the notch's
inner corner to the east edge. Widening it moved the notch's south edge up
by 22 um, and the north strip grew from the plan's 60 um to 88.1 um to keep
the notch at a fifth.

ORFS takes the L directly: ``DIE_AREA`` is the six corners of the outline,
``CORE_AREA`` the same L 1.08 um inside it, and the rows are cut at the
notch. No blockage is needed. The core is kept off the die edge so that no
rail or strap of the grid reaches the edge and becomes a supply pin (runs
record 006). The pin placer does not handle an L, so ``flow/scripts/top_pins.tcl``
places every pin itself, including those on the notch's inner edges.

The channels between slices are the spine (11.99 um) and the row channels
(9.996 um), all at 12 um or less.

Pins
~~~~

=================================== ======================= ===================
Ports                               Edge                    Layer
=================================== ======================= ===================
``rast_*``                          West, each lane level   M4
                                    with its slice row
``rop_*`` lanes 0 to 4              Notch, west edge        M4
``rop_*`` lanes 5 to 7              Notch, south edge       M5
``l2_*``                            North                   M5
``clk``                             South, foot of the      M5
                                    spine
``ring_*``, ``rst_n``, ``scan_*``,  South                   M5
``test_mode``
=================================== ======================= ===================

Track budget
~~~~~~~~~~~~

The top routes signals on M2 to M7. Over a slice it has only M7, which runs
north to south, so every east-west wire of the top runs in a channel or a
strip. The raw tracks per um of width are 25.9 on M2, 27.8 on M3, 20.8 on
M4 and M5, and 15.6 on M6 and M7, or 64.2 north to south and 62.3 east to
west. Where cells stand, half of M2 and M3 is taken by their pins. Usable
tracks are 75% of the rest, less the M7 power straps (10% of M7). Each
region must stay under 60% of its usable tracks at global route.

============================ ===== ===== ===== ====== ====== ==== ==================================
Region                       Width Dir.  Raw   Usable Demand Use  Main demand
============================ ===== ===== ===== ====== ====== ==== ==================================
Spine, below the notch       12    N-S   770   440    200    45%  Clock trunk, evict chain gates,
                                                                  private wires of row 2
Row channel, west column     10    E-W   623   370    160    43%  One east lane's quad bus (142),
                                                                  credits
Row channel, east column     10    E-W   623   370    70     19%  Private wires of the east slice
South strip                  12    E-W   748   444    250    56%  Quad bus of lane 5 (142), ring
                                                                  and scan (110)
East strip                   12    N-S   770   440    150    34%  One east lane's quad bus at a
                                                                  time
Notch-south strip            42    E-W   2,617 1,555  590    38%  Planned L2 route (512), E2's mask
                                                                  and credits
North strip                  88.1  E-W   5,490 3,260  560    17%  L2 port, 559 pins
West strip                   16    N-S   1,027 604    250    41%  Plane broadcast to the lanes,
                                                                  credits
M7 over a west slice         204.1 N-S   3,184 2,149  420    20%  Fill broadcast (256), evict chain
                                                                  (128), rows 0 and 1 private wires
============================ ===== ===== ===== ====== ====== ==== ==================================

The fill broadcast and the evict chain, with the private wires of rows 0
and 1, were planned on M7 over the columns beside the spine, reached
through the row channels, so that the spine itself would keep about 200
wires. Each east lane's quad bus takes its own channel to the east strip
(lane 5 the south strip, lane 6 the row 0/1 channel, lane 7 the row 1/2
channel), so the east strip carries one bus at any height.

OpenROAD's global router closes the top routing layer over a block that is
obstructed on the layer below it. With the slice's abstract obstructed on
M1 to M6, the top therefore had no track at all over the slices, M7
included, and its global route put its wires across the slices on M3 and
M2. The top now reads ``depth_slice_parent.lef``, a copy of the abstract
without the M6 obstruction written by ``flow/scripts/views.tcl``, and
``flow/scripts/top_grt.tcl`` blocks M6 over each slice with a blockage of
the top's own. Keep both if you change the abstract or the top's layers.

The table below gives the free tracks that the global router counts across
each region after its 20% adjustment and the power grid, and the wires that
cross it in the global route after the clock tree, in the trial of runs
record 015 with the fill and evict pins at the ends of the east edge. The
router does not count
the cells' pins, so its free tracks are higher than the usable tracks
above.

============================ ===== ===== ====== ======== ==================================
Region                       Dir.  Free  Wires  Use      Where measured
============================ ===== ===== ====== ======== ==================================
Spine                        N-S   524   609    116%     Peak, at y = 340 um
Spine                        N-S   524   530    101%     Row 2, at y = 300 um
West strip                   N-S   697   474    68%      y = 300 um
East strip                   N-S   576   126    22%      y = 200 um
M7 over W1, next to spine    N-S   428   207    48%      40 um wide, at y = 180 um
Row channel, W1/W2           E-W   476   303    64%      x = 118 um
Row channel, E1/E2           E-W   480   207    43%      x = 334 um
South strip                  E-W   556   41     7%       x = 118 um
Notch-south strip            E-W   1,874 73     4%       x = 334 um
North strip                  E-W   3,918 149    4%       x = 118 um
============================ ===== ===== ====== ======== ==================================

The spine is the region that overflows. Each slice brings 516 of its 659
signal pins to its spine edge, so the fill broadcast (256 bits), the evict
data (128 bits a slice) and their repeaters run as trunks in the spine
beside the pins, and not on M7 over the columns as planned, because a trunk
on M7 over a column reaches a pin on the spine edge only through a row
channel. With the fill and evict pins in the middle of the edge, as they
are now, the global route after the clock tree overflowed by 36,225 tracks
(runs record 015). A trial with the fill pins in the northern 28 um of the
east edge and the evict pins in the southern 15 um, next to the row
channels, cut that to 26,941 tracks. It is not taken yet, because it needs
the slice placed and routed again. The spine then still carries 320 to 610
wires below the notch against 524 free tracks, and its excess spills into
the grid cells at the slices' edges, which hold 14,416 of those tracks.

A trial with the fill and evict pins moved to the slices' north edges in the
abstract, facing the row channels, cut the overflow of a placed top from
31,223 to 9,165 tracks (runs record 015) and left the spine almost clear. That needs the pin
sides of the plan and of ``scripts/check_floorplan.tcl`` changed first.

L2 port registers
~~~~~~~~~~~~~~~~~

The base's L2 pins are on the north edge, and
``flow/scripts/top_port_registers.tcl`` holds the L2 port registers in the
north strip below them (``TOP_L2_REGISTERS = north`` in
``flow/top/config.mk``): each register stands at its pin's x within 20 um
of the north edge, and neighbours along the edge stand in different rows.
The L2 arbiter's logic follows them into the north strip, whose 87 um have
tracks to spare in both directions, and the fill broadcast, the evict chain
and the slices' requests run between it and the spine.

The plan held the registers near the notch's inner corner, so that the
revised floorplan's east-edge pins reach them too. Spread over the spine
beside the notch and 120 um of the W3/W4 row channel, they drew the
arbiter's packing logic (about 1,400 cells) into that 10 um channel, whose
local wires filled it and spilled over ``slice_3`` and ``slice_4`` on M6.
The first global routes (10 iterations, after the tree) of runs record 035
compare the places on the same RTL, trunk and slice views:

=================================== ========= ============== =============
L2 port registers                   Overflow  Setup at SS    TNS
=================================== ========= ============== =============
Near the corner (trial t14)         4,293     -741.6 ps      -136.2 ns
Spine beside the notch and 100 um   19,874    -824.7 ps      -120.9 ns
of the notch-south strip (t21)
Left to the placer (t20)            746       -366.1 ps      -172.9 ns
North strip below the pins (t19)    566       -268.6 ps      -25.6 ns
The same, pins from x = 100 um      1,255     -324.3 ps      -40.9 ns
only (t23)
=================================== ========= ============== =============

What overflows in t19 is the spine at the notch's inner corner (y = 375 to
425 um), where the slices of rows 0 to 3 and the notch-south strip reach
north: by the guides of its final route ``make congestion-regions`` counts
623 nets across the spine beside the notch against 438 usable tracks, and
of the 654 nets with guides on its vertical layers at y = 397 um, 226 are
the evict chain's, 169 the fill broadcast's and 152 the pass masks'.
The revision now needs its L2 wires carried from the east edge up the spine
beside the notch to the north strip, the case that overflowed in runs
record 025; design review row T-2 keeps it open.

M6 bands at the slices' pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 over a slice takes a top wire only if the wire can step sideways onto it,
and over a slice no horizontal layer was left to the top. Each slice
therefore keeps its own signals off M6 over the last 30 um at its pin edge
(``SLICE_PARENT_BAND`` in ``flow/common.mk``; ``flow/scripts/pre_grt.tcl``
obstructs M6 there between the slice's supply straps), and the top's M6
blockage leaves that band open (``flow/scripts/top_grt.tcl``). A top wire
then leaves the spine on M6 into the band, runs along the slice on M7 and
comes back the same way. On the top's tree of runs record 018, with M6 at
5% and M5 and M7 at 10% adjustment, the bands cut the global route's
overflow from 37,654 tracks to 2,628; what remains sits on M6 at the bands'
spine side in the two slice rows below the notch (runs record 020). Bands of
40 um left 1,055, but the slice's own global route did not converge with
them, since the band takes M6 where its 516 east-edge pins fan in; with
20 um it converged, and with 30 um too after 22 iterations (runs record
023). Keep the band, the slice's obstruction and the top's blockage
together if any of them changes.

The slice routes in detail with the 20 um band, but the top does not yet:
its detailed route stopped at 1,406 violations, nearly all M6 shorts within
5 um past the bands' inner edges in the two slice rows below the notch
(runs record 021). The top's vertical wires use M7 over the slices beyond
the band, and step onto it there; with M7 kept to the band as well
(``SLICE_BAND_ABOVE`` in ``flow/scripts/top_grt.tcl``, not set by the flow)
the global route overflowed by 53,241 tracks. The top needs horizontal
reach over the slices past the band, or less vertical demand in the spine.

Runs record 023 found that the top's grid walled off the spine's sideways
exits with a via stack from every rail up to each M7 strap, and changed it
(section Power grid and drop). With thin M3 straps the overflow was 1,948
tracks on 20 um bands and 1,004 on 30 um bands, about 700 of it at the
bands' spine side, in the grid-cell rows that the slices' M6 straps cover
in part, and 235 past the bands' inner edges; that grid doubled the drop,
and the flow's grid, with wider M3 straps, left 1,304 on 30 um bands. The
flow takes 30 um.

The row channels in front of each band's moat (the 20 um past the band's
inner edge, where ``flow/scripts/top_grt.tcl`` takes M7 off the router's
grid) hold no cells. A cell there joins cells in the channels on either
side across a slice where the router has neither M6 nor M7: in trial t5bi
731 of the 865 tracks of overflow lay over the moat of W3 and W4, at zero
capacity, on the arbiter's packing path (runs record 027).
``flow/scripts/top_port_registers.tcl`` blocks those channel stretches
before global placement, and the L2 registers' channel part ends 20 um
further west round them. With the blockages (trial t6a) the global route
still overflowed, by 1,186 tracks, now over W4's moat beside the notch's
corner, and the spine still carries 134% to 138% of its usable tracks by
guides: the demand through the spine is the cause still to cut.

Clocking
--------

``clk`` enters on the south edge at the foot of the spine (M5, x = 226.14
um) and is the only clock of the slices. ``ring_clk`` enters beside it and
clocks only ``ring_node`` in the south strip, through a tree of its own. Clock
wires are estimated on M5 before routing
(``flow/scripts/layer_parasitics.tcl``).

In a slice, the SRAM banks come off the clock before the tree is built and
are hung after it on the nearest tree net that clocks gates, delay chains or
flops (``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``), so that the tree
builder does not give them a macro tree of their own.

Clock trunk
~~~~~~~~~~~

At the top, ``flow/scripts/clock_trunk.tcl`` builds the trunk before the
tree builder runs (from ``pre_cts.tcl``, where ``CLOCK_TRUNK_BUFFER`` is
set). It finds the slices' clock pins, takes every sink off ``clk``, places
the trunk's buffers and connects the slice pins and the top's taps, and then
hands the tree builder the taps and the gated nets as the only nets to build
(``-clk_nets``). Every trunk buffer is a ``BUFx16f_ASAP7_75t_L``, placed on
a free row site and fixed, and marked so that repair neither moves nor
resizes it. Each slice's clock pin is on its spine edge, 8.556 um above its
south edge, so the pins of a row face each other across the spine at x =
220.06 and 232.13 um, and the trunk runs up the spine at x = 225.5 um.

============================ ==================== ===========================
Stage                        Place (um)           Drives
============================ ==================== ===========================
Root buffer                  225.6, 1.1           127 um up the spine
Climb buffer                 225.5, 128.2         127 um up the spine
Common point                 225.5, 255.4         two branches of 58.7 um
Climb, row j turns down      314.2, 372.9, 431.7  two branches of 58.7 um
Row node, row 0 to 4         20.6, 138.0, 255.5,  slice buffers, row buffer,
                             372.9, 490.4         5 um
Slice buffer                 221.1 or 230.2,      slice pin (17.4 fF)
                             at the pin's height
============================ ==================== ===========================

From the common point every row node is four buffers away, each driving two
branches of 58.7 um, half the row pitch of 117.456 um. The descents of rows 0
to 2 have six buffers whose second branch ends in a load, and rows 3 and 4,
which have only the west slice, a load in place of the east slice's buffer.
The delay of each stage at each corner, from the arrival at its input to the
arrival at the next stage's input, with wires estimated from placement on the
placement of variant ``pdnm6w``:

============================ ======== ======== ========
Stage                        SS (ps)  TT (ps)  FF (ps)
============================ ======== ======== ========
Root buffer and 127 um       53.6     45.8     42.0
Climb buffer and 127 um      67.3     56.9     50.4
Common point, 58.7 um        51.6     40.3     33.3
Each of three more, 58.7 um  44.0     34.0     28.4
Row node to slice buffer     32.1     24.3     19.8
Slice buffer to slice pin    28.0     20.8     16.6
Slice pins                   368.5 to 293.3 to 249.2 to
                             369.9    294.0    250.5
============================ ======== ======== ========

The figures are from placement before the tree; with the trunk on its fixed
sites after the tree the slice pins read 351.5 ps at the slow corner. The
wire of a 127 um step adds 27 ps at every corner and that of a 58.7 um step
about 9.5 ps, because the kit has one set of wire parasitics. The
buffers scale from the slow to the fast corner by 0.64, as the slices'
insertion does (0.63).

Top taps
~~~~~~~~

Each row node also drives a row buffer, which feeds a chain to each tap of
the top's clock sinks in that row: the clock gates (after the split into
clones) and the few ungated flops, grouped by the nearest row, by side (west
of the middle of the west column, or the spine side) and ungated flops apart,
and each group split in two until its sinks spread over no more than
``CLOCK_TAP_SPAN`` (120 um, width plus height). A west chain runs along the
corridor nearest to its tap: the south strip, a row channel, or the north
strip, whose corridor runs as far above the top slice as the south strip's
runs below the bottom one. The chains leave out the row channel above the
west slice beside the notch's inner corner, which holds the L2 port
registers: their local wires fill it, and a chain along it detoured over
the slice above it and back. A tap that stands in that channel is reached
from the corridor on the other side of the slice next to it, by one step of
the trunk's length (``CLOCK_TRUNK_SEGMENT``) across the slice, where no cell
can stand. Every other chain step is at most ``CLOCK_TAP_STEP`` (60 um),
like the fold, so that the share of wire in its delay, which does not scale
with the corner, stays as small as in the trunk. The tap buffer stands at the centre of its
sinks, moved out of any slice. On the placement of variant ``pdnm6w``, after
the gates are split into 609 (trial ``clk7``), there are 34 taps:

=== ===== ==== ============================ =============
Row Side  Taps Sinks (gates, ungated flops) Chain buffers
=== ===== ==== ============================ =============
0   spine 1    19                           1
0   west  1    7                            5
1   spine 3    152                          1
1   west  1    8                            4
2   spine 6    159                          1 to 2
2   west  3    41                           3 to 5
3   spine 5    87                           1 to 2
3   west  3    30                           4 to 5
4   spine 5    72                           1 to 5
4   west  6    30                           5 to 6
=== ===== ==== ============================ =============

The taps of row 4 include the north strip's, which its chains reach along the
north strip corridor. On the RTL of 020aba2 (trial ``t14``, runs record 034) the
five west taps of row 4 take 6 to 8 chain buffers, against 3 to 5 along the
W3/W4 channel (trial ``t10``), which the chains leave out because it held the
L2 port registers and still holds part of the L2 arbiter's logic. The trunk
and its chains hold 137 buffers before the tree, and the hang adds 838
stages.

The tree builder then grows a tree below each tap, whose sinks are the clock
gates and the ungated flops. After it, ``clock_trunk_hang`` (called from
``post_cts.tcl``) delays each tap, and then each clock gate and ungated flop
below it, by stages of the trunk's buffer placed beside its clock pin, until
the mean arrival of the registers behind it is within half a stage (10 ps) of
the slice pins' arrival plus ``SLICE_INSERTION`` at the slow corner, timed
without derates. A tap whose earliest gate is already later than that stops
the flow with its name, because delaying the slices instead would lengthen
every clock path. Every trunk cell and stage takes a free row site, found in
a map of the sites that the placed cells take.

You judge the result at the clock tree stage: write the top's parasitics
estimated from placement with ``scripts/estimate_spef.tcl``
(``ESTIMATE_FROM=placement``) and run ``scripts/hierarchy_skew.tcl`` through
``scripts/flat_timing.sh skew`` at the three corners, with the routed slice's
extracted wires. On the routed levels ``make hierarchy-skew`` gives the same
figures. The specification's section on clock distribution lists them.

Every register group is behind a ``clock_gate``, which synthesis maps to
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. The tree builder
clocks a gate early by the depth of the net behind it, and that time comes
off the gate's enable. At the top, each gate with more than
``CLONE_GATE_FANOUT`` (16) clock sinks, or whose sinks spread over more than
``CLONE_GATE_SPAN`` (30 um, width plus height of their box), is therefore
split before the tree into clones at the centres of groups of its sinks
(``flow/scripts/clone_gates.tcl``), and every gate becomes a
``CLONE_GATE_MASTER`` (``ICGx4_ASAP7_75t_R``), which drives its group
without a tree. With 32 sinks a gate and a tree behind each gate (trial
``clk2``), the registers trailed their gates by 21 to 185 ps and the top's
registers spread over 235 ps. The clones' enable nets are longer than the
placement's repair left them, so ``post_cts.tcl`` repairs the design again
before its timing repair. The repair after the tree does not clone gates
(``clock_trunk_hang`` sets ``SKIP_GATE_CLONING``), because a clone made after
the hang would fall out of its alignment; the repair at global route must
keep that setting too.

Scan
----

Every flop but the reset synchronizers' is swapped for ``SDFHx1`` to
``SDFHx3`` after floorplanning (``flow/scripts/scan_swap.tcl``), and the
chains are stitched by location after the first global placement
(``flow/scripts/scan_stitch.tcl``), in a serpentine over 10 um rows. A
slice has four chains of 1,716 to 1,719 flops. The top has six core chains
of 561 to 564 flops and one ring chain of 107, and passes chains 0 to 31
through the slices. The second stage of each synchronizer follows its first
in the chain, so that no chain ends on a first stage. ``SDFHx1`` has only an
inverted output, so a chain may invert data.

Power grid and drop
-------------------

The static drop limit of 3% of 0.63 V (18.9 mV) is split as 1.0% inside a
slice and 2.0% at the top. A slice draws about 32 mW for its eight SRAM
banks (the specification's 4 mW each) and an estimated 30 mW of logic,
about 100 mA at 0.63 V.

============== ========== ============ ============ ==============================
Level          Layer      Width        Pitch        Role
============== ========== ============ ============ ==============================
Slice          M1, M2     0.018 um     0.54 um      Rails
Slice          M5         0.12 um      5.4 um       Straps, and 2.7 um over banks
Slice          M6         0.288 um     5.4 um       Straps, supply pins
Top            M1, M2     0.018 um     0.54 um      Rails in the strips
Top            M3         0.234 um     5.4 um       Straps from the rails
Top            M6         0.160 um     5.4 um       Jumpers from M3 to M7
Top            M7         0.544 um     10.8 um      Straps, down to slice M6 pins
Top            M8         2.0 um       10 um        Straps
Top            M9         1.6 um       30 um        Straps, fed every 30 um
============== ========== ============ ============ ==============================

Chip integration must feed every M9 strap where it crosses an M8 strap of
the same rail, at one point every 30 um in each direction, or 275 points a
rail. ``scripts/feed_points.tcl`` finds these points in a routed top and
writes them to ``signoff/depth_unit.feed.toml``, which the sign-off reads as
its sources. Regenerate that file whenever the grid changes. The vias from
M6 to M7 use a cut pitch of 0.078 um, and those from M8 to M9 0.114 um, to
meet the via spacing rules. In the strips the rails reach M7 through the M3
straps and short M6 jumpers, not through via stacks from every rail, which
left pads on M3 to M6 across the path of every wire leaving the spine
sideways (runs record 023).

The sign-off counts each slice's current (37.66 mW in the slice's own run)
as one load at the middle of the slice's M6 pins, and the top's worst drop
is at those points. The slices draw it through M8 from M9 straps 30 um
apart, so M8 is as wide as the rules allow (2.0 um) and repeats every
10 um. Over each slice one pair of M7 straps straddles its middle, 0.53 um
to either side, where the nearest straps had stood 1.8 um (VDD) and 2.9 um
(VSS) away. The routed top of runs record 024 and copies of it with only
the grid rebuilt read:

=============================================== ======= =======
Grid                                            VDD     VSS
=============================================== ======= =======
M8 1.6 um every 30 um, fed at the 15 pin shapes 3.11%   3.41%
M8 1.6 um every 30 um, fed at the 275 points    3.11%   3.41%
M8 2.0 um every 10 um                           2.03%   2.15%
M8 2.0 um every 10 um, M7 pair over the middle  1.62%   1.57%
=============================================== ======= =======

All but the first row are fed at the 275 points, and the sign-off takes
each figure at the typical corner, as a share of its 0.7 V. The last row is
the grid that ``flow/scripts/top_pdn.tcl`` builds, against the limit of
2.0%. Its worst points are the middles of slices 0 and 1, and
on VSS a cell in the spine at 9.6 mV. The flow's own analysis in the finish
read 1.79% and 2.11% on the routed top, because the slice's Liberty view
carries no power, so it leaves the slices out.
