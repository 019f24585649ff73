Depth unit integration notes
============================

The depth unit ships in two revisions with the same RTL, the same eight
``depth_slice`` partitions and the same L-shaped outline of 448.2 x 677.43
um, whose north-east fifth (x from 232.146 um, y from 396.36 um) is left to
the color ROP's compression cache. They differ only in where the L2 fill and
evict port leaves the block:

=========== ============================ ====================================
Revision    L2 port                      Built by
=========== ============================ ====================================
Base        North edge                   ``make top-final``
Revision    East edge below the notch    ``make revision``, an ECO on the
                                         base's routed database
=========== ============================ ====================================

Use the revision that matches the chip floorplan you integrate. Neither is
signed off yet. Every open item stands in ``signoff/pending``, and the
figures below name the run that gave them.

Views
-----

``make handoff`` writes the base's and the slice's views, and ``make
handoff-revision`` the revision's. None of them is kept in the repository.

=============================== ================================ ===============================
View                            Base and slice                   Revision
=============================== ================================ ===============================
Folder                          ``build/handoff/depth_unit``,    ``build/handoff/depth_unit_eco``
                                ``build/handoff/depth_slice``
GDS                             ``depth_unit.gds``               ``depth_unit.gds``
Abstract with pins              ``depth_unit.lef``               ``depth_unit.lef``
Liberty, one session a corner   ``depth_unit_slow.lib``,         the same names
                                ``_typ``, ``_fast``
Netlist                         ``depth_unit.v``                 ``depth_unit.v``
Parasitics                      ``depth_unit_slow.spef``,        ``depth_unit_slow.spef``,
                                ``_typ``, ``_fast``              ``_typ``, ``_fast``
Constraints by mode             ``depth_unit.func.sdc``,         the same files
                                ``depth_unit.shift.sdc``
=============================== ================================ ===============================

The kit has one set of extraction rules, so the three parasitics files of
each level hold the same extraction under the name of each corner. The slice's
views (abstract, Liberty per corner, netlist and GDS) are the base's in both
revisions.

Pins
----

Every pin is 0.2 um deep at the die edge. Pins on M4 run east to west and
pins on M5 north to south. The figures are the pins' centres in the block's
coordinates.

===================================== =============== ===== ==============================
Ports                                 Edge            Layer Span
===================================== =============== ===== ==============================
``rast_*`` lane 5                     West            M4    y 12.6 to 65.1
``rast_*`` lane 0                     West            M4    y 66.3 to 118.8
``rast_*`` lane 6                     West            M4    y 130.1 to 182.6
``rast_*`` lane 1                     West            M4    y 183.8 to 236.3
``rast_*`` lane 7                     West            M4    y 247.5 to 300.0
``rast_*`` lane 2                     West            M4    y 301.3 to 353.7
``rast_plane_*``                      West            M4    y 364.6 to 417.9
``rast_*`` lane 3                     West            M4    y 418.7 to 471.2
``rast_*`` lane 4                     West            M4    y 483.1 to 588.0
``rop_*`` lanes 0 to 4                Notch, west     M4    x 232.046, y 397.5 to 676.2,
                                                            lane 0 lowest
``rop_*`` lanes 5 to 7                Notch, south    M5    y 396.26, x 233.6 to 446.7,
                                                            lane 5 westmost
``clk``                               South           M5    x 226.14
``ring_clk``, ``ring_rst_n``,         South           M5    x 166.4 to 221.9
``ring_in_*``, ``ring_out_*``
``rst_n``, ``scan_en``,               South           M5    x 230.5 to 285.8
``test_mode``, ``scan_in``,
``scan_out``
===================================== =============== ===== ==============================

A raster lane's 42 pins are ``rast_valid[i]``, ``rast_ready[i]`` and
``rast_quad[40i+39:40i]`` in that order from south to north. A ROP lane's 24
pins are ``rop_valid[i]``, ``rop_ready[i]`` and ``rop_mask[22i+21:22i]``.

The L2 port's 559 pins are listed in one order in both revisions:
``l2_link_up``, ``l2_req_valid``, ``l2_req_write``, ``l2_req_addr[0:29]``,
``l2_req_len[0:5]``, ``l2_req_id[0:2]``, ``l2_req_data[0:255]``,
``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_id[0:2]`` and
``l2_fill_data[0:255]``, each bus from bit 0.

========== ============================ ===== ===================================
Revision   Edge                         Layer Placement
========== ============================ ===== ===================================
Base       North, y 677.33              M5    x 0.2 to 231.9, in the order above
                                              from west to east, about 0.41 um
                                              apart
Revision   East below the notch,        M4    y 395.1 down to 341.5, in the order
           x 448.1                            above from north to south, 0.096
                                              um (two M4 tracks) apart
========== ============================ ===== ===================================

In the revision the L2 pins start 1.2 um below the notch's south-east
corner. The upper 41 um of them face the notch-south strip, which carries
their wires west to the spine, and the lower 13 um lie beside slice E2,
whose wires climb the east strip first.

Port budgets
------------

Each budget is the part of the 909 ps cycle that the neighbour takes, as
input or output delay from the mean clock arrival at the block's registers.
The block's constraints hold the raster and ROP ports to the revision's
budgets in both revisions, so the base meets its own with margin.

============================== ========= =========== ==============
Ports                          Base      Revision    Constraints
============================== ========= =========== ==============
``rast_*``                     409 ps    473 ps      473 ps
``rop_*``                      364 ps    436 ps      436 ps
``l2_*``                       455 ps    455 ps      455 ps
``ring_in_*``, ``ring_out_*``  4 ns      4 ns        4 ns
``scan_in``, ``scan_out``      4 ns      4 ns        4 ns in shift
============================== ========= =========== ==============

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output
with a load of 10 fF. ``rst_n`` and ``ring_rst_n`` are asynchronous.

Clocks
------

``clk`` (909 ps) enters on the south edge at the foot of the spine, at x =
226.14 um, and is the only clock of the slices. ``ring_clk`` (10 ns) enters
on the same edge at x = 166.43 um and clocks only the register ring node.
The two clocks are asynchronous to each other. Drive both from your clock
tree at the pin.

The insertion delay from ``clk`` to the top's registers is 740.8 ps at the
slow corner on average, and each slice's registers arrive 8.1 to 11.0 ps
later, with the clock trunk at its tree stage and the routed slice (runs
record 027, ``make hierarchy-skew-cts``: the top's wires estimated from
placement, the slice's extracted). The core skew across the hierarchy there
is 94.9 ps at SS, 92.3 ps at TT and 97.6 ps at FF against the
specification's 100 ps. The routed base last measured, in runs record 024
before the trunk, read 953.6 ps and 592.1 ps of skew; a routed top with the
trunk has not been measured, so treat the figure as an estimate. The
revision's ECO does not touch the clock tree, so its insertion is the
base's.

Power
-----

The block has one supply pair, VDD (0.63 V at the slow corner) and VSS, on
M8 and M9 straps 1.6 um wide every 30 um. Your grid must feed every M9 strap
of each rail at one point every 30 um along it, 275 points a rail. The VDD
straps are at x = 9.28 + 30n um and the VSS straps at x = 6.08 + 30n um, and
the points at y = 9.28 + 30m and 6.08 + 30m um respectively, except over the
notch. ``signoff/depth_unit.feed.toml`` lists them. The specification's
static drop of 3% a rail is shared as 2.0% at the block's top level and 1.0%
inside a slice, so the block takes all of it and the drop in your grid up to
the feed points is not budgeted.

Each of the 64 SRAM banks is counted at 4 mW, the specification's
assumption, so 256 mW of the block's power is SRAM. On the sustained hit
workload at the typical corner the block draws 310.8 mW, each slice 37.66
mW of it, and the top's own cells 9.5 mW (runs record 024). The revision's
power has not been measured. Its top-level cells cover 5,287 um2 against the
base's 4,858 um2, and it moves no register.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the register ring node.
Both are active low, asserted asynchronously and released synchronously to
their own clock. Hold ``rst_n`` low for at least 8 cycles of ``clk``, and put
the raster, the color ROP and the L2 in reset together with the block for at
least one of those cycles.

While the core is in reset the block holds ``rast_ready``,
``rast_plane_ready``, ``rop_valid``, ``l2_req_valid`` and ``l2_link_up`` low.
After it the block loads the active sample pattern into every slice, and
``rast_ready`` rises once that load is complete. The L2 must grant its
initial request credits only once it has seen ``l2_link_up`` high and its
own reset has ended. The interface document gives the edges at which these
outputs fall and ``l2_link_up`` rises (sections Resets and L2 fill and evict
port).

The ring keeps running through a core reset and answers accesses to core
registers with status RESET. A ring reset alone leaves the core's registers
as they are. The interface document gives the outcome of every access that
either reset cuts off.

Scan and test mode
------------------

Every flop but those of the reset synchronizers is on one of 39 chains. The
top's chain lengths are those of the routed base of runs record 024
(``scripts/check_floorplan.tcl``).

============= ============================================ ==================
Chains        Contents                                     Clock
============= ============================================ ==================
0 to 31       Slice s, chain c is chain 4s + c             ``clk``
32 to 37      The top's core flops, 749 each               ``clk``
38            The ring node's flops, 107                   ``ring_clk``
============= ============================================ ==================

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10
ns. ``test_mode`` bypasses the reset synchronizers, so the tester drives
``rst_n`` and ``ring_rst_n`` directly. Every clock gate passes the clock
while ``scan_en`` is 1. The scan flop has only an inverted output, so a
chain may invert data. In normal operation tie ``scan_en`` and ``test_mode``
to 0. Every chain of the routed base was shifted through in simulation
(runs record 024, ``make scan-shift-top``).

The revision's ECO
------------------

The revision is made by ``flow/scripts/revision_eco.tcl`` on the base's final
database, and neither the RTL nor the slices change. For the revision, make
copies the base's pin script and floorplan check and applies the patches in
``eco/`` to the copies. The base's constraints are read as they are. The ECO
takes these steps:

1. Every ``l2_*`` pin moves to the east edge below the notch.
2. Each L2 pin's chain of buffers, from the pin to the first gate, register
   or fork, loses every hold buffer except the one at the pin. The hold
   buffers were sized for the base's short paths to the north edge.
3. The remaining buffers are laid along the new path: into the notch-south
   strip, west to the spine, along the spine to the height of the chain's
   end, and across to it.
4. Repair inserts repeaters and sizes buffers on these chains alone, with
   ``BUFx6f`` and larger buffers only. Every other net and cell is held.
5. The new and moved cells are legalized with every other cell locked.
6. The wires of every net whose cells or pins changed are taken off, and
   those nets are routed again, globally and in detail, around the kept
   wiring.

The clock tree, every register and the outline are unchanged, which the
sign-off's ``frozen`` check verifies against the base, and the sign-off's
equivalence check proves the revision's netlist against the base's final
netlist. ``make revision-disturbance`` counts the cells added and moved
against the base's cells, fill and taps aside, and fails above 15%.

Trial on the routed base
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO was tried on the routed base of runs record 024 (top variant
``pdnm6wb30`` on slice ``sband30``), which has 38,174 cells without fill and
taps. The figures come from the ECO stage's log and, for the placed ECO
before its detailed route (variant ``revp``), from ``make
revision-disturbance`` and the sign-off's ``frozen`` check.

===================================== =========================================
Step or check                         Result
===================================== =========================================
Hold buffers taken out                1,194
Chain buffers laid along new paths    1,090
Repair                                1,854 buffers on 745 nets, 447 resized
Legalization                          3,160 cells, 0.7 um on average, 95.3 um
                                      at most
Disturbance                           1,854 added and 1,139 moved, 7.84% of
                                      the base's cells against 15% (447
                                      resized, 1,194 removed)
Sign-off ``frozen``                   pass: ports, clock tree, logic, pins,
                                      pin order and outline; cells_added
                                      1,854, cells_removed 1,194,
                                      cells_resized 447, cells_moved 1,139,
                                      nets_rerouted 3,059
Sign-off ``equiv``, ``structure``,    pass, the netlist proved equal to the
``crossings``, ``size``,              base's final netlist
``placement``
Floorplan check (patched copy)        pass, L2 pins on the east edge; the same
                                      copy fails on the base
Global route of the changed nets      3,719 nets, 24,178 tracks of overflow:
                                      spine 6,079, notch-south strip 6,581,
                                      over the slices 11,316, row channels 202
Detailed route                        46,156 violations after the first
                                      iteration (50 minutes on 4 threads,
                                      20.4 GB at its peak); stopped in the
                                      second, so no routed database exists
                                      yet
===================================== =========================================

The detailed route ran on an earlier state of the ECO in which the 447
resized cells were locked during legalization and 47 of them overlapped
their neighbours. The whole sign-off run of the revision, its timing on
extracted wires, its GDS and its hand-off views need the routed database
and have not run.

On the placed ECO, with wires estimated from the placement, the L2 outputs
miss setup at the slow corner by up to 397.9 ps (``l2_req_data[148]``), and
the L2 inputs meet hold by at least 90.4 ps without the hold buffers that
were taken out.

The cause of both the overflow and the setup miss lies in the base. Its L2
port registers stand at the north edge, not at the notch's inner corner
where the specification places them (the fill registers
``arbiter/fill_beat`` at about x = 213 um, y = 613 to 635 um, and most request
outputs' last gates at about y = 660 to 675 um). The ECO may not move a
register, so each L2 wire leaves the east edge, crosses the notch-south
strip and climbs the spine beside the notch, 12 um wide and already full in
the base, for another 230 to 280 um. With the L2 port registers at the
notch's inner corner, both revisions reach them in about 270 um of M7 from
the north edge or 216 um of the notch-south strip from the east edge, and
the ECO would move only the pins and their buffers.
