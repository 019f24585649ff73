Top clock tree on the slice views
=================================

The top's clock tree was tried on its placement of runs record 009 (variant
``early``), with the views of the slice at its clock tree stage, before the
slice was routed. Each tree was built in a scratch OpenROAD session with the
flow's settings, then timed with estimated wires and the flow constraints. The
flow stage itself (``make top-cts``) ran twice.

Diagnosis
---------

With the slices left on the clock net, the tree builder put them on a macro
tree and balanced them by the longest insertion in their view (472 ps at the
slow corner). It then added 370 delay buffers on the top's side so that the
top's clock gates arrived as late as a slice's latest register. The gated
subtrees behind those gates added another 150 to 250 ps, so the top's
registers ended 170 ps behind the slices' on average, and the top's own
registers were spread from 980 to 1,222 ps. Hold repair after the tree then
stopped at the buffer limit (RSZ-0060) with 8,529 buffers inserted and a hold
miss of 110 ps left on a scan path.

Leaving the slices' insertion out (``-no_insertion_delay``) balanced the slice
pins with the top's clock gates instead, so that the slices' registers came
160 to 390 ps after the top's. The option ``-delay_buffer_derate 0.5`` changed
nothing.

Fix
---

The slices now come off the clock before the tree, like the SRAM banks in a
slice. After the tree, ``flow/scripts/hang_blocks.tcl`` measures the top
registers' mean arrival, taps each slice onto the latest tree net within
150 um that arrives 80 ps ahead of that mean less the slice's mean insertion
(346 ps, from ``scripts/slice_insertion.tcl`` on the slice's clock tree), and
adds delay buffers in front of the slice pin until it is within 15 ps of the
aim. Hold repair after the tree is allowed 60% of the instances in buffers.

The flow stage's lines::

    hang_blocks: top registers' mean arrival 859.2 ps, slice pins aimed at 513.2 ps
    hang_blocks: slice_0/clk at 543.9 ps, its registers near 889.9 ps against the top's 859.2 ps
    hang_blocks: slice_3/clk at 505.8 ps, its registers near 851.8 ps against the top's 859.2 ps
    hang_blocks: slice_7/clk at 556.4 ps, its registers near 902.4 ps against the top's 859.2 ps
    final | 5 | 952 | 36 | 0 | 31 | +0.0% | -199.855 | -26040.3 | -3497.1 | 114 | clone_1_arbiter/data_gate/cell/ENA
    final | 0 | 9650 | 0 | +0.4% | 0.747 | 0.000 | distributor/lanes[5].quad[12]$_DFF_P_/D

============================= ================= ================= =================
Figure (slow corner)          Slices as macros  No insertion      Slices hung
============================= ================= ================= =================
Top registers, mean arrival   1,119 ps          764 ps (median)   859 ps
Slice pins                    592 to 659 ps     577 to 804 ps     506 to 556 ps
Slices' registers, mean       about 950 ps      about 1,040 ps    852 to 902 ps
Hold buffers after the tree   8,529 (stopped)   not run           9,650
Setup WNS after repair        -276 ps           not run           -200 ps
============================= ================= ================= =================

What is open
------------

Six of the eight slices share one tap net in this run, which spreads their
pins over 50 ps. The worst setup path ends at the enable of a clock gate in
the L2 arbiter, whose clock arrives before its gated registers'; that is not
fixed here. Global routing on this placement stopped in pin access
(DRT-0073): the slice rows were 4 nm per row off the top's M4 tracks, which
commit 19c27a3 corrects in the floorplan, so the top was placed again.
