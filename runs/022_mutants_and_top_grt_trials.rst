Slice mutants, and the top's global route on the 20 um bands
==============================================================

This record gives the bench items that kill two of the five slice mutant
survivors of runs record 021, confirms the slice's global route at the
flow's 8 threads, and tries four changes to the top's global route on the
tree of runs record 020 (variant ``band20b``). It also starts the slice's
timing ECO on the band's route, which did not finish: the machine was
replaced before the ECO's detailed route ended, and every database of this
record went with it. No layout picture was made from these runs; the
pictures of the rebuilt top come in runs record 023.

Slice mutants
-------------

The bench's ``encodings`` run gained eight tiles on slice 0 at the fresh
base 0x600000 that test the evict encoder's choice at its edges: a tile
that one plane writes but for one sample, a sample exactly 32,767 above the
base with a borrow from its low bits, and samples 36,864 above it at six
sample positions, each checked beat by beat against the interface's
encoding rules (commit 09ff5d0). They kill mutants 2 (the ``near`` flag of
sample 6 stuck at 1) and 25 (bit 2 of a slot's fit mask stuck at 1).

``signoff run signoff/depth_slice.toml --only design,bench,coverage,mutants,gatesim
--out build/signoff_slice_mut2 -j 4 --record``::

    design    pass
    bench     15 of 15 runs pass (RTL simulation 16.6 s)
    coverage  lines 100%, branches 99.25%
    gatesim   24 of 24 (614 s)
    mutants   all: 27 of 30 caught (90%, at least 85); control: 18 of 20 (one proved equivalent)

and on the block, ``signoff run signoff/depth_unit.toml --only
design,bench,coverage,mutants --out build/signoff_top_mut2 -j 4``: all pass,
bench 16 of 16, mutants 29 of 30 (96.7%) and 17 of 20 control (85%).

The three slice survivors and what was found about each:

- 28, ``rtl/slice/sample_lane.v:106``, lane 9's ``flags_down[0]`` stuck at
  0. By reasoning it is equivalent: the sum is negative only where bit 36
  of the total is also set, so the flag that the mutant removes is never
  the only one. A sweep of 425,984 extreme and random operands through the
  lane found no difference. The check's own proof gave up after 8 frames,
  so this is not proved.
- 0, ``rtl/slice/tile_tags.v:223``, the tag ages' clock gate enable loses
  its ``!rst_n`` term. The ages then keep their values through reset,
  which shows only where two ages start equal: the check starts every flop
  at ones, and from there the touch order recovers the ranking. From a
  start at zeros the bench fails on it; that was seen in a private build of
  the bench only, not in the check.
- 8, ``rtl/common/clock_gate.v:14``, a clock gate's ``test_enable`` stuck
  at 0. It shows only with ``scan_en`` high, for which the specification
  gives no functional behaviour; the check's set-aside analysis did not
  finish on it.

All three are listed under ``mutant_survivors`` in ``signoff/pending``. The
slice's whole run still fails on slack, clocks, electrical and static drop
(runs record 021), but no longer on mutants.

Slice global route at 8 threads
-------------------------------

Runs record 020's slice global route on the 20 um band had run on 4
threads. The same stage from the same tree at the flow's 8 threads (variant
``grt8``, 55 minutes, peak 3.3 GB) gave the same result: no overflow, the
same repair figures, the same ``route.guide`` (equal md5 sums) and the same
DEF written from both ``5_1_grt.odb`` files (the two .odb files differ in
their bytes). The slice's detailed route of runs record 021, which ran beside
the top's, was not rebuilt.

Top global route: four trials
-----------------------------

Each trial starts from the tree of ``band20b`` (copied ``4_cts.odb``,
``.sdc`` and ``clock_period.txt``) and runs ``flow/scripts/top_grt.tcl`` on
4 threads. ``band20b`` itself had 2,628 tracks of overflow, WNS -352.3 ps
and hold -150.1 ps after 10 overflow iterations.

CUGR. ``TOP_GRT_ARGS=-use_cugr`` (variant ``cugr``): 80,378 tracks of
overflow and setup WNS -7,968 ps. Rejected.

More overflow iterations. ``top_grt.tcl`` now takes ``TOP_GRT_ITERATIONS``
(commit 86c9649; the flow keeps 10). A run with 100 was stopped after 21
iterations, and one with 30 (variant ``it30``) was still at its 24th after
about 3.5 hours, its iterations slowed to about 20 minutes each. Neither
gave a result; more iterations are not a practical way out.

A 30 um band at the top only. ``SLICE_PARENT_BAND=30`` for the top
(variant ``band30``, 10 iterations). The slice's own global route was not
run with a 30 um band, so this shows only what the top would gain::

    overflow   1,330 tracks (M6 1,223)     setup WNS -433.4 ps    hold -190.5 ps
    regions    spine 35, row channels 7, notch-south strip 11, over slices 1,271

Against ``band20b``, the zero-capacity overflow past the bands' inner edge
fell from 1,714 grid cells (344 nets) to about 330 (x 180 to 192 and 260 to
268 um), while about 800 overflowing cells stayed at the bands' spine side
(x 212 to 220 and 228 to 240 um), where M6 shows a capacity of 3 tracks. In
``band20b`` 740 cells overflowed at a nonzero capacity at the bands'
entrance, 588 of them at 3.

The M5 obstruction removed from the abstract (crashed). The grid cells at
the bands' entrance have 3 M6 tracks where a grid cell 0.57 um high holds
about 8 at the 0.064 um pitch, and none in the rows of the slice's M6 strap
pairs (5.4 um pitch, 0.288 um straps 0.096 um apart). One explanation: the
global router lowers a layer's capacity over a block that is obstructed on
the layer below it, as it closed M7 over slices obstructed on M6 (runs
record 020). A scratch script read a copy of the parent abstract without
its M5 obstruction, swapped it onto the eight slices, put the M5
obstruction back as a top blockage, and routed. It stopped with a
segmentation fault after the channel buffering, so the idea is untested.
Another explanation, from the top's grid, is the M2 to M7 via stacks under
the top's M7 straps in the spine, which leave pads on M3 to M6 at every rail
of their net; runs record 023 looks at it.

Vertical demand across the spine
--------------------------------

From the guides of ``band20b``, the nets that cross the line y = 200 um
between x = 150 and 300 um vertically: 922 (fill data 255, the L2
arbiter 205, the quad distributor 88, masks 46, the slices' private wires
about 140 and 146 others). At y = 300 um: 1,087 (the arbiter's other
signals 283, fill data 254, evict data 223 and the rest). The spine and the
two bands hold roughly 1,100 vertical tracks there, so the cut is full. This
is DR-3's track budget, which stays open.

Slice timing ECO on the band's route (not finished)
---------------------------------------------------

``make slice-eco`` on the routed slice of runs record 021 (4 threads).
Before repair the ECO read setup WNS -58.3 ps, TNS -201.7 ps and hold
-32.0 ps on the flow's extraction, where sign-off had read -152.5 ps on the
same route; the two extractions were not compared and the difference is
not explained. The repair touched 3,530 nets, and the incremental detailed
route rerouted 77,910. Its first iteration ended at 18,152 violations after
about 78 minutes; its second was at 40% with 24,120 after 54 more minutes
when the machine was replaced. No ECO result exists, and the slice's ECO
and its sign-off stay open.

Open after this record
----------------------

- The cause of the 3-track M6 capacity at the bands' entrance.
- The top's horizontal reach over the slices past the band, or less
  vertical demand in the spine (DR-3).
- The slice's timing ECO and its sign-off on the band's route.
- Mutant survivors 0, 8 and 28 at the slice, listed with their reasons.
