The L2 port registers in the north strip, and the top's first global route without overflow
===========================================================================================

This record runs on the machine of runs record 034, with its databases. It
finds what fills the W3/W4 row channel, moves the L2 port registers out of
it, and routes the top globally until it no longer overflows.

Code for these runs: RTL of 020aba2; the trunk of 677fcf9; the places of the
L2 port registers (``TOP_L2_REGISTERS``), of the L2 pins
(``TOP_L2_PINS_FROM``) and of the pass-mask lanes (``TOP_ROP_WEST_LANES``)
of flow/scripts/top_port_registers.tcl and flow/scripts/top_pins.tcl of the
commit of this record, with the value named in each row; the global route
stage flow/scripts/top_grt.tcl of 334cdcd. Every trial but ``t18`` starts
from ``t14``'s synthesis and floorplan and is placed again (``make top-cts``, then ``make
top-grt`` with ``TOP_GRT_ITERATIONS=10``), on ``s30``'s tree-stage views
(variant ``s30c``).

What fills the W3/W4 channel
----------------------------

In ``t15``'s guides (runs record 034; the placement and tree of ``t14``) 512
nets cross x = 160 um between y = 440 and 520 um, the W3/W4 row channel and
the edges of ``slice_3`` and ``slice_4`` beside it; 413 of them have a pin on
an L2 arbiter cell. On ``t14``'s placement 1,442 of the arbiter's cells stand
in that 10 um channel and 1,423 in the spine beside the notch: the packing
registers (``low_half``, ``out_data``, ``chain[*].half``) and their gates,
drawn there by the L2 port registers that the floorplan spread over the
channel and the spine beside the notch (runs record 026). Their local wires
fill the channel, and the rest cross ``slice_3`` and ``slice_4`` on M6
west of their bands, where the picture of ``t15`` shows the overflow.

Where the L2 port registers stand
---------------------------------

``TOP_L2_REGISTERS`` now chooses the place: ``corner`` is the spread of
runs record 026, ``strip`` the spine beside the notch and 100 um of the
notch-south strip, ``north`` the north strip below their pins (each register
at its pin's x within 20 um of the north edge), and ``free`` leaves them to
the placer. First global route of 10 iterations after the tree, before the
stage's repair; setup at SS on the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Trial
     - L2 port registers
     - Overflow
     - Setup, TNS
     - Hold
   * - ``t14`` (runs record 034)
     - ``corner``
     - 4,293 (M6 2,023)
     - -741.6 ps, -136.2 ns
     - -139.8 ps
   * - ``t21``
     - ``strip``
     - 19,874
     - -824.7 ps, -120.9 ns
     - -28.3 ps
   * - ``t20``
     - ``free``
     - 746 (M6 58)
     - -366.1 ps, -172.9 ns
     - -99.9 ps
   * - ``t19``
     - ``north``
     - 566 (M6 121)
     - -268.6 ps, -25.6 ns
     - -121.7 ps
   * - ``t23``
     - ``north``, L2 pins from x = 100 um only (``TOP_L2_PINS_FROM=100``)
     - 1,255
     - -324.3 ps, -40.9 ns
     - -121.1 ps
   * - ``t24``
     - ``north``, pass-mask lanes 0 to 2 on the notch's south edge
       (``TOP_ROP_WEST_LANES='3 4'``)
     - 166 (M6 150)
     - -473.0 ps, -45.9 ns
     - -98.6 ps

``t21`` and ``t24`` were stopped after their first route, and ``t20`` and
``t23`` during the repair that follows it; ``t25`` ran ``t24``'s tree through
the whole stage and repeated its first route exactly. In ``t19`` the
arbiter has 2,420 cells in the north strip, 676 in the W3/W4 channel and 432 in the spine beside the notch
(``t14``: 203, 1,442 and 1,423), and 184 nets cross x = 160 um between
y = 440 and 520 um on its final route. The flow now holds the L2 port
registers in the north strip (``TOP_L2_REGISTERS = north`` in
flow/top/config.mk).

.. image:: img/top_place_t19.png

Trial ``t19`` placed: the L2 port registers stand in diagonal rows below
their pins along the north edge; the W3/W4 channel holds only part of the
arbiter's logic.

At its tree stage ``t19``'s registers lie within -10.1 to +25.9 ps of their
target (763.5 ps); the latest tap, ``clock_tap_4_west_1_8`` in the west
strip beside ``slice_4``, arrives 767.0 ps before its hang, so no delay is
added. ``make hierarchy-skew-cts VARIANT=t19`` with the routed ``s30``
reads 83.9 ps at SS, 74.5 ps at TT and 77.9 ps at FF against 100 ps (PASS;
``t14`` 85.5, 75.5 and 78.7 ps).

A router option that was tried
------------------------------

``t18`` routed ``t14``'s tree with ``TOP_GRT_ARGS=-use_cugr``. The other
router read a total wire overflow of 49,819 on its own measure, and the stage
stopped before the repair::

    [ERROR GRT-0076] Net broadcast\[0\].base\[10\] does not have route guides.

It was not tried again.

The whole stage on the north strip
----------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - After the repair on the first route: setup, TNS, hold
     - Final route: overflow, setup, TNS, hold
   * - ``t19``, 10 final iterations
     - -91.4 ps, -2.2 ns, -125.8 ps
     - 677; -236.6 ps, -11.7 ns; -71.2 ps
   * - ``t22`` (``t19``'s tree), 25 final iterations
     - ``t19``'s exactly
     - **0**; -345.5 ps, -23.9 ns; -120.5 ps (35 minutes)
   * - ``t25`` (``t24``'s tree, pass-mask lanes 0 to 2 on the notch's
       south edge), 25 final iterations
     - -324.8 ps, -17.4 ns, -104.0 ps
     - **0**; -332.3 ps, -28.9 ns; -131.1 ps (18 minutes)

``t22`` is the first global route of the top in the table of runs that ends
without overflow (the least before was 24 tracks, after 40 iterations and
3 h 14 min, in runs record 026). By its guides (``make congestion-regions``) the regions
still read over the budget's 60%: the spine 131% below the notch and 128%
beside it, the west strip 110%, and the west column's row channels 69% to
112% (the W1/W2 channel at the west strip), the east column's W1/W2 channel
109%; M7 over the slices reads 9% to 28%.

The congestion part of that report is not the final route's: the router
wrote a ``congestion.rpt`` for ``t22``'s final route that is byte for byte
its ``congestion_before_repair.rpt`` (394 overflowing cells, 107 of them
in the notch outside the die),
although the final route reports no overflow. So ``make
congestion-regions`` fails ``t22`` on stale overflow, and the figure above
rests on the router's own line (``Total ... 0 / 0 / 0``).

The worst paths of ``t22`` (``make top-grt-paths``) are single nets over
their slew limit after the final route, which the stage does not repair:

- -345.5 ps: ``distributor/lanes[7].repeater.data[22]`` to ``slice_7``'s
  ``quad_data[22]``, the quad bus of lane 7 along the W1/W2 channel, through
  a BUFx3 driving 49.4 fF (slew 447.6 ps at the next buffer, 147.4 ps of
  wire) and a BUFx16f driving 65.9 fF (slew 677.5 ps, 224.9 ps of wire).
- The rest of the worst 30 are quad buses (``slice_7``, ``slice_1``,
  ``slice_0``, ``slice_6``), the fill broadcast into ``slice_0`` and
  ``slice_5`` (``fill_data[210]``, -257.8 ps), the arbiter's round-robin
  choice (``choice_address``, about -165 ps) and the enable of
  ``arbiter/arbiter_gate/cell_clone_7`` (-161.0 ps).
- In ``t19``'s final route the worst is that enable (-236.6 ps): from
  ``core_reset/second_stage`` at (227.8, 112.3) um through the gate's OR
  tree at about (140, 476) um to the clone at (1.7, 675.3) um, which clocks
  the L2 port registers of the westmost pins.
- The worst hold path is the raster input budget of runs record 029
  (``rast_plane_data[9]`` into ``distributor/planes[1]``, -120.5 ps).

``make clock-detours`` still fails: six of the trunk's nets in the spine
(``t22``; five in ``t19``) are routed 230 to 354 um for half perimeters of
about 120 um. ``clock_trunk_up_3`` runs from (224.3, 370.2) um west along
the W2/W3 channel to x = 155.6 um, up over ``slice_3`` on M7, back east
along the W3/W4 channel and down the band to its tap: the router moved it
off the spine at the notch's corner in an early iteration and did not bring
it back once the overflow was gone (design review row C-13).

The pass-mask lanes
-------------------

In ``t19``'s final route what overflows is vertical, in the spine at the
notch's inner corner (y = 375 to 425 um, 205 tracks) and just east of it
(127), where the slices of rows 0 to 3 and the notch-south strip reach
north. Of the 654 nets with guides on the spine's vertical layers at
y = 397 um, 226 are the evict chain's, 169 the fill broadcast's and 152 the
pass masks'. Lanes 0 to 2 have their pins on the notch's west edge, above
the corner, while their slices stand below it. With those lanes on the
notch's south edge (``t24``) the first route's overflow fell from 566 to
166 tracks, of which 2 lie in the spine; the rest is horizontal over the
west slices of rows 1 and 2 and in the west strip. The whole stage on that
tree (``t25``) ended without overflow in half ``t22``'s time, but its setup
after the repair is led by the reset paths into the arbiter in the north
strip (-324.8 ps against ``t19``'s -91.4 ps), and ``make clock-detours``
lists nine clock nets. The flow keeps lanes 0 to 4 on the notch's west edge,
as ``t22`` was routed.

.. image:: img/top_grt_t19.png

Trial ``t19`` at its final global route, 10 iterations (cells in blue,
overflowing grid cells in red): the notch's inner corner, the west edge of
``slice_2``, and M6 over ``slice_1`` and ``slice_2`` at their bands' inner
edge.

Detailed route, finish and sign-off of ``t22``
----------------------------------------------

``make top-route VARIANT=t22 SLICE_VARIANT=s30c NUM_CORES=14`` on ``t22``'s
global route took 1 h 20 min (t10: 4 h 12 min), at a router peak of 25.3 GB.
Violations at the end of each iteration::

    18,448  3,079  2,127  352  260  258  255  250  248  246  216
    189  176  172  164  155  139  131  121  115  100
    62  62  61  61  54  49  49  42  40  40

It ended at its limit of 30 iterations with 40 violations (``t10``: 231), and
the antenna check found none. ``make drc-regions VARIANT=t22``::

    region  over slices, in the band: 24
    region  over slices, past the band: 12
    region  west strip: 4
    type    Metal Spacing on M6: 13
    type    Short on M6: 13
    type    Lef58SpacingEndOfLine on M6: 12
    type    Metal Spacing on M4: 1
    type    Metal Spacing on M2: 1
    within 5 um past the band's inner edge: 10 (slice_1 4, slice_2 3, slice_3 3)

.. image:: img/top_route_t22.png

Routed ``t22`` (flow's final routing picture): the 40 violations are the
crosses, along the bands' inner edge beside the spine and at the west
strip's edge.

The finish ran as the flow's own steps on the routed slice's views, as in
runs record 032 (``make -C $FLOW_HOME ... FLOW_VARIANT=t22 SLICE_VARIANT=s30
do-finish``, then ``do-gds``); its final report reads a static drop of
1.63% on VDD and 1.43% on VSS. ``make cell-classes``: 22,936 logic cells,
1,416 clock tree, 11,704 hold repair, 5,072 setup repair and 1,318 port
buffers, 42,446 placed; ``make vt-share``: SLVT 11.7% of the cells.

``signoff run signoff/depth_unit.toml -D top=t22 -D slice=s30`` ran in parts
with ``--only``: ``timing`` (6 jobs), ``layout,logic,gatesim`` (3 jobs) and
``decks`` (2 jobs). The last was stopped after its lvs check had reported
and 79 of the drc check's 213 windows had run, and ``drc`` was started
again alone with 6 jobs.

.. list-table::
   :header-rows: 1

   * - Check
     - ``t22`` with ``s30``
     - ``t10`` with ``s30`` (runs record 032)
   * - slack, func setup
     - -302.9 ps at SS (1,174 of 14,720 endpoints, TNS -54.9 ns), worst
       ``arbiter/granted[6]`` to ``arbiter/choice_slice[0]``; -89.8 ps at TT
       (37); met at FF (+19.4 ps)
     - -1,633.7 ps at SS (1,786 endpoints, TNS -348.4 ns)
   * - slack, func output setup
     - -152.3 ps at SS, ``slice_4``'s ``scan_out[2]`` to ``scan_out[18]``
       (6 of 583)
     - -980.2 ps on ``l2_req_data[255]``
   * - slack, func hold
     - -76.3 ps at SS, -93.9 ps at TT, -106.8 ps at FF (879 endpoints), the
       raster plane inputs (``rast_plane_data``, ``rast_plane_index``)
     - -236.7 ps at FF
   * - slack, shift setup
     - -119.4 ps at SS, ``ring/held_address[1]`` to
       ``registers/response[11]`` (12 endpoints)
     - -481.0 ps
   * - electrical
     - slew over 0.32 ns on 953 pins at SS (worst 1.056 ns at
       ``place24059/A``), 575 at TT, 541 at FF; capacitance over on 17 pins
       (worst ``_173_/Y`` 118.6 fF against 92.16)
     - slew on 2,453 pins, capacitance on 225
   * - clocks
     - port registers spread 110.0 ps at SS, 100.7 ps at TT and 95.5 ps at
       FF against 45.45 ps (650 of 1,599 over at SS), latest
       ``distributor/planes[3].plane[74]``
     - 264.1 ps at SS
   * - parasitics, corners, constrained, exceptions, sdc
     - pass
     - pass
   * - size, placement, structure, grid, crossings, equiv, rtl, power
     - pass
     - pass
   * - macros
     - open: the routed slice's LEF differs from the tree-stage one that the
       top was routed on in 12 obstructions (the VT layers and M1 to M5), as
       for ``t10``
     - the same
   * - routing
     - open: the 40 violations of the detailed route (M6 end-of-line
       spacing 12, M6 spacing 13, M6 shorts 13, M2 and M4 spacing 1 each),
       2 of the shorts VDD against a signal net at x = 190 um
     - 231 violations
   * - lvs
     - open: 12 shorts in the traced nets, from the route's M6 shorts
     - not reported
   * - ir
     - 1.59% on VDD and 1.62% on VSS against 2.0%; the check failed only
       on its pending row, which had no miss left under it and is removed
     - not reported
   * - gatesim
     - pass (24 items)
     - not reported
   * - drc
     - no result: the run of ``drc`` alone had checked 252 of its 612
       windows when this record was written, and a session's end stops it
     - not reported
   * - frozen, antenna
     - N/A (nothing frozen; the kit has no antenna rules)
     - the same

``make hierarchy-skew VARIANT=t22`` with the routed ``s30`` reads 231.4 ps
at SS and 199.7 ps at FF against 100 ps (FAIL; ``t10`` 351.6 and 302.9 ps).
The slices' mean arrivals at SS: ``slice_1`` and ``slice_6`` 874 ps,
``slice_2`` and ``slice_7`` 902 ps, ``slice_0``, ``slice_4`` and ``slice_5``
914 to 917 ps, ``slice_3`` 1,023.7 ps, against the top's 943.3 ps. The
trunk's branch to row 3 is one of the detoured nets (``clock_trunk_up_3``,
354.0 um for 119.7 um), and the skew at the tree stage was 83.9 ps (``t19``),
so the detours of C-13 set the skew across the hierarchy.

``make flat-timing VARIANT=t22`` with the routed ``s30``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (endpoints)
     - Hold WNS (endpoints)
   * - func SS
     - -525.0 ps (2,789; 1,119 across the slices' boundaries)
     - -97.6 ps (512)
   * - func TT
     - -249.6 ps (129)
     - -109.4 ps (651)
   * - func FF
     - -103.6 ps (7)
     - -113.1 ps (1,081)
   * - shift SS
     - -20.5 ps (3)
     - -108.4 ps (27)
   * - shift TT, FF
     - met
     - -112.2 ps (75), -117.2 ps (122)

The routed ``t10`` read func setup -2,249.0 ps at SS (runs record 032).
``make scan-shift-top`` on the routed ``t22`` with the routed ``s30`` shifts
all 39 chains (PASS).

What failed or was not checked
------------------------------

- ``t22`` is not signed off: the sign-off parts above are OPEN on slack,
  clocks, electrical, macros, routing and lvs, and drc has no result. No whole run (without
  ``--only``) was made, so the record check did not run and
  ``runs/signoff.csv`` keeps the figures of earlier records.
- The depth_unit:ir pending row was removed, because the ir check passes on
  ``t22`` (1.59% on VDD, 1.62% on VSS against 2.0%) and failed on the row
  that no longer had a miss under it.
- ``t22`` was routed on the slice's tree-stage views (``s30c``) and finished
  on the routed ones, not in the release order.
- No timing ECO finished on ``t22``. The ECO stage's script
  (flow/scripts/eco.tcl, with the settings of ``make top-eco``, as variant
  ``t22e`` on ``s30c``'s views) timed ``t22`` at -46.7 ps of setup and
  -59.5 ps of hold on its own extraction, against the sign-off's -302.9 ps
  at SS; why the two differ was not looked into. Its repair inserted 508
  buffers for 410 slew misses, ended its setup repair at -127.5 ps on the
  guides' estimate, and was stopped after 40 minutes in its hold repair,
  before any route. The worst setup paths, the 953 slew misses and the 40
  route violations are its remaining work.
- ``make clock-detours`` fails on every route of this record (C-13), and
  the skew across the hierarchy of the routed ``t22`` comes from those
  detours.
- The stage repairs on the first route only; ``t22``'s worst paths at global
  route are nets over their slew limit on the final route.
- The reset paths from ``core_reset/second_stage``, in the spine at row 1,
  to the arbiter's logic in the north strip (about 790 um) lead ``t25``'s
  setup at global route (-332.3 ps into
  ``arbiter/arbiter_gate/cell_clone_7``'s enable); no placement of the
  reset synchronizer was tried.
- ``t25`` (``t24``'s tree, 25 final iterations) ended without overflow in
  17 min 45 s, setup -332.3 ps, TNS -28.9 ns, hold -131.1 ps, with nine
  clock nets detoured; it was not routed in detail, and the flow keeps the
  pass-mask lanes 0 to 4 on the notch's west edge, as ``t22`` has them.
- ``make congestion-regions`` read a stale overflow report after each final
  route without overflow (``t22``, ``t25``); the stage now drops the first
  route's markers before the final route, which no run of this record used.
- The revision's east-edge L2 pins now reach the registers only up the spine
  beside the notch (design review row T-2); its ECO was not placed on this
  base.
