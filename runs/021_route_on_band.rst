Detailed routes on the 20 um M6 band
====================================

This record routes the slice in detail on the 20 um band of runs record
020 and takes it through its finish, its routed views and its whole
sign-off. The top's detailed route on the 20 um bands ran beside it and was
stopped after 11 iterations, since it did not converge; the record finds
where its violations lie and tries one change to the top's global route
against them.

Slice detailed route
--------------------

``make slice-route`` (8 threads) on the slice's
global route of runs record 020 (20 um band, 4 threads, copied into the
base variant). For its first 3 h 55 min the top's detailed route ran beside
it on 8 more threads, 16 on the machine's 15 cores, and the slice's
iterations took much longer than alone (runs record 017: 63 minutes in all). Violations by iteration::

    29,938   5,247   4,143   289   30   4   4   0

The route was clean after eight iterations, in 4 h 21 min (iterations 0 to
3 took 51, 76, 66 and 36 minutes), with a router peak of 26.0 GB and
576,576 um of wire. The time is not the slice's alone: a rebuild on a
machine without the top's route beside it is still to confirm it.

The first ``make slice-final`` stopped in the GDS merge with ``Duplicate
MACRO name: depth_slice``, as in runs record 017: the base folder still
held the placed slice's views from runs record 019, whose LEF KLayout read
as a second slice. ``make slice-final`` now deletes the slice's own LEFs
from the results folder before the finish (``make slice-abstract`` writes
them again), and the merge then wrote the GDS in 28 seconds. The final
database holds 171,250 instances, 85,897 of them fill cells, and 16,797
repair buffers.

.. image:: img/slice_route_band20.png

The picture is the flow's final routing picture (``make route-image
LEVEL=slice``).

Slice views and sign-off
------------------------

``make slice-abstract ABSTRACT_STAGE=6_final`` wrote the routed slice's
views, one corner a session, in 5 minutes. ``make vt-share`` on the final
database: SLVT 25.4% of 81,315 cells (24.9% of the area), against 28%.
``make scan-shift-slice`` on the final database passed all 4 chains.

``signoff run signoff/depth_slice.toml --record`` (8 threads) on the final
database and GDS took 29 minutes and ended SIGNOFF FAIL: 22 checks passed,
among them bench, coverage, equivalence, crossings, placement, routing,
power (37.61 mW), gate-level simulation (24 of 24), DRC, LVS, corners,
parasitics, SDC, constraints and exceptions; hold passes at +14.7 ps. The
misses::

    slack       setup/func/SS: -0.15249 ns, cfg_func[2] to bank[0].storage/pass_greater; 768 of 16131 endpoints miss, by 27.51 ns in all
                output_setup/func/SS: -0.10799 ns, encoder/evict_half[17] to evict_data[17]; 99 of 187
                setup/func/TT: -0.039753 ns, 4 endpoints; output_setup/func/TT: -0.01579 ns, 2 endpoints
    clocks      port_skew/func/SS/clk: 0.12645 ns (at most 0.04545), bank[3].storage/pass_less at 0.4975, mean 0.3711; 250 of 905
                slew/func/TT: 108.98 ps (at most 60), s6_slot[0]/CLK; 30 of 7411 pins over
    electrical  slew/func/SS: 81 pins over 0.32 ns, worst encoder/_3754_/B 0.4299 ns; capacitance: 1 pin, decoder/_5485_/Y 23.05 fF
    ir          drop/VSS: 1.2991 % (at most 1), 9.09 mV at clkbuf_3_1_0_clk; VDD 0.594 %
    mutants     all: 25 of 30 caught, 83.3 % (at least 85)

Slack, clocks, electrical and static drop were on the pending list from
runs record 013. The mutant check was not: at the slice it caught 29 of 30
in runs record 013, and this draw left five survivors in the all-logic
set::

    0   rtl/slice/tile_tags.v:223: '!rst_n' stuck at 0, in the logic of tags.age_gate.enable
    2   rtl/slice/evict_encoder.v:71: 'value_high == base_above' stuck at 1, in the logic of encoder.sample[6].near
    8   rtl/common/clock_gate.v:14: bank[0].storage.address_gate.test_enable stuck at 0 in 'enable | test_enable'
    25  rtl/slice/tile_tags.v:152: bit 2 of 'fit_mask | quad_bit' stuck at 1, in the logic of tags.slot[0].fit_mask
    28  rtl/slice/sample_lane.v:106: lane[9].evaluator.flags_down[0] stuck at 0, in the logic of lane[9].evaluator.upper_flags

and two in the control set (99 and 107, listed in ``signoff/pending`` since
runs record 013 as equivalent by reasoning). The RTL is the same as runs
record 013's, so the draw differs, and why it differs was not found here.
Each of the five needs a bench item that kills it; none was written in this
session, and the miss is on the pending list as ``depth_slice:mutants``.
Against runs record 013, before the band, setup at SS is 24 ps worse
(-152.5 against -128.3 ps) with 768 failing endpoints against 591, output
setup 35 ps worse, and the clock slew at TT rose from 82.9 to 109.0 ps.
The timing ECO of runs record 017 took 19 ps of setup on the slice before
the band; it has not run on this route.

Top detailed route on 20 um bands (stopped)
-------------------------------------------

The top's global route on 20 um bands of runs record 020 (variant
``band20b``: 2,628 tracks of overflow, 4 threads, on the 6-thread tree of
runs record 018) was copied into the top's base variant and routed in
detail (``do-5_2_route``, 8 threads, at most 30 iterations). For its last
45 minutes it ran at a lower priority (nice 10) than the slice's route.
Violations by iteration::

    28,758   8,162   6,249   2,668   2,137   2,015   1,855   1,784   1,627   1,518   1,406

On the 40 um trial of runs record 020 the same iterations gave 21,335,
5,152, 4,139, 986, 609, 469, 419, 383, 267, 242 and 242. The first two
iterations took 1 h 10 min and 1 h 19 min, the later ones 5 to 16 minutes,
and the router's peak was 18.8 GB. After 11 iterations the count still
fell by about 8% an iteration, and the run was stopped, since it was not
going to a clean route and the top's finish could not come within this
session. The router's report after the 11th iteration::

    Viol/Layer          M2     M3     V3     M4     M5     M6     V6     M7
    CutSpcTbl            0      0      2      0      0      0     27      0
    EOL                  0      0      0      1      0     32      0      0
    Metal Spacing        5      5      0      1      1     37      0      5
    Short               16     75      0     11     12   1127      1     36
    eolKeepOut           3      0      0      3      0      3      0      3

The markers of that report (``5_route_drc.rpt-10.rpt``) were read by
position against the slices' boxes from the DEF of the global route: 1,309
of the 1,406 lie over slices, 42 in the spine, 29 in the row channels, 24 in
the west strip and 2 in the notch-south strip. Over the slices, 1,274 are
in the four slices of the two rows below the notch (``slice_1``, ``slice_2``,
``slice_6``, ``slice_7``). Measured from the band's inner edge, 133 lie in
the band, 920 within 5 um beyond it, 148 within 5 to 10 um, 29 within 10 to
20 um and 79 further in. 629 are shorts between a top M6 wire and the M6
blockage. So the top's M6 wires run a few microns past the band into its
own blockage, where M7, open over the whole slice, draws them: the global
route of runs record 020 overflowed on 2,383 grid cells over the slices,
at zero capacity, which is that strip.

.. image:: img/top_drt_band20.png

The picture (``make image`` on the top's ``5_1_grt.odb`` with
``IMAGE_CONGESTION`` set to the 11th iteration's report) marks the 1,406
violations in red: two lines along the bands' inner edges in the two slice
rows below the notch.

Trial: the top's M7 kept to the band (rejected)
-----------------------------------------------

If the top's M6 wires stray past the band only to reach M7 beyond it,
keeping the top's M7 to the band as well should leave the router no such
plan. ``flow/scripts/top_grt.tcl`` takes ``SLICE_BAND_ABOVE``, a list of
layers above the slice's top layer that the top's blockage covers too. The
top's global route of runs record 020 was run again with
``SLICE_BAND_ABOVE=M7`` (variant ``m7band``, 4 threads, same tree and
settings)::

    top_grt: M6 M7 blocked over 8 slices, a band of 20.0 um open at each pin edge
    M2    2058090   385200   18.72%    6 / 1 /  2545
    M3    2371566   537565   22.67%    1 / 8 / 31728
    M4    1881842   293846   15.61%    4 / 1 /  1841
    M5    1942722   321111   16.53%    0 / 5 /  8537
    M6    1721325   183736   10.67%    3 / 1 /  1435
    M7    1827316   479301   26.23%    1 / 6 /  7155
    Total 11802861  2200759  18.65%   15 / 22 / 53241
    congestion_regions: FAIL spine: 855 overflowing cells, overflow 1155 tracks, worst cell at 167% of capacity
    congestion_regions: FAIL row channels: 775 overflowing cells, overflow 1481 tracks, worst cell at 129% of capacity
    congestion_regions: FAIL notch-south strip: 582 overflowing cells, overflow 721 tracks, worst cell at inf% of capacity
    congestion_regions: FAIL over slices: 11929 overflowing cells, overflow 13031 tracks, worst cell at inf% of capacity

M7 lost 65% of its tracks (1,827,316 against 5,219,381), and the overflow
rose from 2,628 to 53,241 tracks, most of it vertical on M3, M5 and M7. So
the top's vertical wires do need M7 over the slices beyond the band, and
the strip past the band's inner edge is where they step onto it. The flow
does not set ``SLICE_BAND_ABOVE``. What the top lacks is horizontal reach
over the slices past the band: a wider band (40 um left 1,055 tracks, but
the slice's own global route did not converge on it, runs record 020), a
second band further in, or less vertical demand in the spine (DR-3's track
budget).

Open after this record
----------------------

- The top's horizontal reach over the slices past the band, or less
  vertical demand in the spine, judged at the top's global route by the
  overflow over the slices and then by a detailed route that converges.
- The slice's timing ECO on this route (``make slice-eco``), its sign-off,
  and bench items for the five new mutant survivors.
- A rebuild of the slice's global and detailed route at the flow's 8
  threads alone, to confirm the figures above (the global route ran on 4
  threads, the detailed route beside the top's).
