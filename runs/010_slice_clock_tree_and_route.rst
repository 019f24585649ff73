Slice clock tree, routing and GDS
=================================

The slice of runs record 008 was taken from its placement through the clock
tree, global and detailed routing to its GDS with ``make slice-final``
(variant ``base``, 8 threads), at the commits named below.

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
