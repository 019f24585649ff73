Slice first placement
=====================

The first slice floorplan was 211.194 x 107.46 um (core 209.03 x 105.30 um),
sized for 54% from the synthesized cells plus the scan swap and the tap
cells. It was placed with ``make slice-place`` through detailed placement,
with setup repair after placement (``flow/scripts/place_repair.tcl``).

.. image:: img/slice_place_w209.png

The tool's lines::

    global place report_worst_slack
    worst slack max -237.93
    repair_timing -repair_tns 5 -setup -verbose
    final |  7 | 2474 | 176 | 44 | 291 | +0.4% |  -98.003 | -6259.0 | -62876.9 | 1443 | lane\[4\].evaluator/above_one$_DFF_P_/D
    worst slack max -99.91
    check_floorplan: FAIL utilization 60.8% (target 54% within 3 points)
    check_placed: 33262 supply pins unconnected

Diagnosis
---------

Placement added about 11,600 buffers to the 5,034 that synthesis left,
most of them on the broadcast of the plane slopes and sample offsets to
the 16 lanes. The cells grew from 9,669 to 11,135 um2 with the taps, 15%,
so the placed utilization was 60.8% against the target of 54%.

The supply pins of the buffers added by placement were on no net, because
the flow connects supplies only when it builds the grid. The placed-design
check caught this.

The worst setup paths are in the RTL, and repair stopped improving them at
about -100 ps:

=============================================== ====== ========================================
Path                                            Levels Unit and cause
=============================================== ====== ========================================
``s4_internal`` to lane 4 ``above_one``         27     ``depth_slice``: the internal-quad select
                                                       (``s4_internal``, 57 loads) and the
                                                       operand mux ahead of every lane take
                                                       385 ps before ``sample_lane``'s Booth
                                                       terms, carry-save tree and 44-bit add
                                                       start. S4 to S5 carries both
``bank[2].storage/result[55]``                  20     ``depth_bank``: compare, select and
                                                       forward of cycle S6 (-94 ps)
``bank[4].storage/memory/raddr_in[4]``          12     ``depth_slice``: the S4 read address
                                                       (``bank_read`` mux) is shared by all
                                                       eight banks across 209 um (-107 ps
                                                       before repair moved other paths)
=============================================== ====== ========================================

Fix
---

The core is widened so that the placed design, not the floorplan, is at
54%: (11,135 + 2,247) / 0.54 = 24,783 um2, so the core is
235.386 x 105.30 um and the slice 237.546 x 107.46 um. ``place_repair.tcl``
now runs ``global_connect`` after repair. The RTL paths above are reported
for the RTL to answer.

============================ ============ ============
Figure                       Before       After
============================ ============ ============
WNS at global placement      -237.9 ps
WNS after placement repair   -99.9 ps
TNS after placement repair   -66.2 ns
Cells (no taps)              88,378
Cell area (no taps)          11,010 um2
Utilization, placed          60.8%
============================ ============ ============

The clock is ideal at this stage, and SRAM paths rest on a typical-only
view with a 10% derate, so these slacks are estimates.
