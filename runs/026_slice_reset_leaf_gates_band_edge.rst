The slice's reset and leaf gates, and the band's inner edge
===========================================================

This record takes the slice of runs record 025 from its tree stage to a new
route. Its worst setup paths at the tree stage ran from input ports into
clock-gate enables, and its detailed route had held six violations at the
inner edge of the M6 band. Both were taken to their causes: the RTL
registers the slice's reset beside its pin, port-fed gates are split into
clones that clock their registers directly, and the slice's grid leaves out
the M5 pair at the band's edge. The slice was built again from synthesis
(variants ``s3`` to ``s5``, each from the placement of ``s3``). The top was
judged at global route only. The machine and the databases of runs record
025 were kept.

Code for these runs: commits e7252a5 to 06feaf7 on top of commit 63c795c.

The slice's reset into the clock gates
--------------------------------------

At the tree stage of variant ``s2`` (runs record 025) the slice missed setup
by 86.2 ps on 34 endpoints. A report of those endpoints on its database
(``report_checks -format end``, wires estimated from placement) gave 16 of
the 17 worst to clock-gate enables, and the worst path started at ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: input_stage/input_gate/cell (rising clock gating-check end-point clocked by clk)
     545.00  937.49 v input external delay
      51.40 1019.95 v place11520/Y (BUFx12f_ASAP7_75t_SL)
      56.39 1076.34 v input_stage/rebuffer11591/Y (BUFx6f_ASAP7_75t_SL)
      31.25 1118.93 ^ input_stage/_5019_/Y (OR2x2_ASAP7_75t_SL)
       0.18 1127.26 ^ input_stage/input_gate/cell/CLK (ICGx1_ASAP7_75t_R)
     -64.42 1035.83   library setup time
             -84.44   slack (VIOLATED)

Every gated group whose registers hold reset state takes ``!rst_n`` into its
enable (the specification, Resets), so the port drives a fanout tree to
about 60 gates, and each gate's clock arrives about 200 ps before its
registers'. Commit e7252a5 registers ``rst_n`` beside the slice's pin and
feeds the slice's logic from that register. The top's reset pipeline gains
a matching third stage, which its own reset follows, so that both levels
still leave reset in the same cycle. Hit latency is unchanged (11 cycles in
the bench), the bench passes 16 of 16 runs at both levels, the four-state
simulation passes, and CI on a clean clone of 11b4d43 passed in 19 minutes
47 seconds with the block's mutants at the same three survivors.

The M5 pair at the band's inner edge
------------------------------------

The six violations of the route of ``s2`` lay at x = 174.1 to 174.4 um::

    Metal Spacing  net:encoder/_0017_ net:VSS  (174.2250, 36.7030) - (174.2400, 36.7370) on Layer M3
    Metal Spacing  net:VDD net:net13824        (174.3200, 38.0400) - (174.4240, 38.0580) on Layer M4
    Short          net:s7_plane\[81\] net:VDD  (174.3270, 45.0730) - (174.3300, 45.1070) on Layer M3

The band's inner edge is at 204.12 - 30 = 174.12 um, and the regular M5
pair stood from 174.12 to 174.43 um, with a via stack from every rail. Every
slice wire that runs on M6 towards the pins drops to M4 at that edge, so
the drops and the stacks met there; the global route's last 36 tracks of
overflow were in the same grid cells. ``flow/scripts/slice_pdn.tcl`` now
leaves that pair out (commit fc34edb). The row-end pair at 172.52 um, which
runs the full height, feeds those rows, and the next regular pair is at
179.52 um.

The gates' balance and the port-fed gates
-----------------------------------------

Variant ``s3`` (the new RTL and grid, 8 threads) placed at -1.6 ps. At its
tree stage the registers spread over 101.4 ps at SS (51.7 ps in ``s2``), 29
port registers lay over 45.45 ps from the mean (worst ``masks/mask_valid``
+55.9 ps), and 11,829 hold buffers went in. The gate balancing of
``flow/scripts/slice_clock.tcl`` hangs a late gate one level up the tree;
in ``s3`` it hung 31 gates on the net of one delay buffer
(``delaynet_13_clk``, 44 sinks), whose stage then took 108 ps, and the gates
below it ended 56 to 65 ps late. A gate now hangs up only onto a net of
fewer than 16 sinks (commit fc34edb). In ``s4`` (the same placement) no port
register lay over 45.45 ps (-20.1 to +24.0 ps), but the registers still
spread over 104.1 ps and setup missed by 92.6 ps, now into the fill beat
gate::

    Startpoint: fill_id[1] (input port clocked by clk)
    Endpoint: decoder/beat_gate/cell (rising clock gating-check end-point clocked by clk)
      1.63  426.30 ^ tags/slot[3].plane[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    545.00  971.30 v input external delay
     54.12 1080.39 ^ decoder/_6879_/Y (AND5x2_ASAP7_75t_SL)
     11.84 1128.30 ^ decoder/beat_gate/cell/ENA (ICGx1_ASAP7_75t_R)
      0.47 1131.72 ^ decoder/beat_gate/cell/CLK (ICGx1_ASAP7_75t_R)
    -69.03 1035.69   library setup time
            -92.61   slack (VIOLATED)

The gate of the 256 beat registers sits 204 ps up the tree from them, by the
depth of the tree below it, and that time comes off the port's share. The
slice now splits every gate whose enable an input port reaches within the
cycle into ICGx4 clones of at most 16 registers within 30 um, and takes the
builder's buffers from below them, so each clone clocks its registers
directly (``flow/scripts/clone_gates.tcl`` with ``CLONE_GATE_PORT_FED``, and
``flow/scripts/slice_clock.tcl``, commit 11b4d43). Sixteen gates take a port: the decoder's beat and valid
gates, the encoder's credit gate, the input gate, the mask control gate, the
pattern gate and its eight word gates, and the sequencer's state and request
gates. Ten were split
into 42 more, and 171 tree buffers came out from below the 58 ICGx4 gates.

.. list-table:: Slice tree stage (``make slice-clock-report``, wires estimated from placement)
   :header-rows: 1

   * - Variant
     - Register spread SS
     - Port registers about the mean, SS
     - Clock slew TT
     - Setup after the tree's repair
     - Hold buffers
   * - ``s2`` (runs record 025)
     - 51.7 ps
     - none over 45.45 ps
     - 25.6 ps
     - -86.2 ps, 34 endpoints
     - 5,763
   * - ``s3``
     - 101.4 ps
     - -27.5 to +55.9 ps, 29 over
     - 
     - -96.0 ps, 9 endpoints
     - 11,829
   * - ``s4``
     - 104.1 ps
     - -20.1 to +24.0 ps
     - 
     - -92.0 ps, 4 endpoints
     - 10,910
   * - ``s5``
     - 55.1 ps (43.4 ps TT)
     - -11.9 to +20.4 ps
     - 44.6 ps
     - -51.2 ps, 14 endpoints
     - 10,459

Both hold repairs of ``s2`` and ``s5`` add 6.3% of cell area; ``s5`` uses
more and smaller buffers. The hold misses sit on scan hops between
registers of different gates.

The slice's global route
------------------------

``flow/scripts/slice_grt.tcl`` routed ``s5`` globally with the congestion
kept, then repaired design, setup and hold on the global routes (8
threads, 38 minutes). Its overflow fell to 8 tracks from the 36 of ``s2``,
and none of them lies at the band's inner edge any more:

.. list-table:: Final congestion report (GRT-0096)
   :header-rows: 1

   * - Layer
     - ``s2`` overflow
     - ``s5`` overflow
   * - M2
     - 5
     - 1
   * - M3
     - 1
     - 0
   * - M4
     - 20
     - 4
   * - M5
     - 6
     - 3
   * - M6
     - 4
     - 0

The repair took setup from -80.4 ps (51 endpoints, the fill beat gate's
clone 7) to the stage's last report of -186.5 ps (TNS -8.35 ns) and hold to
-3.8 ps, read in the same session right after its hold repair and last
incremental route. The written database, timed again with its guides read
back (``read_guides``, ``estimate_parasitics -global_routing``), meets setup
by 12.1 ps at SS. The two figures were not reconciled; the routed database's
extracted timing below is the one that counts.

The slice's detailed route and sign-off
---------------------------------------

The detailed route of ``s5`` (10 threads, 1 h 9 min, 27.1 GB peak) went
from 32,000 violations after its first iteration to 87 at its 15th, all
within x = 170 to 180 um, and to 1 at its 30th and last::

    violation type: Metal Spacing
        srcs: net:clknet_3_0__leaf_tags\/slot\[0\].plane_clock net:VDD
        bbox = (172.8190, 38.0530) - (172.8360, 38.0540) on Layer M3

The band's inner edge still draws the slice's last violations, now 0.7 um
from the VDD strap of the row-end pair at 172.52 um instead of at the
removed pair.

.. image:: img/slice_route_s5.png

The routed slice ``s5`` (the flow's routing picture): M6 (light blue) runs
east to west over the logic and stops at the band's inner edge, 30 um from
the pin edge on the east, where the slice's wires drop to M4.

After the finish stage,
``signoff run signoff/depth_slice.toml -D variant=s5`` gave:

.. list-table:: Slice sign-off, variant ``s5`` against runs record 024
   :header-rows: 1

   * - Check
     - Runs record 024
     - ``s5``
   * - routing
     - pass
     - 1 M3 spacing violation (above)
   * - ir
     - VSS 1.30% against 1.0%
     - pass, 0.33% on VDD and on VSS (the pending row is gone)
   * - slack, setup at SS
     - -163.1 ps, 951 endpoints
     - -208.4 ps, 343 endpoints, TNS -13.53 ns
   * - slack, output setup at SS
     - -131.8 ps, 78 of 187
     - -120.8 ps, 14 of 187
   * - slack, setup at TT
     - -43.5 ps, 10 endpoints
     - -16.6 ps, 4 endpoints
   * - slack, hold
     - met
     - met at every corner, +6.2 ps at FF
   * - clocks, port registers
     - 318 over 45.45 ps, worst +135.4 ps
     - 1 over, ``reset_n`` -54.3 ps at SS
   * - clocks, clock slew at TT
     - 162.4 ps on 25 pins
     - within 60 ps
   * - electrical, slew at SS
     - 107 pins, worst 0.573 ns
     - 175 pins, worst 0.655 ns
   * - lvs, drc, gatesim, equiv, rtl, power, mutants
     - pass
     - pass
   * - SLVT share, routed (``make vt-share``)
     - 25.1%
     - 26.2% of cells, 25.7% of area
   * - Cells by class (``make cell-classes``)
     - 62,510 logic, 1,679 clock tree, 13,980 repair, 3,887 port buffers
     - 64,320 logic, 1,791 clock tree, 13,923 repair (11,970 hold, 1,953 setup), 3,869 port buffers

The worst setup path leaves the origin's slope register through
``place9420`` (BUFx5, 16 loads, 58 fF) and reaches
``lane[5].evaluator/_2444_`` with 0.65 ns of slew, where the AO22 takes
335 ps; the slew misses are the far ends of such broadcast nets from the
origin to the lanes. The new reset register ``reset_n`` is ungated and hangs
on a leaf of the tree 54 ps before the mean, so it is the one port register
over the limit. The ``record`` check fails, because this run's figures
(cell area 10,678 um2, 68,991 synthesized cells, power 39.0 mW) differ from
those of runs record 024 in ``runs/signoff.csv``; the file was not renewed
from a trial variant.

The routed slice's insertion and the top's trunk
------------------------------------------------

On the routed ``s5`` with its extracted wires, ``scripts/slice_insertion.tcl``
reads a mean register insertion of 393.5 ps at SS (314.9 ps at TT, 270.9 ps
at FF). The banks' clock pins average 377.7 ps at SS. The registers spread
from 330.1 to 457.4 ps, 372.3 to 443.8 ps between the 5th and 95th
percentiles, wider than the 55.1 ps that the tree stage estimated.
``SLICE_INSERTION`` in ``flow/top/config.mk`` now holds 394 ps, which the top's
tree pads its taps to; it held the 358 ps of runs record 024, so the slices
of runs record 025's trials arrived 61 ps after the top's registers. The
skew across the hierarchy has not been measured on this slice, because no
top has been built on it.

The slice's timing ECO
----------------------

``make slice-eco VARIANT=s5 ECO_VARIANT=s5e`` with ``ECO_KEEP_WIRES=1``
repaired 19 slew violations (29 buffers) and 129 setup endpoints on the
global routes, whose estimate put setup at +43.6 ps and hold at -54.2 ps
before the repair, far from the sign-off's extracted -208.4 ps and met hold.
The detailed route of the 2,227 touched nets with every other wire kept
counted 3,324,927 violations in its first pass and was stopped, as the
slice's first ECO had been with its wires kept (runs record 024). The ECO
that routes every signal net again on its guides (83,733 nets) was started
after it, with the net of the last route violation among the repaired ones
(``ECO_REROUTE_NETS``, commit eba0fcc). Its detailed route converged more
slowly than the first: 33,145, 7,953, 5,878, 1,219, 818, 726, 605, 492, 465,
462, 418, 339 and 265 violations after its first 13 iterations (1 h 8 min),
against 389 after the first route's 11th. It was still running when this
record landed, so the ECO has no result. Since the ECO repairs on estimated
wires that read +43.6 ps where the sign-off reads -208.4 ps, it may not see
the detoured broadcast nets at all; buffering those nets before the
detailed route, or repairing on extracted wires, is the next attempt.

The top's global route
----------------------

Two trials of runs record 025 ended after it landed. With 40 overflow
iterations in place of 10, the t3 tree (L2 port registers left to the
placer) overflowed by 24 tracks instead of 1,205 (``grt4``, 3 h 14 min on
one thread; 5,403 tracks after 5 iterations, 747 after 20, 179 after 30),
but setup before repair read -1,260.5 ps and 59 nets were detoured by more
than 200 um. Its guides put 594 nets across the spine below the notch and
578 beside it against 438 usable tracks (136% and 132%), 684 across the west
strip against 584, and 300 to 432 across five row channels against 370. By
owner, the spine's nets come from the sample table (about 185), the arbiter
(179) and the fill broadcast (about 120), where the floorplan document's
budget plans about 200 in all. The revised L2 pins on the base placement
(``grtr``) overflowed by 18,455 tracks (spine 1,703, row channels 924,
notch-south 2,955, over the slices 11,700).

The packed block of L2 port registers at the notch's corner (t4) sent 3,879
of its tracks of overflow through the notch itself, where the router's grid
has no capacity, because the block's north-bound wires cut the corner.
``scripts/congestion_regions.py`` now counts the notch as a region of its
own (commit c280a69). Any cut of the spine between the corner and the north
edge carries the base's 559 L2 wires wherever the registers stand, so
``flow/scripts/top_port_registers.tcl`` now spreads them over the spine from
the corner up to the W3/W4 row channel and over 120 um of that channel,
ordered by their north-edge pins, on a lattice two sites wide a row
(commit 232ac93). The new RTL was built from synthesis with the views of
``s3`` at its tree stage (variant ``r5vc``; views of its placement gave the
``clk`` pin 730.6 fF of unbuffered load and were not used). Global routes
after the tree, 10 iterations, no repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - L2 port registers
     - Overflow (M6)
     - Spine / row channels / over slices / notch
     - Setup after the tree
   * - t4 (runs record 025, counted again)
     - one block on the notch-south strip
     - 7,109 (1,915)
     - 1,086 / 4 / 2,778 / 3,879
     - -88.6 ps, 746 endpoints
   * - t5pa (old RTL)
     - spine corner and 120 um of the W2/W3 channel
     - 7,085 (4,489)
     - 657 / 812 / 4,609 / 962
     - -127.6 ps
   * - t5pb (old RTL)
     - spine corner and 70 um of the notch-south strip
     - 8,351 (2,023)
     - 1,542 / 2 / 3,209 / 3,509
     - -158.8 ps
   * - t5pc (old RTL)
     - spine above the corner and 120 um of the W3/W4 channel
     - 5,390 (4,244)
     - 185 / 700 / 4,344 / 152
     - -54.6 ps
   * - t5 (new RTL)
     - as t5pa
     - 6,673 (3,020)
     - 1,003 / 666 / 3,570 / 1,377
     - -91.2 ps
   * - t5b (new RTL, taken)
     - as t5pc
     - 2,962 (1,801)
     - 380 / 409 / 2,017 / 148
     - -52.5 ps, 43 endpoints
   * - t5bi
     - t5b with 25 iterations (50 min)
     - 865 (670)
     - 22 / 20 / 764 / 30
     - as t5b

The L2 outputs' worst setup after t5b's tree is -2.6 ps (``l2_req_data[233]``,
placement estimate) against -88.6 ps in t4; the fill data gate's enable from
``l2_fill_valid`` is the worst endpoint (design review row C-8). Before any
repair, t5bi read -1,989.9 ps at global route with 202 nets detoured by more
than 200 um. By guides t5bi still reads 131% and 136% of the spine's usable
tracks below and beside the notch, 111% of the west strip's and 106% to
118% of the row channels'; the notch-south strip (52%) and M7 over every
slice (32% at most) are within 60%. What overflows lies over W3 and W4 at x
= 160 to 200 um and in the W3/W4 channel, where the placer pulls the
arbiter's packing logic.

.. image:: img/top_grt_t5bi.png

Trial t5bi at global route: cells in blue, grid cells with overflow in red,
over W3 and W4 next to the spine and in the W3/W4 channel.

Three trials on the old floorplan stopped on DPL-0033: the trunk's placement
fallback had put a BUFx16f on a tap cell, which the detailed placer cannot
move. The fallback now keeps off fixed cells (commit 06feaf7). The
revision has not been tried with the spread; its westernmost channel
registers lie up to 432 um from the east-edge pins, against 222 um for the
nearest.

Not run or not finished
-----------------------

- The slice's timing ECO on ``s5`` with every signal net routed again
  (``s5e``) had not finished when this record landed; ``s5`` has no
  sign-off after an ECO.
- The top was judged at global route only; no top has been built on the
  routed ``s5``, so the skew across the hierarchy, flat timing and the top's
  sign-off have not run on this session's RTL.
- The revision's ECO has no new base.
- ``runs/signoff.csv`` still holds the figures of runs record 024, so the
  sign-off's ``record`` check fails on ``s5``.
- The release run (``make signoff``) was not started: beside the slice's
  detailed route (27 GB) it would have run out of memory.
