Top on the routed slice
=======================

The top was built again from its RTL on the views of the routed slice of
runs record 013 (``make slice-abstract ABSTRACT_STAGE=6_final``, one corner
a session), with the slices hung on the tree at the routed slice's mean
insertion of 358.3 ps (``scripts/slice_insertion.tcl`` with the slice's
extracted wires, 346 ps at the slice's tree stage before). It went through
placement, clock tree and global route at commits bc48571 and later, on 4
threads, in 11 minutes. Its global route overflows as in runs record 012, so
detailed routing was not started, and ``make top-final`` wrote a GDS with
the top's cells, the eight slice layouts and the grid, but no signal wire.

.. image:: img/top_congestion.png

The picture is the flow's congestion view of the top at the final stage
(``make route-image`` style scaling of ``final_congestion``). Dark red is
at or over capacity. Every slice and the notch show as full, and only the
strips and channels have free tracks.

Placement and clock tree
------------------------

The placement passed its checks (notch 0.200, 39 chains, 4,601 scan flops
stitched). The tree hung each slice so that its registers land within
-1.6 to +30.9 ps of the top registers' mean by the slice views::

    hang_blocks: top registers' mean arrival 930.2 ps, slice pins aimed at 572.2 ps
    hang_blocks: slice_4/clk at 603.1 ps, its registers near 961.1 ps against the top's 930.2 ps
    final | 57 | 1218 | 75 | 4 | 29 | +0.0% | -384.197 | -13599.6 | -14781.4 | 459 | arbiter/data_gate/cell/ENA
    final |  0 | 10896 | 0 | +0.4% | 15.842 | 0.000 | distributor/lanes[0].quad[23]$_DFF_P_/D

Hold repair after the tree inserted 10,896 buffers (8,994 in runs record
012), and the top has 38,373 cells after it.

Global route
------------

Overflow is 472,462 tracks, 330,080 of them on M3, at 20.4% usage::

    M2    1980088   462345   23.35%   6 /  2 /  83537
    M3    2283385   876659   38.39%   2 / 10 / 330080
    M7    1278127   143818   11.25%   1 /  6 /   4451
    Total 10436941 2126327   20.37%  21 / 28 / 472462
    worst slack max -599.2
    worst slack min -137.4

The cause lies in the global router, not in the track budget. It closes
the top routing layer over a block that is obstructed on the layer below,
so with the slice's abstract obstructed on M1 to M6 the top had no M7 track
over any slice, and every wire that crossed a slice was routed there on M3
and M2 at zero capacity. The picture shows it: the slices are full on every
layer. The fix, an abstract for the parent without the M6 obstruction and a
top blockage on M6 over each slice, is described in runs record 015.

Final stage
-----------

The flow's final report stopped on ODB-1111: it deletes every obstruction
before it writes the DEF, and the database reserves obstructions over the
notch of an L-shaped die, which cannot be deleted.
``flow/scripts/top_final_report.tcl`` keeps those and passes the rest to
the flow. The GDS then merged the eight slice layouts.

Skew across the hierarchy
-------------------------

``make hierarchy-skew-grt`` timed the routed slice netlist with its
extracted wires in all eight places, and the top at global route with wires
estimated from its guides, at the slow corner in func mode::

    hierarchy_skew: clk: 63848 clock pins, arrival 703.0 to 1240.9 ps, spread 537.9 ps (target 100.0)
    hierarchy_skew: clk mean: slice_4    7419 pins, 1096.8 ps, +106.7 ps against the top
    hierarchy_skew: clk mean: slice_6    7419 pins, 903.6 ps, -86.5 ps against the top
    hierarchy_skew: ring_clk: 109 clock pins, arrival 144.3 to 161.0 ps, spread 16.8 ps (target 100.0)

The core clock misses the 100 ps target by far. The earliest pins are
the banks' read clocks, hung on the slice's tree above the registers, and
the slices' means spread by 194 ps, since the top's clock wires are
estimated from guides that detour around the full slices. The figure is a
stand-in until the top is routed.

Sign-off
--------

``signoff run signoff/depth_unit.toml --record`` ran on the unrouted final
database and GDS in 49 minutes with 8 threads, 45 of them in DRC. Lock,
design, bench, coverage, mutants, gate-level simulation, size, equivalence,
RTL match, placement, macros, grid, antennas and DRC pass, and their rows
were taken off the pending list. DRC ran on 612 of the die's 3,060 windows
and found nothing outside the 20 rules that stock blocks break too
(321,441 markers, not judged). Structure and crossings failed on names:
the reserved bits 38 and 39 of each lane's quad word are unread, and the
ring's crossing entries named RTL nets that the netlist does not keep. Both
are now listed by their netlist names and pass alone (``--only
structure,crossings``).

Every check that needs extracted wires stops with "extraction found no
routed net": power, static drop, corners, parasitics, slack, clocks,
electrical, SDC, constraints and exceptions. Routing and LVS find 40,359 of
40,382 signal nets open. Levels fails because the slice's own run fails,
and the throughput goal needs a timed period. The scan shift simulation
passes on all 39 chains of the final database (``make scan-shift-top``).

============================= ================== ==================
Figure                        Runs record 012    This record
============================= ================== ==================
Slice views from              slice tree stage   routed slice
Cells after the tree          36,136             38,373
Hold buffers                  8,994              10,896
Setup WNS after the tree      -345.5 ps          -384.2 ps
Overflow at global route      470,718            472,462
Setup WNS at global route     -564.8 ps          -599.2 ps
Hold WNS at global route      -42.0 ps           -137.4 ps
GDS                           none               cells, slices, grid
Core skew across hierarchy    not measured       537.9 ps (estimated)
============================= ================== ==================
