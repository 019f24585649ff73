Timing at its causes, the clock trees and the grids
===================================================

This record takes the misses of runs record 024 to their causes. The RTL
changed at the causes of the worst setup paths at both levels, the slice got
a clock tree of its own design, the top a placed trunk, both power grids
changed at the causes of their drop, and the top's raster and pass-mask port
registers are held beside their pins. The slice was built again from its
synthesis on the new RTL and tree (variant ``s2``), and its detailed route
stopped at six violations without a database. The top was judged at the
clock tree stage and at global route only, on the routed slice's views of
runs record 024 (variant ``sband30``), because its detailed route takes
longer than this session had left beside the slice's. The machine and the
databases of runs record 024 were kept.

Code for these runs: the commits named in each section, on top of commit
77748e5.

RTL changes at the causes
-------------------------

Each change takes a path of the sign-off runs of runs record 024 and gives
its start a register near the end of its wire.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Path of runs record 024
   * - dc14858
     - The slice registers ``cfg_func``, ``cfg_write`` and ``cfg_format``
       beside its pins while it is idle
     - ``cfg_func[2]`` to ``bank[0]`` ``pass_greater`` -163.1 ps at SS,
       ``cfg_write`` -100.2 ps, ``cfg_format`` -59.4 ps
   * - c28b90b
     - ``evict_valid`` and ``evict_data`` leave the slice from an output
       register of their own, zero while idle
     - output setup on ``evict_data`` -131.8 ps (78 of 187 bits), and
       -373.7 ps at the top into the evict chain
   * - 7f398b6
     - The arbiter registers its round-robin choice with the chosen address
       and length a cycle ahead of the send
     - ``requests[5].address[19]`` to ``beat_address[19]`` -646.7 ps at SS
       (1,244 endpoints, TNS -107.6 ns); ``requests[].write`` to
       ``data_gate`` ENA -405.8 ps
   * - 1d59d6f
     - Each evict chain stage's clock gates open on a flag registered with
       the burst instead of on the slices' ``evict_valid`` lines
     - ``slice_5/evict_valid`` to ``chain[0].half_gate`` ENA -499.7 ps
   * - 28381b6
     - The fill broadcast gets a second register stage for the slices of
       rows 0 and 1
     - ``fill_beat`` to ``slice_0`` and ``slice_5`` ``fill_data`` -330.6 ps
       on 310 endpoints (timed on the arbiter after 7f398b6)

The settings change only while every slice is drained, and the slice's copy
is in place at the edge that reopens ``rast_ready``, at least 7 cycles
before its first use (the specification, State changes). Hit latency is
unchanged, 10 cycles on lanes 0 to 4 and 11 on lanes 5 to 7. A miss takes
about 2 cycles longer, a dirty miss about 4, and a fill to rows 0 and 1 one
more. The bench passes 16 of 16 runs, the four-state simulation passes, and
the reference model's tests pass. Synthesis counts 68,998 slice cells
(66,951 before) and 19,827 top cells (19,601 before).

``make arbiter-miter`` now fails, because it compares the arbiter with its
copy at the RTL freeze output by output in every cycle, and the requests now
leave a cycle later (seed 1: 199,818 mismatches in 200,000 cycles). It is
listed in ``signoff/pending``.

Bench and mutants
-----------------

The bench now holds each lane's hit latency to the pipeline table, checks
that the raster's two ready lines close and open together, offers quads in
the first ready cycle after every kind of state write, returns L2 credits
late with a trailing fill beat after each read, evicts from all eight slices
at once under late credits and a held ROP, and checks the round-robin order
of eight waiting reads (commits 00639a4 and 1cc69c4). Each new check was
seen to fail on a broken copy of the RTL. On the new RTL::

    block  (--only lock,design,bench,coverage,mutants)  29 of 30, 18 of 20 control (29 of 30, 17 of 20 before)
    slice  (--only lock,design,bench,mutants)           28 of 30, 20 of 20 control (28 of 30, 18 of 20 before)

The block's three survivors are proved equivalent at the block ports by
``make mutant-proofs`` (commit c6c0c43), with ``scan_en`` at 0 and each
clock gate modelled as a register enable; the check does not read these
proofs. The slice's two survivors are caught outside the check, as
``doc/verification.rst`` (Mutants) describes. Gate-level simulation with the
new bench has not run.

The slice's clock tree
----------------------

Runs record 024 left the slice's SRAM clock pins about 250 ps ahead of its
registers, the port registers spread over 135.4 ps and 162.4 ps of clock
slew at TT. The causes, read on the tree of variant ``base``:

- ``post_cts.tcl`` hung each bank on the nearest net that clocks gates or
  delay chains, so banks 2 and 6 landed on trunk nets with about 70 um of
  wire, and their 25 fF pins slowed the balanced trunk;
- the tree builder pushes a buffer that lands on a bank to the bank's nearer
  edge, often the side away from its flops, and the net to ``bank[3]``'s
  ``delayed`` flops routed round the bank (23.2 fF, the 162 ps of slew);
- 22 of the 158 clock gates had registers in several bank columns;
- the tree builder left the gates' register means 81 ps apart at SS.

``flow/scripts/slice_clock_gates.tcl`` now clones each such gate once per
column before the tree, and ``flow/scripts/slice_clock.tcl`` after it adds a
buffer beside sinks that sit across a bank from their driver, balances each
gate's registers to the common mean and hangs each bank on a branch of its
own trimmed to that mean (commit 4699fbe). ``make slice-clock-report`` on the
tree stage, from a copy of ``base``'s placement (wires estimated from
placement, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Before, SS / TT / FF
     - After (``sclk2``), SS / TT / FF
   * - Register arrival spread
     - 139.6 / 94.4 / 74.3 ps
     - 51.7 / 36.8 / 31.2 ps
   * - Port registers over 45.45 ps from their mean (of 905)
     - 146 / 6 / 1
     - 0 / 0 / 0
   * - SRAM clock pins from the register mean
     - -182.6 to -52.0 ps at SS
     - -11.3 to +7.6 ps at SS
   * - Worst register clock slew
     - 75.2 / 63.0 / 57.7 ps
     - 31.7 / 25.6 / 23.1 ps
   * - Fill data into the banks, setup at SS
     - -33.6 ps
     - +8.4 ps

The banks take no intended skew: their read data keeps 198.7 ps of hold
at SS, and the fill data into them would lose its setup if they were
clocked early.

The top's clock trunk
---------------------

The top's tree of runs record 024 hung the slices on a generated tree: the
top's registers arrived at 953.6 ps on average, the slices' means spread
over 210.3 ps, and the core skew across the hierarchy was 592.1 ps at SS.
The distribution is now designed (the specification, Clock distribution,
and the floorplan document, Clocking) and was broken by a review before it
was built, whose 14 findings and their answers are rows C-1 to C-14 of the
design review. ``flow/scripts/clock_trunk.tcl`` (commit f948d5c) places a
trunk of ``BUFx16f_ASAP7_75t_L`` from the ``clk`` pin up the spine to a node
a slice row, every path from the common point four buffers each driving two
58.7 um branches, a buffer at each slice pin, and chains of 60 um steps to
34 taps at the top's clock gates. The gates are split to 16 sinks within 30
um and made ``ICGx4``, so that each drives its registers without a tree, and
after the tree each tap and gate is delayed until its registers meet the
slices' registers (the slice pins plus ``SLICE_INSERTION``). Trials at the
tree stage, on the placement of variant ``pdnm6w`` (the RTL before the
changes above) with the routed slice ``sband30``, wires estimated from
placement, skew by ``make hierarchy-skew-cts``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew SS / TT / FF
     - Hold buffers
     - Setup after the tree
   * - ``pdnm6w``
     - the tree of runs record 024
     - not measured at the tree stage
     - 10,283
     - -302.8 ps (245)
   * - clk1
     - folded trunk, hang by tap
     - the skew run failed on 125 unannotated trunk drivers
     - 8,248
     - -272.4 ps (203)
   * - clk2
     - trunk fixed in place
     - 384.7 ps at SS
     - 9,131
     - -254.9 ps (354)
   * - clk3
     - gates of 16 sinks as ICGx4, hang by gate
     - 383.6 / 296.2 / 248.6 ps
     - 9,116
     - -433.1 ps (724)
   * - clk6
     - 30 um gate span, tap target fixed
     - 383.6 / 296.2 / 248.6 ps
     - 8,840
     - -209.1 ps (624)
   * - clk7
     - design repair after the tree
     - the clock network of clk6
     - 8,885
     - -225.0 ps (418, TNS -12.5 ns)

In clk7 the slice pins arrive at 351.5 ps at SS, within 1.4 ps of each
other, against 570 to 600 ps before; the top's registers average 695 ps
against 953.6 ps; the levels' means agree within 1.8 ps at SS, 4.1 ps at TT
and 5.7 ps at FF; the top's port registers lie within -22.4 to +16.7 ps of
their mean at every corner, and the worst clock slew at TT is 52.1 ps. The
skew across the hierarchy stays at 383.6 ps because 381.8 ps of it lies
inside the routed slice of runs record 024, from its SRAM clock pins at
497.5 ps to its flops at 881 ps. The slice's new tree (above) addresses
that part; the two have not yet been measured together. The hold buffers
stay near 8,800, most of them on scan-in hops with under 5 ps of skew held
to the flow's 20 ps margin at FF, so they do not come from the clock. The
gate split lengthens enables across each group: the mask lanes' enables
from ``rop_ready`` miss by 115.1 ps, the plane entries' from
``rast_plane_index`` by 80.3 ps and the fill data's from ``l2_fill_valid``
by 17.3 ps in clk7, which need a registered coarse enable in the RTL (row
C-8). The trunk has not been routed, and its nets carry no routing rule
(row C-13).

Drop at both levels
-------------------

The sign-off now feeds the top at 275 points a rail on the M9 straps, 30 um
apart each way (``make feed-points``, commit 4cfda48), as the floorplan
document states. The figure did not move (3.11% and 3.41%), because the 15
pin shapes already fed every M9 strap along its length. The cause is how
the current reaches the slices: the sign-off counts each slice's 37.66 mW as
one load at the middle of its M6 pins, fed from M8 straps 1.6 um wide and
30 um apart and 0.544 um M7 straps, the nearest 1.8 um (VDD) and 2.9 um
(VSS) from that middle. The flow's own analysis read 1.79% and 2.11%
because the slice's Liberty carries no power, which leaves out about 301
mW. Trials on copies of the route of runs record 024 with only the grid
rebuilt, read by the sign-off's power and ir checks:

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD
     - VSS
   * - Runs record 024 (M8 1.6 um every 30 um)
     - 3.11%
     - 3.41%
   * - M7 pair over each slice's middle
     - 3.07%
     - 3.00%
   * - That, and M8 1.6 um every 15 um
     - 2.15%
     - 2.09%
   * - M8 2.0 um every 10 um
     - 2.03%
     - 2.15%
   * - M8 2.0 um every 10 um and the middle pair (taken, c90ae31)
     - 1.62%
     - 1.57%

In the slice, the rows beside each bank end at its halo, up to 4.4 um past
the last M5 strap, so those rail stubs are fed from one end.
``clkbuf_3_1_0_clk`` sat on such a VSS stub (9.08 mV) while its VDD was on a
full row (4.15 mV). The grid now adds a strap pair at each such row end
(commit 30c11ce); a copy of the route with only the grid rebuilt reads 0.52%
on VDD and 0.50% on VSS. Neither level has been routed with its new grid:
the slice of this record was floorplanned before the change, and DRC has not
run on the new grids.

The top on the routed slice's views
-----------------------------------

``make top-grt VARIANT=rt1 SLICE_VARIANT=sband30`` built the top in the
release order, from its synthesis on the routed slice's views (7 threads).
Its global route overflowed by 2,931 tracks (M6 2,716, M2 85, M4 80, M7
30), against 1,304 on the placed slice's abstract in runs record 024. ``make
congestion-regions`` put 2,757 of them over the slices, and a count of the
overflowing grid cells over the slices by distance from the pin edge
showed three groups: about 1,065 tracks within 6 um of the pin edge, about
530 just past the band's inner edge (30 to 42 um), and about 1,040 near the
far (quad input) edge of the west column, where nets between the
distributor in the west strip and cells that the placer put in the row
channels run diagonally over a slice at zero horizontal capacity instead of
up the west strip and along the channel.

With the raster and pass-mask port registers held beside their pins
(variant ``prt``, ``flow/scripts/top_port_registers.tcl``, commit 10a07f5)
the overflow was 2,500 (M6 2,012). The 128 pass-mask output registers, which
the route of runs record 024 had spread along the spine from y = 75 to 563
um, sit within 3 um of their pins, and 714 cells on the paths of 497 ports
are held.

The top's global-route stage had no repair after the route: the slew misses
of runs record 024 (1,222 pins, up to 1.17 ns) and the 0.49 ns AND gate on
the arbiter's worst path came from long wires that kept the placement's
buffering. ``flow/scripts/top_grt.tcl`` now runs repair_design and
repair_timing on the global routes with the congestion allowed. On the old
RTL it reached -273 ps (rt1) and -330 ps (prt) before both runs were stopped
once the RTL changed; neither finished, so neither has a final figure.

The global route's own causes were then read on these variants: the router
keeps only about 40% of the tracks of the layer just above a block's
highest obstruction (2.8 tracks a grid cell of M6 in the bands, where the
wires have 7.3), and wires that climbed to M7 just past a band crossed its
edge on the blocked M6. ``flow/scripts/top_grt.tcl`` now routes on a copy of
the slice's abstract without its M5 obstruction, which becomes a blockage
of the top's own, and takes M7 off the router's grid over 20 um past each
band's inner edge (``SLICE_BAND_MOAT``, commit f5051fc); on the tree with
held port registers the overflow fell from 1,941 to 1,205 tracks.
``make congestion-regions`` can now also count the nets that cross each
region of the floorplan's track budget in the guides (commit 9bd323b): the
spine below the notch read 579 nets against 438 usable tracks, 132%.

Two whole top builds then ran to global route on the new RTL with the
trunk, the new grid, the held port registers, the abstract copy, the moat
and the repair at global route, on the routed slice's views (``sband30``,
3 threads):

.. list-table::
   :header-rows: 1

   * - Variant
     - L2 port registers
     - Overflow (M6)
     - Spine / notch-south / over slices
     - Setup after the tree
   * - ``t3``
     - left to the placer
     - 884 (720)
     - 51 / 141 / 776
     - -186.6 ps; -94.2 ps during the repair at global route, stopped
   * - ``t4``
     - held at the notch's inner corner (554 registers in rows of 40)
     - 7,109 (1,915)
     - 1,226 / 3,215 / 2,639
     - -88.6 ps (746 endpoints, worst ``l2_req_data[22]``)

t3 is the best global route of the top so far. t4 shows that the L2 port
registers, held as a dense block on the notch-south strip, draw the base's
559 L2 wires to the north edge and the fill broadcast through one corner;
the specification's plan runs those wires 270 um on M7 over the west
column, which the held block does not yet give them. Neither variant was
routed in detail: t3 was stopped during its repair to leave memory to the
slice's detailed route, and t4's repair was still running when this record
was written.

The revision as an ECO
----------------------

``make revision`` (``eco/eco.mk``, ``flow/scripts/revision_eco.tcl``,
commits e7b7ae8 to df8c71c) reads the base's final database, moves the 559
L2 pins to the east edge below the notch on M4 (x = 448.1 um, two tracks
apart, ``l2_link_up`` at y = 395.1 um down to ``l2_fill_data[255]`` at y =
341.5 um, in the base's order), takes the hold buffers out of each L2 pin's
buffer chain, lays the rest along the new path, repairs only those nets,
legalizes with every unchanged cell locked and routes the touched nets
again. The pin and floorplan-check changes are patches in ``eco/`` that make
applies to a copy. The trial ran on the base of runs record 024 (top
``pdnm6wb30``, slice ``sband30``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO stage
     - 1,194 hold buffers out, 1,090 chain buffers laid again, 1,854
       buffers in on 745 nets, 447 cells resized; legalization moved 3,160
       cells, 0.7 um on average and 95.3 um at most
   * - ``make revision-disturbance``
     - 1,854 added and 1,139 moved of 38,174 cells, 7.84% against 15%, pass;
       it fails at 24.99% on a copy with every fourth cell shifted and on a
       missing file
   * - ``signoff run signoff/depth_unit_eco.toml --only
       frozen,size,equiv,structure,crossings,placement``
     - all six pass; frozen figures cells_added 1,854, cells_removed 1,194,
       cells_resized 447, cells_moved 1,139, nets_rerouted 3,059
   * - Global route of the touched nets
     - 24,178 tracks of overflow: spine 6,079, notch-south strip 6,581,
       over the slices 11,316, row channels 202; the incremental route did
       not end in 46 minutes, so a plain global route of the unrouted nets
       was taken (4 min 51 s)
   * - Detailed route
     - 46,156 violations after the first iteration (50 min on 4 threads,
       20.4 GB); stopped in the second iteration to leave the memory to the
       slice's detailed route
   * - L2 timing on the placed revision
     - outputs miss setup by up to 397.9 ps at SS (``l2_req_data[148]``,
       placement estimate); input hold met by at least 90.4 ps

The cause of both the overflow and the L2 miss lies in the base: its L2 port
registers stood at the north edge (``arbiter/fill_beat`` at about x = 213,
y = 613 to 635 um), not at the notch's inner corner as the specification
places them, so every wire to the east-edge pins climbs the full spine
beside the notch and the ECO may move no flop. This trial is in effect the
global route of the revised pins on the base placement that R2-3 asks for.
``flow/scripts/top_port_registers.tcl`` now holds the 554 L2 port registers
that reach one port each at the notch's inner corner through global
placement (commit d54b488); the top variant ``t4`` is the first built so.
The revision has no routed database, so its whole sign-off run, its
hand-off views and its checks across the hierarchy have not run.

Both new trees together
-----------------------

The first measure of the skew across the hierarchy with both new trees
combined the slice ``s2`` (below) at its global route, wires estimated from
its guides, with the top ``t4`` at its clock tree stage, wires estimated
from placement (``scripts/estimate_spef.tcl`` and ``scripts/flat_timing.sh
skew``, the steps of ``make hierarchy-skew-cts`` with the slice's estimate
in place of its routed wires)::

    clk: 65287 clock pins, arrival 683.2 to 828.3 ps, spread 145.1 ps (target 100.0)        SS
    clk mean: slice_0 7561 pins, 756.3 ps, +61.0 ps against the top, 705.3 to 827.7 ps
    clk mean: top     4799 pins, 695.4 ps, +0.0 ps against the top, 683.2 to 706.2 ps
    hierarchy_skew: typ clk spread 138.6 means 64.5, port registers -10.4 to +10.5, top clock slew 48.6 ps    TT

The skew is 145.1 ps at SS and 138.6 ps at TT, against 592.1 ps on the
route of runs record 024 and 383.6 ps with the top's trunk alone. Two
causes remain, both measured here. The slices' registers arrive 61 ps
after the top's, because the top aims at ``SLICE_INSERTION`` = 358 ps, the
routed slice of runs record 024, where this slice's registers sit about 420
ps behind its pin; the figure must be measured again on the routed ``s2``.
Inside each slice the registers still spread from 705 to 828 ps at global
route (51.7 ps at its tree stage on the old netlist), the latest being the
new evict output register. The port registers lie within 11 ps of their
mean and the top's clock slew is 48.6 ps at TT.

The slice on the new RTL and tree
---------------------------------

``make slice-place VARIANT=s2`` (4 threads) on the RTL after commit
00639a4 synthesized 68,998 cells and placed with +3.49 ps of setup; the
placed-design and floorplan checks passed. Its clock tree (6 threads) used
the new slice scripts::

    slice_clock: registers' mean late arrival 406.2 ps at SS
    slice_clock: bank[0] ... +1.6 ps from the registers' mean; bank[4] -26.9 ps; bank[7] +8.0 ps
    repair after the tree: setup -86.2 ps (34 endpoints, worst input_stage/input_gate/cell/ENA), 5,763 hold buffers

The worst setup endpoints after the tree are clock gate enables fed from
the slice's input ports (``quad_valid``, ``rst_n``, ``l2_grant``,
``slice_id``), whose gates are clocked 70 to 100 ps ahead of their
registers; they need a registered enable in the RTL, which has not been
made. ``slice_id`` is tied at the top, so its paths carry no real timing.

The stock global route did not converge on this netlist: 60 to 90 tracks of
horizontal overflow stayed just west of the 30 um band's inner edge, where
the slice's wires leave M6 for M4, next to the evict output register and
the registered settings beside the pins. After 30 iterations the router
took the clock nets' non-default rules off one net at a time with 30 more
iterations each, and the stock stage stopped on the congestion in an
incremental route (GRT-0116). M4 now takes a 10% adjustment, the clock
rules are off as at the top, and ``flow/scripts/slice_grt.tcl`` keeps the
congestion for the detailed router (commit 868ea98)::

    Total  2626302  1036252  39.46%  3 / 2 / 36       (M2 5, M3 1, M4 20, M5 6, M6 4)
    worst slack max -161.5 ps, min -26.6 ps, TNS -19,969.8 ps

That global route had no repair on it. The script now repairs design and
timing on the global routes, with the congestion allowed in its incremental
routes, as the top's does; its trial on a copy of s2 was stopped for memory
before it ended, so the gain is not measured.

The detailed route (``do-5_2_route``, 10 threads, peak 20.4 GB so far)
gave these violation counts by iteration::

    28,762  6,237  4,876  713  394  299  215  172  125  115  81  66  60  60  15  14  14  48  14  12
    12  6  6  6  6  6  6  6  6  6  6  6  6

From the 21st iteration on, six violations stayed, all signal wires against
VDD or VSS on M3 and M4 at x = 174.1 to 174.4 um, y = 35 to 45 um, on the
band's inner edge where the global route overflowed::

    Metal Spacing  net:VDD net:net13824       (174.3200, 38.0400) - (174.4240, 38.0580) on Layer M4
    Short          net:s7_plane[81] net:VDD   (174.3270, 45.0730) - (174.3300, 45.1070) on Layer M3

The slice had no iteration limit, so the route would have run on to the
router's default of 64 iterations. It was stopped in its 34th, 1 h 37 min
after it started, with a peak of 22.7 GB, so its database, finish, views
and sign-off do not exist. The
slice now stops after 30 iterations, as the top does (commit bde7f0a).

Picture
-------

.. image:: img/top_cts_t3_congestion.png

The top ``t3`` at its clock tree stage with the overflowing grid cells of
its global route in red (``make image`` with ``IMAGE_CONGESTION``): most of
what remains lies over slice_2 and slice_1 at their bands' inner edges and
at slice_2's west edge, where the distributor's nets cross into the row
channel. The top's cells fill the spine, the channels, the west strip and
the north strip.

What did not run
----------------

- No detailed route ended in this record, so neither level has a new sign-off
  run, and runs record 024's sign-off figures stand in the README and the
  pending list. The slice's route stopped at six violations; the top was
  judged at global route only; the revision's route was stopped.
- The repair at global route in ``flow/scripts/slice_grt.tcl`` and the
  power recovery after placement were tried on copies and stopped or not
  taken; their figures are partial as given above.
- Neither new grid has been through DRC, and neither level has been routed
  with its new grid.
- The skew across the hierarchy with both new trees rests on estimated
  wires at both levels, not on routed ones, and ``SLICE_INSERTION`` has not
  been measured on the new slice.
- Gate-level simulation with the new bench, the scan shift on the new
  netlists, flat timing and the release run ``make signoff`` did not run.
- ``make arbiter-miter`` fails by design of the new arbiter (listed).
- The placed slice's SLVT share is 29.8%, over the specification's 28%;
  CI prints it without failing, and the routed levels are held to it by the
  release run (listed).
