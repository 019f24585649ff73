Top placement
=============

The block was placed again after the fixes of runs record 005: slice views
from ``flow/scripts/slice_views.tcl``, the outline in ``TOP_OUTLINE``,
routability mode off, and the functional budget of the core scan ports.

.. image:: img/top_place.png

The tool's lines::

    final |  39 |  823 |  26 |  0 |  27 | +0.0% | -236.775 | -21824.6 | -86272.1 | 750 | scan_out[37]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -247.64
    tns max -88174.11
    check_placed: PASS
    check_floorplan: FAIL supply pins on M9 M8 M2 M1 (target M9)
    check_floorplan: pass notch is 0.200 of the bounding box (target 0.200)
    check_floorplan: pass widest channel between slices 11.99 um (target 12 or less)

Diagnosis
---------

The placement holds the outline, the pin sides, the notch and the channel
widths, and all seven top chains are complete. Because the core was the
whole die, pdngen cut rails and straps at the die edge into pins on M1,
M2 and M8 (``PDN-0195`` warnings at the floorplan), so the supply-pin check
failed. The core is now kept 1.08 um inside the die. In that run (variant
``inset``) the floorplan has supply pins on M9 only and no ``PDN-0195``
warning, with the slices where they were; its placement had not finished
when this record was written, so the placed check was not repeated.

The worst paths, at the slow corner with ideal clocks, 5% derate and
27 ps uncertainty:

===================================== ======== ===============================================
Path                                  Slack    Cause
===================================== ======== ===============================================
Slice ``evict_data`` to               -216 ps  ``l2_arbiter``: the 128-bit AND-OR evict chain
``arbiter/out_data``                           along the spine and the beat packing in one
                                               cycle, over about 600 um
Top core chain to ``scan_out[37]``    -248 ps  The chain ends in the north of the block, about
                                               650 um from its south-edge pin. Functional
                                               mode only; the budget is now 100 ps
``arbiter`` to ``l2_req_len``,        -204 ps  ``l2_arbiter``: the L2 request outputs are not
``l2_req_addr``                                registered next to the north-edge pins, which
                                               are 280 um from the notch corner
Lanes 5 and 7 to the slices'          -194 ps  ``quad_distributor``: the east lanes' quad bus,
``quad_data``                                  about 540 um, exceeds the top's 545 ps share;
                                               it needs the spare repeater stage
``l2_req_credit`` to                  -92 ps   ``l2_arbiter``: the credit input is not
``arbiter/credits``                            registered at the pin
``rast_quad`` to ``distributor``      -51 ps   ``quad_distributor``: lane 6 input register
lane 6                                         against the 473 ps budget
===================================== ======== ===============================================

============================ ==============
Figure                       Placed
============================ ==============
WNS                          -247.6 ps
TNS                          -88.2 ns
Register-to-register WNS     +269 ps (top's own registers)
Hold WNS (ideal clock)       -0.7 ps
Cells (no taps, no slices)   25,755
Buffers                      9,494
Cell area (no taps)          3,684 um2
SLVT share                   14.4%
============================ ==============

The placed timing misses the target of -45 ps. The slices are timed by
their views from the placed slice, without a clock tree, so these slacks
are estimates.
