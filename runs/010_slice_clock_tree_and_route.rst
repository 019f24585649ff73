Slice clock tree and routing
============================

The slice of runs record 008 was taken from its placement through the clock
tree and global routing into detailed routing with ``make slice-final``
(variant ``base``, 8 threads), at the commits named below. Detailed routing
did not finish in this pass.

.. image:: img/slice_grt.png

The picture is the slice at global route: eight banks in two rows, the
logic dense in the central band and in the channels between the bank pairs.

Clock tree
----------

The tree is built of ``BUFx12`` with clock wires estimated on M5 (commit
826f82b). The SRAM banks come off the clock before the tree and are hung on
the nearest tree net that clocks gates, delay chains or flops; in this run
that put them on nets one to three buffers above the register leaves, so
they are clocked earlier than the flops. Every flop sits behind one of the
158 clock gates, whose clock pins arrive at about 190 ps while the flops
arrive between 303 and 411 ps (108.6 ps of skew at the slow corner with
estimated wires). The tree builder's latency balancing added 42 delay
buffers.

The stage's lines::

    final | 5 | 1206 | 33 | 8 | 14 | +0.1% | -69.086 | -3935.5 | -7318.6 | 390 | lane\[11\].evaluator/below_zero$_DFF_P_/D
    final | 0 | 1107 | 0 | +6.0% | -35.348 | -1160.416 | bank[3].storage/delayed[47]$_DFF_P_/SI
    slice_insertion: 7419 pins, mean 345.9 ps, least 157.6 ps, greatest 435.3 ps

The worst setup path runs from a register behind the ``origin`` pixel gate,
clocked at 428 ps, to one behind a lane's stage-5 gate, clocked at 317 ps:
111 ps of the 909 ps go to skew between two gated branches. The enables of
the clock gates lose about 200 ps the same way, since a gate's clock pin
arrives before the registers that compute its enable.

Global routing
--------------

With the platform's 25% layer adjustment, global routing spent 30 extra
iterations and stopped with three overflows (M2 and M6, in the central band
at x = 82 to 125 um) at 38% total usage, after 40 minutes (GRT-0116). At 20%
(commit 46ab6ab) it converged with none::

    M2   529219   284496   53.76%   0 / 0 / 0
    M5   527928    65559   12.42%   0 / 0 / 0
    Total 2684040 959463   35.75%   0 / 0 / 0
    final | 0 | 1450 | 86 | 2 | 135 | +0.1% | -71.431 | -8309.8 | -9229.2 | 524 | decoder/beat_gate/cell/ENA

Repair at global route left a setup WNS of -71.4 ps (flow constraints, with
the scan paths timed too) and a hold miss of 9.1 ps on one scan path.
In functional mode, with placement-estimated wires, 71 endpoints miss: clock
gate enables (``word_gate``, ``entry_gate``, ``beat_gate``), the lanes'
final compare registers (``below_zero``, ``above_one``, ``z_low``,
``float_format``), the banks' pass registers and the credit counters.

Detailed routing
----------------

The first detailed route stopped after 43 minutes, at 70% of its first
iteration with 17,507 violations, on DRT-0255 ("Maze Route cannot find path")
at the pins of banks 1, 2, 5 and 6. Every SRAM pin is a 24 nm M4 square on the
bank's edge, and the banks stood 8 to 16 nm off the M5 tracks and 12 to 24 nm
off the M4 tracks. ``flow/scripts/pre_grt.tcl`` now moves each bank by at most
half a track onto both and builds the grid again around the banks (commits
b7b6275 and cd4b9cf), and global and detailed routing ran again.

Global routing after the move converged with no overflow at 35.8% usage.
Its repair ended at a setup WNS of -66.3 ps (646 endpoints with the scan
paths, -8.9 ns), and hold within 0.7 ps, after 33 hold buffers::

    M2   529162   284904   53.84%   0 / 0 / 0
    Total 2683359 959838   35.77%   0 / 0 / 0
    final | 2 | 1315 | 114 | 10 | 93 | +0.1% | -66.303 | -8875.1 | -16272.8 | 646 | decoder/beat_gate/cell/ENA
    final | 0 | 33 | 0 | +1.7% | -0.656 | -1.497 | encoder/credits[5]$_SDFF_PN0_/D

The second detailed route met no DRT-0255. Its first iteration took 55
minutes on 8 threads (23 GB) and left 34,442 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   1950      0    452      0    299      0     24
    Metal Spacing       59      0    923      0   2066      0    825      0    100
    Short                0      1   3536    154    892     28    820     27     85
    eolKeepOut           0      0   9333      0   1553      0   1466      0    129
    Recheck             15      0   4550      0   3099      0    829      0    246

The router was stopped in its second iteration (10% done after 13 minutes),
since it could not converge within the session, so the slice has no GDS, no
final report and no sign-off run yet. M2 carries 54% of its
capacity at global route, against 12% on M5: the next run should move
demand up (a higher adjustment on M2 and a lower one on M5 and M6) and give
the router more than the session's time.

============================= ================= =================
Figure                        Record 008        This record
============================= ================= =================
Cells                         66,967 placed     80,375 at global route
SLVT share                    27.1%             25.7%
Setup WNS                     +3.5 ps (ideal)   -66.3 ps (global route)
Hold WNS                      not timed         -0.7 ps
Overflow                      not routed        0
Detailed route violations     not routed        34,442 after one iteration
============================= ================= =================

The clock tree stage took 16 minutes, each global route about 40 minutes
(most of it in hold repair of scan paths), and the first detailed route
iteration 55 minutes.
