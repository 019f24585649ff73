Top clock tree and global route
===============================

The top was placed again after the row pitch change of commit 19c27a3, on
the slice's clock tree views (``make top-place``), and taken through its
clock tree (slices hung by ``hang_blocks.tcl``, runs record 011) and global
routing (variant ``base``, 6 threads). Global routing overflowed far beyond
what detailed routing can mend, so, as the flow's rule asks, detailed
routing was not started. The top's GDS holds its cells, the slices and the
grid without signal wires (``SKIP_DETAILED_ROUTE``), so that the whole
sign-off run could be made on it.

.. image:: img/top_grt_pass1.png

The picture shows the cells at global route: the top's logic and its hold
buffers sit in the spine between the columns and in the row channels on
either side of W2, where the slices' pins are.

Placement and clock tree
------------------------

The placement passed its checks (notch 0.200, widest channel 11.99 um,
utilization of the strips 76.5%, all 39 chains stitched) with a WNS of
-59.3 ps and a TNS of -87.5 ps against the slice views with their clock tree
paths. The tree and its repair gave::

    hang_blocks: top registers' mean arrival 864.9 ps, slice pins aimed at 518.9 ps
    hang_blocks: slice_3/clk at 507.7 ps, its registers near 853.7 ps against the top's 864.9 ps
    hang_blocks: slice_7/clk at 560.5 ps, its registers near 906.5 ps against the top's 864.9 ps
    final | 5 | 931 | 42 | 1 | 38 | +0.0% | -345.525 | -8882.0 | -9501.6 | 221 | arbiter/data_gate/cell/ENA
    final | 0 | 8994 | 0 | +0.4% | -13.201 | -70.976 | distributor/lanes[5].quad[9]$_DFF_P_/D

The hold repair needed 8,994 buffers, mostly on the raster inputs (their
minimum delay counts from the registers' mean arrival, and the capture
registers sit up to 150 ps later) and on scan paths between gated branches.
The worst setup path ends at the enable of the L2 arbiter's data clock gate.

Global routing
--------------

The stock stage ran ten overflow iterations in 29 minutes and then stopped
on the congestion of its own incremental steps (GRT-0116); in the run before
it, the router also turned the tree's non-default rules off net by net and
started its iterations again after each. ``flow/scripts/top_grt.tcl`` now
routes with the congestion allowed and three iterations, after the rules are
cleared::

    M2   2058302    487525   23.69%   7 /  2 /  72315
    M3   2371566    885503   37.34%   2 / 11 / 346224
    M4   1881842    263789   14.02%   7 /  4 /  18187
    M5   1744187    289758   16.61%   2 /  7 /  26664
    M7   1330149    143722   10.80%   1 /  6 /   4303
    Total 10822051  2153893  19.90%  24 / 32 / 470718
    worst slack max -564.8
    worst slack min -42.0
    tns max -62572.8

By region (``make congestion-regions``; the router lists at most 20,000
overflowing cells, so the counts are lower bounds)::

    congestion_regions: FAIL west strip: 4 overflowing cells, overflow 4 tracks
    congestion_regions: FAIL spine: 582 overflowing cells, overflow 1714 tracks, worst cell at 217% of capacity
    congestion_regions: FAIL row channels: 37 overflowing cells, overflow 45 tracks
    congestion_regions: FAIL notch-south strip: 798 overflowing cells, overflow 1167 tracks
    congestion_regions: FAIL over slices: 18579 overflowing cells, overflow 29518 tracks
    congestion_regions: pass south strip, east strip, north strip: no overflowing cell

Diagnosis
---------

Total usage is only 19.9%, yet M3 alone overflows by 346,224 tracks. The
overflow sits in the grid cells along the slices' edges, which the slice
abstract blocks on M2 to M6 up to its boundary, while each slice brings
516 of its 659 M4 signal pins to its spine edge (the other 143 are on the far edge). Every
one of those pins must leave its cell on M4 into a 12 um spine whose own
vertical tracks also carry the quad buses and the L2 traffic. The track
budget of the floorplan document counted wires in the channels, not the pin
density at the slice edges, so DR-3 and R2-3 are open.

What the next floorplan needs: slice pins spread over more of the edge and
onto M5 and M6 as well, an abstract that leaves a routing margin inside the
slice boundary, and a wider spine. The top's hold repair also needs the
clock skew between gated branches reduced before its 8,994 buffers come
down.

==================== ==================
Figure               This record
==================== ==================
Placed cells         26,279 before the tree
Cells after the tree 36,136 (8,994 hold buffers)
SLVT share           11.5% of cells
Overflow             470,718 tracks
Setup WNS (global)   -564.8 ps
Hold WNS (global)    -42.0 ps
Detailed routing     not started
Scan shift           39 chains pass
==================== ==================

The scan shift simulation ran on the top after the tree
(``scripts/scan_shift.sh top --db .../5_route.odb`` with the slice's global
route database): all 39 chains shift, 1,852 or 1,853 flops on each slice
chain, 749 on each top core chain and 107 on the ring chain.
