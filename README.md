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

The design is **not signed off**. Since runs record 021 the slice, which
left the top a 20 um band of M6 along its pin edge, is routed in detail
with no violation, has a GDS, and its whole `signoff run` is on record. It
misses setup (-152.5 ps at SS, 768 endpoints), output setup on evict_data,
the clock check's port skew and clock slew, slew on 81 pins
and the static drop on VSS (1.30% against 1.0%). Its mutant check catches
27 of 30 since the bench's evict choice cases (runs record 022).
The top has a GDS with its cells, the eight slice layouts and the grid, but
no signal wires (runs record 014). With the 20 um bands its global route
overflows by 2,628 tracks (37,654 without bands, runs records 018 and 020).
Its detailed route on that global route was stopped after 11 iterations at
1,406 violations, nearly all M6 shorts within 5 um past the bands' inner
edges, where the top's vertical wires step onto M7 over the slices; kept to
the bands, M7 overflowed by 53,241 tracks (runs record 021; DR-3 and R2-3
open). CUGR (80,378 tracks), more overflow iterations (no result in 3.5
hours) and a 30 um band at the top alone (1,330 tracks, the slice not
routed on it) were tried in runs record 022; at the bands' spine side M6
shows 3 tracks a grid cell where about 8 fit. Runs record 023 found that
the top's grid put a via stack from every rail up to each M7 strap across
the spine's sideways exits, fed the rails through M3 straps and short M6
jumpers instead, and widened the slices' band to 30 um, on which the
slice's global route still converges. The top's global route then
overflows by 1,304 tracks on the flow's grid (1,004 on a first grid with
thin M3 straps, which doubled the drop), and a trial detailed route on the
thin grid ended its 30 iterations at 165 violations, 120 of them M6 shorts
just past the bands' inner edges. The slice has not been routed in detail
on the 30 um band, so that trial has no GDS. The top's setup after the tree misses by 236 ps in the L2 arbiter,
whose clock gates are clocked far ahead of the registers that launch their
enables (runs record 018); an RTL change on the data gate was tried and
taken back (runs record 020). The top's whole run is on record, and every
check that needs extracted wires stops there. The slice's timing ECO on the band's route
did not finish (runs record 022). `make signoff` was started in runs record
023 and stopped in the slice's detailed route when the band changed, so it
has not run to its end. The slice's figures below come from commit 46c723f
(runs record 021, 20 um band), the top's timing from commits 66da11e (runs
record 018) and 1aa2287 (runs record 023, the routed trial) and its
congestion from commit da15d57 (runs record 023). Every open item is in
`signoff/pending`. The RTL is frozen (below).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Hit rate | at least 128 samples/cycle | 128.00 | bench `test=workload` (RTL and both netlists) |
| Hit rate at the clock | at least 140.8 Gsamples/s | 140.8 at 909 ps, once timing closes | bench and clock target |
| Hit latency | at most 12 cycles | 10 on lanes 0 to 4, 11 on lanes 5 to 7, measured on every lane | bench `test=workload` |
| Core clock, slice | 909 ps at SS, 0.63 V, 100 C | setup -152.5 ps, 768 endpoints; hold +14.7 ps (miss) | run 021, sign-off |
| Core clock, top | 909 ps | not signed off: no signal wires in the GDS; -408.6 ps on the extracted wires of a routed trial with 165 violations (miss) | runs 018, 023 |
| Slice cells | about 26,000 planned, bar 52,000 | 81,315 routed, without fill and taps (miss) | run 021 |
| Top cells | about 15,000 planned, bar 30,000 | 38,373 after the tree, 10,896 of them hold buffers (miss) | run 014 |
| Slice utilization | 54% | 53.9% placed, 54.3% of the free area routed | runs 008, 013 |
| Channels between slices | 12 um or less | 11.99 um spine, 9.996 um rows | run 012 |
| Notch | a fifth of the bounding box | 0.200 | run 014 |
| Top congestion by region | under 60% | spine (57), row channels (4), notch-south strip (7) and over slices (1,223) overflow, 1,304 tracks in all (miss) | run 023 |
| SLVT share | 28% or less | slice 25.4%, top 11.3% | runs 021, 014 |
| Core skew across the hierarchy | 100 ps | 537.9 ps with the top at global route (miss) | run 014 |
| Static IR drop | 1.0% slice, 2.0% top | slice VDD 0.59%, VSS 1.30% (miss); top not measured | run 021 |
| Power | about 0.5 W for the block | slice 37.6 mW on the workload at TT (32.0 mW of it SRAM in run 013) | run 021 |
| Scan shift, every chain | every chain shifts | all 39 top chains and 4 slice chains pass on the final databases | runs 021, 014 |
| Line and branch coverage | 90% | 99.75% lines, 98.85% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | block: 29 of 30 and 17 of 20; slice: 27 of 30 and 18 of 20; survivors listed in `signoff/pending` | `signoff --only mutants`; run 022 |
| Protocol models | no counterexample | both pass, each broken variant fails | `make model` |

The slice's figures are sign-off's, on its extracted wires. The top's
come from the flow at global route, on wires estimated from its guides.

## RTL freeze

The RTL is frozen at commit ed91407, the RTL of every run in this phase. A
later RTL change needs a reason from a report, a review or a failing test,
given in its commit message and run record. This phase's runs give two such
reasons already: the enables of the clock gates lose about 200 ps to the
gated subtrees behind them (runs records 010 and 018), and the spine's
vertical demand, mostly the fill broadcast and evict data beside the
slices' pins, exceeds its free tracks (runs record 015). One change on the
first, to the arbiter's data gate, was tried and taken back, since it
quadrupled the top's TNS after the tree (runs record 020).

## Tools you need

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys,
  OpenROAD, Verilator, Icarus Verilog and KLayout.
- Python 3 with pytest, for the reference model's tests.
- rumur (Debian package `rumur`), for the protocol models. `.ci/run` installs
  it with apt-get when it is missing.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model's unit tests and the
protocol models, the sign-off
command's lock, design, bench, coverage and mutant checks on the block, its
lock, design and bench checks on the slice, the four-state reset simulation, the slice flow through placement
with the placed-design and floorplan checks, the slice views and the top's
synthesis, the scan shift simulation and SLVT share of the placed slice, and
the early sign-off run of both levels. A clean clone of commit 1aa2287
passed it in 33 minutes on 8 threads with an empty HOME, beside the
top's detailed route.

## Make targets

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | Both levels through that stage, slice first |
| `make slice-place`, `top-place` | One level, with its placed-design checks |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final` | The slice through that stage; `slice-final` gives its GDS |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | The same for the top, on the slice views |
| `make slice-eco`, `top-eco` | Timing repair on a routed level with extracted wires, into variant `eco` |
| `make slice-abstract` | Slice views for the top, one corner a session (`ABSTRACT_STAGE=6_final` for the routed slice) |
| `make handoff` | Hand-off views of both levels under `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make scan-shift-slice`, `scan-shift-top` | Shift a pattern through every scan chain of a database (`DB=...`) |
| `make flat-timing`, `hierarchy-skew` | Timing and clock skew across the hierarchy on both routed levels |
| `make hierarchy-skew-grt` | Clock skew across the hierarchy with the routed slice and the top at global route |
| `make route-image LEVEL=slice IMAGE_PNG=...` | The flow's final routing picture, scaled for a run record |
| `make vt-share` | SLVT share of the routed levels, 28% or less |
| `make congestion-regions` | Overflow of the top's global route by region of the floorplan |
| `make drc-regions` | The top's detailed-route violations by region, type and layer, and those just past the slices' M6 bands |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make early` | Early sign-off on both placed levels |
| `make model` | Both Murphi models, under five minutes each |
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

Since commit 4c885a6 the top's flow routes in detail, stopping after 30
iterations, although its global route still overflows by 2,628 tracks (runs
record 020). That route did not converge and was stopped (runs record 021),
so the top's GDS on record (runs record 014) holds cells, slices and grid
without signal wires. `make arbiter-miter` compares the L2 arbiter
with its copy at the RTL freeze on random stimulus, for the next change to
it.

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
