The top's grid in the spine, and a 30 um band
=============================================

The machine was replaced before this record, so both levels were built
again from the committed files (commit 8bb96c1), the slice through its
tree and the top through its tree on the placed slice's views. This record
finds that the top's power grid walls off the spine's sideways exits,
changes the grid, widens the slices' M6 band from 20 to 30 um, and routes
the top in detail on the result as a trial. The first grid change doubled
the drop, so the flow takes a second one with wider M3 straps, which was
judged at global route only.

Rebuild
-------

``make signoff`` (the release run, 8 threads) rebuilt the slice from its
RTL: the tree, then the global route on the 20 um band in 21 minutes,
converged after 13 overflow iterations with setup WNS -78.86 ps after
repair, as in runs records 020 and 022. Its detailed route gave 29,938 and
then 5,247 violations after its first two iterations, the same counts as
runs record 021, and was stopped in its third, when this record moved the
slice to a 30 um band; the release run was stopped with it.

The slice's views from placement (``make slice-abstract``, variant
``pviews``) carried the top through its tree (variant ``pv``, 6 threads,
about 8 minutes from synthesis to the tree). Its global route on 20 um
bands (4 threads) gave exactly the figures of ``band20b`` in runs records
020 and 022: 2,628 tracks of overflow, setup WNS -352.3 ps and hold
-150.1 ps. The rebuild therefore repeats the earlier runs.

The grid walls off the spine's exits
------------------------------------

In runs record 022 the grid cells at the bands' spine side showed 3 tracks
of horizontal capacity. The shapes of the top's grid in the spine, read
from ``3_place.odb`` between y = 150 and 152 um::

    VDD M7 strap  x 225.600 - 226.144, a stack M2-M3-M4-M5-M6-M7 at every VDD rail (0.54 um)
    VSS M7 strap  x 229.608 - 230.152, a stack at every VSS rail
    each stack    M6 pad 0.522 x 0.054 um, M5 pad 0.492 x 0.054 um, and the cuts below

So ``add_pdn_connect -layers {M2 M7}`` left a pad on each of M3 to M6 at
every rail under both straps of the spine, and of every strap in the row
channels and strips. Every top wire that leaves the spine sideways on M4 or
M6 crosses one of these two columns of pads.

A first trial grid (``top_pdn`` with thin straps, variants ``pdnm6`` and
``pdnm6b30``) reaches M7 from the rails through M3 straps (0.090 um, pitch
10.8 um), short M6 jumpers (0.160 um, pitch 5.4 um) and V6 at a cut pitch of
0.078 um (a scratch copy of ``flow/scripts/top_pdn.tcl``). pdngen trims the jumpers to the
span between the M3 strap and the M7 strap, so in the spine each is about
4.5 um long. ``check_power_grid`` finds all shapes of VDD and VSS connected
on the placed top. The drop has not been analysed on the new grid.

Top global route on 20 um bands, 4 threads, same settings (variant
``pdnm6``, with the tree rebuilt on the new grid)::

                 pv (old grid)                pdnm6 (new grid)
    M2          14                             4
    M3          35                            18
    M4          36                            34
    M5          35                            32
    M6       2,452                         1,818
    M7          56                            42
    total    2,628                         1,948
    setup WNS -352.3 ps                   -348.8 ps
    hold      -150.1 ps                   -185.1 ps

    congestion_regions (pdnm6): spine 32, row channels 12, notch-south strip 5, over slices 1,873

The new grid has more capacity on M3 (2,552,958 against 2,371,566) and M5,
and less on M6 (1,612,669 against 1,721,325), for the jumpers.

Overflow by position
--------------------

The overflowing grid cells of ``congestion.rpt`` by x, in 4 um bins, with
the capacity the report gives each cell (tracks over all horizontal layers;
over a slice only M6 is open, in the spine M2, M4 and M6 give 29 to 30).
The west slices end at x = 220.104 um and the east ones start at 232.092;
a 20 um band is 200.1 to 220.1 and 232.1 to 252.1::

    x (um)      pv    pdnm6   cells mostly at capacity
    184-200   1,040    783    0, past the west band's inner edge
    212-220     442    331    3, the west band's spine side
    220-228      25      0    29 to 30, the spine
    228-240     414    378    3, the east band's spine side
    248-264     612    384    0, past the east band's inner edge

The cells at capacity 3 lie over the slices, not in the spine: they are the
grid-cell rows that the slices' M6 strap pairs (5.4 um pitch) cover in
part. So the new grid freed the spine's exits, but the bands' own M6 is
full at their spine side. Past the inner edges, where M6 is blocked, the
router still takes M6 to reach M7 over the slice: M7 in a 20 um band does
not hold the vertical wires that the spine cannot (runs record 022 counts
922 to 1,087 nets across a horizontal cut of the spine and bands).

The picture marks the overflowing cells of ``pdnm6`` in red; they lie in
the two slice rows below the notch, as in runs record 021.

.. image:: img/top_grt_pdnm6.png

A 30 um band
------------

The slice's global route on a 30 um band (``SLICE_PARENT_BAND=30``, variant
``sband30``, 4 threads, from the rebuilt tree) converged after 22 overflow
iterations in 9 min 40 s, where 20 um took 13 and 40 um did not converge
(runs record 020)::

                  20 um (base)     30 um (sband30)
    M6 capacity     366,730          346,948
    M6 usage        39.48%           39.23%
    wire length     699,615 um       713,173 um
    setup WNS       -78.86 ps        -93.14 ps after repair
    setup TNS       -7.29 ns         -12.40 ns

The top's global route with the new grid and 30 um bands (variant
``pdnm6b30``, from the tree of ``pdnm6``)::

    M2 3   M3 20   M4 3   M5 23   M6 933   M7 22   total 1,004
    setup WNS -369.9 ps, hold -302.4 ps before repair
    congestion_regions: spine 26, row channels 1, notch-south strip 6, over slices 954

    x (um)      overflow   cells mostly at capacity
    184-192       216      0, past the west band's inner edge
    208-220       375      3, the west band's spine side
    228-240       333      3, the east band's spine side
    260-264        19      0, past the east band's inner edge

.. image:: img/top_grt_band30.png

The picture marks those overflowing cells in red. Against 1,948 with 20 um
bands, the overflow past the bands' inner edges
fell from 1,167 to 235 tracks; at the bands' spine side it stayed at about
700. The flow takes 30 um (``SLICE_PARENT_BAND`` in ``flow/common.mk``).
The slice's setup at global route is 14 ps worse for it, and the flow's
own clock slack at the end of the stage -161.2 ps against -138.9 ps.

Top detailed route on the 30 um bands (trial)
---------------------------------------------

``do-5_2_route`` on ``pdnm6b30`` (8 threads, the flow's limit of 30
iterations, on the placed slice's views). For its last two hours the
slice's detailed route on the 30 um band ran beside it on 4 threads.
Violations by iteration::

    19,528   3,419   2,204   655   541   461   412   406   323   317
       307     296     266   257   239   226   189   255   206   193
       185     180     177   177   175   182   174   174   172   165

Against the 20 um bands of runs record 021 (28,758, 8,162, 6,249, ... 1,406
after 11) and the 40 um trial of runs record 020 (203 after 12), the route
now comes within 200 violations, but it stalls there: the last ten
iterations took it from 193 to 165. It took 2 h 10 min with a router peak
of 20.0 GB and 1,273,514 um of wire. The router's report after the last
iteration::

    Viol/Layer          M2     M3     M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0      1      0
    EOL                  0      0      0      0      4      0      0
    Metal Spacing        2      0      1      0      5      0      0
    Short                3      3      5      5    134      0      2

By position (markers of ``5_route_drc.rpt`` against the slices' boxes): 120
lie over a slice within 5 um past the band's inner edge, 2 within 5 to
10 um, 27 further in, 9 in the band and 7 outside the slices; 82 are shorts
with the top's M6 blockage. By slice: ``slice_2`` 70, ``slice_1`` 62,
``slice_6`` 15, ``slice_7`` 8, and one each in ``slice_0``, ``slice_3`` and
``slice_4``. These are the grid cells that the global route overflowed at
zero capacity past the bands' inner edges (235 tracks), in the two west
slices below the notch above all.

.. image:: img/top_drt_band30.png

The picture (``make image`` on ``5_route.odb`` with ``IMAGE_CONGESTION``
set to the final DRC report) marks the 165 violations in red.

The flow then ran the fill, route and finish stages on it (``do-5_3_fillcell
do-5_route do-5_route.sdc do-finish``). The GDS merge was not run: it
needs the routed slice's GDS, and the slice on the 30 um band was still in
its detailed route. The finish's drop analysis read a worst drop of
158.8 mV on VDD (25.2%) and 156.7 mV on VSS, with an average of 1.8 mV,
at points in the spine where the row channels meet it. A timing run on
``6_final.odb`` with its ``6_final.spef`` at SS (the placed slice's views,
and no hold repair after the tree's) read setup -408.6 ps (TNS -40.7 ns)
and hold -230.2 ps; the worst endpoints are the arbiter's clock gate
enables (``arbiter/chain[0].half_gate/cell/ENA``), as in runs record 018.

The drop of the new grid
------------------------

The same analysis on the trees (``analyze_power_grid -net VDD`` on
``4_cts.odb`` with placement parasitics, the same script for both)::

    pv (old grid)       worst 11.1 mV (1.76%), average 0.43 mV
    pdnm6 (new grid)    worst 22.3 mV (3.54%), average 1.14 mV

So the new grid doubles the worst drop before routing, past the top's
2.0%: in the spine one pair of 0.090 um M3 straps, at its east side, feeds
every rail through the rails themselves. The finish's 158.8 mV on the
routed trial was not explained here.

The flow's grid: wider M3 straps
--------------------------------

``flow/scripts/top_pdn.tcl`` now has M3 straps of 0.234 um every 2.7 um,
alternating VDD and VSS (pitch 5.4 um per net), with the same M6 jumpers
and V6 cut pitch. Tree and drop analysis as above (variant ``pdnm6w``, 8
threads)::

    pdnm6w (flow's grid)  worst 8.86 mV (1.41%), average 0.47 mV

and its global route on 30 um bands (variant ``pdnm6wb30``, 8 threads)::

    M2 4   M3 29   M4 15   M5 42   M6 1,189   M7 25   total 1,304
    setup WNS -539.2 ps, hold -244.3 ps before repair
    congestion_regions: spine 57, row channels 4, notch-south strip 7, over slices 1,223
    x 180-192: 245 at capacity 0; x 208-220: 476 and x 228-240: 481, mostly at 3; x 260-264: 39 at 0

So on 30 um bands the flow's grid leaves 1,304 tracks, against 1,004 on
the thin grid and 1,330 on the old grid (runs record 022, on the old
tree). Each of these runs placed the top again on its own grid, so part of
the differences between them is the placement's, and this record cannot
split the two. The flow takes the wider straps for the drop; the detailed
route above ran on the thin grid, and the top has not been routed in
detail on the flow's grid.

Slice detailed route on the 30 um band (not finished)
-----------------------------------------------------

``do-5_2_route`` on ``sband30`` (4 threads, beside the top's route for its
first two hours): 31,737, 6,255 and 4,681 violations after its first three
iterations (20 um: 29,938, 5,247 and 4,143). It was still running when this
record was written, and the session's stop ends it.

Open after this record
----------------------

- The top's detailed route on the flow's grid and 30 um bands, and the
  zero-capacity overflow past the bands' inner edges that leaves its last
  violations; then the top's GDS, sign-off, flat timing, skew and drop.
- The slice's detailed route, finish, ECO and sign-off on the 30 um band.
- The arbiter's clock gate enables, still the top's worst setup paths.
