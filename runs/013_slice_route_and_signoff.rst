Slice detailed route and first whole sign-off run
=================================================

The slice was built again from its RTL (freeze commit ed91407) through
``make slice-final`` at commits ef79e4a and later, 8 threads. Placement and
the clock tree repeat runs records 008 and 010 exactly (placed WNS +3.5 ps,
tree stage WNS -69.1 ps). Global routing now takes demand off M2, and the
detailed router converged with no violation in 65 minutes. The slice has a
GDS, and the whole sign-off run was made on it.

.. image:: img/slice_route.png

The picture is the flow's final routing view of the slice (``make
route-image LEVEL=slice``): the eight banks in their two rows, and the
central band carrying most of the horizontal wiring on M4 and M6.

Global routing
--------------

At the flat 20% adjustment of runs record 010, M2 carried 54% of its
capacity and the detailed router's first iteration left 34,442 violations,
most of them M2 end-of-line keep-out and shorts. The slice's configuration
now sets 35% on M2 and 10% on M5 (``GRT_LAYER_ADJUSTMENTS``, read by
``pre_grt.tcl``). Global routing needed 16 extra iterations and then
converged with no overflow. A variant with 45% on M2, 30% on M3 and 15% on
M6 was stopped in its overflow iterations, since the milder one had
converged::

    Layer   Demand at 20%   Demand now    Usage now
    M2         284,904        243,903       58.15%
    M3         279,354        281,613       40.67%
    M4         189,463        217,760       41.08%
    M5          65,760         80,159       13.56%
    M6         140,357        151,341       37.45%
    Total      959,838        974,776       36.96%   overflow 0

Wire length rose by 1.7%. Repair at global route ended at a setup WNS of
-72.9 ps (-66.3 ps before) and a hold WNS of -1.1 ps. The global route of
this record ran with 4 threads in variant ``grtb`` and was then copied to
``base``, whose earlier stages it shares.

Detailed routing
----------------

The router took 65 minutes on 8 threads, with a peak of 27 GB::

    iteration      0       1      2     3    4   5   guides
    violations  29,363   5,114  4,171  156    5   2    0

No antenna violation was found after routing, so no diode pass was needed.

Sign-off
--------

``signoff run signoff/depth_slice.toml --record`` ran on the final database
and GDS in 11 minutes with 8 threads. Lock, design, bench, coverage,
mutants, size, equivalence, RTL match, crossings, placement, macros, grid,
routing, antennas, power, DRC, LVS, corners, parasitics, SDC, constraints
and exceptions pass. Those still listed as pending from the first pass were
taken off the list. The structure check found five constant outputs and one
unread input, all by design, which are now listed with their reasons, and it
passes alone (``--only structure``). The misses::

    gatesim  0 of 24: ring_out_valid during the ring reset (random start); bad program entry (all-ones start)
    slack    setup/func/SS: -0.12834 ns, cfg_func[0] to bank[4].storage/pass_less; 591 of 16131 endpoints miss
             output_setup/func/SS: -0.072542 ns, encoder/evict_half[18] to evict_data[18]; 117 of 187
    clocks   port_skew/func/SS/clk: 0.12684 ns (at most 0.04545), bank[3].storage/pass_less at 0.5025, mean 0.3756
             slew/func/TT: 82.898 ps (at most 60), 19 of 7411 pins over
    electrical  slew/func/SS: 57 pins over 0.32 ns, worst 0.4259 ns; capacitance: 1 pin, 23.32 fF
    ir       drop/VSS: 1.3014 % (at most 1), 9.11 mV at clkbuf_3_1_0_clk; VDD 0.596 %

The worst setup path starts at a slice input with the 545 ps port budget
and ends at a bank's ``pass_less`` register, whose clock arrives at 502 ps
against the port registers' mean of 376 ps. The hold repair had to give the
same path two buffers to cover that skew, which then cost setup. The clock
check's port skew and this path have one cause: the bank registers sit
behind clock gates with a deeper subtree, and the tree builder balances gated
branches against free ones only coarsely. The output misses have the same
cause at the encoder's registers.

The gate-level runs failed in the bench, not in the design. From a random
start whose ring reset already read 0, the bench's assertion at time zero
made no edge, so the ring node's reset synchronizer kept a random 1 for one
ring edge. From the other starts the bench's feeder read the unloaded
program entries past the end of the run before ``$finish`` took effect.
The bench now starts both resets high and stops its feeder at the end of
the run (commit 25abb3a), and gate-level simulation passes 24 of 24 on the
synthesised and final netlists (``--only gatesim``). The DRC deck ran on 47 of the die's 231 windows and
found nothing outside the 16 rules that stock blocks also break (19,902
markers, not judged). LVS traced metal and vias to the cells' pins, since
the kit has no LVS deck.

The project's own checks on the final database: the scan shift simulation
passes on all four chains (``make scan-shift-slice DB=.../6_final.odb``),
and the SLVT share is 25.4% of 81,201 cells.

Timing ECO
----------

``make slice-eco`` (``flow/scripts/eco.tcl``) ran on the routed slice to
repair slew, capacitance, setup and hold, then route what changed. It did
not deliver a database in this pass. Its tries, in order:

- Repair on the extracted wires stopped on a segmentation fault after its
  first resizing moves. Repair now runs on wires estimated from the guides.
- Repair stopped on GRT-0013 (a net merge that the incremental router could
  not follow) after 1,700 moves. Repair now keeps its buffers.
- The incremental global route stopped on GRT-0116 with 4,057 nets to
  route. It now accepts the guides' congestion.
- With the other wires kept, the detailed route broke untouched nets
  (checkConnectivity on ``dirty_slot`` and ``quad_data``) and crashed.
  The ECO now routes every signal net again on its guides.

The last try repaired 8 slew violations with 11 buffers. On wires
estimated from the guides, setup went from -108.9 to -74.6 ps, the
endpoints' TNS from -17.5 to -2.0 ns and the failing endpoints from 772 to
176, with 2,320 cells resized and 378 buffers added; the worst endpoints
left are clock gate enables::

    0*    | 0 |    0 |   0 |  0 |   0 | +0.0% | -108.911 | -12919.9 | -17477.0 | 772 | lane\[11\].evaluator/above_one$_DFF_P_/D
    final | 0 | 2320 | 378 | 31 | 311 | +0.5% |  -74.597 |   -988.2 |  -1991.0 | 176 | decoder/beat_gate/cell/ENA

Its detailed route of all 77,575 nets converged to no violation in 73
minutes. The script was then edited
while it ran, and since the flow reads a script as it goes, the session
stopped on a mangled command before fill and extraction, so no database was
written. The steps after the detailed route have not run yet, and the ECO's
figures are not signed off.

============================= ================== ==================
Figure                        Runs record 010    This record
============================= ================== ==================
Cells                         80,375 (global)    81,201 placed
Cell area                                        10,329 um2
Setup WNS, flow               -66.3 ps (global)  -72.9 ps (global)
Setup WNS, sign-off, SS                          -128.3 ps
Hold WNS, sign-off                               +7.0 ps
Overflow                      0                  0
Detailed route violations     34,442 (stopped)   0
DRC (kit deck, judged rules)  no GDS             0
Power (workload, TT)                             37.6 mW, 32.0 of it SRAM
Static drop                                      VDD 0.60%, VSS 1.30%
SLVT share                    25.7%              25.4%
============================= ================== ==================
