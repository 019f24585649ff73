Top spine demand, a module move, and M6 over the slices
=======================================================

Runs record 015 left 42,438 tracks of global-route overflow at the top, most
of it on M6 along the slices' spine edges. This record reads where the
spine's wires come from, tries two ways to relieve it, and takes the second
into the flow: the slice routes its signals on M2 to M5, so that the top has
M6 as well as M7 over the slices. All trials here ran in a separate build on
4 threads from the top of runs record 015 (base variant, placed slice views).
Their databases were not kept.

Spine demand
------------

The spine is the 14 um column between the two slice columns below the notch
(x 219 to 233 um, y below 396 um). After the tree, it holds nearly all of
the pattern table and most of the registers of the top's own logic. Cells in
the spine against the module's total::

    sample_table (patterns)   2,566 of 2,568
    registers                   425 of 517
    arbiter                   1,103 of 4,762
    masks                     2,214 of 3,966
    hold buffers              2,568 of 10,739
    placement buffers         1,316 of 4,484
    distributor                 609 of 7,931

Nets crossing 10 um bands of the spine on M3, M5 and M7 number 340 to 1,187
a band in the global route; at y = 100 to 130 um, for one, 761 of them are
the pattern table's, 245 the arbiter's and 173 hold buffers'. The fill
broadcast takes up to 317 a band and the evict data up to 220. The router
counts 524 free vertical tracks across the spine. So the pattern table,
which drives every slice's pattern port from the middle, is the largest
single demand, and the track budget's 200 wires below the notch (floorplan
document, track budget) does not hold while the top's logic sits in the
spine.

The top's clock tree, with the placement's estimated wires, gave its own
registers a mean arrival of 930.2 ps, spread from 700 to 1,005 ps. Latency
balancing against the slices' insertion added 218 delay buffers, and hold
repair then met 4,799 endpoints (worst -207 ps, at a distributor lane
register) with 10,896 buffers. Placement WNS before the tree was -15.05 ps,
on the L2 outputs.

Trial 1: the top's modules in the strips (rejected)
---------------------------------------------------

Region fences were tried first and fail in global placement::

    [ERROR GPL-0305] ... utilization ... negative

The placer counts the whole fixed area (60,190 um2 of slices and blocks)
against each region. The modules were then moved after global placement
(``POST_GLOBAL_PLACE_TCL``): the pattern table, the registers and the ring
logic to a 160 x 10.3 um strip in the south, and the arbiter's core, without
its evict chain cone (1,162 cells) and its 653 L2 port cells, to a
100 x 40 um strip south of the notch. The detailed placer needed a
``-max_displacement`` limit (DPL-0036), because repair buffers had landed
over the slices. Against runs record 015:

============================= ================== ==================
Figure                        Runs record 015    Modules moved
============================= ================== ==================
Placement WNS                 -15.05 ps          -495.7 ps
Placement TNS                                    -387.7 ns
Mean register clock arrival   930.2 ps           765.8 ps
Hold buffers                  10,896             8,756
Global-route overflow         42,438             268,406
Wire length                   1.44 M um          2.06 M um
Setup WNS at global route     -505.7 ps          -980.4 ps
Hold WNS at global route      -125.1 ps          -253.2 ps
============================= ================== ==================

The modules' fan-out to all eight slices then crosses the strips and the
channels instead of the spine; wire length rose by 43% and overflow six-fold.
The trial was dropped.

Trial 2: M6 open over the slices
--------------------------------

The top's slice master was taken from an abstract obstructed on M1 to M5,
with only the M6 supply pins' shapes on M6, and ``top_grt.tcl`` left M6
open over the slices. This equals a slice whose signals end on M5. The
global route took 6 min 50 s::

    M2       10
    M3       83
    M4       39
    M5       70
    M6    2,497
    M7       66
    Total 2,765   (42,438 in runs record 015)
    M6 resources 1,380,823 -> 2,698,082 tracks
    wire length 1.40 M um
    setup WNS -543.6 ps, hold WNS -170.3 ps, setup TNS -99.9 ns

By region: the spine 133 tracks (120 cells, worst at 144%), the row channels
1, the notch-south strip 45, over the slices 2,586; the west, south, east
and north strips pass. The cells over the slices that overflow have zero
capacity, which points at gcells under the slices' M6 supply straps.

Next step
---------

The trial points at a slice whose signals end on M5, so that M6 over a
slice holds only its supply straps and the top routes across the slices on
M6 as well as along them on M7. This stays within the specification's M1 to
M6 for the slice and its sign-off top layer. The risk is the slice's own
route: its global route of runs record 013 used M6 for 37% of its tracks
(151,000 of 404,000), with M2 at 58% and M4 at 41%. Runs record 018 tries
it; the slice did not route, and the flow keeps M6 for the slice's signals.
