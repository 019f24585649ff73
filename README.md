# Depth unit

This repository implements the programmable-sample-location depth test unit of
a desktop GPU render back end in ASAP7 at 1.1 GHz. The block takes up to eight
2x2 quads a cycle from the raster, evaluates every covered sample's depth from
its plane equation at the programmed sample locations, tests it against an
8-tile depth cache held in SRAM, writes the survivors back and returns a pass
mask per quad to the color ROP. A block `depth_unit` is eight instances of the
hardened partition `depth_slice` (8 SRAM banks each, 64 in all) and the shared
top logic, on an L-shaped outline whose northeast fifth is left to the color
ROP's compression cache.

![Top at global route](runs/img/top_grt_pass1.png)

The picture is the block at global route in runs record 012: eight slices on
the L outline, 448.2 x 677.43 um, with the top's cells in the spine between
the columns and in the channels beside the slices' pins.

## Status

The design is **not signed off**. Runs record 024 routed both levels in
detail and signed them off in full, with every miss on the pending list
(SIGNOFF OPEN at both levels). Runs record 025 then took those misses to
their causes:

- The RTL changed at the causes of the worst setup paths: the slice's
  settings and evict output are registered beside its pins, the L2
  arbiter registers its round-robin choice and its chain gates' enables a
  cycle ahead, and the fill broadcast has a second stage for rows 0 and 1
  (table below). Hit latency is unchanged. The bench catches more mutants,
  and the block's survivors are proved equivalent (`make mutant-proofs`).
- The slice has a clock tree of its own design: at its tree stage the
  registers spread 51.7 ps at SS (139.6 before), the SRAM clock pins sit
  within 11.3 ps of the registers' mean (up to 182.6 ps early before), and
  the clock slew is 25.6 ps at TT.
- The top has a placed clock trunk, reviewed before it was built (rows
  C-1 to C-14 of the design review): at its tree stage the slices' and
  the top's mean arrivals agree within 1.8 ps at SS, and the top's port
  registers lie within 22.4 ps of their mean. The skew across the
  hierarchy there is still 383.6 ps, almost all of it inside the slice of
  runs record 024, which predates the slice's new tree.
- Both power grids changed at the causes of their drop. Copies of the
  routes of runs record 024 with only the grid rebuilt read 0.52% and
  0.50% in the slice and 1.62% and 1.57% at the top, against 1.0% and
  2.0%; the sign-off feeds the top at 275 points a rail.
- The top's global route on the routed slice's views fell from 2,931 to
  884 tracks of overflow once the router kept the layer above the slices'
  obstruction and a moat past each band. With the L2 port registers held
  at the notch's inner corner, which the revision needs, it rose to 7,109.
- The revision is an ECO (`make revision`): its placed database disturbs
  7.84% of the top's cells against 15% and passes the sign-off's frozen,
  equivalence, structure, crossings, size and placement checks, but it has
  not been routed.

Runs record 026 rebuilt the slice from its synthesis and routed it
(variant `s5`):

- The slice registers its reset beside its pin (the top gained the matching
  stage), because the reset's fanout into every clock gate's enable missed
  setup at the tree stage.
- Clock gates fed from an input port are split into ICGx4 clones that clock
  their registers directly, and the tree's gate balancing no longer piles
  gates onto one net. At the tree stage the registers spread 55.1 ps at SS.
- The slice's grid leaves out the M5 pair at the M6 band's inner edge, where
  the earlier route had stuck at six violations. The global route overflowed
  by 8 tracks (36 before), and the detailed route ended at one violation.
- Its sign-off on that route is OPEN on slack (setup -208.4 ps at SS on 343
  endpoints, from slow broadcast nets of the origin to the lanes; hold met),
  clocks (only the new reset register, 54 ps early), electrical (slew on 175
  pins) and routing (the one violation). Static drop (0.33%), LVS, DRC,
  power, gate-level simulation and equivalence pass. Its timing ECO had not
  finished when this landed.

Runs record 027 rebuilt the slice's tree and routes on that placement
(variant `s6`):

- The global route repairs a second time on the routes that its incremental
  routes left, because in `s5` they had detoured the repaired nets (setup
  -80.4 ps before them, -186.5 ps after). The reset register is lifted
  towards the registers' mean at the tree stage.
- The detailed route ends with no violation. The sign-off is OPEN on slack
  (setup -135.2 ps at SS on 280 endpoints, worst into the fill beat gate's
  enable from `fill_id`; output setup -17.2 ps; hold met), clocks (the
  reset register, 47.3 ps early) and electrical (slew on 50 pins).
  Everything else passes, and `runs/signoff.csv` holds its figures.
- The top was built for the first time in the release order, from
  synthesis on the routed slice `s5`'s views (trial `t6`). At its tree stage,
  with the routed `s6`, the skew across the hierarchy is 94.9 ps at SS,
  92.3 ps at TT and 97.6 ps at FF against 100 ps (`make hierarchy-skew-cts`).
  With the row channels in front of the moats blocked, its global route
  still overflows, by 1,186 tracks (t6a).

Runs record 028 started on a replaced machine and built the slice again
from synthesis:

- The committed flow repeats `s6`'s tree exactly (variant `s7`). The global
  route now lifts the reset register to the registers' mean once more on
  its routes, and the routed `s7` passes the sign-off's clocks check.
- The fill beat gate's enable is registered a cycle earlier: the top sends
  a fill beat's valid and id a cycle ahead of its data, and the slice opens
  the gate from a register (design review T-1). On that RTL the routed slice
  `s8` misses setup by 52.8 ps at SS on 142 endpoints (from -139.9 ps on
  288 in `s7`), meets it at TT and at its outputs, misses hold by 9.7 ps at
  FF on 11 fill data inputs, and leaves slew over the limit on 2 pins.
  Its tree spreads its registers wider, though (85.0 ps at SS at the tree
  stage, 55.1 ps in `s7`), and the skew across the hierarchy with the top's
  tree (trial `t7`) is 140.0 ps at SS and 114.9 ps at FF.
- The top's clock gates now stand beside their registers, which took the
  worst clock slew of the top's own registers at the tree stage from 181.7
  to 73.1 ps at SS. Trial `t7`, on the new RTL and `s8`'s tree-stage views,
  overflowed by 221 tracks at global route, but by guides the spine still
  carries 131% and 136% of its usable tracks.

Runs record 029 traced the wider spread of `s8`'s tree and built the top in
the release order on the routed slice:

- The fill beat gate (256 registers across the slice) is split into ICGx4
  clones again, now because its registers spread over more than 175 um (the
  tree script's new rebalancing rules made no measurable difference). At the tree
  stage the routed slice `s17`'s registers spread 43.9 ps at SS (85.0 ps in
  `s8`), and routed 88.5 ps (142.4 ps).
- With the top's tree built on the routed `s17`'s views (trial `t9`), the
  skew across the hierarchy at the top's tree stage is 84.3 ps at SS,
  73.5 ps at TT and 76.8 ps at FF against 100 ps (`make hierarchy-skew-cts`).
- The hold repair is called again on its own while it gains, because the
  resizer's combined call stops after an undo resets its count; at the top's
  tree stage hold at FF went from -27.4 to +2.8 ps.
- `s17` signs off OPEN on slack (setup -64.6 ps at SS on 240 endpoints,
  worst an input path that carries hold buffers; output setup -8.9 ps on
  one; hold met), clocks (one evict output register 51.9 ps after the mean)
  and electrical (slew on 19 pins). Everything else passes.
- The top on the routed slices' views overflowed by 778 tracks at global
  route on `s8` (trial `t8`) and 1,186 on `s17` (`t9`), most of them
  horizontal at zero capacity in the moats of the west column's upper
  slices, where the row channels beside the notch's corner are full.
- `make arbiter-miter` compares the arbiter with its frozen copy by
  transactions and passes.

Runs record 030 started on a replaced machine and mended two defects at the
block's ports, both in the top's RTL (commit 020aba2):

- A ring write that reached the node during a short core reset could be
  answered RESET and still be applied. The core now arms after its reset only
  once the ring has shown, by a change of its `reset_seen` level, that it has
  seen the reset, so an access answered RESET has no effect. An access that
  reaches the node in the first ring cycles after the reset can now be
  answered RESET (interface document, section Resets).
- A fill beat that reached the L2 port one or two cycles before a slice's
  read request left it was taken as read data. The arbiter now drops a beat
  for the slice whose read is granted but not yet sent.
- Two bench sweeps show both defects on the old RTL and none on the new
  (`then=reset_write` after the DR-8 run, `then=early_fill` after the
  encodings run). The block's lock, design, bench, coverage and mutant checks
  pass on it.
- The slice's RTL did not change. Rebuilt from synthesis (`s30`), it repeats
  `s17`'s tree stage exactly and routes with no violation.
  Its sign-off reads `s17`'s figures, so the committed flow rebuilds `s17`.
- The top on the new RTL (`t10`, on `s30`'s tree-stage views) overflowed by
  679 tracks at global route, in the same places as `t9`. At its tree stage
  the skew across the hierarchy with the routed `s30` is 85.5 ps at SS,
  75.5 ps at TT and 78.7 ps at FF. It was not routed in detail, so the mend
  has not been signed off at layout.

Runs record 031 routed that top (`t10`) in detail and read why its global
routes miss timing:

- Its detailed route (8 threads) was stopped by the session's end after 28
  of its 30 iterations, at 263 violations.
- Its global routes, which the stage did not repair, estimate setup at
  -2,018.3 ps and hold at -224.6 ps. Long signal wires keep the placement's
  buffering (900 slew violations), and one clock tap net into the west
  column, `clock_tap_4_west_4_1`, is routed around the full row channel with
  6.4 times its placed wire capacitance, so the registers behind it are
  clocked about 325 ps late at FF. The hold misses are those registers.
- The top's timing ECO (`make top-eco`) now repairs without the incremental
  router, which stopped on GRT-0183 there. On a copy of the global routes its
  slew repair took 10 minutes, but its hold repair could not make up for the
  late clock branch, so it was not run on the routed top.
- The ring handshake's Murphi model is in `make model`. It fails on the
  arming rule before 020aba2, and it showed two edge cases at a core reset
  that the interface now states.

Runs record 032 routed `t10` in detail again (14 threads, the same
iterations as on 8) and finished it on the routed `s30`:

- The route ended at its limit of 30 iterations with 231 violations, most of
  them M6 shorts over the slices just past the M6 bands, where the global
  route overflowed.
- The final stage now ties the supply pins of the clock trunk's don't-touch
  buffers, which `global_connect` skips; the grid check failed on them
  before.
- The top's sign-off on it is OPEN, far from closure: setup -1,633.7 ps at
  SS, hold -236.7 ps at FF, the port registers' clocks spread over 264.1 ps,
  slew over the limit on 2,453 pins, and the skew across the hierarchy is
  351.6 ps at SS. The causes are those that runs record 031 read on the
  global routes: the stage ran without its repair, and the clock tap's route
  detours. Seventeen checks pass. The session ended before the drc, lvs, ir,
  gatesim and routing checks reported, and the next started on a replaced
  machine, so they have no result on `t10`, and no ECO ran on it.
- The bench's reset write sweep adds pairs of close core resets, which catch
  a ring that requests on one armed sample.

Runs record 033 started on a replaced machine and rebuilt `s30` and `t10`
from synthesis. The rebuilt slice's sign-off reads `s30`'s figures (OPEN on
slack, clocks and electrical), and `t10`'s global route repeats its figures
exactly.

- The top's global route stage now repairs slew, capacitance and setup on
  the first route's estimate without the incremental router, then routes
  every net globally again. On the rebuilt `t10` (trial `t11`) the repair took
  setup from -684.5 to -294.3 ps on a first route of 10 iterations. The final
  route of 25 iterations gave most of that back (-1,977.7 ps against
  -2,018.3 ps without the repair, TNS -172.0 against -312.5 ns, hold -67.6
  against -224.6 ps). So the congestion's detours, not the buffering, set
  the top's setup.
- The clock tap that detours runs its chain through the W3/W4 row channel,
  where the floorplan puts the L2 port registers. Their local wires fill the
  channel, and the router took the tap over `slice_4` and back.

Runs record 034 built that fix and read what sets the top's setup at global
route:

- The trunk's west chains now leave out the row channel that holds the L2
  port registers (trial `t14`). At the tree stage the top's registers stay
  within 10 ps of their target, and the skew across the hierarchy with the
  routed `s30` repeats `t10`'s 85.5 ps at SS. At global route with the
  stage's 10 final iterations no tap chain detours (`make clock-detours`);
  with 25, three chains that now run down the spine beside `slice_3` do.
  Two to five of the trunk's own nets in the spine detour in every route
  (design review row C-13).
- `make top-grt-paths` reads the worst paths on a global route. On `t11`'s
  final route they are single nets that the congestion iterations detoured,
  such as a net of 128 um in the spine beside `slice_3` routed 1,166 um with
  1.57 ns of wire delay. A final route of 10 iterations (`t15`) keeps the
  repair, -268.6 ps, but overflows by 3,703 tracks; with 25 iterations the
  trials read -1.85 to -2.40 ns at 902 to 1,080 tracks. So the congestion in the
  spine beside `slice_3` and in the W3/W4 channel is what has to go before
  the top is routed in detail.
- The router's `-critical_nets_percentage` changed nothing, and
  `-resistance_aware` took the repair to -163.4 ps (from -294.3 ps) but
  not the final route (-324.4 ps with 10 iterations), so the stage keeps
  its options.

Runs record 035 found what fills the W3/W4 channel and moved it:

- The L2 port registers, held near the notch's inner corner, drew about
  1,400 of the L2 arbiter's cells into that 10 um channel. The flow now
  holds them in the north strip below their pins (`TOP_L2_REGISTERS`). On
  the same RTL and trunk the first global route fell from 4,293 tracks of
  overflow (`t14`) to 566 (`t19`), and with 25 final iterations the stage's
  global route no longer overflows (`t22`: setup -345.5 ps, TNS -23.9 ns,
  hold -120.5 ps, from nets over their slew limit on the final route).
- `t22` routed in detail in 1 h 20 min to 40 violations, all but two on M6
  at the slices' bands (`t10`: 4 h 12 min, 231). Finished on the routed
  `s30` and signed off in parts, it reads setup -302.9 ps at SS (`t10`:
  -1,633.7 ps), met at FF, hold -106.8 ps at FF on the raster plane inputs,
  slew over on 953 pins and a static drop of 1.59% and 1.62% (pass). Its
  39 scan chains shift. The skew across the hierarchy reads 231.4 ps at SS,
  set by six trunk nets that the global route left detoured (design review
  row C-13).
- With the pass-mask lanes 0 to 2 on the notch's south edge as well
  (`TOP_ROP_WEST_LANES`, trial `t24`), the first route overflowed by 166
  tracks.
- The skew across the hierarchy at `t19`'s tree stage with the routed `s30`
  reads 83.9 ps at SS (pass).
- The revision's east-edge L2 pins now reach the registers only up the
  spine beside the notch (design review row T-2).

By guides the spine, the west strip and some row channels still read over
the 60% track budget (`t22`: spine 131% and 128%, west strip 110%). The release run (`make
signoff`), which builds the slice, its ECO, the top on the routed slice's
views and the revision from a clean checkout, has not run to its end. The
figures below come from runs record 024 unless the table names a later
record. Every open item is in `signoff/pending`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Hit rate | at least 128 samples/cycle | 128.00 | bench `test=workload` (RTL and both netlists) |
| Hit rate at the clock | at least 140.8 Gsamples/s | 140.81 at 909 ps, once timing closes | run 024, sign-off |
| Hit latency | at most 12 cycles | 10 on lanes 0 to 4, 11 on lanes 5 to 7, measured on every lane | bench `test=workload` |
| Core clock, slice | 909 ps at SS, 0.63 V, 100 C | setup -64.6 ps at SS, 240 endpoints (worst `pattern_data[3]` to `pattern_entry[5].offsets[3]`, through hold buffers); output setup -8.9 ps on `evict_data[110]`; met at TT and FF; hold met at every corner (miss) | run 029, sign-off of `s17`; `s30`, rebuilt from synthesis, reads the same (run 030) |
| Core clock, top | 909 ps | routed `t22` (L2 port registers in the north strip) with the routed `s30`: setup -302.9 ps at SS on 1,174 endpoints (worst `arbiter/granted[6]` to `arbiter/choice_slice[0]`), -89.8 ps at TT, met at FF; output setup -152.3 ps at SS (`scan_out[18]`); hold -106.8 ps at FF on the raster plane inputs (miss; run 035, sign-off); `t10` read setup -1,633.7 ps and hold -236.7 ps (run 032) | runs 024, 032, 035, sign-off |
| Slice cells | about 67,000 placed before the tree (first estimate 26,000); size check at most 78,000 synthesized logic cells (1.5 times the bar of 52,000) | size check pass; 64,811 logic, 1,929 clock tree, 11,911 hold repair, 1,979 setup repair and 3,845 port buffers routed | run 029, sign-off of `s17` and `make cell-classes` |
| Top cells | about 26,000 placed before the tree (first estimate 15,000); size check at most 45,000 synthesized logic cells (1.5 times the bar of 30,000) | size check pass; 22,936 logic, 1,416 clock tree, 11,704 hold repair, 5,072 setup repair and 1,318 port buffers routed, 42,446 placed (`t22`) | run 035, sign-off and `make cell-classes` |
| Route violations | none at either level | slice 0 after 5 iterations (run 029, pass; `s30` the same, run 030); top `t22` 40 at the iteration limit of 30, 38 of them on M6 over the slices, and 12 shorts in the sign-off's traced nets (run 035); `t10` 231 (run 032) (miss) | runs 029, 030, 032, 035 |
| Flat timing across the hierarchy | 909 ps at every corner and mode | `t22` with `s30`: func SS setup -525.0 ps, FF hold -113.1 ps; shift SS setup -20.5 ps, FF hold -117.2 ps (miss) | run 035, `make flat-timing` |
| Slice utilization | 54% | 53.9% placed, 54.3% of the free area routed | runs 008, 013 |
| Channels between slices | 12 um or less | 11.99 um spine, 9.996 um rows | run 012 |
| Notch | a fifth of the bounding box | 0.200 | run 014 |
| Top congestion by region | under 60% | no overflow at the stage's final global route of 25 iterations with the L2 port registers in the north strip (`t22`), 677 tracks with 10 (`t19`); by guides the spine at 131% below and 128% beside the notch, the west strip at 110% and the row channels at 58% to 112% of their usable tracks (`t22`, miss); with the pass-mask lanes 0 to 2 on the notch's south edge the first route overflowed by 166 tracks (`t24`) against 566 (`t19`) and 4,293 with the registers near the notch's corner (`t14`) (run 035) | runs 034, 035 |
| SLVT share | 28% or less | slice 26.0% (`s30`), top 11.7% (`t22`) | runs 032, 035, `make vt-share` |
| Core skew across the hierarchy | 100 ps | routed `t22` with the routed `s30`: 231.4 ps at SS and 199.7 ps at FF, `slice_3` 80.4 ps after the top's mean, below the trunk's detoured branch (miss; run 035, `make hierarchy-skew`; design review C-13); at `t19`'s clock tree stage: 83.9 ps at SS, 74.5 ps at TT, 77.9 ps at FF (pass at the tree stage; run 035, `make hierarchy-skew-cts`); routed `t10`: 351.6 ps at SS (run 032) | runs 032, 035 |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.33% on VDD and VSS (run 026, pass); top `t22` 1.59% on VDD and 1.62% on VSS (pass; run 035, sign-off) | runs 026, 035, sign-off |
| Power | about 0.5 W for the block | 310.8 mW for the block on the workload at TT, 37.66 mW of it each slice | run 024, sign-off |
| Scan shift, every chain | every chain shifts | all 39 top chains on the routed `t22` with the routed `s30` (run 035); all 4 chains of the routed slice `s17` (run 029) | runs 029, 035, `make scan-shift-top` |
| Line and branch coverage | 90% | 99.75% lines, 98.85% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | block: 29 of 30 and 18 of 20; slice: 28 of 30 and 20 of 20; the block's survivors proved equivalent by `make mutant-proofs`, the slice's caught outside the check (listed in `signoff/pending`) | run 025, `--only mutants` |
| Protocol models | no counterexample | all three pass (L2 exchange, read-modify-write pipeline, ring handshake), each broken variant fails | `make model` |

The sign-off figures are on each level's extracted wires; the top's
congestion comes from the flow at global route.

## RTL freeze

The RTL was frozen at commit ed91407 for the runs up to runs record 024. A
later RTL change needs a reason from a report, a review or a failing test,
given in its commit message and run record. Runs records 025 and 026 changed it at
the causes of setup misses, a later row answers the worst path of runs record
027, and the last mends two port defects that failing tests showed:

| Commit | Change | Path or test it answers |
| --- | --- | --- |
| dc14858 | slice registers its depth settings beside its pins | `cfg_func[2]` to `bank[0]` -163.1 ps |
| c28b90b | slice drives the evict chain from an output register | `evict_data` output -131.8 ps |
| 7f398b6 | arbiter registers its round-robin choice a cycle ahead of the send | `requests[5].address[19]` to `beat_address[19]` -646.7 ps |
| 1d59d6f | chain stages' clock gates open on a registered flag | `evict_valid` to `chain[0].half_gate` ENA -499.7 ps |
| 28381b6 | fill broadcast registered once more for rows 0 and 1 | `fill_beat` to `slice_0` `fill_data` -330.6 ps |
| e7252a5 | slice registers `rst_n` beside its pin, the top adds the matching reset stage | `rst_n` to `input_stage/input_gate` ENA -84.4 ps at the slice's tree stage (runs record 026) |
| 559350a | fill valid and id a cycle ahead of the beat, and the slice's registered take alone opens its beat gate | `fill_id[0]` to `decoder/beat_gate/cell_clone_*/ENA` -135.2 ps at SS in the routed slice `s6` (runs record 027) |
| 020aba2 | the core arms after a reset only once the ring has seen it; the arbiter drops a fill beat that comes before its read leaves the port | failing bench sweeps `then=reset_write` (49 violations in 182 writes) and `then=early_fill` (36 of 72 trials) on the RTL before it (runs record 030) |

Hit latency is unchanged; a miss takes about 2 cycles longer, a dirty miss
about 4, and since 559350a each L2 read takes one cycle more. The bench, the
four-state simulation and the model's tests pass on the new RTL. The slice was
routed on 559350a (`s8`, runs record 028), and the top built to its global
route on it (`t7`). 020aba2 changes only the top's RTL, and the top was built
on it to its global route (`t10`, runs record 030), routed in detail and
finished (runs records 031 and 032).

The revision's ECO scripts and patches (`eco/`, `flow/scripts/revision_eco.tcl`)
last ran at commit df8c71c, on the base of runs record 024 (runs record 025).
They stay in the tree for a base on the current RTL, on which they have not run.

## Tools you need

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys,
  OpenROAD, Verilator, Icarus Verilog and KLayout.
- Python 3 with pytest, for the reference model's tests.
- rumur (Debian package `rumur`), for the protocol models, which `make model`
  and the release run `make signoff` check. CI does not run them.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model's unit tests, the sign-off
command's lock, design, bench, coverage and mutant checks on the block, its
lock, design and bench checks on the slice, the four-state reset simulation, the slice flow through placement
with the placed-design and floorplan checks, the slice views and the top's
synthesis, the scan shift simulation and SLVT share of the placed slice (an
early figure, which CI prints without failing, because the target is held on
the routed levels), and
the early sign-off run of both levels. A clean clone of commit aa1f463
passed it in 23 minutes on 8 threads with an empty HOME.

## Make targets

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | Both levels through that stage, slice first |
| `make slice-place`, `top-place` | One level, with its placed-design checks |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final` | The slice through that stage; `slice-final` gives its GDS |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | The same for the top, on the slice views |
| `make slice-eco`, `top-eco` | Timing repair on a routed level on the guides' estimate, into variant `eco`; the top's routes every net globally again and keeps the untouched nets' wires (run on a copy of a global route only, runs record 031) |
| `make slice-abstract` | Slice views for the top, one corner a session (`ABSTRACT_STAGE=6_final` for the routed slice) |
| `make handoff` | Hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-shift-slice`, `scan-shift-top` | Shift a pattern through every scan chain of a database (`DB=...`) |
| `make flat-timing`, `hierarchy-skew` | Timing and clock skew across the hierarchy on both routed levels |
| `make hierarchy-skew-cts` | Clock skew across the hierarchy with the routed slice and the top at its clock tree stage |
| `make hierarchy-skew-grt` | Clock skew across the hierarchy with the routed slice and the top at global route |
| `make route-image LEVEL=slice IMAGE_PNG=...` | The flow's final routing picture, scaled for a run record |
| `make vt-share` | SLVT share of the routed levels, 28% or less |
| `make slice-clock-report` | The slice's clock tree at the tree stage at SS, TT and FF: register spread, port registers, SRAM clock pins, clock slew |
| `make feed-points` | The top's M9 feed points for the sign-off (`signoff/depth_unit.feed.toml`), from a routed top |
| `make mutant-proofs` | Equivalence proofs of the block's surviving mutants, and their broken variants, which must fail (about 8 minutes) |
| `make revision` | The revised chip floorplan as an ECO on the routed base top (`BASE_VARIANT`, `SLICE_VARIANT`), into variant `rev` |
| `make revision-disturbance` | Cells added and moved by the ECO against the base top's, 15% at most |
| `make revision-check-floorplan` | Floorplan and scan targets on the revision, with its own pin sides |
| `make handoff-revision` | Hand-off views of the revision |
| `make signoff-revision` | The revision's release steps: ECO, sign-off, disturbance, hand-off and the project's checks |
| `make cell-classes` | Cells of the routed levels by class: logic, clock tree, hold and setup repair, port buffers |
| `make congestion-regions` | Overflow of the top's global route by region of the floorplan, and the nets that cross each region against its usable tracks from the route guides |
| `make top-grt-paths` | The top's worst setup and hold paths on its global routes, in functional mode, into the variant's `grt_paths.log` |
| `make clock-detours` | Clock nets of the top's global route that are longer than 1.5 times their pins' half perimeter plus 50 um; fails when it lists any |
| `make drc-regions` | The top's detailed-route violations by region, type and layer, and those just past the slices' M6 bands |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make early` | Early sign-off on both placed levels |
| `make model` | The three Murphi models, under five minutes each |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make arbiter-miter` | Random miter of the L2 arbiter against its copy at the RTL freeze (commit ed91407) |
| `make ci` | The CI run |
| `make signoff` | The release run: both levels to GDS, the ECO, hand-off, sign-off and the project's checks |

Set `VARIANT=name` to build into a separate folder under `build/flow`.

A full build runs the slice first and the top on its routed views. `make
signoff` is the release run: it builds both levels from a clean checkout to
GDS, with the slice's timing ECO (variant `eco`), makes the hand-off views,
runs both whole sign-off runs into `build/release`, and then the project's
own checks (scan shift, SLVT share, skew and flat timing across the
hierarchy, congestion and route violations by region, floorplan checks, four-state simulation and
the protocol models), and it fails while any of those fails. It has not yet
been run as one target; its steps took about four and a half hours on 8
threads in this pass (runs records 013 and 014). The same steps by hand:

```
make slice-final
make slice-eco
make slice-abstract VARIANT=eco ABSTRACT_STAGE=6_final
make top-final SLICE_VARIANT=eco
signoff run signoff/depth_slice.toml -D variant=eco
signoff run signoff/depth_unit.toml
make handoff-slice VARIANT=eco
make handoff-top
```

The top's flow routes in detail and stops after 30 iterations, so that a
route that does not converge still ends with its violations listed. In
runs record 024 the slice and the top were routed side by side, the top on
the placed slice's views and its finish on the routed slice's (variants
`sband30` and `pdnm6wb30`, signed off with `-D variant=sband30` and `-D
top=pdnm6wb30 -D slice=sband30`); the release run takes the routed slice's
views from the top's synthesis on. `make arbiter-miter` compares the L2 arbiter
with its copy at the RTL freeze (ed91407) by transactions: each side runs
with its own models of the slices and the L2 on one random script that keeps
the interface's rules, and the L2 requests, grants, evict credits and fill
beats of both fill buses must agree in order and content, each at most 19
cycles after the frozen one's (measured: 0 to 10). It passes on 5 seeds of
200,000 cycles, and fails on copies with two fill ids swapped or a write
beat dropped. Its limits, stated in the bench: the script avoids races
between slices, whose order the interface leaves free, and the lag bound
rests on an argument in the bench, not a proof.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL: `top/`, `slice/`, and the wrappers in `common/` |
| `tb/` | Testbench, four-state bench and the SRAM model |
| `model/` | Reference model, case generator, model tests, Murphi models |
| `tests/cases/` | Generated bench inputs and expected results |
| `flow/` | ORFS configuration, constraints by level and mode, flow scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, floorplan, constraints, verification, protocol models, design review |
| `runs/` | Table of runs and a record of each run that decided something |

Start with `doc/specification.rst` and `doc/interface.rst`.
