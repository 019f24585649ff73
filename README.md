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

The design is **not signed off**, and this first full pass has not reached
a GDS at either level. Both levels go through the clock tree and global
routing. The slice's detailed routing left 34,442 violations after its first
iteration and was stopped in its second, so it has no GDS yet. The top's global route overflows in the spine, the row channels,
the notch-south strip and along the slices' edges, so its detailed routing
is not started (DR-3 and R2-3 are open). No whole `signoff run` has been
made, because neither level has a final database. Every open item is in
`signoff/pending`. The RTL is frozen (below).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Hit rate | at least 128 samples/cycle | 128.00 | bench `test=workload` (RTL) |
| Hit rate at the clock | at least 140.8 Gsamples/s | 140.8 at 909 ps, once timing closes | bench and clock target |
| Hit latency | at most 12 cycles | 10 on lanes 0 to 4, 11 on lanes 5 to 7, measured on every lane | bench `test=workload` (RTL) |
| Core clock, slice | 909 ps at SS, 0.63 V, 100 C | global route: WNS -66.3 ps, hold -0.7 ps (miss) | run 010 |
| Core clock, top | 909 ps | global route: WNS -564.8 ps, hold -42.0 ps (miss) | run 012 |
| Slice cells | about 26,000 planned, bar 52,000 | 80,375 at global route (miss) | run 010 |
| Top cells | about 15,000 planned, bar 30,000 | 36,136 after the tree, 8,994 of them hold buffers (miss) | run 012 |
| Slice utilization | 54% | 53.9% placed | run 008 |
| Channels between slices | 12 um or less | 11.99 um spine, 9.996 um rows | run 012 |
| Notch | a fifth of the bounding box | 0.200 | run 012 |
| Top congestion by region | under 60% | spine, row channels, notch-south strip, slice edges overflow (miss) | run 012 |
| SLVT share | 28% or less | slice 25.7%, top 11.5% | runs 010, 012 |
| Core skew across the hierarchy | 100 ps | not measured: no routed netlists and SPEFs at both levels | |
| Static IR drop | 1.0% slice, 2.0% top | not measured, no final database | |
| Scan shift, every chain | every chain shifts | top and slices after the tree: 39 chains pass | run 012 |
| Line and branch coverage | 90% | 99.75% lines, 98.85% branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 17 of 20, three survivors equivalent by reasoning | `signoff --only mutants` |
| Protocol models | no counterexample | both pass, each broken variant fails | `make model` |

Slack figures at global route use the flow's constraints, in which the scan
paths are timed too, and the top's rest on slice views from the slice's
clock tree stage.

## RTL freeze

The RTL is frozen at commit ed91407, the RTL of every run in this phase. A
later RTL change needs a reason from a report, a review or a failing test,
given in its commit message and run record. This phase's runs give two such
reasons already, neither acted on yet: the enables of the clock gates lose
about 200 ps to the gated subtrees behind them (runs record 010), and the
slices' 516 spine-side pins with the top's logic do not fit the spine
(runs record 012).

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
command's lock, design, bench, coverage and mutant checks on the block and
the slice, the four-state reset simulation, the slice flow through placement
with the placed-design and floorplan checks, the slice views and the top's
synthesis, the scan shift simulation and SLVT share of the placed slice, and
the early sign-off run of both levels. It takes about 40 minutes on 8 cores,
twice the 20 minutes aimed at, mostly in the mutant runs and the slice
placement.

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
| `make vt-share` | SLVT share of the routed levels, 28% or less |
| `make congestion-regions` | Overflow of the top's global route by region of the floorplan |
| `make check-floorplan` | Floorplan and scan targets of both placed levels |
| `make early` | Early sign-off on both placed levels |
| `make model` | Both Murphi models, under five minutes each |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make ci` | The CI run |

Set `VARIANT=name` to build into a separate folder under `build/flow`.

A full build runs the slice first and the top on its routed views:

```
make slice-final
make slice-abstract ABSTRACT_STAGE=6_final
make top-final
make handoff
signoff run signoff/depth_slice.toml
signoff run signoff/depth_unit.toml
```

The top's flow stops at global routing until its floorplan is revised (runs
record 012); its GDS then holds cells, slices and grid without signal wires.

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
