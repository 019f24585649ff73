The top on the mended RTL routed, finished and signed off
==========================================================

This record keeps the machine and the databases of runs record 031. It
routes the top ``t10`` (RTL of 020aba2) in detail again from its global
route, finishes it on the routed slice ``s30`` and runs the top's whole
sign-off on it. It also adds pairs of close core resets to the bench's reset
write sweep.

Code for these runs: the RTL of 020aba2, the flow of 4243b20 up to the
route, the final stage of c528f4d, and the bench of f2f9c8f.

Bench: two core resets close together
-------------------------------------

The reset write sweep (``+then=reset_write`` after the DR-8 run) now also
sends 79 writes around a second 8-cycle core reset that follows a first one
by 10 to 60 cycles (commit f2f9c8f). Gaps of 23 to 38 cycles make the second
reset fall as the core arms again after the first, which is the case that
the ring handshake model's ``request_on_one_sample`` variant needs.

=============================================== ====== == ===== ==========
RTL                                             Writes OK RESET Violations
=============================================== ====== == ===== ==========
020aba2                                         261    24 237   0
Scratch copy, ring requests on one armed sample 261    24 237   17
=============================================== ====== == ===== ==========

The scratch copy changes only ``core_up`` in ``ring_node`` to
``accepting_sync``. Its 17 violations are writes answered RESET that took
effect, at gaps of 26 to 35 cycles, on all three registers. The fault shows
only when the write reaches the node in a window about 1.3 cycles wide, so
the count depends on the clock phase at which the sweep starts. The DR-8 run
is 63,165 cycles long with the pairs (18,263 more), and
``signoff --only lock,design,bench,coverage,mutants`` passes with it
(mutants 29 of 30 and 18 of 20, the same draw as before).

Detailed route
--------------

``make top-route VARIANT=t10 SLICE_VARIANT=s30c NUM_CORES=14`` on ``t10``'s
global route (679 tracks of overflow) took 4 h 12 min, at a router peak of
24.9 GB. Its violations at the end of each iteration repeat those of runs
record 031 on 8 threads, up to the 28th::

    30,366  7,549  5,806  1,643  1,233  1,111  973  937  908  854
    640  537  474  436  400  374  331  407  344  328
    301  293  291  282  276  296  265  263  261  255  231

The route ended at its limit of 30 iterations with 231 violations, and the
antenna check found none. ``make drc-regions`` (mended in e539e39, where it
had stopped on the notch argument that the congestion script gained) counts
them::

    region  over slices, past the band: 205
    region  over slices, in the band: 17
    region  west strip: 8
    region  east strip: 1
    type    Short on M6: 202
    type    Metal Spacing on M6: 8
    type    Short on M5: 8
    within 5 um past the band's inner edge: 87 (slice_0 1, slice_1 9, slice_2 20, slice_3 46, slice_4 9, slice_7 2)

The M6 shorts lie over the slices past the bands, most of them against the
blockage that keeps the top's M6 off a slice, at the spine's overflow.

.. image:: img/top_route_t10.png

Routed ``t10`` (flow's final routing picture): the route's violations are
the crosses, over the slices beside the spine and along the west column.

Finish
------

``make top-final VARIANT=t10 SLICE_VARIANT=s30`` did not finish the routed
top. With the routed slice's views newer than ``t10``'s synthesis, the
flow's dependencies started the top again from synthesis, and it was
stopped at its floorplan. The routed database was not touched. The finish
ran as the flow's own steps instead::

    make -C $FLOW_HOME ... FLOW_VARIANT=t10 SLICE_VARIANT=s30 do-finish
    make -C $FLOW_HOME ... FLOW_VARIANT=t10 SLICE_VARIANT=s30 do-gds

The first sign-off failed its grid check on 2,204 supply pins of 1,102 clock
trunk, tap and hang buffers that were on no net. ``global_connect`` skips a
don't-touch cell (ODB-0383), and the trunk makes each of its buffers one.
The top's final stage now lifts the flag for the connection (commit
c528f4d), and the final report was run again on the same filled database.

Sign-off
--------

``signoff run signoff/depth_unit.toml -D top=t10 -D slice=s30`` reads the
finished top and the routed slice. Its first run failed the grid check, as
above. After c528f4d the whole run was started again with ``--record`` (8
jobs), and the checks below were read from it and from runs of single checks
on the same database. The session ended while that run's drc, lvs, ir,
gatesim, routing and mutants checks were still running, and the next session
started on a replaced machine, so those checks and the record step reported
nothing on ``t10``, and ``runs/signoff.csv`` still holds the figures of the
earlier records.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``t10`` with ``s30``
   * - lock, design, size, structure, equiv, placement, crossings, grid,
       bench, coverage, rtl, parasitics, corners, power, exceptions,
       constrained, sdc
     - PASS (grid 7 of 7 after c528f4d)
   * - slack
     - OPEN. Func setup -1,633.7 ps at SS on 1,786 of 14,648 endpoints (TNS
       -348.4 ns), -1,439.3 ps at TT, -1,368.4 ps at FF, worst from
       ``slice_4`` ``evict_data[108]`` to ``arbiter`` ``chain[1].half[108]``;
       output setup -980.2 ps at SS on ``l2_req_data[255]`` (32 of 583);
       hold -187.6 ps at SS (114 endpoints), -215.1 ps at TT, -236.7 ps at FF
       (437), worst from raster inputs into ``distributor`` ``lanes[4]``;
       shift setup -481.0 ps at SS from ``rst_n`` to a clone enable of
       ``masks`` ``lanes[6].control_gate``
   * - clocks
     - OPEN. The port registers' clocks spread over 264.1 ps at SS,
       250.6 ps at TT and 242.3 ps at FF against 45.45 ps, 90 of 1,599
       over, the latest ``distributor`` ``lanes[4].ready`` at 1,179 ps
       against a mean of 914.9 ps at SS
   * - electrical
     - OPEN. Slew over 0.32 ns on 2,453 pins at SS, worst 4.063 ns at
       ``arbiter/_4887_/B``; capacitance over on 225 pins, worst
       ``place23500/Y`` 230.2 fF against 92.16 fF
   * - macros
     - OPEN on its pending row: the top was routed on the slice's tree-stage
       abstract and finished on the routed one
   * - drc, lvs, ir, gatesim, routing, mutants; record
     - not reported on ``t10`` (the run was cut off). The mutants check on the
       bench of f2f9c8f passed in its own run (above), which reads the RTL
       only

The worst input slew is at the same pin as on the global routes
(``arbiter/_4887_/B``, 3.9 ns there, runs record 031), and the late port
registers are those behind the clock tap ``clock_tap_4_west_4_1``, so the
detailed route kept both causes that runs record 031 read on the global
routes: the global route stage ran without its repair, and the tap's route
detours around the west row channel. No ECO ran on the routed top.

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make vt-share``
     - SLVT share 26.0% in ``s30`` and 8.8% in ``t10``, against 28%
   * - ``make cell-classes``
     - ``t10``: 22,448 logic cells, 1,284 clock tree, 9,414 hold repair,
       5,520 setup repair, 807 port buffers, 39,473 placed; ``s30``: 64,811,
       1,929, 11,911, 1,979, 3,845, 84,475 placed
   * - ``make hierarchy-skew``
     - 351.6 ps at SS, 320.4 ps at TT, 302.9 ps at FF against 100 ps, from
       827.4 ps at ``distributor`` ``lanes[5]`` to 1,179.0 ps at
       ``distributor`` ``lanes[4].ready`` at SS; the levels' means lie
       within 49.7 ps, the slices before the top (miss)
   * - ``make flat-timing``
     - func setup -2,249.0 ps at SS (3,498 endpoints), -1,891.7 ps at TT,
       -1,643.9 ps at FF; func hold -216.9, -233.0 and -245.7 ps; shift
       setup -481.0, -248.8 and -139.0 ps, shift hold -4.0, -29.4 and
       -41.3 ps (miss)
   * - The flow's final report
     - static drop on VDD 1.60% (the flow's own analysis, not the
       sign-off's ir check)
   * - ``make scan-shift-top``
     - started on ``t10`` and cut off with the session; no result

What failed or was not checked
------------------------------

- The top on the RTL of 020aba2 is not signed off: slack, clocks,
  electrical and macros are OPEN, and drc, lvs, ir, gatesim, routing and the
  record step did not report on it. Its route ended with 231 violations,
  which the routing check fails, and no ECO ran on it.
- Skew across the hierarchy (351.6 ps at SS) and flat timing miss. The
  clock tap's detour, their cause, has no fix in the flow: tracks for the
  trunk in the west row channels, or fewer signal nets there, were not
  tried. The global route stage's repair, skipped for ``t10``, has not run
  on a top since runs record 024.
- ``make top-final`` with a ``SLICE_VARIANT`` other than the one the top was
  routed on starts the top again from synthesis, because the routed slice's
  views are newer than the top's synthesis; it overwrote ``t10``'s synthesis
  to floorplan results. The release run builds one variant of each level and
  does not meet this, but the target cannot finish a top that was routed on
  another variant's views.
- The scan shift simulation, the hand-off views (``make handoff``) and the
  release run did not run on ``t10``.
- The next session started on a replaced machine: the databases of ``s30``
  and ``t10`` are gone. They rebuild from the committed files (``s30`` at 8
  threads, ``t10`` at 4 threads on ``s30``'s tree-stage views, its detailed
  route at 14 threads), which takes longer than a session.
- The bench's pairs of close resets catch the one-sample ring only in a
  window about 1.3 cycles wide, so the count depends on the clock phase at
  which the sweep starts; the scratch copy that showed it is not a committed
  script. The interface's sentence that the core "arms again only once the
  ring has shown that it has seen the reset" does not say which reset when
  two come close together: the core can arm on a change of ``reset_seen``
  that answers the first, which the two-sample rule keeps safe.
