Top first placement
===================

The block was floorplanned on the L outline of 515.052 x 675.0 um with the
slice's views from its placed database, and placed with the top's flow
(``make top-place``).

.. image:: img/top_place_first.png

The tool's lines::

    Error: io_placement.tcl, 21 can't read "::env(DIE_AREA)": no such variable
    [INFO GPL-0041] Total routing overflow: 11013.2806
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
    [INFO GPL-0040] Routability iteration: 14
    worst slack max -4339.47
    slice_4/pattern_word[1] (depth_slice) -214.67  529.08 -743.75 (VIOLATED)
                     -725.5  156.5   macro clock tree delay
    scan_out[19] (output)                -3118.00 -1114.97 -2003.03 (VIOLATED)

Diagnosis
---------

ORFS erases ``DIE_AREA`` before the placement steps, so the pin script
could not read the outline. The outline now lives in ``TOP_OUTLINE``, from
which ``DIE_AREA`` is set.

Routability-driven global placement did not converge in 20 minutes: its
congestion estimate stayed at about 11,000 and each routability iteration
reverted to a snapshot. The top's cells fill only a few percent of its
strips and channels, so the routability mode is off for the top
(``GPL_ROUTABILITY_DRIVEN`` = 0), and the congestion is left to global
route, which this phase did not run.

The slice's views, written by ORFS from the slice placed without a clock
tree, carried a clock tree path of 725 ps (min) to 1,786 ps (max) through
the unbuffered clock net, so every path into a slice missed by about
740 ps. ``flow/scripts/slice_views.tcl`` now writes the views, one corner a
session, with the clock port driven ideally and, until the slice has a
tree, without the clock tree path.

The functional mode gave the core scan ports 4 ns at a 909 ps clock. The
slices' views time their scan pins at the core clock whatever
``scan_en`` is, so those paths failed by up to 4.3 ns. The functional
file now gives the core chains the L2 port's budget (455 ps) and keeps
4 ns for shift mode.

========================================== ============== ==============
Figure                                     First run      After the fixes
========================================== ============== ==============
Global placement                           not converged  see record 006
WNS, all paths                             -4,339 ps      see record 006
Register-to-register WNS (top only)        +322 ps
Slice clock tree path in the view (max)    1,786 ps       removed
========================================== ============== ==============
