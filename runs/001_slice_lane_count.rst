Slice lane count at first synthesis
===================================

The slice was synthesized with ``EVAL_LANES`` = 16 and with 8, the
parameter overridden in synthesis only (``make slice-synth`` and
``make slice-synth VARIANT=lanes8 LANES=8``). Both runs used the settings
of ``flow/common.mk``: slow corner, empty adder map, ``-noabc``, ABC's
speed script, LVT, RVT and SLVT, and ``DFFHQx4`` left out so that every flop
has a scan twin.

Yosys reported, in ``synth_stat.txt``::

    73263 1.13E+04 depth_slice          (EVAL_LANES = 16)
    56391 9.33E+03 depth_slice          (EVAL_LANES = 8)
     2366  271.946 sample_lane          (one lane, 16 instances)

============== ========= ============ ========== =========== =======
``EVAL_LANES`` Cells     Area (um2)   Flops      Buffers     Lanes
============== ========= ============ ========== =========== =======
16             73,263    11,270       6,873      5,034       37,856
8              56,391    9,328        6,394      4,056       about 20,000
============== ========= ============ ========== =========== =======

Area includes the eight SRAM banks (2,201 um2 by Liberty). A third run with
``ABC_AREA`` = 1 gave 100,296 cells at 16 lanes, so the speed script is
kept.

Both counts miss the specification's bar of 52,000 cells, so the bar does
not choose between them. Sixteen lanes are kept, because eight halve the
rate and miss both throughput goals while still missing the bar. The
sample lanes hold more than half of the slice: each has four Booth-selected
offset terms of 44 bits, a three-level carry-save tree, a 44-bit adder and
both format conversions. The count of 73,263 against the planned 26,000 is
a miss for the RTL to answer. Sign-off's own size check counts logic cells
without buffers and ties against 1.5 times the bar (68,200 against 78,000)
and would pass.
