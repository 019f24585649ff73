The top's global route repaired on its guides, and why a clock tap detours
============================================================================

This record starts on a replaced machine, with no database of the records
before it. It rebuilds the slice ``s30`` and the top ``t10`` from their
synthesis, gives the top's global route stage a repair that runs without the
incremental router (trial ``t11``), and finds why one clock tap net of ``t10``
is routed around the west column.

Code for these runs: the flow of c528f4d for ``s30`` and ``t10``; ``t11``
adds the stage's new repair (flow/scripts/top_grt.tcl, committed with this
record). RTL of 020aba2.

Rebuilt from synthesis
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make slice-cts VARIANT=s30``, 8 threads
     - 27.6 minutes from synthesis to the tree stage
   * - ``make slice-final VARIANT=s30``, 8 threads
     - global route as in runs record 030 (setup -82.1 ps, TNS -0.53 ns,
       hold 20.0 ps at FF after its repair); detailed route with no
       violation after 10 iterations (29,535, 6,427, 5,236, 502, 70, 49,
       27, 22, 22, 0), 1 h 8 min, peak 25.5 GB. Runs record 030's route of
       the same global route at the same thread count ended after 5
       iterations, so the detailed route does not repeat exactly here.
       ``signoff run signoff/depth_slice.toml -D variant=s30`` (6 jobs, 33
       minutes): OPEN on slack (setup -64.6 ps at SS on 240 endpoints),
       clocks and electrical (slew on 19 pins at SS), 26 checks passing, and
       its record check within 2% of ``runs/signoff.csv``: the figures of
       runs record 030
   * - ``make slice-abstract VARIANT=s30c ABSTRACT_STAGE=4_cts`` on a copy of
       ``s30``'s results
     - the tree-stage views of runs record 030
   * - ``make top-cts VARIANT=t10 SLICE_VARIANT=s30c NUM_CORES=4``
     - hold 12.3 ps at FF after the tree stage's repair, as in runs
       record 030
   * - ``make top-grt VARIANT=t10 SLICE_VARIANT=s30c NUM_CORES=4`` with
       ``TOP_GRT_REPAIR=0 TOP_GRT_ITERATIONS=25``
     - 1 h 57 min; 679 tracks of overflow, setup -2,018.3 ps (TNS
       -312,465.5 ps), hold -224.6 ps: runs record 030's figures exactly

The global route stage's repair (``t11``)
-----------------------------------------

``t10``'s global route ran without the stage's repair, because that repair,
with the incremental router, went at about 170 drivers a minute on ``t8``
(runs record 029) and stopped on GRT-0183 in the timing ECO (runs record
031). The stage now repairs as the ECO does: ``repair_design`` and 1,000
setup moves (test inputs held low) on the first global route's estimate,
without the incremental router, then legalises and routes every net globally
once more. It leaves hold to the tree stage, since the global routes' hold
misses come from a clock tap's detour (below). ``t11`` is a copy of ``t10``'s
tree stage, routed first with 10 overflow iterations and at the end with 25
(``TOP_GRT_ITERATIONS=10 TOP_GRT_FINAL_ITERATIONS=25``), 4 threads. Its
setup repair was allowed to clone gates, and cloned 10. After the tree the
top's repair does not clone them, so that no clone falls out of the hang's
alignment (floorplan document, section Clocking), and the committed stage
now keeps to that unless ``TOP_GRT_GATE_CLONING=1``, which repeats
``t11``. Timing
is on the flow's constraints, wires estimated from the guides, at SS for
setup:

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Setup, TNS
     - Hold
     - Time
   * - ``t10``, 25 iterations, no repair
     - 679
     - -2,018.3 ps, -312.5 ns
     - -224.6 ps
     - 1 h 57 min
   * - ``t11``, first route, 10 iterations
     - 4,344 (M6 2,346)
     - -684.5 ps, -116.4 ns
     - -96.4 ps
     - 19 min
   * - ``t11`` after ``repair_design`` (761 buffers in 505 nets, 140
       resized; 581 slew and 5 capacitance violations found) and 1,000 setup
       moves (146 buffers, 1,537 resized, 10 clones)
     - 
     - -294.3 ps, -28.0 ns
     - -103.7 ps
     - about 40 min
   * - ``t11``, final route, 25 iterations
     - 914 (M6 698)
     - -1,977.7 ps, -172.0 ns
     - -67.6 ps
     - 2 h 3 min

The setup repair stopped at its 1,000 moves with the worst endpoint
``arbiter/fill_held`` unchanged at -294.3 ps. On ``t10``'s placement the
worst path into that register came from ``rst_n`` through the core reset
stage and met setup by 261.9 ps, so the global routes add about 550 ps to
it. The first route with 10 iterations left six times the overflow of 25
iterations, but its estimate was 1.3 ns better in setup and 128 ps better
in hold: the later iterations buy their overflow with detours.

The final route with 25 iterations took the repair's gain back in setup:
-1,977.7 ps against -2,018.3 ps for ``t10``, though TNS is 45% lower
(-172.0 ns against -312.5 ns) and hold is -67.6 ps against -224.6 ps. So the
top's setup at global route is set by the detours that the congestion
iterations make, and buffering cannot recover it; the congestion itself,
which the floorplan's spine and row channels carry (runs records 025 to 030),
is the cause to remove. The stage's process then stopped with an error after
it had written its database, guides and SDC (the script was edited while it
ran, and the process read a fragment of its new end), so ``make`` reports
the stage as failed.

Why the clock tap detours
-------------------------

Runs record 031 found the net ``clock_tap_4_west_4_1`` routed with 6.4 times
its placed wire capacitance. In the rebuilt ``t10`` its two pins stand 65 um
apart along the row channel between ``slice_3`` and ``slice_4`` (y = 476.8
um, x = 126.1 to 191.3 um). Its guides leave the channel at x = 167 um,
climb over ``slice_4`` on M7 to its north edge (y = 589 um), run west along
that edge on M4 to x = 58 um, come down over the slice on M7 and run back
east along the channel on M6: about 430 um of route for 65 um. Of the top's 558 trunk and tap
nets, it is the only one with more than 60 um of guide box beyond its pins'
box; the next, ``clock_trunk_spine_1``, has 59 um.

In a 20 um stretch of that channel (x = 150 to 170 um) the guides of 948
nets touch M2, 568 M4 and 375 M6, about 40% of them nets of the ``arbiter``
and most of the rest its unnamed nets and the clock gates' hang stages. The
channel holds the L2 port registers, which the floorplan spreads from the
notch's inner corner along 120 um of the W3/W4 row channel (commit 232ac93),
so their local wires fill the channel in which the trunk's chains to the
row 4 taps of the west side run. Five chains run there; four kept their
path, and the router moved the fifth out. In ``t11`` the same net kept its
path, and the router moved ``clock_trunk_spine_1`` instead, 100 um beyond
its pins' box (59 um in ``t10``), so which clock net detours follows the
congestion and changes from route to route.

The fix is to keep the trunk's chains and the L2 port registers apart: run
the west strip's row 4 taps through another corridor (from row 3's node
through the W2/W3 channel and up the west strip), or move the port
registers' stretch of the channel. Neither was run here; the trunk's
corridor rule (the corridor nearest to the tap) is unchanged.

.. image:: img/top_grt_t11.png

Trial ``t11`` at its final global route (cells in blue, overflowing grid
cells in red): 864 grid cells overflow, in the spine beside the notch and
over the slices past the M6 bands, where ``t10``'s did.

What failed or was not checked
------------------------------

- No top was routed in detail in this record, so the repair at global route
  is judged on the guides' estimate only, and the top stays OPEN at sign-off
  as in runs record 032.
- The hold misses of the global routes, from the clock tap's detour, are
  not repaired by the stage and have no fix yet.
- ``arbiter/fill_held`` held setup at -294.3 ps after the repair; its path
  on the global routes was not read. The final route's worst paths were not
  read either.
- ``t11``'s stage ended with an error after writing its results, because its
  script was edited while it ran; the committed script was not run again
  from its start.
- The slice's detailed route took 10 iterations where runs record 030's
  took 5 on the same global route and thread count; the cause was not
  looked for.
