Top placement on the final slice
================================

The block was placed with ``make top-place`` at commit 2a931d9, on the views of
the slice of runs record 008 and with the RTL changes of the top's long paths:
the evict chain split into two register stages, slice requests and the L2
credit and fill inputs captured beside the arbiter, raster inputs captured with
no logic ahead of them, the enable and settings broadcasts registered near
their slices, and the spare repeater stage on the quad bus and credit return of
lanes 5 to 7. The outline shrank with the slice to 448.2 x 677.43 um.

.. image:: img/top_place_final.png

The tool's lines::

    final | 2 | 363 | 0 | 0 | 0 | +0.0% | 0.069 | -7568.0 | 0.0 | 0 | l2_req_addr[3]
    worst slack max -4.55
    tns max -34.94
    check_placed: PASS
    check_floorplan: pass utilization 53.9% (target 54% within 3 points)
    check_floorplan: pass notch is 0.200 of the bounding box (target 0.200)
    check_floorplan: pass widest channel between slices 11.99 um (target 12 or less)
    check_floorplan: pass supply pins on M9 (target M9)
    check_floorplan: pass chain 38 reaches scan_out with 107 flops

Diagnosis
---------

Every path that runs record 006 named is split by a register now, and the
worst remaining endpoints are the L2 request outputs (``l2_req_addr``), whose
flops sit at the notch's inner corner and whose pins are spread along the
north edge. The placed WNS of -4.6 ps is within the target of -45 ps. The
L2 pins farthest west of the spine are the first to watch when the clock
tree and routing add their delay. The case analysis on the slices' constant
request address bits (commit 2a931d9) also removed the 40 unconstrained
endpoints that the early sign-off run had found.

============================ ============== ==============
Figure                       Record 006     This record
============================ ============== ==============
WNS, placed                  -247.6 ps      -4.6 ps
TNS                          -88.2 ns       -0.035 ns
Cells (no taps, no slices)   25,755         26,279
Cell area (no taps)          3,684 um2      3,781 um2
SLVT share                   14.4%          13.3%
Outline                      515.1 x 675.0  448.2 x 677.43
Notch fraction               0.200          0.200
============================ ============== ==============

Clocks are ideal and the slices are timed by views of the placed slice
without a clock tree, so these slacks are estimates. Hold, global route and
the congestion by region were not run.
