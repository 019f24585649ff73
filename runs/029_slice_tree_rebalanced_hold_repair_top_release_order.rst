The slice's clock tree balanced again, the hold repair's stop, and the top on the routed slice
=================================================================================================

This record takes three open items of runs record 028 at their causes: the
wider spread of the slice's registers after the fill take was registered
(``s8``), the top's hold repair that stops after the tree, and the top built
in the release order on the routed slice. It also mends the arbiter miter.

Code for these runs: commits 2f662cf (miter), d5fe6a0 and 4da5562 (flow).

Why the slice's registers spread wider in ``s8``
------------------------------------------------

The tree script (``flow/scripts/slice_clock.tcl``) balances each clock
gate's registers to the registers' mean by whole levels: buffers ahead of an
early gate, or a level up the tree for a late one. In ``s8`` the gates' means
ended from -38.3 to +50.9 ps about the registers' mean at SS, against -14.5
to +41.2 ps in ``s7``, and the registers spread over 85.0 ps against 55.1
ps. Two suspects were examined; the trials below bear out the first and
not the second.

- **The fill beat gate was no longer split.** In ``s7`` the beat gate's
  enable came from the ``fill_id`` input, so ``flow/scripts/clone_gates.tcl``
  split it into ICGx4 clones of at most 16 registers, each clocking its
  group directly (``CLONE_GATE_PORT_FED``). With the take registered
  (runs record 028) the gate is no longer port-fed, and the tree builder
  hung its 256 registers, spread over 186.5 um of the slice, on a tree of
  its own. The signed-off ``s8`` shows what that tree did: one of its leaf
  buffers, placed at the centre of far sinks by the tree script's
  near-sink pass, took 69 ps on its input wire, and the beat registers'
  clock arrived 72 ps after the input budget's reference at FF, which is
  the -9.7 ps hold miss on ``fill_data`` that runs record 028 listed. Runs
  record 026 had measured the same gate split and unsplit: 55.1 against
  104.1 ps of spread.
- **A gate settled once was never timed again** (suspected). The balance marked a gate
  settled as soon as it lay within half a stage (10 ps), but later rounds
  moved other gates onto and off the nets above it, which changes its
  arrival. In ``s8`` 125, 71 and 25 gates moved in the first three rounds.

The changes (commit d5fe6a0):

- ``CLONE_GATE_SPREAD = 175`` (``flow/slice/config.mk``): a gate whose
  registers span more than 175 um (width plus height of their box) is split
  like a port-fed one. Only the beat gate does (186.5 um). At 150 um
  ``s5_gate`` and ``s6_gate`` (28 and 26 registers over 163 and 166 um)
  split as well, into 12 and 13 clones, and the gates' means reached +41.3 ps
  (``s11``) against +27.5 ps with the beat gate alone (``s12``).
- Every balance round times every gate again. A settled gate that the
  others' moves push more than 20 ps off starts again with its history
  cleared, at most twice, and a net of 16 sinks or more still takes up to
  four gates hung from below. Alone, without the split, these rules did not
  help: ``s13`` ended with the gates' means from -58.4 to +58.3 ps. With
  the split they made no measurable difference either: ``s14`` (the split
  with the tree script of runs record 028) read -18.3 to +27.1 ps, ``s12``
  (the split with these rules) -18.1 to +27.5 ps. They stay in the flow,
  since ``s17`` was built with them, but the gain is the split's.
- The tree script reports each gate over 20 ps from the mean, with its
  level and the net it hangs on.

Trials of the tree stage, all on ``s8``'s placement (the same netlist):

.. list-table::
   :header-rows: 1

   * - Variant
     - Beat gate split
     - Rebalance
     - Gates' means about the registers' mean, SS
     - Result
   * - ``s8`` (runs record 028)
     - no
     - no
     - -38.3 to +50.9 ps
     - routed
   * - ``s10``
     - yes (and ``s5_gate``, ``s6_gate``)
     - yes, and a second balance after the banks' branches
     - -30.1 to +48.8 ps
     - crashed in the repair (the second balance moved gates whose delay
       stages had become a bank's tap); the second balance was taken out
   * - ``s11``
     - yes (and ``s5_gate``, ``s6_gate``)
     - yes
     - -18.2 to +41.3 ps
     - crashed in the repair
   * - ``s12``
     - yes
     - yes
     - -18.1 to +27.5 ps
     - crashed in the repair
   * - ``s13``
     - no
     - yes
     - -58.4 to +58.3 ps
     - completed
   * - ``s14``
     - yes
     - no (the tree script of runs record 028)
     - -18.3 to +27.1 ps
     - stopped in the repair (ORD-2018, a pin that is no instance's)
   * - ``s15``
     - yes, the clones in the gate's module
     - yes
     - -18.1 to +27.5 ps
     - crashed in the repair
   * - ``s16``
     - as ``s15``, the timing graph built again before the repair
     - yes
     - -18.1 to +27.5 ps
     - stopped in the repair (ORD-2018)
   * - ``s17``
     - as ``s15``, without the tree stage's enable repair
     - yes
     - -18.1 to +27.5 ps
     - completed

The crash is OpenROAD's: ``repair_design``, which the tree stage runs to
buffer the clones' enable nets, stops near the end of its driver list on a
pin that is no longer in the design (a segmentation fault in
``dbITerm::getInst`` or ``dbModITerm::getParent`` under
``dbNetwork::findFlatDbNet``, or ORD-2018). It happens whenever the beat
gate is split on this RTL, with the tree script of runs record 028 as well,
and did not happen in ``s7``, where the same gate was split on the RTL
before the fill change; rebuilding the timing graph first
(``sta::network_changed``) did not help, and the pin was not identified.
The slice now leaves the clones' enable nets to the global route stage's
repair, which starts from the saved database (``CLONE_ENABLE_REPAIR = 0``);
the top keeps the tree stage's repair.

``s17`` at the tree stage (``make slice-clock-report``, wires estimated from
placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s7``
     - ``s8``
     - ``s17``
   * - Register spread at SS / TT / FF
     - 55.1 / 43.4 / 37.2 ps
     - 85.0 / 60.0 / 49.9 ps
     - 43.9 / 34.3 / 29.1 ps
   * - Port registers about the mean, SS
     - -11.9 to +20.4 ps
     - -20.6 to +20.3 ps
     - -11.9 to +12.4 ps
   * - SRAM clock pins about the mean, SS
     -
     -
     - -12.5 to +5.1 ps
   * - Clock slew, worst at TT
     - 44.6 ps
     - 43.5 ps
     - 44.0 ps (``decoder/beat[105]``)
   * - Setup after the tree's repair, SS
     - -52.1 ps, 15 endpoints
     - -21.9 ps, 2 endpoints
     - -30.8 ps, 2 endpoints (``sequencer/state_gate/cell/ENA``)
   * - Hold buffers after the tree
     - 10,481
     - 11,012
     - 10,480 (hold met with its 20 ps margin)

The hold repair's stop
----------------------

Runs record 028 left the top's hold repair after the tree at -20.3 ps, with
38 hold buffers reported, and no reason. A study of ``t7``'s tree stage on
copies of its database (2 threads) found it:

- The database holds 8,445 hold buffers; the count that the repair prints
  is set back to zero by each undo, so "38" is not what it kept. At FF
  (``4_cts.sdc``) hold reads -19.9 ps, 308 endpoints under 0 and 693 under
  the 20 ps margin.
- The combined setup and hold repair ends its hold loop after a pass whose
  count did not grow. In ``t7`` 137 undos of single buffers, 129 of them on
  paths already missing setup (``rop_ready`` into the mask lanes' counters,
  ``rast_plane_index`` into the plane entry gates), reset the count, and
  the second pass read as no progress.
- Rerun from ``t7``'s database with its hold buffers taken out, the flow's
  call stops at -20.35 ps as in ``t7``; the same call followed by two calls
  of the hold repair alone ends at +0.32 ps with no endpoint under 0 and
  setup unchanged (-40.2 ps), about 1,250 buffers more. A larger buffer
  limit changes nothing; ``-allow_setup_violations`` reaches +20.0 ps but
  takes setup to -148.3 ps.
- About 190 raster input endpoints cannot reach the 20 ps margin at all:
  they need about 108 ps of hold delay at FF, and a BUFx2 that adds 11.3 ps
  there costs 28.2 ps at SS, against their 9.6 to 35 ps of setup slack.
- Most of the need is on-chip variation, not the branch: paths budgeted
  from a reference pin get no common-path credit, so the 5% derates act on
  the whole clock path of both registers (about 49 ps). Moving the budget's
  reference onto the lane registers' own tap gains about 12 ps.

``flow/scripts/repair_hold.tcl`` now calls the hold repair again on its own,
at most three times, while the worst hold slack is under the margin and the
last call improved it, after the tree stage's repair and in both levels'
global route stages. In ``t8h``, ``t8``'s tree stage (below) run again with
it, the first extra call took hold at FF from -27.4 to +2.8 ps, with no
endpoint under 0 and 338 under the 20 ps margin that setup leaves no room
for, and the next gained nothing. In the slice's global route of ``s17`` it
took hold from +14.8 to +20.0 ps.

The slice routed on the new tree (``s17``)
------------------------------------------

``s17``'s global route (8 threads, its repair as in ``s8``) ended with no
overflow, setup -82.1 ps at SS (TNS -0.53 ns; ``s8``: -74.3 ps, -0.87 ns)
and hold +20.0 ps, after the new hold call took it from +14.8 ps. The
reset register was lifted to +0.2 ps of the registers' mean (471.4 ps on
the global routes) by three stages. Its detailed route (8 threads, 56 min
26 s, 25.8 GB peak) ended with no violation after 5 iterations (29,535,
6,427, 5,236, then 22 and 0).

Routed, with its extracted wires (``scripts/slice_insertion.tcl``, one
corner a run), the registers spread much less than in ``s8``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``s8``: mean, flops
     - ``s17``: mean, flops
     - ``s17``: SRAM clock pins
   * - SS
     - 430.0 ps, 389.6 to 532.0 ps
     - 408.4 ps, 378.8 to 467.3 ps
     - 380.7 to 404.2 ps
   * - TT
     -
     - 319.7 ps, 295.1 to 372.0 ps
     - 296.5 to 314.5 ps
   * - FF
     -
     - 267.9 ps, 244.9 to 317.8 ps
     - 246.9 to 261.6 ps

The top's ``SLICE_INSERTION`` is now 408 ps, and the specification's
insertion table gives these figures.

.. image:: img/slice_route_s17.png

The routed slice ``s17`` (the flow's routing picture).

Its sign-off (``signoff run signoff/depth_slice.toml -D variant=s17
--record``, which renewed ``runs/signoff.csv``) reads SIGNOFF OPEN on slack,
clocks and electrical, each on its pending row; the other 25 checks pass,
routing, DRC, LVS, static drop, equivalence and gate-level simulation among
them.

.. list-table:: Slice sign-off
   :header-rows: 1

   * - Check
     - ``s8`` (runs record 028)
     - ``s17``
   * - Setup at SS
     - -52.8 ps, 142 endpoints, TNS -2.05 ns
     - -64.6 ps, 240 endpoints, TNS -3.71 ns
   * - Worst setup path
     - ``sequencer/victim[2]`` to ``tags/plane_equal``
     - ``pattern_data[3]`` to ``pattern_entry[5].offsets[3]``
   * - Output setup at SS
     - met
     - -8.9 ps on 1 of 187 (``evict_data[110]``)
   * - Setup at TT and FF
     - met
     - met
   * - Hold
     - -9.7 ps at FF on 11 fill data inputs
     - met at every corner (+10.0 ps)
   * - Slew over 0.32 ns
     - 2 pins at SS
     - 19 pins at SS, 3 at TT and FF (``_2208_/B`` 0.550 ns,
       ``decoder/beat[117]`` D 0.546 ns, the ``plane[91]`` net of ``tags``
       0.426 ns)
   * - Port registers' clocks
     - ``masks/credits[0]`` 48.7 ps after the mean at SS
     - ``encoder/evict_data[110]`` 51.9 ps after the mean at SS, 1 of 783
   * - SLVT share (``make vt-share``)
     - 26.1%
     - 26.0% of 84,475 cells
   * - Cells (``make cell-classes``)
     - 65,246 logic, 1,923 clock tree, 12,457 hold, 1,969 setup, 3,882
       port buffers
     - 64,811 logic, 1,929 clock tree, 11,911 hold, 1,979 setup, 3,845
       port buffers
   * - Cell area, power
     - 10,805.5 um2, 38.7 mW
     - 10,732.6 um2, 39.0 mW

The hold misses went with the split beat gate, but setup got worse. By
endpoint (OpenSTA on the routed netlist and its extracted wires at SS), the
240 misses are the SRAM banks' write data from the beat registers (85), the
evict halves (22), the pattern table's input registers (15), the beat
registers themselves (14), the L2 request address (13) and a few in the
lanes and the gates' enables. The worst path is an input: ``pattern_data``
is budgeted from the register at the mean arrival
(``origin/pixel[1].slopes[59]``, 472.2 ps late at SS), while the pattern
entry's register is clocked at 412.8 ps early; of its 308 ps of data path,
about 200 ps are hold buffers that the FF corner asks for, for the reason
that the top's raster inputs show above (the derates on the whole clock path
of both registers). The clocks miss is one evict output register, late by
6.5 ps over the limit, whose output also misses setup by 8.9 ps. The slew
misses are single long nets that the global route's repair did not see.
None of these was repaired in this record.

Skew across the hierarchy
-------------------------

Trial ``t9`` built the top in the release order on ``s17``'s routed views,
with ``SLICE_INSERTION`` at 408 ps (4 threads). At its tree stage the top's
registers lie within -10.8 to +10.7 ps of their mean of 767.4 ps at SS; setup
after the repair reads -80.9 ps on 23 endpoints (``arbiter/credit_in``), and
hold +7.0 ps at FF after the first call, which the second call did not move.

``make hierarchy-skew-cts`` with ``t9``'s tree (wires estimated from
placement) and the routed ``s17`` with its extracted wires, one corner a
session (19 min):

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew (target 100 ps)
     - Spread of the levels' mean arrivals
     - Top's port registers about their mean
     - Clock slew at the top's registers, worst
   * - SS
     - 84.3 ps (pass)
     - 2.6 ps
     - -8.5 to +12.4 ps
     - 72.8 ps (372 pins over 60 ps)
   * - TT
     - 73.5 ps (pass)
     - 13.3 ps
     - -12.7 to +11.2 ps
     - 51.9 ps (pass)
   * - FF
     - 76.8 ps (pass)
     - 17.9 ps
     - -15.4 to +13.6 ps
     - 42.6 ps

At SS the clock pins arrive from 722.9 ps (``slice_5/input_stage``) to
807.2 ps (``slice_1/lane[7].evaluator``). With ``t7`` and ``s8`` the
figures were 140.0, 125.2 and 114.9 ps (runs record 028). This passes the
issue's judgement at the tree stage; the top has not been routed with it.

The top in the release order on the routed slice (``t8``)
---------------------------------------------------------

Trial ``t8`` built the top from synthesis on the routed ``s8``'s views
(``SLICE_VARIANT=s8``, its ``6_final`` abstract and Liberty), the order of
the release run, with ``SLICE_INSERTION`` set to 430 ps, the routed
``s8``'s mean at SS by ``scripts/slice_insertion.tcl`` (4 threads; synthesis
to placement and the tree stage about 15 minutes). At the tree stage the
top's registers lie within -12.0 to +10.5 ps of their mean of 777.8 ps at
SS, setup after the repair is -51.6 ps on 22 endpoints
(``arbiter/fill_slice[2]``), and hold stops at -27.4 ps for the reason
above (196 buffers reported).

Its global route (25 iterations, 4 threads) took 1 h 22 min and overflowed
by 778 tracks: M6 702, M7 46, M5 19, M3 7, M2 2, M4 2. From the congestion
report, read against the placed floorplan (``scripts/congestion_regions.py``
on ``4_cts.odb``'s DEF, because the stage wrote no database): spine 16, row
channels 6, over the slices 747. Of these, 696 are horizontal at zero
capacity, in the moats past the M6 bands of the west column's upper slices
(x = 160 to 190 um; y = 400 to 450 um over W4 and 300 to 350 um over W3)
and, a few, of E2 and E3. Horizontal wires between the spine and the west
column cross the slices there, where only M6 runs horizontally and the
slices hold it, because the row channels beside the notch's corner are
full. ``t7`` on ``s8``'s tree-stage views overflowed by 221, so the routed
views' obstructions in the edge strips cost about 550 tracks.

.. image:: img/top_grt_t8.png

Trial ``t8`` at global route (cells of the tree stage in blue, overflowing
grid cells in red from the route's congestion report).

The stage's repair on the global routes then ran at about 170 drivers a
minute (2,000 of 40,868 in 12 minutes) and was stopped, so ``t8`` has no
repaired database, guides or timing on its routes. With this overflow it
would not have been routed in detail in any case.

The top's global route on the routed ``s17`` (``t9``)
------------------------------------------------------

``t9``'s global route (25 iterations, no repair, 4 threads, 1 h 53 min of
routing) overflowed by 1,186 tracks: M6 1,048, M7 76, M5 26, M4 18, M3 9,
M2 9. ``make congestion-regions`` places 30 in the spine, 24 in the row
channels, 1,111 over the slices and 13 in the notch, the same pattern as
``t8`` (778) but larger: horizontal wires at zero capacity in the moats of
W4 and W3 beside the notch's corner. By guides the spine carries 585 nets
below the notch and 605 beside it against 438 usable tracks (133% and
138%), the west strip 107%, and five row channels 64% to 117% against the
60% budget. Before any repair its estimate reads setup -1,939.8 ps and hold
-85.4 ps. Its floorplan checks (pins on their sides, notch 0.200, widest
channel 11.99 um, all 7 core and ring chains stitched) pass.

.. image:: img/top_grt_t9.png

Trial ``t9`` at global route (cells in blue, overflowing grid cells in red).

Scan shift
----------

``make scan-shift-slice DB=.../s17/6_final.odb`` passes all 4 chains of the
routed ``s17`` (73 s), and ``make scan-shift-top`` on ``t9``'s tree-stage
database with the routed ``s17`` passes all 39 chains (4 min 26 s).

The arbiter miter
-----------------

``make arbiter-miter`` had not elaborated since the fill outputs of rows 0
and 1 (commit 28381b6), because its bench connected the arbiter by
position, and before that it failed on every intended change since the RTL
freeze, because it compared every output in every cycle. The bench now
connects both arbiters by name and compares transactions (commit 2f662cf):
each side runs with its own models of the eight slices and the L2 on one
random script that keeps the interface's rules, and the L2 requests, grants,
evict credits and fill beats of both buses must agree in order and content,
each at most 19 cycles after the frozen arbiter's. It passes on 5 seeds of
200,000 cycles (about 30,000 to 40,000 requests a seed; measured lags 0 to
10 cycles) and fails on copies with fill ids 2 and 3 swapped (532
mismatches) or a write's last beat dropped (14,034). Its limits are stated
in the bench: the script avoids races between slices, whose order the
interface leaves free, and the lag bound rests on an argument, not a proof.
The pending row ``arbiter_miter`` is gone.

Not run or not finished
-----------------------

- No top was routed in detail. ``t8``'s global route overflowed by 778
  tracks and its repair was stopped; ``t9``'s global route, run without
  the repair, overflowed by 1,186. Neither was fit for a detailed route.
- The slice's setup, output setup, clocks and slew misses of ``s17`` were
  not repaired: its timing ECO (``make slice-eco``) routes every signal net
  again, which has not converged in earlier records, and it was not run.
- The cause of the tree stage's crash in ``repair_design`` with the beat
  gate split was not found; the slice works round it by leaving the clones'
  enables to the global route stage.
- The top's global route stage has not run the new hold call, and the
  top's tree stage with the clones placed in their gates' modules has run
  only in ``t8h`` and ``t9``.
- Revision ECO, hand-off views and the release run did not run.
