Top global route with M7 open over the slices
==============================================

The overflow of runs records 012 and 014 came from the global router, not
from the track budget. It closes the top routing layer over a block that is
obstructed on the layer below it, so with the slice's abstract obstructed on
M1 to M6 the top had no track at all over the slices, M7 included, and it
routed every wire that crossed a slice on M3 and M2 at zero capacity. This
record gives the evidence, the fix, the top's global route with it, and the
trials that point to the next floorplan step.

Cause
-----

The router's capacity grid over ``slice_0`` read every layer full before
any wire was routed, M7 included (9 of 9 tracks), with or without the power
grid. On a one-slice test case, an abstract obstructed on M1 to M6 closed
M7 fully, one obstructed on M1 to M5 closed M6 by half and left M7 open, and
an abstract without M6 plus an M6 blockage of the parent's own left M7 fully
open. In the route of runs record 014, 9,390 vertical and 9,937 horizontal
overflowing grid cells had a capacity of zero, and the guides over the
slices held about 103,000 um2 of M3 and 46,000 um2 of M2 against 75 um2 of
M7. About half of those cells lie 20 um or more inside a slice, so it was
not only pin access. All 3,954 access points of the slices' pins were
valid.

Fix
---

``flow/scripts/views.tcl`` also writes ``depth_slice_parent.lef``, the
abstract without its M6 obstruction, and the top reads that copy.
``flow/scripts/top_grt.tcl`` puts an M6 blockage of the top's own over each
slice, and stops if the abstract still obstructs M6. Sign-off reads the full
abstract.

With M7 open, about 128 nets with pins in one slice row on both sides of a
slice were still started straight through the slice, and the router never
widened their search to a channel. ``top_grt.tcl`` now buffers each such
net in the nearest channel, legalizes, and routes with ten overflow
iterations.

Runs
----

These runs were made in a separate build on 4 threads, with the slice's
placed views. Overflow is in tracks, by region spine, row channels,
notch-south strip and over the slices::

    Run (after the tree)                          Total     M3      M6      Regions                    Setup     Hold
    Stock flow                                    445,677   322,337 3,681   1,959 / 66 / 986 / 28,142  -491.0    -95.3
    M7 open, channel buffers, 10 iterations        36,225     1,020 32,221  1,805 / 31 / 104 / 15,502  -533.3   -213.4
    Same, fill and evict pins at the edge's ends   26,941       757 23,257  1,500 / 70 /   1 / 14,416  -340.3   -132.7
    Same, 20 iterations (rejected)                 37,449                                             -2,927

Other trials, on a placed top: routing up to M8 with M8 closed left M7 half
open (187,455); the CUGR router gave 155,277; moving the fill and evict
pins to the slices' north edges in the abstract cut 31,223 to 9,165 and
left the spine almost clear, but it breaks the pin sides that the plan and
``scripts/check_floorplan.tcl`` hold.

The remaining overflow is the spine's vertical demand. The router counts
524 free tracks across it (M3 228, M5 167, M7 129), and it carries 320 to
610 wires below the notch, since the fill broadcast and the evict data run
as trunks in the spine beside the slices' pins instead of on M7 over the
columns. The floorplan document's track budget gives the measured figures
by region.

Top with the fix on the routed slice
------------------------------------

The fix was then taken into the main flow (commits 9e1908d and b61deff)
and the top built again on the routed slice of runs record 013, with the
fill and evict pins where they are (``make slice-abstract
ABSTRACT_STAGE=6_final``, ``make top-place top-grt``, 4 threads). Placement
and the tree repeat runs record 014 exactly (setup -384.2 ps after the tree,
10,896 hold buffers). The global route buffered 150 nets in the channels
and took 13 minutes::

    top_grt: M6 blocked over 8 slices
    top_grt: buffered 150 nets in a channel
    M2    1980088   374410   18.91%   4 / 1 /   340
    M3    2283385   517935   22.68%   0 / 5 /  1067
    M6    1380823   189392   13.72%   6 / 1 / 37763
    M7    4570135   645819   14.13%   2 / 4 /  1263
    Total 13718925 2296936   16.74%  16 / 16 / 42438
    worst slack max -505.7
    worst slack min -125.1

By region (``make congestion-regions``)::

    congestion_regions: FAIL spine: 1519 overflowing cells, overflow 1919 tracks, worst cell at 150% of capacity
    congestion_regions: FAIL row channels: 143 overflowing cells, overflow 155 tracks, worst cell at 116% of capacity
    congestion_regions: FAIL notch-south strip: 69 overflowing cells, overflow 101 tracks
    congestion_regions: FAIL over slices: 10709 overflowing cells, overflow 15721 tracks
    congestion_regions: pass west strip, south strip, east strip, north strip

============================= ================== ==================
Figure                        Runs record 014    This record
============================= ================== ==================
Overflow, total               472,462            42,438
Overflow on M3                330,080            1,067
Overflow on M6                3,485              37,763
M7 capacity (tracks)          1,278,127          4,570,135
Setup WNS at global route     -599.2 ps          -505.7 ps
Hold WNS at global route      -137.4 ps          -125.1 ps
============================= ================== ==================

The layout is that of runs record 014 with 150 channel buffers more. The
flow's congestion picture sums all layers, so it shows the slices full in
both runs, since M1 to M6 are blocked there, and it is not repeated here.
``make top-final`` wrote the unrouted GDS again on the parent abstract.

The overflow now sits on M6 along the slices' spine edges, where the
spine's excess spills sideways, and detailed routing is still not started.
The next step is the pin move of the trial above, then the north-edge pins
once the plan allows them. Detailed routing has not checked that the top's
M6 blockage clears the slices' M6 supply pins and the top's vias onto them.
