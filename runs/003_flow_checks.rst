Placed-design checks
====================

Two checks run after placement. ``flow/scripts/check_placed.tcl`` (``make
slice-check``, ``make top-check``) fails the flow on an object query in
either mode's constraints that matches nothing, an unconstrained endpoint
or unclocked register in the functional mode, an illegal placement, a
macro that is not fixed, not inside the core or rotated, and a supply pin
on no net. ``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds
the placed design to the floorplan and scan targets.

Both were run on the first placed slice (runs record 002) and on a
constraint file written to fail.

The tool's lines::

    check_placed: FAIL /work/main/flow/sdc/depth_slice.shift.sdc: unconstrained endpoints or unclocked registers
    check_placed: 33262 supply pins unconnected
    check_placed: FAIL (2)

    check_placed: FAIL /tmp/bad.sdc: get_ports no_such_port matches nothing
    check_placed: FAIL (1)

    check_floorplan: FAIL utilization 60.8% (target 54% within 3 points)
    check_floorplan: FAIL chain 0 reaches scan_out with 83 flops
    check_floorplan: FAIL 960 of 6873 scan flops on chains, 0 plain flops left

Diagnosis and fixes
-------------------

The unconnected supply pins were real: the buffers that placement adds
were not connected. ``flow/scripts/place_repair.tcl`` now runs
``global_connect``, and the count is 0.

The shift-mode failure was OpenSTA's: it passes no clock edge through an
ICG whose test enable is held at 1, so every gated register looks
unclocked in ``shift``. Sign-off times these registers. The check now reads
both modes for unmatched queries and judges unconstrained endpoints in the
functional mode only.

The chain failures were the check's own: a scan link that placement had
buffered was followed into a functional buffer. It now searches each
link's buffer tree for the next scan input, and finds all four chains
complete (1,719, 1,719, 1,719 and 1,716 flops, all 6,873 scan flops).

The utilization failure was real and led to the wider slice of runs
record 002.

========================================== ========== ==========
Item                                       Before     After
========================================== ========== ==========
Unconnected supply pins (slice)            33,262     0
Scan flops found on chains (slice)         960        6,873
Unmatched query in a bad file              reported   reported
========================================== ========== ==========
