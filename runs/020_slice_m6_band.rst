An M6 band for the top along each slice's pin edge
==================================================

Runs records 015, 016 and 018 left the top's global route over capacity in
the spine and on M6 beside it. This record reads why M7 over the slices,
open since runs record 015, took almost none of the spine's excess, and
gives the top a band of M6 along each slice's pin edge. It also tries one
RTL change on the arbiter's worst path and takes it back. The top runs here
start from the top's tree of runs record 018 (frozen RTL, gates cloned,
placed slice views with signals on M2 to M6), copied into separate variants.

Cause
-----

M7 runs north to south. A top wire that leaves the spine to run along a
slice on M7 first needs a horizontal step out of the spine, and over a
slice no horizontal layer was left to the top: the slice's abstract
obstructs M1 to M5, and the top's own blockage covers M6 (runs record
015). So M7 over a slice was reachable only from the row
channels, and the spine's vertical excess stayed in the spine or spilled
onto M6 at zero capacity, which is the 33,420 tracks of M6 overflow in runs
record 018. Runs record 016 showed that the whole of M6 open over the slices
cures it (2,765), and runs record 018 that the slice needs M6 for its own
wires.

The slice's global route of runs record 019 put little of its M6 near its
pin edge: of the M6 guides' length, 1.2% lay in the last 10 um, 3.8% in the
last 20 um and 8.5% in the last 30 um.

Fix
---

- ``flow/scripts/pre_grt.tcl``: with ``PARENT_BAND`` set, the slice
  obstructs its top layer, M6, over the last ``PARENT_BAND`` um at its pin
  edge, between its supply straps and 0.1 um clear of each, so that the
  straps, which are its supply pins, stay as they are. The slice's global
  route log reads::

      pre_grt: M6 obstructed in 21 pieces over the parent's band of 40 um, between 40 straps

- ``flow/scripts/top_grt.tcl``: with ``SLICE_BAND`` set, the top's M6
  blockage over each slice leaves that band open, on the east side of an R0
  slice and the west side of an MY one.
- ``flow/common.mk``: ``SLICE_PARENT_BAND`` feeds both; 40 um in the runs
  below until the slice's result, 20 um in the flow since commit 7c1ffe5.

The top still reads the parent abstract (M1 to M5 obstructed over the
whole slice), so in the band it routes on M6 and M7 only, between the
slice's M6 straps.

Top global route by band width
------------------------------

``top_grt.tcl`` on the same tree, 4 threads, 10 overflow iterations. The
first runs keep the flow's 20% adjustment on every layer; the one marked
adds the adjustments below, and the 20 um run with them is further down. Overflow in tracks; regions from ``make
congestion-regions`` (spine / row channels / notch-south strip / over the
slices)::

    Band     Total    M6      Regions                       Setup    Hold
    none     37,654   33,420  1,849 / 35 / 115 / 15,821     -367.6   -277.0   (runs record 018)
    12 um    12,997   11,628                                -539.2   -214.7
    20 um     6,396    5,477    454 / 46 / 104 /  5,769     -652.9   -219.5
    40 um     2,660    2,132    258 /  9 /  87 /  2,280     -479.4   -236.5
    40 um, M5 0.10, M6 0.05, M7 0.10
              1,055      984     20 /  0 /  15 /  1,015     -439.9   -155.8

With a 40 um band, the overflow by position across the spine (10 um bins of
x, horizontal unless marked) sat at the bands' spine side, x 210 to 220 um
(918 tracks, 157 of them at zero capacity) and x 230 to 240 um (812, 131),
with the spine's vertical excess down to 388 tracks. Every wire that leaves
the spine crosses the band's first grid cells on M6, where M6 carries only
straight wires between the slice's straps, so the top takes M6 at 5%
adjustment and M5 and M7, the spine's vertical layers above the cells'
pins, at 10% (``GRT_LAYER_ADJUSTMENTS`` in the top's config). The last run's
congestion report::

    M2    2058090   359277   17.46%   1 / 0 /   4
    M3    2371566   475593   20.05%   0 / 3 /  21
    M4    1881842   282982   15.04%   1 / 0 /   1
    M5    1942722   283573   14.60%   0 / 2 /  13
    M6    1855774   198867   10.72%   3 / 1 / 984
    M7    5219381   650437   12.46%   1 / 2 /  32
    Total 15329375  2250729  14.68%   6 / 8 / 1055

.. image:: img/top_grt_band.png

The picture (``make image`` on that ``5_1_grt.odb`` with
``IMAGE_CONGESTION``) shows the 1,005 overflowing grid cells in red: at the
bands' spine side in the two slice rows below the notch, and a few at the
outer edge of a west band. The spine itself is clear.

The setup figures at global route are not the tree's: the worst path in the
40 um run starts at ``slice_5``'s clock pin, which the placed slice's timing
view gives the whole unbuffered clock net of the slice, so its hanging buffer
drives 726.5 fF with a 950 ps slew and the slice's outputs launch about
500 ps late::

     1  726.5  950.0  443.4   998.8 ^ slice_5_clock_buffer/Y (BUFx12_ASAP7_75t_L)
                998.1  121.1  1119.9 ^ slice_5/clk (depth_slice)
     1    2.1   16.0  227.3  1347.2 v slice_5/evict_valid (depth_slice)
    ...
                                     -479.4   slack (VIOLATED)  arbiter/chain[0].half_gate/cell/ENA

The routed slice's views give its clock pin the tree's input instead. So
the top's timing is read on the routed slice's views, not here.

Arbiter data gate (taken back)
------------------------------

The data gate's enable, ``send``, carries the round-robin choice, and was
the worst path after the tree in runs record 018. The 256 data registers
only need to load on a write beat, and to read 0 on a read request. A
change opened the gate on ``!rst_n | send_write | out_write`` and loaded
``rst_n & send_write ? data : 0``, so that the registers clear after the
last write beat. ``scripts/arbiter_miter.sh`` (``make arbiter-miter``)
compares the arbiter against its copy at the freeze, ed91407, on random
stimulus with random one-cycle resets, every output each cycle and
``l2_req_data`` while ``l2_req_valid`` is high: 0 mismatches on seeds 1 to
5 (200,000 cycles each, 34,095 to 34,200 requests, 1,141 to 1,286 of them
reads). A variant that does not clear failed with 1,251 mismatches on seed
1, and one without the reset term with 3 on seed 2, from a write beat that
lands in a one-cycle reset. The block's bench passed 16 of 16 items, and
coverage and mutants passed, with the same four survivors.

The top built again from that RTL (``make top-place top-cts``, 8 threads)
read after the tree::

    final | 2 | 656 | 44 | 1 | 13 | +0.0% | -154.731 | -26531.7 | -26625.7 | 617 | arbiter/out_data\[51\]$_SDFF_PN0_/D

The worst slack improved from -235.7 ps to -154.7 ps, but the TNS rose from
-6.8 ns to -26.5 ns and the failing endpoints from 295 to 617. Synthesis
drew ``rst_n`` into the 256 registers as a synchronous reset, so the reset
synchronizer's fan-out, clocked 894 ps late behind the tree's delay
buffers, now ends at their inputs. The change was taken back (commit
4b41d8c) and the RTL stays at ed91407, by the same rule as runs record
018's rejected trial. A form without the reset in the data path is left for
the next arbiter change: a flag register set in reset and by a write beat,
which opens the gate for one clearing load. The miter stays as a make
target for that change.

Slice global route with the band
--------------------------------

The slice was routed globally again from its tree of runs record 019 with
the 40 um band (``make slice-grt``, 8 threads). M6 lost a fifth of its
tracks (424,818 against 524,498 before the adjustment). After 30 overflow
iterations the router still overflowed, took the non-default rule off a
few clock nets and started its iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_sequencer\/register_clock

It did so five times, for 13 clock nets, and was stopped after 3 h 50 min
in its fifth round. Without the band its global route converged after 16
iterations (runs record 019). The band takes M6 where the slice's 516
east-edge pins fan in, so what the guides' length suggested above
understated the cost.

The same tree with a 20 um band (variant ``band20``, 4 threads) converged
after 13 iterations::

    pre_grt: M6 obstructed in 21 pieces over the parent's band of 20 um, between 40 straps
    M2    419409   245303   58.49%   0 / 0 / 0
    M6    366730   144777   39.48%   0 / 0 / 0
    Total 2599891  975028   37.50%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 699615 um

The top on 20 um bands, with the adjustments above (variant ``band20b``)::

    M6    1721325   191675   11.14%   3 / 1 / 2452
    Total 15194926  2264775  14.90%   9 / 7 / 2628
    worst slack max -352.3
    worst slack min -150.1
    congestion_regions: FAIL spine: 49 overflowing cells, overflow 52 tracks, worst cell at 122% of capacity
    congestion_regions: FAIL row channels: 15 overflowing cells, overflow 16 tracks, worst cell at 113% of capacity
    congestion_regions: FAIL notch-south strip: 7 overflowing cells, overflow 12 tracks, worst cell at inf% of capacity
    congestion_regions: FAIL over slices: 2383 overflowing cells, overflow 2506 tracks, worst cell at inf% of capacity

The flow takes the 20 um band (commit 7c1ffe5): the slice then routes
globally, and the top's overflow is 2,628 tracks against 37,654 without
bands. The slice's band20 run went on through the flow's repair at global
route, and the whole stage took 1 h 07 min (peak 3.3 GB)::

    final | 1 | 1637 | 227 | 7 | 190 | +0.3% | -78.862 | -7285.8 | -15318.0 | 642 | decoder/beat_gate/cell/ENA
    final | 0 |    3 |   0 | +1.5% | 10.324 | 0.000 | encoder/credits[6]$_SDFF_PN0_/D

Against runs record 019 without the band, setup after repair is 6 ps worse
(-78.9 against -72.9 ps) and hold is met (+10.3 against -1.1 ps).

Top detailed route on 40 um bands (trial)
-----------------------------------------

Before the slice's result was known, the top's detailed route was started
on the 40 um global route above (copied into the top's base variant,
``do-5_2_route``, 8 threads, at most 30 iterations). It ran beside the
CI check for its first 40 minutes. Its first iteration took 1 h 06 min and
17.4 GB::

    [INFO DRT-0199]   Number of violations = 21335.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    365      0    324      0    160      0    152      0
    EOL                  0    606      0    335      0    170      0    114      0     26      0     10
    Metal Spacing        4    345      0    483      0    136      0    308      0    576      0     30
    Recheck              8   1855      0   1468      0    721      0    282      0    130      0     36
    Short                0   1516     92   2135     22    404     72    622     58    758     71    229
    eolKeepOut           0   3135      0   1116      0    968      0    801      0    499      0    193
    Total wire length = 1286824 um.

The slice's first iteration had ended at 29,363 (runs record 019) and its
route converged to none. By layer, the top's are mostly on M2 (7,457) and
M3 (5,537), with 1,989 on M6 and 498 on M7; where they lie was not read.
The second iteration, also 1 h 05 min (peak 18.7 GB), left 5,152::

    [INFO DRT-0199]   Number of violations = 5152.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    149      0     92      0     22      0     40      0
    EOL                  0    158      0     95      0    101      0     40      0     12      0      3
    Metal Spacing        5     76      0    226      0     57      0     72      0     41      0      5
    Recheck              1     80      0     73      0     10      0      0      0      0      0      0
    Short                0    248     15   1404      2     99      4     81      3    134      8     56
    eolKeepOut           0    699      0    283      0    453      0    215      0     63      0     27

Shorts on M3 (1,404) lead. The later iterations took 3 to 40 minutes
each::

    Iteration    2      3    4    5    6    7    8    9   10   11   12
    Violations   4,139  986  609  469  419  383  267  242  242  216  203

After the 12th iteration (peak 19.2 GB) the 203 left were mostly shorts, on
M6 (71) and M3 (61)::

    Viol/Layer          M2     M3     M4     M5     M6     V6
    CutSpcTbl            0      0      0      0      0      1
    EOL                  0      0      0      0      2      0
    Metal Spacing        4      8      2      0      6      0
    Short               16     61     15     17     71      0

So the top does route in detail once the spine's wires can reach M7: with
1,055 tracks of global-route overflow its violations fell to 203 in 12
iterations, on the way to the flow's limit of 30.

Status
------

At the time of this record's commit:

- The flow takes 20 um bands (commit 7c1ffe5) with the top's new layer
  adjustments. Neither level has been routed in detail on them, so the
  slice's routed figures and sign-off remain runs record 013's, and the top
  has no signal wires in its GDS.
- The top's trial detailed route on 40 um bands was in its 13th
  iteration, with 203 violations after the 12th. It is a trial on a band
  width the flow no longer uses, so its database is not a result of the
  flow either way.
- The slice's global route with the 20 um band ran on 4 threads into
  variant ``band20``, against the flow's pinned 8; its results were copied
  into the base variant for the detailed route, which a rebuild at 8
  threads has to confirm.
- Next: the slice's detailed route, finish, ECO and sign-off on the 20 um
  band; the top's global and detailed route on the routed slice's views;
  then the top's sign-off. The top's timing is read on the routed slice's
  views, and the arbiter's registered choice (runs record 018) and the data
  gate's clearing flag above are the RTL steps for its worst paths.
