The slice's repair after its incremental routes, and the top in the release order
=================================================================================

This record rebuilds the slice from the placement of runs record 026's
``s5`` (variant ``s6``) with two changes taken from that record's misses,
routes it to no violations and signs it off, and builds the top for the
first time in the release order: from synthesis on the routed slice's
views. The machine and the databases of runs record 026 were kept.

Code for these runs: commits d2cfe0c to 24ac086 on top of commit 11a17a6
(the slice: d2cfe0c and 659b0b0; the top: 4f09537 and 418a2dd, which trial
``t6a`` uses and ``t6`` does not).

Why ``s5`` missed setup after its route
---------------------------------------

``flow/scripts/slice_grt.tcl`` of ``s5`` repaired setup on the global
routes to -80.4 ps, then routed the repaired nets again with the congestion
allowed and read -186.5 ps; the sign-off's extracted wires read -208.4 ps.
The worst net (``net9412``, from ``place9420``, a BUFx5 on the slope
broadcast to lanes 4 to 7) spans 53 x 22 um, but its route is 295 um long
(76 um on M3, 145 um on M5, 29 um on M2, 28 um on M4, 16 um on M6), and its
far pins see 0.65 ns of slew. The repair never saw that route, because the
incremental route after it made it.

Runs record 026 left open why the written database, timed again with its
guides read back, met setup by 12.1 ps: OpenROAD warns there that
``read_guides`` does not allow parasitics estimation from the guides file
(GRT-0008), so that timing fell back to placement estimates. The stage's
own figure, read in the session that routed, is the one that agrees with the
sign-off.

The changes
-----------

- ``flow/scripts/slice_grt.tcl`` repairs a second time on the routes that
  the incremental routes left (``SLICE_GRT_REPAIR_PASSES = 2``), with 20% of
  slew and 10% of capacitance kept in hand for the detailed route's detours,
  on 30% of the failing endpoints instead of 5% (commit 659b0b0).
- ``flow/scripts/slice_clock.tcl`` brings the registers that no gate clocks
  up to the registers' mean with BUFx2 stages ahead of their clock pins.
  The slice has one, the reset register ``reset_n``, which was clocked
  54.3 ps before the mean at SS in ``s5`` (commit d2cfe0c).

``s6`` starts from ``s5``'s placement, so its tree, global route and
detailed route are new and its synthesis and placement are those of ``s5``.
Neither change touches a stage before the tree, so a build from a clean
checkout places the same way.

The tree and the global route
-----------------------------

At the tree stage (8 threads, 8 min 32 s, wires estimated from placement)
one stage put ``reset_n`` at +5.4 ps from the registers' mean of 401.2 ps,
and setup after the tree's repair read -52.1 ps (``s5``: -51.2 ps). The
global route overflowed by 3 tracks (``s5``: 8; M2 1, M4 2). Its stage took
44 minutes:

.. list-table:: Slice global route stage, setup at SS as the stage reads it
   :header-rows: 1

   * - Step
     - ``s5``
     - ``s6``
   * - After the first repair's setup moves
     - -80.4 ps
     - -120.1 ps
   * - After the first incremental route
     - -186.5 ps, TNS -8.35 ns (last report)
     - -162.9 ps, TNS -3.99 ns
   * - After the second pass and its incremental route
     - 
     - -112.6 ps, TNS -2.17 ns; hold +12.9 ps; 8 pins over slew

The detailed route and sign-off
-------------------------------

The detailed route (8 threads, 1 h 2 min, 26.0 GB peak) went from 31,107
violations after its first iteration to 0 after its 15th. ``s5`` had kept
one violation at the band's inner edge after 30.

.. image:: img/slice_route_s6.png

The routed slice ``s6`` (the flow's routing picture): M6 (light blue) runs
east to west over the logic and stops at the band's inner edge, 30 um from
the pin edge on the east.

``signoff run signoff/depth_slice.toml -D variant=s6`` gave SIGNOFF FAIL,
failing only on ``record`` (runs record 024's figures) and on the routing
check's pending row, which no longer has anything to hold; open on slack,
clocks and electrical:

.. list-table:: Slice sign-off, ``s6`` against ``s5``
   :header-rows: 1

   * - Check
     - ``s5`` (runs record 026)
     - ``s6``
   * - routing
     - 1 M3 spacing violation
     - pass, 0 violations (pending row to go)
   * - slack, setup at SS
     - -208.4 ps, 343 endpoints, TNS -13.53 ns
     - -135.2 ps, 280 endpoints, TNS -6.64 ns
   * - slack, output setup at SS
     - -120.8 ps, 14 of 187
     - -17.2 ps, 4 of 187 (TNS -0.039 ns)
   * - slack, setup at TT
     - -16.6 ps, 4 endpoints
     - -19.7 ps, 5 endpoints
   * - slack, hold
     - met at every corner
     - met at every corner
   * - clocks, port registers
     - ``reset_n`` -54.3 ps at SS
     - ``reset_n`` -47.3 ps at SS (-57.9 TT, -63.9 FF)
   * - electrical, slew at SS
     - 175 pins, worst 0.655 ns
     - 50 pins, worst 0.476 ns
   * - lvs, drc, gatesim, equiv, rtl, power, ir, mutants
     - pass
     - pass
   * - SLVT share, routed (``make vt-share``)
     - 26.2% of cells
     - 27.1% of cells, 26.4% of area (pass)
   * - Cells by class (``make cell-classes``)
     - 64,320 logic, 1,791 clock tree, 13,923 repair, 3,869 port buffers
     - 64,207 logic, 1,907 clock tree, 13,152 repair (11,125 hold, 2,027 setup), 3,879 port buffers

``scripts/cell_classes.tcl`` now counts a buffer that drives a clock net
with the tree whatever its name; before, the tree's gate delays and lifts
(``*_clock_delay_*``, ``clock_lift_*``) and the clock port's input buffer
counted as logic or port buffers. By the old rule ``s6`` reads 64,310
logic, 1,791 clock tree and 3,892 port buffers.

The worst setup path now runs from ``fill_id[0]`` into the fill beat gate
(``decoder/beat_gate/cell``)::

     0.4722 ^ pattern_entry[1].offsets[6]$_DFF_P_/CLK   (the budget's launch, at the registers' mean)
     0.5450 1.0172 v input external delay
     0.0652 1.1369 ^ decoder/_6879_/Y (AND5x2_ASAP7_75t_SL)      20.3 fF
     0.0694 1.2063 ^ wire11352/Y (BUFx6f_ASAP7_75t_SL)
     0.0497 1.3105 ^ decoder/beat_gate/rebuffer23459/Y (BUFx2_ASAP7_75t_SL)
            1.3110 ^ decoder/beat_gate/cell/ENA (ICGx4_ASAP7_75t_R)
            1.2673 ^ decoder/beat_gate/cell/CLK
    -0.0645 1.1758   library setup time
            -0.1352  slack (VIOLATED)

Of the 364 ps that the port's 545 ps budget leaves, the gate's clock
arriving 114 ps before the launch, the uncertainty and the gate's 64.5 ps
of setup leave 158.6 ps; the compare of ``fill_id`` with ``slice_id`` and
the AND5 take 116 ps and the buffers that carry the enable to the 17 gates
of the beat registers another 178 ps. The fix lies in the enable's fanout
(a compare beside each gate) or in the RTL (a per-slice select from the
top); neither was made in this record. The slew misses are the scan hop
``bank[3].storage/delayed[12]`` SI (0.476 ns), a fill beat input and one
net of ``bank[5].storage`` whose 30 loads see 0.322 to 0.333 ns.

``reset_n`` moved only from -54.3 to -47.3 ps: the tree stage estimates the
registers' mean at 401.2 ps, but the routed slice's is 442.7 ps at SS,
while the reset register's short leaf gains little from its route.

A fresh global route of the written ``s6`` database, without repair
(a one-off probe with the flow's global route settings, 4 threads), estimates the registers' mean at
450.5 ps and ``reset_n`` at 423.7 ps, 26.8 ps early: a lift at the global
route stage would see most of what the tree stage misses. The same fresh
route reads setup -312.7 ps (TNS -14.17 ns), worst again into
``lane[5].evaluator/above_one`` and ``lane[6]``'s, the origin's broadcast nets
to lanes 5 and 6 near the band's inner edge. The routes that the detailed
router took for them are shorter than a fresh global route's, so the slice's
setup there depends on the router's detours; that is listed as a weakness.
The probe ran as an ORFS ``run`` step (``RUN_SCRIPT``) on ``s6``::

    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 5_1_grt.odb 5_1_grt.sdc
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    # then the mean of arrival_max_rise over all_registers -clock_pins
    # (SRAM banks left out) and the arrival at reset_n$_DFF_P_/CLK

The slice's insertion and the skew across the hierarchy
-------------------------------------------------------

On the routed ``s6`` with its extracted wires, ``scripts/slice_insertion.tcl``
(``INSERTION_SPEF`` set to the routed SPEF) reads a mean register insertion of
404.0 ps at SS (322.4 ps at TT, 276.7 ps at FF), the flops from 348.5 to
447.5 ps (379.2 to 437.1 ps between the 5th and 95th percentiles) and the
banks' clock pins from 361.4 to 412.7 ps. The same script on ``s5`` reads
393.5 ps, its flops from 330.1 to 457.4 ps. Without ``INSERTION_SPEF`` it
estimates the wires from placement, and reads 324.5 ps on ``s6`` and
317.4 ps on ``s5``: that is not a figure of the routed slice.
``SLICE_INSERTION`` in ``flow/top/config.mk`` now holds 404 ps (commit
24ac086).

``make hierarchy-skew-cts`` times the flat design with the top's tree stage
(trial ``t6`` below, wires estimated from placement, ``SLICE_INSERTION`` then
394 ps) and the routed slice with its extracted wires, one corner a session:

.. list-table:: Skew across the hierarchy at the top's tree stage
   :header-rows: 1

   * - Slice
     - SS
     - TT
     - FF
     - Slices' means against the top's, SS
     - Top's port registers about their mean, SS
     - Clock slew at the top's registers, worst SS
   * - ``s5``
     - 122.0 ps
     - 114.0 ps
     - 110.0 ps
     - -2.9 to -0.1 ps
     - -8.6 to +12.4 ps
     - 181.3 ps
   * - ``s6``
     - 94.9 ps (pass)
     - 92.3 ps (pass)
     - 97.6 ps (pass)
     - +8.1 to +11.0 ps
     - -8.6 to +12.4 ps
     - 181.3 ps (158.4 ps TT, 474 pins over 60 ps at SS)

With ``s6`` the clock pins arrive from 698.1 to 792.9 ps at SS, the earliest
the slices' reset registers (``slice_5/reset_n``), the latest fill and lane
registers of slices 2 and 3. With ``s5`` the same registers spread from
679.6 to 801.6 ps, the latest ``slice_2/bank[3].storage/result``. At FF the
slices' means sit up to 35.1 ps after the top's, because the trunk's
stages were sized at SS. The figure is a tree-stage estimate: the top's
clock wires are estimated from placement, and its clock slew of 158.4 ps at
TT is far over the 60 ps that the routed top must meet.

The top in the release order
----------------------------

Trial ``t6`` built the top from synthesis on the current RTL (e7252a5)
with the routed ``s5``'s views (``SLICE_VARIANT=s5``), through placement and
the tree, as the release run would (4 threads, 15:01 to 15:11 UTC). Setup
after the tree's repair is -64.4 ps on 40 endpoints, worst
``arbiter/fill_data_gate/cell_clone_9/ENA``; hold +8.2 ps with 4,869 hold
buffers. Its global route with repair and 40 overflow iterations took about
10 minutes an iteration and was stopped at the 27th, so ``t6`` has no
global-route result.

Where t5bi overflowed (runs record 026): 731 of its 865 tracks lay at x =
165 to 190 um over W3 and W4, the moat (x = 170.1 to 190.1 um) past the
bands' inner edges where ``flow/scripts/top_grt.tcl`` takes M7 off the
router's grid, and all but 15 of them at zero capacity. The nets in those
grid cells are almost all the arbiter's packing path (logic into and out of
``low_half``, ``out_data`` to its scan neighbour and its ``l2_req_data`` pin,
and into ``chain[0].half``), joining 1,099 arbiter cells in the W2/W3
channel to 1,576 in the W3/W4 channel across W3 at the moat's columns.

Two changes follow from that:

- ``flow/scripts/top_port_registers.tcl`` blocks the row-channel stretches
  in front of each moat before global placement (six channels, 258
  blockages cut round the tap cells), and the L2 registers' channel part
  goes round them, still 120 um of channel, ending 20 um further west
  (commit 4f09537).
- ``flow/scripts/clock_trunk.tcl`` counts sites under placement blockages as
  taken, and its fallback search reaches 26 um to either side instead of
  4.3 um: the first tree of ``t6a`` put 77 fixed clock cells inside the
  blockages and the global route stage stopped on DPL-0033 (commit 418a2dd).

Trial ``t6a`` (``t6``'s floorplan and pins, placed again with the blockages)
has 605 arbiter cells in the W2/W3 channel instead of 1,103 and 3,221 in the
spine instead of 2,589; the evict chain registers moved into the spine.
Setup after the tree is -35.0 ps on 22 endpoints (worst
``masks/lanes[7].output_gate/cell_clone_1/ENA``), and hold -20.2 ps (TNS
-3.97 ns, worst ``distributor/lanes[2].quad[27]``) stayed unrepaired for a
reason not found.

``t6a``'s global route without repair, with t5bi's 25 overflow iterations so
that the two compare (4 threads, 17:58 to 20:02 UTC), overflowed by 1,186
tracks, more than t5bi's 865:

.. list-table:: Top global route, 25 iterations, no repair
   :header-rows: 1

   * - Trial
     - Overflow (M6, M7)
     - Spine / row channels / over slices / notch
     - Spine below / beside the notch, by guides
     - Row channels, by guides
   * - t5bi (runs record 026, tree-stage slice views)
     - 865 (670 on M6)
     - 22 / 20 / 764 / 30
     - 131% / 136%
     - 56% to 118%
   * - t6a (routed s5 views, moat channels blocked)
     - 1,186 (966, 107)
     - 42 / 14 / 1,057 / 68
     - 134% / 138%
     - 67% to 119%

Before any repair ``t6a`` reads setup -1,696.3 ps and hold -89.2 ps at
global route. The blockages did not cure the overflow: it moved from W3's
moat to W4's, beside the notch's inner corner, as horizontal M6 lines over
the slice at x = 160 to 190 um. The two trials also differ in the slice's
views (the routed slice's abstract obstructs its edge strips), so not all of
the change is the blockages'. The spine's demand by guides is unchanged at
134% and 138% of its usable tracks, so the cause is still the number of
nets through the spine, not only where the channel cells stand.

.. image:: img/top_grt_t6a.png

Trial t6a at global route: cells in blue, grid cells with overflow in red,
over W4 beside the notch's inner corner.

Not run or not finished
-----------------------

- No top was routed in detail; the top's sign-off, flat timing and the
  routed skew across the hierarchy have not run on this RTL. A top detailed
  route (about 2 h 10 min) would not have ended before this record landed.
- ``t6``'s global route was stopped at its 27th of 40 iterations, and a
  first global route of ``t6a`` with its repair (2 threads, from 16:19 UTC)
  ended without a result when the session that ran it stopped; the route
  reported above is a second one, without repair.
- CI on a clean clone of 1711a37 passed in 22 minutes 49 seconds.
- The slice still misses setup at the fill beat gate's enable, its reset
  register's clock and slew on 50 pins (the pending rows give the figures).
  Neither the per-gate compare nor a lift at the global route stage was
  built.
- The slice's timing ECO was not run on ``s6``; on ``s5`` it had no result
  (runs record 026).
- The revision's ECO has no new base.
- The release run (``make signoff``) was not started, because it does not
  fit beside a detailed route in the machine's memory and would not end
  within this session.
- CI on a clean clone of f782de0 (``.ci/run`` with an empty HOME) passed in
  24 minutes 56 seconds, beside the top's global route.
