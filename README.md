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

![Placed block](runs/img/top_place_final.png)

The picture is the placed block of runs record 009: eight slices on the L
outline, 448.2 x 677.43 um, with the spine between the columns.

## Status

The design is **not signed off**. The RTL, the testbench, the reference and
protocol models, the constraints and the flow through placement exist at both
levels, and both levels place within 5% of the period at the slow corner with
an ideal clock. Neither level has a clock tree, routing or GDS yet, so no
whole `signoff run` has been made. The RTL is not frozen. Every open item is
in `signoff/pending`, and the slice's cell count is a miss against both its
plan and its bar.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Hit rate | at least 128 samples/cycle | 128.00 | bench `test=workload` (RTL) |
| Hit rate at the clock | at least 140.8 Gsamples/s | 140.8 at 909 ps, once timing closes | bench and clock target |
| Hit latency | at most 12 cycles | 10 on lanes 0 to 4, 11 on lanes 5 to 7, measured on every lane | bench `test=workload` (RTL) |
| Core clock | 909 ps at SS, 0.63 V, 100 C | placed, ideal clock: slice WNS +3.5 ps, top WNS -4.6 ps | runs 008, 009 |
| Slice cells | about 26,000 planned, bar 52,000 | 66,506 synthesized, 66,967 placed (miss) | run 008 |
| Top cells | about 15,000 planned, bar 30,000 | 26,279 placed, 8,381 of them buffers | run 009 |
| Slice utilization | 54% | 53.9% placed | run 008 |
| Channels between slices | 12 um or less | 11.99 um | run 009 |
| Notch | a fifth of the bounding box | 0.200 | run 009 |
| SLVT share | 28% or less | slice 27.1%, top 13.3% (placed) | runs 008, 009 |
| Core skew across the hierarchy | 100 ps | not measured, no clock tree | |
| Static IR drop | 1.0% slice, 2.0% top | not measured | |
| Line and branch coverage | 90% | passed | `signoff --only coverage` in CI |
| Mutants caught | 26 of 30, 14 of 20 control | passed, with five survivors listed | `signoff --only mutants` in CI |
| Protocol models | no counterexample | both pass, each broken variant fails | `make model` |

Slack figures rest on the typical-only SRAM view with a 10% derate and, at the
top, on slice views written before the slice has a clock tree, so they are
estimates.

## Tools you need

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys,
  OpenROAD, Verilator, Icarus Verilog and KLayout.
- Python 3 with pytest, for the reference model's tests.
- rumur (Debian package `rumur`), for `make model` only.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model's unit tests, the sign-off
command's lock, design, bench, coverage and mutant checks on the block and
the slice, the four-state reset simulation, the slice flow through placement
with the placed-design and floorplan checks, the slice views and the top's
synthesis, and the early sign-off run of both levels. It takes about 35
minutes on 8 cores, twice the 20 minutes aimed at, mostly in the mutant runs
and the slice placement.

## Make targets

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | Both levels through that stage, slice first |
| `make slice-place`, `top-place` | One level, with its placed-design checks |
| `make slice-abstract` | Slice views for the top, one corner a session |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make early` | Early sign-off on both placed levels |
| `make model` | Both Murphi models, under five minutes each |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make ci` | The CI run |

Set `VARIANT=name` to build into a separate folder under `build/flow`.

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
