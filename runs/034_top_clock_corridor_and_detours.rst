The top's clock chains kept out of the L2 registers' channel, and its detours read
==================================================================================

This record runs on the machine of runs record 033, with its databases. It
builds the clock tap fix that runs record 033 proposed, adds two reports on
the top's global routes, reads the worst paths of the global routes, and
tries two router options and a shorter final route on the top's global
route stage. No top was routed in detail.

Code for these runs: RTL of 020aba2. The tree stage of ``t14`` runs the
trunk of 677fcf9 (flow/scripts/clock_trunk.tcl), and ``t15`` to ``t17``
start from copies of it; ``t12`` and ``t13`` start from ``t10``'s tree stage
of runs record 033. Every global route below runs
flow/scripts/top_grt.tcl of 334cdcd with the environment named in its row,
on ``s30``'s tree-stage views (variant ``s30c``). The reports are
``make clock-detours`` and ``make top-grt-paths`` of 63ec290.

The clock chains and the L2 port registers' channel
---------------------------------------------------

Runs record 033 found the clock tap net ``clock_tap_4_west_4_1`` routed
about 430 um for 65 um, because its chain ran along the W3/W4 row channel,
which the floorplan fills with the L2 port registers. The trunk now leaves
that channel out of the west chains' corridors (677fcf9). A west tap takes
the nearest other corridor; a tap that stands inside the left-out channel
is reached from the corridor on the other side of the slice next to it, by
one trunk step (at most ``CLOCK_TRUNK_SEGMENT``, 130 um) across the slice.
The north strip's corridor now runs 5.5 um above ``slice_4``, as the south
strip's runs below ``slice_0``, and not in the middle of the 87 um strip.

A first version reached such taps from the west strip along their own
channel. The tree stage stopped on it, as the trunk's hang is written to do::

    clock_trunk: clock_tap_4_west_5_10 arrives at 800.6 ps at the earliest, after the slices' registers at 763.2 ps

``make top-cts VARIANT=t14 SLICE_VARIANT=s30c NUM_CORES=4`` on ``t10``'s
placement (3.5 minutes):

.. list-table::
   :header-rows: 1

   * - Tap (row 4, west)
     - Place (um)
     - Chain buffers ``t10``
     - Chain buffers ``t14``
     - Mean before the hang, ``t14``
   * - 1
     - (2.1, 444.8)
     - 5
     - 8 (through the W2/W3 channel)
     - 724.6 ps
   * - 2
     - (58.0, 472.8)
     - 4
     - 6 (W2/W3, then across ``slice_3``)
     - 709.9 ps
   * - 3
     - (97.7, 476.1)
     - 3
     - 6 (the same)
     - 684.8 ps
   * - 4
     - (2.5, 525.2)
     - 5
     - 7 (the north strip)
     - 706.8 ps
   * - 5
     - (96.0, 477.0)
     - 3
     - 6 (W2/W3, then across ``slice_3``)
     - 693.4 ps

After the hang the top's 5,103 registers lie within -10.0 to +9.9 ps of
their target (763.2 ps), as in ``t10``. The tree stage's hold repair
inserted 5,968 buffers (``t10`` 5,954) and left hold at 11.6 ps with its
margin (``t10`` 12.3 ps). ``make hierarchy-skew-cts`` with ``t14``'s tree and
the routed ``s30`` reads 85.5 ps at SS, 75.5 ps at TT and 78.7 ps at FF
against 100 ps, ``t10``'s figures exactly; the port registers lie within
-10.9 to +9.8 ps of their mean at SS and -14.4 to +17.3 ps at FF.

Reports on the global routes
----------------------------

``make clock-detours`` lists the clock nets whose global route is longer
than 1.5 times their pins' half perimeter plus 50 um, and fails when it
lists any. ``make top-grt-paths`` reports the worst setup and hold paths in
functional mode, on wires that the stage's routes give (the guides file
alone gives no parasitics: GRT-0008).

.. list-table::
   :header-rows: 1

   * - Global route
     - Clock nets listed
   * - ``t10`` (runs record 033)
     - 8 of 1,416: ``clock_tap_4_west_4_1`` 453.1 um for 66.2 um, five trunk
       nets in the spine at 232 to 273 um for about 120 um, two tap leaf nets
   * - ``t11`` (runs record 033)
     - 3 of 1,416: ``clock_trunk_spine_1`` 382.5 um for 128.0 um,
       ``clock_trunk_down_1_2`` and ``clock_trunk_down_2_1``
   * - ``t12``
     - 3: ``clock_trunk_spine_1`` 292.4 um for 128.0 um, a trunk net and a
       tap leaf net
   * - ``t13``
     - 5: three trunk nets, a tap leaf net, and ``clock_tap_4_west_1_1``
       147.1 um for 61.3 um on ``t10``'s trunk
   * - ``t14``
     - 9 of 1,383: four trunk nets, the row nets ``clock_row_4`` and
       ``clock_row_3``, and the first steps of three row 4 west chains,
       which now run down the spine beside ``slice_3``
       (``clock_tap_4_west_1_1`` 177.8 um for 57.7 um)
   * - ``t15``
     - 4 of 1,383: ``clock_trunk_down_0_1`` 387.6 um for 120.5 um,
       ``clock_trunk_down_1_2``, ``clock_trunk_down_0_3`` and
       ``clock_trunk_spine_1``; no tap chain
   * - ``t16``
     - 9: five trunk nets, a tap leaf net, and the first steps of three row
       4 west chains down the spine beside ``slice_3``
       (``clock_tap_4_west_2_1`` 148.8 um for 62.2 um)
   * - ``t17``
     - 6: four trunk nets and two tap leaf nets; no tap chain

So the chains of the row 4 west taps no longer run through the L2 port
registers' channel, but with 25 final iterations (``t14``, ``t16``) three of them
detour where they now run, down the spine beside ``slice_3`` to the W2/W3
channel, the stretch of spine that ``t15``'s overflow shows full (below).
With 10 final iterations (``t15``, ``t17``) none does. The north strip, reached up
the spine beside ``slice_4``, would keep them out of that stretch; it was
not tried. Every route also detours two to five of the trunk's own nets
in the spine. Those nets
are shared by many paths, and the clock path pessimism removal takes most
of their delay out of setup and hold, but they carry the trunk's slew
(471 ps at ``clock_trunk_spine_2_buffer/A`` in ``t11``, against the limit of
320 ps) and their wire does not scale with the corner. Design review row
C-13 asked for the trunk to be kept from this; it has no fix yet.

Trials at global route
----------------------

Each trial is routed first with 10 overflow iterations, repaired
(``repair_design``, then 1,000 setup moves) on that route's estimate, and
routed again. ``t12`` to ``t17`` run the stage's default, which clones no
gate. Timing is on the flow's constraints, wires from the routes, as the
stage reports it: setup at SS, hold the worst over the SS and FF corners
(the worst hold path is at SS in ``t11`` and ``t14``, at FF in ``t15``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk, router options, final iterations
     - First route (10 iterations): overflow, setup, hold
     - After the repair: setup, TNS
     - Final route: overflow, setup, TNS, hold
   * - ``t11`` (runs record 033)
     - ``t10``'s trunk; none; 25 (gate cloning allowed)
     - 4,344; -684.5 ps; -96.4 ps
     - -294.3 ps; -28.0 ns
     - 914; -1,977.7 ps; -172.0 ns; -67.6 ps
   * - ``t12``
     - ``t10``'s; ``-critical_nets_percentage 10``; 25
     - ``t11``'s exactly
     - -294.3 ps; -24.8 ns
     - 902; -2,099.4 ps; -248.3 ns; -61.1 ps
   * - ``t13``
     - ``t10``'s; ``-critical_nets_percentage 10 -resistance_aware``; 25
     - 4,336; -783.8 ps; -88.3 ps
     - -163.4 ps; -7.1 ns
     - 1,080; -1,951.0 ps; -151.1 ns; -61.7 ps
   * - ``t14``
     - 677fcf9's; none; 25
     - 4,293; -741.6 ps; -139.8 ps
     - -294.3 ps; -48.0 ns
     - 1,059; -2,401.8 ps; -383.4 ns; -73.4 ps
   * - ``t15``
     - 677fcf9's; none; 10 (the stage's default)
     - ``t14``'s exactly
     - ``t14``'s exactly
     - 3,703; -268.6 ps; -32.6 ns; -132.6 ps
   * - ``t16``
     - 677fcf9's; ``-resistance_aware``; 25
     - 4,286; -842.5 ps; -101.3 ps
     - -167.8 ps; -10.2 ns
     - 1,011; -1,854.7 ps; -211.2 ns; -46.1 ps
   * - ``t17``
     - 677fcf9's; ``-resistance_aware``; 10
     - ``t16``'s exactly
     - ``t16``'s exactly
     - 3,878; -324.4 ps; -54.4 ns; -101.0 ps

The final routes of 25 iterations took 1 h 27 min to 1 h 37 min each, those
of 10 about 13 minutes. With 25 final iterations every trial reads -1.85 to
-2.40 ns at 902 to 1,080 tracks of overflow, whatever its options.

``-critical_nets_percentage 10`` changed nothing in the first route:
``t12``'s first route repeats ``t11``'s to the last figure (overflow 4,344,
setup -684.5 ps, TNS -116.4 ns, hold -96.4 ps); why the option did nothing
there was not looked into. ``t15`` ran on 3 threads and ``t14`` on 4, and
their first routes and repairs agree exactly.

What sets the top's setup
-------------------------

On ``t11``'s final route (25 iterations, runs record 033) the worst path,
-1,977.7 ps, runs from ``slice_4``'s ``evict_data[122]`` into
``arbiter/chain[1].half[122]``. Its net from ``arbiter/place26508`` to
``arbiter/_4873_`` joins two pins 128 um apart in the spine beside
``slice_3`` (x = 222 um, y = 364 to 493 um); the route is 1,166 um long
(M7 470 um, M6 246 um), 174.6 fF, with a slew of 4.68 ns and a wire delay of
1.57 ns at its load. The path group from ``rst_n`` is led by a net of 175 um
routed 836 um (``arbiter/net37748``, 1.13 ns of wire delay). The worst paths
of the final route are such single nets, not logic.

On ``t15``'s final route (10 iterations) the same nets are short: the
chain net above runs west along the W3/W4 channel on M2 to x = 170 um,
down over ``slice_3`` on M7 just west of its moat, and back east along the
W2/W3 channel, about 230 um. The worst setup path, -268.6 ps, is
``broadcast[1].func[1]`` to ``slice_4``'s ``cfg_func[1]``: a BUFx4 drives a
net of 126.8 fF, with a slew of 2.12 ns and a wire delay of 713.5 ps at the
slice pin. The stage repairs slew on the first route only. The worst
hold path, -132.6 ps at FF, is the raster input ``rast_quad[201]`` into
``distributor/lanes[5].quad[1]``, whose input budget is timed from a
register on another trunk branch (runs record 029); no clock tap detours
there.

71 nets have M6 guides over ``slice_3`` past its band in ``t15``: 48 of the
top's unnamed nets and 20 of the arbiter's, among them the evict chain's
nets that run down the spine from the W3/W4 channel to the W2/W3 channel.
The spine beside ``slice_3``, between the notch's inner corner and the
channel that holds the L2 port registers, is full, and its nets leave it
along both channels and over the slice.

In ``t15``'s guides 599 nets cross the spine beside ``slice_3`` (the cut at
y = 420 um, x = 220 to 232 um, on M3, M5 and M7). Followed through their
buffers to the cells and pins they join, 191 are the fill broadcast from the
arbiter to the slices' ``fill_data``, 146 are the arbiter's own, about 130
the mask merge's (``masks``, 14 of them to the ``rop_mask`` outputs), 28 the
``l2_fill_data`` inputs and 14 the evict data. The plan keeps the fill
broadcast on M7 over the columns beside the spine and budgets about 200
wires for the spine itself (floorplan document, section Track budget);
the router puts the broadcast in the spine.

.. image:: img/top_grt_t15.png

Trial ``t15`` at its final global route, 10 iterations (cells in blue,
overflowing grid cells in red): 3,354 grid cells overflow, over ``slice_3``
and ``slice_4`` west of their bands, in the W3/W4 channel and at the notch's
inner corner.

.. image:: img/top_grt_t16.png

Trial ``t16`` at its final global route, 25 iterations: 972 grid cells
overflow, in the same places.

So the iterations that clear the congestion do it with detours of up to
nine times a net's length, and those detours, not the logic or its
buffering, set the top's setup; a final route that stops early keeps the
repair (-268.6 ps) but leaves three to four times the overflow. Neither is a
route to start the detailed router on. The cause is the demand on the spine
beside ``slice_3`` and on the W3/W4 channel, which the floorplan gives the
evict chain, the fill broadcast and the L2 port registers' wires.

Hand-off views of the slice
---------------------------

``make handoff-slice VARIANT=s30`` wrote the routed slice's GDS, LEF,
netlist, SPEF and SDC and its Liberty, one corner a session, under
``build/handoff/depth_slice``. The views' clock-to-output of
``evict_data[110]``, the first entry of its table, reads 734.0 ps at SS, 552.8 ps at
TT and 445.8 ps at FF, so each corner kept its own delays. The top has no
final database on the RTL of 020aba2 in this record, so ``make handoff-top``
did not run.

What failed or was not checked
------------------------------

- No top was routed in detail, so the clock tap fix and the trials are
  judged on global routes only, and the top's sign-off stays OPEN as in
  runs record 032.
- Every global route detours two to five of the trunk's nets in the spine
  (``make clock-detours`` fails on each); design review row C-13 is open.
- The stage repairs on the first route only, so a net over its slew limit
  on the final route stays so (2.12 ns on ``slice_4``'s ``cfg_func[1]`` in
  ``t15``); repairing it there needs routes for the new buffers' nets,
  which the stage does not make without routing every net again.
- ``-critical_nets_percentage 10`` had no effect on the first route; its
  effect on the final route is mixed with the repair's in ``t12``.
- ``arbiter/fill_held``, the worst endpoint after the repair in ``t11`` and
  ``t12`` (-294.3 ps), was not read on that repair's estimate, because the
  stage keeps only the final route; it is not among the worst 30 endpoints
  of ``t15``'s final route.
- The top's congestion has no fix in this record.
