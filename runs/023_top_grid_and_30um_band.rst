The top's grid in the spine, and a 30 um band
=============================================

The machine was replaced before this record, so both levels were built
again from the committed files (commit 8bb96c1), the slice through its
tree and the top through its tree on the placed slice's views. This record
finds that the top's power grid walls off the spine's sideways exits,
changes the grid, widens the slices' M6 band from 20 to 30 um, and starts
a detailed route of the top on the result.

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

The grid now reaches M7 from the rails through M3 straps (0.090 um, pitch
10.8 um), short M6 jumpers (0.160 um, pitch 5.4 um) and V6 at a cut pitch of
0.078 um (``flow/scripts/top_pdn.tcl``). pdngen trims the jumpers to the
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

Against 1,948 with 20 um bands, the overflow past the bands' inner edges
fell from 1,167 to 235 tracks; at the bands' spine side it stayed at about
700. The flow takes 30 um (``SLICE_PARENT_BAND`` in ``flow/common.mk``) and
the new grid. The slice's setup at global route is 14 ps worse for it.

Top detailed route on the 30 um bands (trial)
---------------------------------------------

``do-5_2_route`` on ``pdnm6b30`` (8 threads, at most 30 iterations, the
placed slice's views): see the section added below when it has run.
