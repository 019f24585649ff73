Both levels routed on the 30 um band, and their sign-off runs
=============================================================

This record routes the slice in detail on the 30 um M6 band of runs record
023 and takes it through its finish, its routed views and its whole
sign-off. Beside it, the top was routed in detail on the flow's grid (0.234
um M3 straps) and 30 um bands, on the placed slice's views, and then
finished on the routed slice, so that the top has a GDS with signal wires
for the first time. Both whole sign-off runs, the scan shift simulations,
the SLVT share, the skew and the flat timing across the hierarchy ran on
these databases. The machine and the databases of runs record 023 were
kept, so nothing was rebuilt. The slice's timing ECO was started on the new
route; see its section below.

Code for these runs: commit 07cabf1 (the RTL of the freeze, the flow of
commit da15d57); the sign-off file takes the top's variant as ``-D
top=NAME`` since that commit.

Slice detailed route on the 30 um band
--------------------------------------

``do-5_2_route do-5_3_fillcell do-5_route`` on the slice's global route of
runs record 023 (variant ``sband30``, 8 threads; the top's route ran beside
it on 7 threads, 15 on the machine's 15 cores). Violations by iteration::

    31,737   6,255   4,681   238   10   4   1   1   1   1   0

The route was clean after 11 iterations, in 2 h 03 min, with a router peak
of 25.9 GB and 588,119 um of wire (576,576 um on the 20 um band in runs
record 021). The first six counts equal those of the 4-thread trial of
runs record 023, which the stop of that session ended in its seventh
iteration.

The finish, the GDS merge and the routed views (one corner a session) took
6 minutes. The final database holds 171,725 instances, 85,631 of them fill
cells, and 17,538 repair buffers.

.. image:: img/slice_route_band30.png

The picture is the flow's final routing picture (``make route-image
LEVEL=slice VARIANT=sband30``); the band is the strip along the pin edge
without M6.

Slice sign-off
--------------

``signoff run signoff/depth_slice.toml -D variant=sband30 --out
build/signoff_slice_b30 -j 8 --record`` took 16 minutes and ended SIGNOFF
OPEN: 23 checks passed, among them bench, coverage, equivalence, crossings,
placement, routing, gate-level simulation (24 of 24), DRC, LVS, corners,
parasitics, SDC, constraints, exceptions, power (37.66 mW) and mutants, and
the four that failed are all on the pending list::

    slack       setup/func/SS: -0.16311 ns, cfg_func[2] to bank[0].storage/pass_greater; 951 of 16131 endpoints, 38.38 ns in all
                output_setup/func/SS: -0.13179 ns, encoder/evict_half[21] to evict_data[21]; 78 of 187
                setup/func/TT: -0.043538 ns, 10 endpoints; output_setup/func/TT: -0.033483 ns, 1 endpoint
                hold: met, +3.7 ps
    clocks      port_skew/func/SS/clk: 0.13544 ns (at most 0.04545), bank[3].storage/pass_less at 0.509, mean 0.3736; 318 of 905
                slew/func/TT: 162.41 ps (at most 60), bank[3].storage/delayed[40]/CLK; 25 of 7411 pins
    electrical  slew/func/SS: 107 pins over 0.32 ns, worst decoder/beat[189]/D 0.5726 ns; capacitance: 1 pin, tags/_4661_/Y 28.56 fF
    ir          drop/VSS: 1.2973 % (at most 1), 9.08 mV at clkbuf_3_1_0_clk; VDD 0.594 %

Against the 20 um band (runs record 021) the setup is 10.6 ps worse
(-152.5 ps, 768 endpoints), the output setup 23.8 ps worse, the hold margin
smaller (+14.7 ps there) and the drop unchanged. The mutant check caught 28
of 30 in the all-logic set: mutant 28 (lane 9's ``flags_down[0]`` stuck at
0), a survivor in runs record 022 whose proof gave up after 8 frames, was
proved equivalent in this run; 0 and 8 survive as before.

``make vt-share`` on the final database: SLVT 25.1% of 82,056 cells (24.6%
of the area), against 28%. ``make scan-shift-slice`` on it passed all 4
chains.

Top detailed route on the flow's grid
-------------------------------------

``do-5_2_route do-5_3_fillcell do-5_route`` on the top's global route of
runs record 023 on the flow's grid (variant ``pdnm6wb30``, 1,304 tracks of
overflow, placed slice views of variant ``pviews``, 7 threads). Violations
by iteration::

    23,119  4,391  2,764  724  518  465  447  439  387  358  326  319  313  307  306  300
    286  343  254  245  233  230  229  227  223  253  221  221  220  220  206

It stopped at the flow's iteration limit with 206 violations, after 2 h 26
min, with a peak of 18.7 GB and 1,287,098 um of wire (M7 369,716 um, M6
107,449 um). The trial on the thin grid in runs record 023 had ended at
165. ``make drc-regions VARIANT=pdnm6wb30``::

    drc_regions: 206 violations
      region  over slices, past the band: 197
      region  west strip: 5
      region  over slices, in the band: 4
      type    Short on M6: 184, Short on M2 to M5: 3 each, other spacing and cut rules: 10, Short on M7: 1
      within 5 um past the band's inner edge: 164 (slice_1 69, slice_2 49, slice_6 22, slice_7 24)

So the violations sit where runs record 023 found them: on M6 just past the
inner edges of the bands of the four middle slices, the grid cells where
the global route overflowed at zero capacity. The five in the west strip
are shorts between top wires and the west edge of ``slice_2``.

.. image:: img/top_drt_band30_flowgrid.png

The picture (``make image`` on ``5_route.odb`` with ``IMAGE_CONGESTION``
set to the final DRC report) marks the 206 violations in red (the picture
has y upwards, as the floorplan).

.. image:: img/top_route_band30_flowgrid.png

The flow's final routing picture of the same top (``make route-image
LEVEL=top VARIANT=pdnm6wb30``, drawn with y downwards).

Top finish and GDS
------------------

The finish and the GDS merge ran on the routed slice (``SLICE_VARIANT=
sband30``, its views and GDS from its final database) and took 9 minutes.
The final database holds 266,560 instances, 213,669 of them fill cells, and
18,763 repair buffers. The flow's own drop analysis in the finish read a
worst drop of 11.2 mV (1.79%) on VDD and 13.3 mV (2.11%) on VSS, averages
0.69 and 0.64 mV, where the thin grid's routed trial had read 158.8 mV in
runs record 023.

The slice's abstract that the top was routed on
-----------------------------------------------

The top was routed on the placed slice's abstract, and finished on the
routed one. The two differ in their obstructions on M1 to M5 and the VT
layers: the placed slice's cover y = 0.768 to 106.403 um of the slice, the
routed slice's its whole outline, since the routed slice has wires up to
its edges. The sign-off's ``macros`` check reports these 12 differences
against the LEF that the layout was made with (below). In the top's routed
DEF (written by ``make drc-regions``), ``scripts/abstract_strip_wires.py``
finds 9,074 wire segments of 1,661 top nets on M2 to M5 (M2 2,331, M3
2,274, M4 2,078, M5 2,391) inside the two strips of each slice that only
the routed abstract obstructs; the routed slice has 696 segments of 131 of
its own nets in the same strips of its outline (its ``6_final.def``, read
by the same script with ``--slice``). The sign-off's LVS traces the slices to their pins and
does not look inside them, so shorts between these wires and the slices'
own are not counted by any check of this record. The release run (``make
signoff``) builds the top on the routed slice's views from its synthesis
on, so it does not take this short cut; this record's top did, to route
the two levels side by side.

Top sign-off
------------

``signoff run signoff/depth_unit.toml -D top=pdnm6wb30 -D slice=sband30
--out build/signoff_top_b30 -j 8 --record`` took 64 minutes (its DRC deck
ran on 612 of the die's 3,060 windows) and ended SIGNOFF FAIL: 13 checks
passed: lock, design, size, structure, bench, placement, grid,
equivalence, crossings, coverage, RTL, gate-level simulation (24 of 24) and
mutants. For the first time every check that needs the top's extracted
wires ran. Power is 310.82 mW for the block (each slice with the 37.66 mW
of its own run), and the hit rate 140.81 Gsamples/s at the 909 ps period.

Seven checks failed only because they now pass where the pending list still
held a row from runs record 014 (``nothing fails under the pending row``):
power, corners, parasitics, SDC, constraints, exceptions and goals. Those
rows are gone from ``signoff/pending``. Two checks failed on items that no
row covered, and now have rows of their own::

    macros      lef/depth_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 7 more
    drc         M6.S.1 622, M6.AUX.3 366, M4.S.2 4, V2.S.2 4, M3.S.6 1 (on 612 windows; 279,990 markers in 20 rules that stock blocks break too are not judged)

The open checks, each with its row::

    routing     188 M6 shorts, 3 each on M2 to M5 (slice_2's west edge), 1 on M7, 3 M6 spacing, 3 M6 end-of-line, 2 V6 cut spacing, 1 M4 spacing;
                83 shorts, most between VDD or VSS and signal nets on M6 and V6
    lvs         2 shorts: VDD to VSS to _141_ to arbiter/_1257_, and net20966 to net21493 to net21798
    ir          drop/VDD 3.1117 % (21.8 mV at slice_0), drop/VSS 3.4139 % (23.9 mV at slice_6), at most 2, fed at 15 M9 pin shapes a supply
    slack       setup/func/SS -0.64669 ns, arbiter requests[5].address[19] to beat_address[19]; 1244 of 13088, 107.6 ns in all
                output_setup/func/SS -0.4549 ns, masks lanes[0].out_pass[12] to rop_mask[12]; 31 of 583
                hold/func/SS -0.11545 ns (162 endpoints), TT -0.14501 ns (646), FF -0.18635 ns (1347), worst into scan inputs
                output_hold -6.2 ps at SS to -9.2 ps at FF on l2_req_data[250]
    clocks      port_skew/func/SS/clk 0.20436 ns (at most 0.04545), masks lanes[0].mask_number[5]; 850 of 1601
                slew/func/TT 277.27 ps (at most 60), arbiter chain[1].half[102]/CLK; 134 of 4605 pins
    electrical  slew/func/SS 1222 pins over 0.32 ns, worst arbiter/data_gate/cell_clone_2/SE 1.174 ns; capacitance 17 pins, _169_/Y 117.9 fF
    levels      the slice's run (above) is open

A second run with the pending list of this record (``--out
build/signoff_top_b30b``, not recorded in ``runs/signoff.csv``) ended
SIGNOFF OPEN with the same figures: 21 checks passed, and the nine open
ones, macros, routing, drop, DRC, LVS, slack, clocks, electrical and
levels, are all on the pending list.

The sign-off's drop is about 1.7 times the flow's own figure on the same
route (above): the sign-off feeds each supply at its 15 M9 pin shapes, and
its worst points lie inside slices 0 and 6; the cause of the difference was
not looked into. The hold misses remain after the tree's hold repair alone:
the top's route has had no ECO.

Checks across the hierarchy
---------------------------

On the final databases: ``make vt-share`` on the top, SLVT 11.2% of 38,166
cells (9.6% of the area), against 28%. ``make scan-shift-top`` on the
routed top and routed slice passed all 39 chains (270 s); the top's netlist
now comes from a database with its signal wires.

``make hierarchy-skew`` and ``make flat-timing`` (both levels' final
netlists, the slice's flow SPEF and the top's SPEF extracted by
``scripts/extract_spef.tcl``; 5,341 top drivers without loads have no
parasitics, none is partly annotated)::

    hierarchy_skew: slow clk spread 592.1 means 210.3, ring_clk spread 18.8 means 0.0 ps, target 100.0 ps FAIL
    hierarchy_skew: fast clk spread 429.8 means 182.9, ring_clk spread 8.8 means 0.0 ps, target 100.0 ps FAIL
    hierarchy_skew: typ clk spread 487.1 means 192.6, ring_clk spread 12.3 means 0.0 ps, target 100.0 ps FAIL

    flat_timing: func slow setup WNS -646.7 TNS -454163.7 (8011) cross -528.7 hold WNS -115.4 TNS -7190.3 (258) cross -87.2 ps FAIL
    flat_timing: func fast setup WNS -305.8 TNS -2725.7 (85) cross -63.5 hold WNS -186.4 TNS -108647.8 (1953) cross -150.2 ps FAIL
    flat_timing: func typ setup WNS -431.7 TNS -25179.5 (379) cross -224.9 hold WNS -145.0 TNS -33929.3 (896) cross -115.9 ps FAIL
    flat_timing: shift slow setup WNS 91.5 TNS 0.0 (0) cross 8994.6 hold WNS -23.7 TNS -43.2 (2) cross 204.6 ps FAIL
    flat_timing: shift fast setup WNS 380.9 TNS 0.0 (0) cross 9342.0 hold WNS -110.1 TNS -865.2 (29) cross -31.1 ps FAIL
    flat_timing: shift typ setup WNS 288.2 TNS 0.0 (0) cross 9217.4 hold WNS -36.7 TNS -80.4 (4) cross 56.4 ps FAIL

The slow corner's means by level (``build/hiertiming/skew/skew_slow.rpt``)::

    top 953.6 ps; slice_0 +47.8, slice_1 +160.8, slice_2 -45.7, slice_3 +99.5,
    slice_4 +83.0, slice_5 +48.1, slice_6 +160.3, slice_7 -49.6 ps against the top

The top's tree hangs each slice by the slice's mean insertion of runs
record 013 (358 ps). On routed wires the slices' means spread over 210 ps:
slices 1 and 6, the middle row whose bands carry most of the route's
violations, arrive latest, and slices 2 and 7 earliest. Within a slice the
SRAM banks' clock pins arrive first (706 ps), as the slice's own port skew
check shows. The skew across the hierarchy was 537.9 ps with the top at
global route (runs record 014).

Hand-off views
--------------

``make handoff-slice VARIANT=sband30`` and ``make handoff-top
VARIANT=pdnm6wb30 SLICE_VARIANT=sband30`` wrote the first hand-off views of
both routed levels under ``build/handoff`` in 4 minutes: GDS, LEF, Liberty
at the slow, fast and typical corners (one corner a session), netlist, SPEF
and both modes' SDC. The top's views carry every miss of its sign-off above.

Slice ECO on the new route
--------------------------

The slice's timing ECO (``flow/scripts/eco.tcl`` into variant
``sband30eco``, 8 threads) started beside the top's sign-off and was
killed by the kernel's out-of-memory handler in its detailed route, with
the sign-off (9 GB), the skew runs (5 GB) and a CI run beside it. Started
again at 23:26 beside the rest of the top's sign-off and the flat timing, it read on the
extracted wires before repair (the flow's SDC with the tree's port
budgets) setup -83.7 ps, hold -26.5 ps and TNS -464.5 ps. Its repair on
wires estimated from the guides inserted 34 buffers for slew and
capacitance on 21 nets; the setup repair found 1,083 failing endpoints,
resized 2,406 instances, inserted 361 buffers and left 101 endpoints
failing, worst -136.9 ps at ``decoder/beat_gate/cell/ENA``, a clock gate
enable; the hold repair inserted 117 buffers. The ECO then routes the whole
slice again in detail (78,027 nets), which takes about as long as the
slice's own route. It was stopped at 80% of its first iteration (20,454
violations so far), since it could not end before this record, to give the
machine to the second run of the top's sign-off (below); it has no result.

Open after this record
----------------------

- The top was routed on the placed slice's abstract: route it again from
  its global route on the routed slice's views (the release run's order).
- The top's last 206 route violations, 164 of them M6 shorts just past the
  bands' inner edges of the four middle slices, and the shorts that the
  sign-off's LVS finds.
- The top's setup, hold, slew, clock and drop misses listed above, the
  skew across the hierarchy (592.1 ps), and the slice's misses.
- The arbiter's clock gate enables and its registered round-robin choice
  (runs record 018).
