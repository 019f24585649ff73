Slice placement at 54%
======================

The slice was floorplanned at 237.546 x 107.46 um (core 235.386 x
105.30 um, runs record 002) and placed with ``make slice-place``: timing-
and routability-driven global placement, ``repair_design``, detailed
placement and setup repair with ``TNS_END_PERCENT`` = 5.

.. image:: img/slice_place.png

The tool's lines::

    worst slack max -120.81
    tns max -107043.52
    reg2reg slack -110.0 end lane[10].evaluator/above_one$_DFF_P_/D start s4_internal$_DFF_P_/QN
    to_sram slack -79.7 end bank[0].storage/memory/memory/raddr_in[2]
    from_inputs slack -120.8 end masks/entry[5].data[9]$_DFF_P_/D
    to_outputs slack 23.9 end evict_data[67]
    check_floorplan: pass utilization 53.6% (target 54% within 3 points)
    check_placed: PASS

Diagnosis
---------

The floorplan targets hold: 53.6% placed, banks flush and facing their
channels, keep-outs clear, pins on their sides, four complete chains. The
wider core spread the lanes, and the worst internal path lost 10 ps
against the narrower slice (-110 against -100 ps). Setup repair stops at
the paths below, all of which are long in the RTL (slow corner, ideal
clock, 5% derate, 27 ps uncertainty):

======================================= ================================ ====== ============================================
Startpoint                              Endpoint                         Slack  Cause (RTL unit)
======================================= ================================ ====== ============================================
``cfg_func[1]`` (port, 545 ps budget)   ``masks/entry[5].data[9]``       -121   ``depth_bank`` and ``mask_output``: the
                                                                                depth function is decoded in the S6 compare,
                                                                                and the pass bits go on into the mask FIFO in
                                                                                the same cycle
``s4_internal``                         ``lane[10].evaluator/above_one`` -110   ``depth_slice`` and ``sample_lane``: the
                                                                                internal-quad operand select (272 ps with its
                                                                                fan-out to 16 lanes) ahead of Booth terms,
                                                                                carry-save tree, 44-bit add and range test;
                                                                                27 levels
``l2_grant`` (port)                     ``bank[0]...raddr_in[2]``        -80    ``miss_sequencer`` and ``depth_slice``: the
                                                                                grant reaches the shared SRAM read-address mux
                                                                                in the same cycle, across all eight banks
Ports ``cfg_base``, ``fill_*``,         ``sequencer/l2_req_addr`` and    -87 to ``miss_sequencer``: base plus tile address,
                                        ``beats_left``                   -46    and the fill id compare against
                                                                                ``slice_id``, from the pins
======================================= ================================ ====== ============================================

Registering ``cfg_*``, ``slice_id``, ``l2_grant`` and ``fill_*`` at the slice
pins, moving the operand select and the Booth recoding of the offsets one
stage earlier, and giving each bank row its own copy of the read address
register would remove these paths. The RTL is not changed here.

============================ ============== ==============
Figure                       209 um core    235 um core
============================ ============== ==============
Utilization, placed          60.8%          53.6%
WNS                          -99.9 ps       -120.8 ps
Register-to-register WNS     -100 ps        -110.0 ps
TNS                          -66.2 ns       -107.0 ns
Hold WNS (ideal clock)                      -1.2 ps
Cells (no taps)              88,378         87,466
Buffers                      16,627         15,719
Cell area (no taps)          11,010 um2     10,910 um2
SLVT share                                  25.4%
============================ ============== ==============

The placed timing misses the target of -45 ps. Figures that include SRAM
paths rest on the typical-only view with a 10% derate and are estimates.
