Early sign-off of both levels
=============================

``signoff run --early`` was run on each level's placed database
(``make early-slice``, ``make early-top``).

The tool's lines, first runs::

    FAIL  sdc          12 of 20 items passed, 329 s
            fail input_delay/func: cfg_base[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.545] ns as written at SS)
    ERROR sdc          0 of 1 items passed, 4 s
            error run: a macro's lib has no entry for TT, typical or typical
    FAIL  sdc          15 of 23 items passed, 152 s
            fail driver/func: clk, ring_clk, ring_rst_n and 40 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The slice's configuration had no port budgets, the top's slice macro had no
typical view, and the top's locked limits leave out the scan ports in
functional mode, every port in shift mode and the drivers of the clocks
and resets. ``signoff/depth_slice.toml`` now states the slice's split
(545 ps outside in ``func``, 4 ns in ``shift``), ``signoff/depth_unit.toml``
states the ports that the limits leave out, and the slice views include a
typical corner.

Last runs::

    SIGNOFF PARTIAL depth_slice (not signed off): 5 passed
    figures: timed_endpoints=30418 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL depth_unit (not signed off): 5 passed
    figures: timed_endpoints=22764 exceptions=16 excepted_endpoints=2228 max_delays_ns=0.909

Lock, placement (taps), sdc, constrained and exceptions pass at both
levels. Both notes that the design files list the shift constraints under
``flow.sdc`` remain.
