Slice RTL paths and final placement
===================================

Runs record 004 left the slice 121 ps short at placement, on paths that were
long in the RTL. The RTL was changed path by path and the slice placed again
with ``make slice-place`` on the committed RTL of this record.

.. image:: img/slice_place_final.png

The tool's lines::

    repair_timing -repair_tns 5 -setup -verbose
    final |  0 |  1 |  0 |  0 |  0 | +0.0% | 8.048 | 0.0 | 0.0 | 0 | lane\[11\].evaluator/below_zero$_DFF_P_/D
    worst slack max 3.54
    tns max 0.00
    check_placed: PASS
    check_floorplan: pass utilization 53.9% (target 54% within 3 points)
    check_floorplan: pass 7411 of 7411 scan flops on chains, 0 plain flops left

Diagnosis and fix
-----------------

=============================================== ===============================================
Path in record 004                              Change in the RTL
=============================================== ===============================================
``s4_internal`` to the lanes' range flops,      The internal-quad offset select and the Booth
-110 ps, 27 levels                              recoding move to S3 and are registered beside
                                                each lane. Each bank channel keeps its own S4
                                                copy of the slopes and pixel bases, and the
                                                lane sum is 39 bits wide instead of 44
``cfg_func`` to the mask FIFO, -121 ps          The forward select, the one-hot test bits and
                                                the write enable are registered beside each
                                                bank at S5, and the configuration is sampled
                                                into each quad's pipeline registers
``l2_grant`` to the SRAM read address, -80 ps   Each bank's read address is registered a cycle
                                                ahead
``cfg_base`` and the fit mask to the request    The base is copied at the start of each miss or
address, ``fill_id`` to the beat count, -87 to  command, the request type follows the victim's
-46 ps                                          dirty bit, and beats are counted from a
                                                registered beat valid. The fill id compare
                                                stays combinational
Evict encoder fit check to ``l2_req_len``,      Three 17-bit equalities and a 15-bit borrow in
-91 ps                                          place of a 33-bit subtract, with the group
                                                select copied per bank column
=============================================== ===============================================

The behaviour at the block and slice ports stayed the same cycle for cycle
over the bench's twelve runs, apart from ``mask_pass`` while a slice is in
reset and ``rop_mask`` while ``rop_valid`` is low.

The leaner operand path also removed most of the broadcast buffering, so
the slice shrank from 87,466 to 66,967 placed cells. The core was narrowed
from 235.386 um to 201.96 um to keep the placed design at 54%, and the top
outline follows it (runs record 009).

============================ ============== ==============
Figure                       Record 004     This record
============================ ============== ==============
WNS, placed                  -120.8 ps      +3.5 ps
TNS                          -107.0 ns      0
Cells (no taps, no fill)     87,466         66,967
Cell area (no taps)          10,910 um2     9,091 um2
Core                         235.39 x 105.3 201.96 x 105.3
Utilization, placed          53.6%          53.9%
SLVT share                   25.4%          27.1%
Scan flops on chains         6,873          7,411
============================ ============== ==============

A further change, which registers the tag hit from the next head tile, placed
at +1.75 ps in a separate run and is not in the RTL of this record.

The clock is ideal at this stage, so hold is not judged here. The SLVT share
is within a point of the 28% limit before the clock tree and hold repair add
cells, which the next stage must watch. Slacks on SRAM paths rest on the
typical-only view with a 10% derate and are estimates.
