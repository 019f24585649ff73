The slice rebuilt, the fill take registered a cycle earlier, and the top's clock gates beside their registers
=============================================================================================================

This record starts on a replaced machine with no databases, so the slice
was built again from its synthesis. It then takes three of runs record
027's open items at their causes: the reset register's clock in the
routed slice, the slice's worst setup path into the fill beat gate's
enable, and the top's clock slew. It also finds why the top's hold repair
stops after the tree.

Code for these runs: commits a710539 to 43ba685 (flow) and the fill change
from 559350a on (RTL and documents).

The slice built again (``s7``)
------------------------------

``s7`` is a build from a clean checkout of a710539 at 8 threads. Synthesis,
floorplan and placement took 10 min 42 s and the tree stage 11 min 14 s.
The tree stage repeats ``s6``'s exactly (setup after its repair -52.124 ps,
TNS -765.7 ps, 10,481 hold buffers, the reset register at +5.4 ps of the
registers' mean), so ``s6``'s placement, which came from ``s5``, is what the
committed flow builds.

The reset register's clock on the global routes
------------------------------------------------

The tree stage lifts the registers that no gate clocks (the slice has one,
``reset_n``) to the registers' mean with wires estimated from placement.
In ``s6`` that mean read 401 ps there and 442.7 ps routed, and the register
ended 47.3 ps early, over the port registers' 45.45 ps. The global route
stage (``flow/scripts/slice_grt.tcl``) now lifts it again on the global
routes (``SLICE_GRT_LIFT = 1``); the procedures that both stages use moved
to ``flow/scripts/slice_clock_procs.tcl``.

Two first tries put the lift ahead of the repairs and stopped at
``repair_design`` with::

    [ERROR EST-0104] inconsistent parasitics state

the first with the new stages unrouted, the second with each stage routed
incrementally as it was added. The lift now follows the repairs, each stage
routed at once, and the repaired database is saved ahead of it
(``5_1_grt_repaired.odb``). On ``s7``'s repaired routes the registers' mean
reads 465.4 ps at SS, and two BUFx2 stages bring ``reset_n`` to -1.8 ps of
it. The stage's own report is ``s6``'s: setup -112.6 ps (TNS -2.17 ns),
hold +12.9 ps, 3 tracks of overflow.

The detailed route of ``s7`` (8 threads, 1 h 2 min 51 s, 26.4 GB peak)
ended with no violation after 14 iterations. Its sign-off
(``signoff run signoff/depth_slice.toml -D variant=s7``) passes the clocks
check, which ``s6`` failed only on the reset register: no port register
lies over 45.45 ps from the mean at any corner. The check still reports
FAIL, because the pending row ``depth_slice:clocks`` then has nothing under
it and must go, which this record does. Slack and electrical stay open:

.. list-table:: Slice sign-off, old RTL
   :header-rows: 1

   * - Check
     - ``s6`` (runs record 027)
     - ``s7``
   * - Setup at SS
     - -135.2 ps, 280 endpoints, TNS -6.64 ns
     - -139.9 ps, 288 endpoints, TNS -7.01 ns
   * - Output setup at SS
     - -17.2 ps, 4 of 187
     - -16.7 ps, 5 of 187
   * - Setup at TT
     - -19.7 ps, 5 endpoints
     - -26.8 ps, 9 endpoints
   * - Worst path
     - ``fill_id[0]`` to ``decoder/beat_gate/cell/ENA``
     - the same
   * - Slew over 0.32 ns, SS
     - 50 pins
     - 55 pins (``bank[3].storage/delayed[12]`` SI 0.478 ns)
   * - Clocks
     - ``reset_n`` 47.3 ps early (miss)
     - pass

Every other check passes, as on ``s6``.

The fill beat gate's enable, registered a cycle earlier
-------------------------------------------------------

``s6``'s worst path ran from the input ``fill_id[0]`` to the enables of the
17 ICGx4 copies of the fill beat gate: the compare with ``slice_id`` and
the AND with ``fill_valid`` and ``read_outstanding`` took 116 ps, and the
buffers that carry the enable to the copies 178 ps, against 158.6 ps left
of the port's share, because the copies clock their registers directly and
lead them by about 114 ps. The change (design review row T-1):

- The top sends a fill beat's valid and id a cycle ahead of its data. The
  arbiter keeps ``fill_held`` and ``fill_slice`` and adds a 256-bit stage
  behind ``fill_beat`` for the broadcast; rows 0 and 1 keep their extra
  stage with the same lead.
- The fill decoder registers its take (``beat_take``) in the id's cycle,
  and that register alone opens the beat gate. The valid gate opens on
  ``fill_valid`` without the compare.
- The sequencer counts a beat at its take, so that a beat for the slice in
  the cycle after its read's last is ignored, as the bench's trailing beats
  check. With that term removed from ``read_outstanding`` the bench's
  encodings run failed with 20 errors.

The L2 port and the hit latency are unchanged, and each L2 read takes one
cycle more. The block bench (16 of 16), coverage, the mutant check (29 of
30 and 18 of 20, the survivors unchanged), the mutant proofs, the
four-state simulation and the model's tests pass on it.

The slice on the new RTL (``s8``)
---------------------------------

``s8`` is the slice built from synthesis on the new RTL with the same flow,
at 8 threads. The beat gate's enable now comes from a register, so
``flow/scripts/clone_gates.tcl`` no longer splits it, and the tree below it
is the tree builder's.

.. list-table:: Slice tree stage (wires estimated from placement) and global route
   :header-rows: 1

   * - Figure
     - ``s7``
     - ``s8``
   * - Setup after the tree's repair, SS
     - -52.1 ps, 15 endpoints (``decoder/beat_gate/cell_clone_1/ENA``)
     - -21.9 ps, 2 endpoints (``sequencer/state_gate/cell_clone_1/ENA``)
   * - Hold buffers after the tree
     - 10,481
     - 11,012
   * - Register spread at SS / TT / FF (``make slice-clock-report``)
     - 55.1 / 43.4 / 37.2 ps
     - 85.0 / 60.0 / 49.9 ps
   * - Registers over 45.45 ps from the mean, SS
     - 0
     - 16
   * - Port registers about the mean, SS
     - -11.9 to +20.4 ps
     - -20.6 to +20.3 ps
   * - Clock slew, worst at TT
     - 44.6 ps
     - 43.5 ps
   * - Global route overflow
     - 3 tracks
     - 0
   * - Setup at the end of the global route stage, SS
     - -112.6 ps (TNS -2.17 ns)
     - -74.3 ps (TNS -0.87 ns)
   * - Hold there
     - +12.9 ps
     - +17.7 ps
   * - ``reset_n`` after the lift on the global routes
     - -1.8 ps (2 stages)
     - -1.6 ps (3 stages)

The enable change did what it was for. The registers' spread at the tree
stage grew, though: after the tree script's balancing the gates' register
means lie from -38.3 to +50.9 ps about the mean (``s7``: -14.5 to +41.2
ps). The latest gates' registers (mask entries, lane ``s4`` gates,
``tags/age_gate`` and a bank's result gate) arrive 45.6 to 50.9 ps after
it. The cause has not been traced, and the skew across the hierarchy gets
the 29.9 ps of wider spread at SS unless it is found.

``s8`` routed with no violation after 10 iterations (8 threads, 47 min 47
s, 26.2 GB peak; its global route stage took 36 minutes). Its sign-off
(``signoff run signoff/depth_slice.toml -D variant=s8 --record``, which also
renewed ``runs/signoff.csv``):

.. list-table:: Slice sign-off, the fill take registered a cycle earlier
   :header-rows: 1

   * - Check
     - ``s7``
     - ``s8``
   * - Setup at SS
     - -139.9 ps, 288 endpoints, TNS -7.01 ns
     - -52.8 ps, 142 endpoints, TNS -2.05 ns
   * - Worst setup path
     - ``fill_id[0]`` to ``decoder/beat_gate/cell/ENA``
     - ``sequencer/victim[2]`` to ``tags/plane_equal``
   * - Output setup at SS
     - -16.7 ps, 5 of 187
     - met
   * - Setup at TT
     - -26.8 ps, 9 endpoints
     - met
   * - Hold
     - met at every corner
     - -9.7 ps at FF on 11 endpoints, ``fill_data[222]`` to ``decoder/beat[222]``
   * - Slew over 0.32 ns, SS
     - 55 pins
     - 2 pins (``decoder/beat[50]`` D 0.333 ns)
   * - Port registers' clocks
     - pass
     - ``masks/credits[0]`` 48.7 ps after the mean at SS (45.7 ps at TT), 1 of 783
   * - SLVT share (``make vt-share``)
     - 
     - 26.1% of 85,477 cells
   * - Cells (``make cell-classes``)
     - 
     - 65,246 logic, 1,923 clock tree, 12,457 hold, 1,969 setup, 3,882 port buffers

The run ended FAIL on clocks, because the pending row ``depth_slice:clocks``
had been taken out after ``s7`` passed it; the row is back with ``s8``'s
figure. A run of that check alone with the row back
(``--only clocks``) reads OPEN. Every other check passes; slack and electrical are OPEN on their
pending rows. The new hold misses are fill data inputs into the beat
registers, whose gate is no longer split into copies,.

.. image:: img/slice_route_s8.png

The routed slice ``s8`` (the flow's routing picture).

Skew across the hierarchy
-------------------------

``make hierarchy-skew-cts`` with ``t7``'s tree (wires estimated from
placement) and the routed ``s8`` with its extracted wires, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew (target 100 ps)
     - Spread of the levels' mean arrivals
     - Top's port registers about their mean
     - Clock slew at the top's registers, worst
   * - SS
     - 140.0 ps
     - 28.3 ps (slices 25.8 to 28.3 ps after the top)
     - -10.5 to +9.8 ps
     - 71.1 ps (380 pins over 60 ps)
   * - TT
     - 125.2 ps
     - 29.0 ps
     - -13.1 to +11.2 ps
     - 49.3 ps
   * - FF
     - 114.9 ps
     - 28.2 ps
     - -14.5 to +14.2 ps
     - 38.8 ps

At SS the clock pins arrive from 725.5 ps (``s5_cover`` registers of every
slice) to 865.6 ps (``slice_3/masks/entry[6]``): almost all of the 140 ps
lies inside each slice, whose registers spread over 138 ps. With ``t6`` and
the routed ``s6`` the figure was 94.9 ps (runs record 027). The top's own
part is within its targets: its port registers lie within 14.5 ps of their
mean and its clock slew at TT is 49.3 ps against 60 ps.

The top's clock gates beside their registers
--------------------------------------------

The tree stage of trial ``t7p`` (the top on ``s7``'s placed views, 4
threads) left ``arbiter/input_gate`` 122 um from its five registers, the
L2 port registers that ``flow/scripts/top_port_registers.tcl`` places after
global placement. Nothing buffers a gate's output, so those registers'
clock slewed by 181.7 ps at SS. ``flow/scripts/clone_gates.tcl`` now moves
a gate that needs no clone to its registers' centre when it stands more
than half the clone span (15 um) away. In ``t7q``, the same placement with
the change, five gates moved (46.8 to 122.2 um for the three far ones) and
the worst clock slew at the top's own registers fell to 73.1 ps at SS, at
mask entry gates that drive 16 registers each.

The top on the new RTL (``t7``)
-------------------------------

Trial ``t7`` built the top from synthesis on the new RTL with ``s8``'s
views of its tree stage (``ABSTRACT_STAGE=4_cts``, variant ``s8c``), not in
the release order, because the routed ``s8`` came too late for a global
route in this session (4 threads; synthesis to placement 6 min 38 s, tree 3
min 47 s). Two gates moved beside their registers
(``arbiter/chain[0].valid_gate``, 119.6 um, and ``chain[1]``, 53.8 um). At
the tree stage the top's registers lie within -12.0 to +11.1 ps of their
mean of 752.7 ps at SS, setup after the repair is -54.4 ps on 101 endpoints
(worst ``arbiter/fill_slice[0]``), and hold is -20.3 ps (next section).

Its global route (25 iterations, no repair, as ``t6a``; 4 threads, 47 min
51 s) overflowed by 221 tracks: M6 153, M4 41, M3 11, M7 10, M5 5, M2 1.
``make congestion-regions`` places 9 in the spine, 1 in a row channel, 160
over the slices and 12 in the notch. By guides the demand is that of the
earlier trials:

.. list-table:: Top global route, 25 iterations, no repair
   :header-rows: 1

   * - Trial
     - Overflow
     - Spine / row channels / over slices / notch
     - Spine below / beside the notch, by guides
     - Row channels and west strip, by guides
   * - t5bi (runs record 026, tree-stage slice views)
     - 865
     - 22 / 20 / 764 / 30
     - 131% / 136%
     - 56% to 118%
   * - t6a (runs record 027, routed ``s5`` views)
     - 1,186
     - 42 / 14 / 1,057 / 68
     - 134% / 138%
     - 67% to 119%
   * - t7 (``s8``'s tree-stage views, new RTL)
     - 221
     - 9 / 1 / 160 / 12
     - 131% / 136%
     - 43% to 114%; west strip 111%

.. image:: img/top_grt_t7.png

Trial ``t7`` at global route: cells in blue, overflowing grid cells in red,
most of them over the moats of the west column's upper slices.

The overflow is a quarter of the earlier trials', but the spine still
carries 574 and 595 nets against 438 usable tracks, and the west strip and
four row channels exceed theirs. The fewer overflowing cells mean only that
the router found room for the same demand; the 60% budget is far off, and
the routed slice's views (which obstruct its edge strips) have not been
tried with this RTL.

Why the top's hold repair stops after the tree
----------------------------------------------

Runs record 027 left ``t6a``'s hold miss after the tree (-20.2 ps into
``distributor/lanes[2].quad[27]``) without a cause. ``t7`` stops the same way
(-20.3 ps into ``distributor/lanes[7].quad[8]``, 38 hold buffers, RSZ-0064),
and the path shows why. The raster inputs are budgeted from the mean clock
arrival of the top's registers, which the constraints take at a reference
register (here ``masks/lanes[7].buffer[3].pass[9]``) behind a chain of ten
BUFx16f delay stages of the trunk, while the lane input registers hang on a
wire-heavy tap in the west strip. The two share the trunk only up to the
second climb buffer (175 ps at FF). At FF the hold check compares the
reference's early arrival (442.3 ps) with the lane register's late arrival
(526.8 ps): 12 ps of it is the two branches' own difference at FF (454.5
against 442.3 ps early), and most of the rest is the 5% on-chip variation
on about 350 ps of unshared clock path on each side. With the raster's
minimum input delay of 0 the input path then needs about 100 ps of hold
delay. The repair put seven hold buffers on it and stopped 19.2 ps short,
though the same path still has 96.9 ps of setup at SS, so why it gives up
is not known. The large need itself comes from the clock structure: a
reference on the lane registers' own branch, or a shorter unshared path to
them, would remove most of it. Neither was made here.

Not run or not finished
-----------------------

- No top was routed in detail, and the top was not built in the release
  order on the routed ``s8``: its views came at 01:13 UTC, too late for a
  global route before this record landed. ``t7`` used ``s8``'s tree-stage
  views, so its overflow is not comparable with ``t6a``'s on every count.
- The cause of ``s8``'s wider register spread was not traced, and the
  hold repair's stop on the raster inputs was not explained.
- ``make arbiter-miter`` was run and does not elaborate: its testbench
  connects the arbiter by position with a port list from before the rows
  0 and 1 fill outputs (since 28381b6). A throwaway copy with named
  connections showed that, against the arbiter before the fill change, only
  ``fill_data`` and ``fill_low_data`` differ, each equal to the earlier
  arbiter's value one cycle before. The miter was not mended.
- The first finish stage of ``s7`` began the slice again from synthesis,
  because a second checkout sharing the build folder had written the SRAM
  view anew. It was stopped; synthesis, floorplan and placement had come out
  byte for byte as before, the routed results were kept, and the Makefile
  now leaves the view's date alone when its content is unchanged.
- The slice's timing ECO, the revision's ECO, the hand-off views and the
  release run did not run.
- CI: a clean clone of 9a0b9bc passed ``.ci/run`` with an empty HOME in 23
  min 39 s, and one of 2924098 (the fill change) in 23 min 5 s.
