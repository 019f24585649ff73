Slice on M2 to M5, and the top's clock gate enables
===================================================

The machine was replaced before this record, so both levels were built
again from the committed files (8 threads for the slice, 6 for the top).
This record tries the slice on M2 to M5 that runs record 016 pointed at,
which failed, and then reads the top's worst paths after the tree and takes
one RTL change from them.

Slice with signals on M2 to M5 (rejected)
-----------------------------------------

The slice was built from its RTL with ``MAX_ROUTING_LAYER = M5`` and the
other settings of runs record 013. Placement and the tree passed (placed
setup +1.78 ps; after the tree -57.8 ps at ``input_stage/input_gate`` ENA,
5,107 hold buffers). The global route lost the horizontal M6 tracks that
had carried 151,000 of its wires and did not converge::

    M2   Horizontal   696819   419576   39.79%
    M3   Vertical     910982   692422   23.99%
    M4   Horizontal   704743   530128   24.78%
    M5   Vertical     673928   562470   16.54%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    [INFO GRT-0102] Start extra iteration 27/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

After 25 extra iterations its congestion report held 10,277 overflowing
grid cells, 35,546 tracks over in all, 5,498 of them at zero capacity, all
of them horizontal and spread over the lanes, the banks' data and the
origin logic::

    violation type: Horizontal congestion
        srcs: net:bank\[7\].storage/memory_data\[56\] net:net12541 net:lane\[12\].evaluator/_0112_ ...
        comment: capacity:0 usage:5 overflow:5

The router then took the clock nets' non-default rules off and started its
iterations again; the run was stopped there after an hour. The slice needs
M6 for its own horizontal wires, so the top cannot have M6 over the slices
by this route. The slice's signals stay on M2 to M6, and the slice was built
again so.

The top's worst paths after the tree
------------------------------------

The top was built from its RTL on the placed slice's views (the M2 to M5
slice above; placement and the tree do not read the slice's obstructions).
After the tree and its repair the flow reads::

    hang_blocks: top registers' mean arrival 902.6 ps, slice pins aimed at 544.6 ps
    final | 11 | 1217 | 52 | 1 | 42 | +0.0% | -385.798 | -10539.5 | -19014.1 | 406 | arbiter/data_gate/cell/ENA
    final |  0 | 10855 |  0 | +0.4% | -0.004 | -0.004 | distributor/lanes[3].quad[18]$_DFF_P_/D

A scratch session timed the database after the tree with placement
estimates. Of the 371 failing endpoints, 195 are in the arbiter, 95 in the
distributor and 35 in the masks; 45 are clock gate enables (5 below
-100 ps) and 301 register inputs (71 below -100 ps); 75 of those 76 are
in the arbiter. The top registers' clocks arrive from 688 to 1,033 ps (median
898 ps). The worst path::

    1006.3 ^ arbiter/requests[1].write$_DFF_P_/CLK     launch, behind request_gate's subtree
    1095.2 v arbiter/requests[1].write$_DFF_P_/QN
    1653.4 v arbiter/data_gate/cell/ENA                 round-robin choice, read_grant, send
    1343.2 ^ arbiter/data_gate/cell/CLK                 capture, 909 ps later
    -385.7   slack (VIOLATED)

The gate that opens the 256 L2 data registers gets its clock at 434 ps,
572 ps before the request registers that launch its enable, because the
tree hangs a gate early by the whole depth of the subtree behind it, and
that subtree spans the data registers from the spine to the L2 port. The
enable itself takes 560 ps of logic from the request registers: the
round-robin choice over eight slices and the credit test.

Trial: clock gates cloned near their sinks (taken)
--------------------------------------------------

``flow/scripts/clone_gates.tcl``, sourced before the tree where
``CLONE_GATE_FANOUT`` is set, splits each clock gate with more than that
many clock sinks by recursive bisection of its sinks, and gives each group a
clone of the gate at its centre, on the gate's clock, enable and test
enable nets. At 32 it made 76 clones of 32 gates::

    clone_gates: arbiter/data_gate/cell, 256 sinks, 8 gates
    clone_gates: distributor/lanes\[5\].repeater.stage_data_gate/cell, 140 sinks, 8 gates
    clone_gates: cloned 32 clock gates into 76 more (at most 32 sinks a gate)

On the same placement::

    hang_blocks: top registers' mean arrival 889.6 ps, slice pins aimed at 531.6 ps
    final | 5 | 871 | 43 | 1 | 22 | +0.0% | -387.601 | -8928.2 | -14534.8 | 242 | arbiter/data_gate/cell_clone_4/ENA
    final | 0 | 9633 |  0 | +0.4% | 17.007 | 0.000 | distributor/lanes[4].quad[20]$_DFF_P_/D

The clone that ends the worst path gets its clock at 626 ps instead of
434 ps, but the enable now reaches eight clones spread over the data
registers and arrives 216 ps later, so the worst slack stays. The failing
endpoints fell from 406 to 242, the TNS from -10.5 to -8.9 ns and the hold
buffers from 10,855 to 9,633. The top's flow now sets
``CLONE_GATE_FANOUT = 32``.

Trial: the request gates opened on registered signals (rejected)
----------------------------------------------------------------

The arbiter's data, address, control and burst gates were opened on a
registered superset of their loads (any pending request or evict half),
with each register holding in the cycles where it does not load, so that
the round-robin choice moves from the gates' enables to the registers'
inputs. A random-stimulus miter of the changed arbiter against the frozen
one (every output each cycle, 200,000 cycles, random resets) found no
mismatch on five seeds, and 5,564 and 1,366 on two broken variants; the
block's bench passed 16 of 16 items. After the tree::

    final | 1 | 525 | 7 | 0 | 66 | +0.0% | -233.502 | -29937.7 | -62094.9 | 579 | arbiter/out_data\[21\]$_SDFFCE_PN0P_/D

The worst slack improved by 152 ps, but the choice now reaches 256 data
registers at the L2 port through 400 ps of wire buffers, so the TNS tripled
and 579 endpoints failed; with the clones as well the worst slack was
-198 ps and the TNS -27 ns during repair. The change was not kept and the
RTL stays frozen. What the arbiter needs is a registered choice: the
round-robin result taken one cycle ahead of the send, which changes the L2
request timing and the protocol model with it, and is not made here.

Top on the slice with M6, gates cloned
--------------------------------------

The slice was then built again with its signals on M2 to M6, which repeats
runs record 013's placement exactly (placed setup +3.54 ps), and its placed
views written (``make slice-abstract``). The top was built again from its
frozen RTL on those views with ``CLONE_GATE_FANOUT = 32`` (``make top-place
top-grt``, 6 threads)::

    hang_blocks: top registers' mean arrival 966.8 ps, slice pins aimed at 608.8 ps
    final | 6 | 960 | 63 | 2 | 41 | +0.0% | -235.734 | -6830.9 | -9405.8 | 295 | arbiter/data_gate/cell_clone_6/ENA
    final | 0 | 10613 | 0 | +0.4% | -1.905 | -6.419 | distributor/lanes[3].quad[3]$_DFF_P_/D

The placement differs from the first build's, since the views differ, and
the worst slack after the tree is -235.7 ps here against -385.8 ps there;
it is still the arbiter's data gate. The global route buffered 128 nets in
the channels and overflowed by 37,654 tracks (42,438 in runs record 015)::

    top_grt: M6 blocked over 8 slices
    top_grt: buffered 128 nets in a channel
    M2    2058090   399117   19.39%   6 / 0 /   232
    M3    2371566   515063   21.72%   1 / 8 /  1101
    M4    1881842   305753   16.25%   3 / 1 /   767
    M5    1744187   268599   15.40%   1 / 3 /  1014
    M6    1383021   179735   13.00%   6 / 1 / 33420
    M7    4570135   651837   14.26%   2 / 4 /  1120
    Total 14008841 2320104   16.56%  19 / 17 / 37654
    worst slack max -367.6
    worst slack min -277.0

By region (``make congestion-regions``)::

    congestion_regions: FAIL spine: 1342 overflowing cells, overflow 1849 tracks, worst cell at 150% of capacity
    congestion_regions: FAIL row channels: 34 overflowing cells, overflow 35 tracks, worst cell at 112% of capacity
    congestion_regions: FAIL notch-south strip: 67 overflowing cells, overflow 115 tracks, worst cell at inf% of capacity
    congestion_regions: FAIL over slices: 10562 overflowing cells, overflow 15821 tracks, worst cell at inf% of capacity
    congestion_regions: pass west strip, south strip, east strip, north strip

.. image:: img/top_grt_clones.png

The picture (``make image`` on ``5_1_grt.odb`` with ``IMAGE_CONGESTION``
set to the router's congestion report) shows the slices in grey, the top's
cells in blue and the 12,005 overflowing grid cells in red. They sit over
the slices on both sides of the spine, mostly in the two rows below the notch, and
at the spine's ends in the row channels. Detailed routing was not started.
The hold WNS of -277 ps at global route, against -1.9 ps after the tree,
comes from the clock itself: timed on the global routes, 402 endpoints miss
hold, the worst on the evict chain's registers in the arbiter, whose clock
takes 213.6 ps through one leaf buffer (``clkbuf_leaf_25_clk``, 25.5 fF) and
217.3 ps through a cloned gate (``chain[1].half_gate/cell_clone_3``, an
ICGx1 whose input net carries 63.9 fF), on clock wires that the router
detoured around the congested spine. So the congestion has to go before the
top's timing can be read at global route, and the clones need a stronger
gate or a place nearer their tree.
