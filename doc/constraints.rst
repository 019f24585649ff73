Depth unit constraints
======================

The constraints are written in ps and fF, the units of the ASAP7 Liberty
files. Each level has one file for each mode, ``func`` and ``shift``, in
``flow/sdc``. Sign-off reads these files. The flow reads a small wrapper
(``depth_slice.flow.sdc`` and ``depth_unit.flow.sdc``) that sources the
functional file and then frees ``scan_en`` and ``test_mode``, so that timing
repair also sees the scan shift paths. Each file is arranged by clock and
then by interface.

Clocks
------

========== ========== ============ ============ ============ ===========
Clock      Port       ``func``     ``shift``    Setup        Hold
                                                uncertainty  uncertainty
========== ========== ============ ============ ============ ===========
clk        clk        909 ps       10 ns        27 ps        8 ps
ring_clk   ring_clk   10 ns        10 ns        27 ps        8 ps
========== ========== ============ ============ ============ ===========

``ring_clk`` exists only at the top level. The two clocks are asynchronous.
No clock groups are declared, because a group would remove the bound on the
crossings (see Exceptions).

Every cell and net delay is derated by 5% early and late, on clock and data
paths. The SRAM bank ``fakeregfile_128x64`` has only a typical timing view,
so its cell delays are derated by 10% each way in the slice files. Slack
figures at the slow and fast corners that include an SRAM path are
therefore estimates.

Every input is driven by ``BUFx4_ASAP7_75t_L``, clock ports included, and
every output drives 10 fF.

Modes
-----

========== ============ ============= ==========================================
Mode       ``scan_en``  ``test_mode`` Purpose
========== ============ ============= ==========================================
func       0            0             Normal operation at 1.1 GHz
shift      1            1             Scan shift at 100 MHz on both clocks
========== ============ ============= ==========================================

In ``shift`` every functional port keeps a budget of 4 ns at the shift
clock, so that no endpoint is left unconstrained.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers. The
files source ``/opt/signoff/sdc.tcl`` and take the reference from
``at_mean_arrival``. Before the clock tree is built this is the ideal clock
edge. After it, the flow sources the files again with ``clock_tree_built``
set, and the delays then count from the register whose clock arrival is
nearest the mean. Each input has a ``-min`` delay of 0 and each output a
``-min`` delay of 0, so every port keeps its hold check.

Block ports
~~~~~~~~~~~

============================== ======== ========== ============ =================================================
Ports                          Clock    ``-max``   Limit        Reason
============================== ======== ========== ============ =================================================
``rast_*`` inputs and outputs  clk      473 ps     409 ps       The planned revision tightens the raster budget
                                                                to 473 ps, and the base design closes to it now
``rop_*`` outputs and inputs   clk      436 ps     364 ps       The same for the color ROP, at 436 ps
``l2_*``                       clk      455 ps     455 ps       The L2 port's budget
``ring_in_*``, ``ring_out_*``  ring_clk 4 ns       4 ns         Register ring
Scan ports, chains 0 to 37     clk      4 ns       4 ns         Slices and top core, in ``shift``. In
                                                                ``func`` they take a nominal 100 ps,
                                                                because the slices' timing views time their
                                                                scan pins at the core clock, and a chain may
                                                                end far from the south edge
Scan ports, chain 38           ring_clk 4 ns       4 ns         Ring node
============================== ======== ========== ============ =================================================

A port delay states how much of the cycle the neighbour takes, so a larger
delay leaves less time inside the block. The raster and ROP ports are
therefore held to the tighter budgets of the planned revision: the base
design meets the locked limits of 409 and 364 ps with the margin that the
revision needs, and the revision changes no register.

``rst_n`` and ``ring_rst_n`` are asynchronous and have no input delay.
``scan_en`` and ``test_mode`` are set by case analysis in both modes.

Slice ports
~~~~~~~~~~~

A slice port is one end of a path between a top register and a slice
register. The top's share covers the launching register, the wire across
the block and its repeaters, and the slice's share covers its pin to its
first register or its last register to its pin.

The longest top wire runs from the distributor's lane registers in the west
strip to an east-column slice, whose quad pins face the east strip. It is
about 470 um long: the west strip, a row channel across both columns
(2 x 204.1 um plus the spine), the east strip, and up to half a slice height
along it. With the platform's wire estimate (32 ohm and 0.17 fF a um) and
repeaters of about 2 kohm and 1.5 fF at the slow corner, a repeated wire
costs about 40 ps per 100 um, so that route takes about 190 ps, and with
the launching register (60 ps) and detours about 300 ps. The mask, L2 and
evict paths from a slice back to ``mask_merge`` and ``l2_arbiter`` along the
spine are of the same length. The split below gives the top 545 ps (60% of
the period), which leaves room for the spare repeater stage's placement
and for the evict chain's gates, and gives each slice 364 ps less the
27 ps setup uncertainty. The slice registers most ports next to their pins.
The configuration inputs (``cfg_*``) fan out to all 16 lanes, and 337 ps
covers that buffer tree.

========================================================== ========= ========= ===================
Slice ports                                                Direction ``-max``  Slice's share
========================================================== ========= ========= ===================
``quad_link_up``, ``quad_valid``, ``quad_data``            in        545 ps    337 ps
``quad_credit``                                            out       545 ps    337 ps
``mask_link_up``, ``mask_valid``, ``mask_pass``            out       545 ps    337 ps
``mask_credit``                                            in        545 ps    337 ps
``slice_id``, ``cfg_*``, ``pattern_*`` in, ``cmd_*``       in        545 ps    337 ps
``pattern_loaded``, ``idle``                               out       545 ps    337 ps
``l2_req_*``, ``evict_valid``, ``evict_data``              out       545 ps    337 ps
``l2_grant``, ``evict_credit``, ``fill_*``                 in        545 ps    337 ps
``rst_n`` (synchronous, pipelined)                         in        545 ps    337 ps
``scan_in``, ``scan_out`` (``func``)                       in, out   545 ps    337 ps
all ports (``shift``)                                      in, out   4 ns      6 ns
========================================================== ========= ========= ===================

The top times these paths itself against the slice's timing views, so the
split binds the slice's own closure, and the top's slack shows whether its
share holds. The views are written by ``flow/scripts/views.tcl``, one
corner a session, with the clock port driven ideally, from the stage that
``ABSTRACT_STAGE`` names (``3_place`` in CI, ``6_final`` for the top's clock
tree and routing). A view of a slice without a clock tree leaves out its
clock tree path, so the top times that slice against the same ideal clock as
its own registers. Beside the slice's abstract, the script writes the top's
copy without the M6 obstruction (``depth_slice_parent.lef``), as the
floorplan document explains.

Exceptions
----------

Every exception has a comment in the file, next to it, with the reason.

================================================ ============ ==================================================
Exception                                        Level, mode  Reason
================================================ ============ ==================================================
``set_case_analysis 0`` on ``scan_en``,          both, func   Functional mode never shifts and uses the
``test_mode``                                                 normal resets
``set_case_analysis 1`` on ``scan_en``,          both, shift  The tester holds both high for the whole shift
``test_mode``
``set_max_delay 909 -ignore_clock_latency``      top, both    The ring handshake crosses between unrelated
between ``ring_clk`` and ``clk``, both ways                   clocks. Its synchronizers need only that the
                                                              launched value arrives within one core period,
                                                              and the bound keeps every crossing timed
``set_false_path -hold`` between ``ring_clk``    top, both    A synchronizer samples at an unrelated edge, so
and ``clk``, both ways                                        a hold check between the clocks has no meaning
``set_max_delay 909 -ignore_clock_latency``      top, both    The resets are asserted asynchronously and
from ``rst_n`` and ``ring_rst_n``                             released through ``reset_sync``. The bound keeps
                                                              the assertion path short
``set_false_path -hold`` from ``rst_n`` and      top, both    No clock launches the resets
``ring_rst_n``
``set_timing_derate`` 0.90 / 1.10 on             slice, both  The SRAM has a typical timing view only
``fakeregfile_128x64``
================================================ ============ ==================================================

No clock groups and no false paths in both directions are used. The flow
fails when an endpoint is unconstrained or when an object query in either
mode's file matches nothing (``flow/scripts/check_placed.tcl``).
