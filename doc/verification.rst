Depth unit verification
=======================

The depth unit is verified at its block ports by one self-checking testbench,
``tb/depth_unit_tb.sv``, against a bit-accurate Python reference model,
``model/depth_model.py``. The model is written from the interface document and
the specification alone. A generator, ``model/gen_cases.py``, drives the model
through a program of quads, plane writes, register accesses and resets, and
writes the program together with everything the bench must see into
``tests/cases``. The bench replays the program on the RTL, or on a netlist, and
compares.

Running it
----------

You regenerate the cases and test the model with::

    python3 model/gen_cases.py
    python3 -m pytest model -q

The generator is deterministic: every run has its own fixed seed, so the files
change only when the model or a case changes. You build and run the bench from
the project root with Verilator::

    verilator --binary --timing -Wno-fatal -j 4 --top-module depth_unit_tb -o bench \
        rtl/common/*.v rtl/slice/*.v rtl/top/*.v \
        tb/models/fakeregfile_128x64.v tb/depth_unit_tb.sv
    obj_dir/bench +test=workload +seed=1 +period_ns=0.909

The plusarg ``+then=NAME`` runs one of the directed tests below after the
program, and ``+test=NAME`` with a directed test's name runs it alone, with no
case files.

Each run prints its progress with the cycle number, one ``ERROR`` line for each
failed check (the first twenty), a summary, ``FIGURE cycles N`` and finally
``BENCH PASS`` or ``BENCH FAIL``. A failing run also raises ``$error``. The
plusarg ``+trace`` prints every ring packet in and out. A watchdog ends a run
that passes the cycle limit given in its program.

Runs
----

The twelve runs together take about 200,000 core cycles and 20 to 30 s of RTL
simulation. The sign-off allows twelve runs at most, so the two directed tests
follow the programs of the encodings and DR-8 runs.

============================================ =======================================================
Plusargs                                     What the run checks
============================================ =======================================================
``+test=workload +seed=1``                   Sustained hits on all eight lanes with no
                                             back-pressure, after a warm-up that fills eight tiles a
                                             lane. It prints ``FIGURE hit_samples_per_cycle`` (16
                                             samples for every quad accepted over 300 cycles of the
                                             steady stream) and ``FIGURE hit_latency_cycles``, the
                                             worst over the eight lanes of the latency (accept edge
                                             to ``rop_*`` transfer edge) of one hit per lane on an
                                             idle block, and of one hit per lane accepted in the
                                             first ready cycle after a DEPTH_CTRL write. The run
                                             fails if a lane's latency differs from the
                                             specification's pipeline table or passes its limit of
                                             12 cycles. It is the activity run for power.
``+test=encodings +seed=2 +then=early_fill`` Misses of every encoding: fills from raw, base-delta,
                                             plane, encoding 3 and never-written slots, and
                                             evictions of dirty victims as plane, base-delta and
                                             raw, clean victims, a miss on the tile just evicted,
                                             COMMAND flush, invalidate and both with their STATUS
                                             bits, and fill beats for an idle slice, which it must
                                             ignore. Then eight tiles on slice 0 at a fresh base
                                             test the encoder's choice at its edges: a tile that one
                                             plane writes except for one sample, a sample exactly
                                             32,767 above the base with a borrow from its low bits,
                                             and samples 36,864 above it at six sample positions,
                                             each checked beat by beat against the interface's
                                             encoding rules. Throughout the run the last beat of
                                             every read is followed in the next cycle by a beat for
                                             the same slice, which has no read outstanding and must
                                             ignore it. It then runs the early fill test (Directed
                                             tests).
``+test=same_tile +seed=3``                  Back-to-back quads on one quad address and on two,
                                             three and four alternating addresses at full rate,
                                             under every depth function with writes on and off, in
                                             D24 and D32F, a plane write accepted in the same cycle
                                             as a quad that uses its index, and planes that cross 0
                                             and 1 or wrap at 40 bits, so that both conversions
                                             clamp. Finally, in D24 and then D32F, pixel depths just
                                             below and just above -64, -2, 0, 1, 2, 4, 8, 16, 32, 64
                                             and 128 are offset across the boundary in both
                                             directions on every lane and sample, and the L2 image
                                             shows every result.
``+test=nonuniform +seed=4``                 Evaluation at nonuniform sample patterns, no plane
                                             encoding for a tile written under a nonuniform pattern,
                                             and a write to an entry of the active pattern while
                                             tiles are plane-fit (drain, reload, plane-fit cleared),
                                             against a write to an inactive pattern that keeps it.
                                             Finally every slot of four slices is written under a
                                             nonuniform pattern and rewritten under a uniform one,
                                             and none may be plane-encoded.
``+test=state +seed=5``                      State changes between quads: depth function, write
                                             enable, base, pattern and format, a flush and an
                                             inactive-pattern write while quads keep arriving, reads
                                             during traffic, ERROR and BUSY status, and ring packets
                                             with ``hop`` above 0 and responses forwarded one ring
                                             cycle later while a read is outstanding. Finally a
                                             function, write enable, base and format write is each
                                             followed by one quad on every lane, which is accepted
                                             in the first ready cycle. The function and write enable
                                             steps alternate so that the quad's mask, or the next
                                             one's, differs if it used the old setting. After the
                                             base and format writes the quads miss and their fills
                                             show the setting used.
``+test=backpressure +seed=6``               Random ``rop_ready`` (60% low), ``rop_ready`` held low
                                             for 300 cycles, one L2 credit and gaps between fill
                                             beats. Then every lane dirties one tile, plane,
                                             base-delta and raw in turn, and COMMAND flush evicts
                                             all eight at once while the L2 holds back its single
                                             credit for random gaps and ``rop_ready`` is held low.
                                             Misses with dirty victims follow. Last, every slice
                                             misses on a clean victim while the L2 holds its credit,
                                             so all eight wait with a read, and once the credit
                                             returns the next eight reads must go round in slice
                                             order from the slice granted last. This reads the
                                             specification's round-robin arbiter as slice order. The
                                             interface leaves the order free for the L2, which must
                                             not rely on it.
``+test=dr1 +seed=7``                        Review case DR-1: tiles plane-fit under one uniform
                                             pattern, the pattern changed while they are dirty,
                                             evicted by misses and by COMMAND, refilled, and tested
                                             with EQUAL so that a wrong encoding or a rebuild at the
                                             local pattern copy changes the masks. Then every slot
                                             of every slice is refitted with a second plane after a
                                             pattern change and must be plane-encoded.
``+test=dr2 +seed=8``                        Review case DR-2: dirty tiles, then a base change, a
                                             format change and a base change back. The L2 image
                                             shows where each flush wrote, and a plane tile flushed
                                             at the format change must be rebuilt in D32F.
``+test=dr4 +seed=9``                        Review case DR-4: a core reset in mid-traffic with the
                                             L2 leaving its reset 6 cycles before the block, one L2
                                             credit, a quad on every lane offered in the first cycle
                                             after the reset, and a ring write in the first ring
                                             cycle after it.
``+test=dr5 +seed=10``                       Review case DR-5: a core reset while tiles are cached,
                                             with the L2 leaving its reset 40 cycles after the
                                             block. The tiles are used again after the reset at
                                             another base, so a stale tag changes the masks.
``+test=dr6 +seed=11``                       Review case DR-6: pattern changes and active-entry
                                             writes, each followed by quads that are offered while
                                             ``rast_ready`` is low, so the first is accepted in the
                                             first ready cycle.
``+test=dr8 +seed=12 +then=reset_write``     Review case DR-8: a ring reset alone in mid-traffic
                                             with a request in the first and second ring cycles
                                             after it (both dropped) and in the third (answered), a
                                             ring reset while a core write is held by a blocked
                                             drain followed by a second write, a core reset during a
                                             ring write and during a held write, and a write during
                                             a core reset (status RESET). Every case is read back.
                                             It then runs the reset write sweep (Directed tests).
============================================ =======================================================

Directed tests
--------------

These tests build their own stimulus and expectations in the bench. Each
prints one line for every trial and a summary, and keeps going past the error
limit so that the summary counts every failed trial.

Reset write sweep (``reset_write``)
  A DEPTH_BASE, SAMPLE_PATTERN (0x012) and COMMAND (flush and invalidate)
  write in turn is sent to reach the node at a planned ``ring_clk`` edge,
  and ``rst_n`` falls at a chosen time before or after that edge, clear of the
  rising edge of ``clk``. For 182 writes ``rst_n`` stays low for 8, 13, 27
  or 68 cycles, and the writes reach the node from 40 cycles before it falls
  to 60 cycles after it rises, every 0.25 cycles through an 8-cycle reset and
  the 6 cycles after it, so that a DEPTH_BASE write of 0x00c16f18 reaches it 7
  cycles into an 8-cycle reset. For the other 79, ``rst_n`` is low for 8
  cycles, high for 10 to 60 and low for 8 again, and the writes reach the node
  from 3 cycles before the second fall to 60 cycles after the second rise.
  Gaps of 23 to 38 cycles make the second reset fall as the core arms again
  after the first, so that the ring may see the core armed at a single ring
  edge. With these gaps the writes reach the node every 0.25 cycles from 10 to
  12 cycles after the second fall, at the next ring edge, where a ring that
  starts its request on one armed sample has the write applied and answers
  RESET (variant ``request_on_one_sample`` in the Protocol models document,
  section Broken variants). After the response and the reset, the register is
  read back, or STATUS once ``busy`` is 0. A write answered RESET must leave
  the register at 0 (STATUS at 0 for COMMAND). A write answered OK must have
  taken effect (STATUS 0x6 for COMMAND), or, if it reached the node before
  ``rst_n`` fell (the second time, for a pair), may read 0 because the reset
  followed its capture. Any other status, or a read-back that is not answered
  OK, is a violation too. The sweep takes about 56,000 cycles, 18,000 of them
  for the pairs.

Early fill (``early_fill``)
  Every lane misses on a tile of its own, one at a time, on an idle block
  with DEPTH_CTRL at EQUAL with writes on in D24. The first round has no
  extra beat, and gives each lane's distance from the accept edge to the
  edge at which the header read leaves on ``l2_req_*``. In nine more rounds
  the L2 sends a beat with ``l2_fill_id`` naming the slice 1, 2 or 3 cycles
  before that edge, whose bits [1:0] are plane, raw or base-delta. The real
  tile is raw or base-delta, with an encoding other than the early beat's
  when that is raw or base-delta, so a taken beat changes the data read.
  Four quads follow on the tile, each with a flat plane at the depth that
  one quad of the tile holds in all its samples, and each must pass in full.
  The trial fails if the header read leaves at another edge, if the next
  request is not the data read of the real header (address and length), or
  if a mask differs. After each round a COMMAND flush must write back every tile of the
  round with exactly the beats it was filled from. The test takes about
  11,000 cycles alone and 17,000 after the encodings program, whose L2
  latency it keeps.

Checks
------

The bench checks these in every run:

* Every mask of every lane, in order, with its sequence number, against the
  model. ``rop_valid`` and ``rop_mask`` must not change while a mask waits for
  ``rop_ready``.
* Every ring response: ``resp``, ``hop`` of 0, ``write``, ``addr``, status, and
  ``data`` (the write data for writes, the read data or 0 for reads). Every
  forwarded packet must leave exactly one ring cycle after it entered.
* The L2 port: no request without a credit, ``l2_req_len`` of 0 on writes and
  ``l2_req_data`` of 0 on reads, and ``l2_link_up`` high within 12 cycles after
  a core reset and low only during one.
* The fills of every slice, in order: each read of a slot's header beat (beat 0)
  starts a fill, and the slots must follow the model's misses, victim choice and
  LRU order. ``l2_req_id`` names the slice, and slice i serves lane i.
* ``rast_ready`` of every lane and ``rast_plane_ready`` fall at the same edge.
  After a drain every quad credit is back, so every lane must be ready in the
  cycle that ``rast_plane_ready`` rises. The run prints how many lanes accept a
  quad in that cycle.
* During a core reset, from the second edge on, ``rast_ready``,
  ``rast_plane_ready``, ``rop_valid``, ``l2_req_valid`` and ``l2_link_up`` are 0.
  During a ring reset and in the cycle after it, ``ring_out_valid`` is 0.
* After the final flush, every L2 beat that the model initialised or wrote
  equals the model's, and the block wrote no other beat. After the last core
  reset, no beat of a slot that was in use before it is written.

A mask that arrives before a core reset must be a prefix of the model's stream
for that phase. After the reset the bench checks the new phase completely, with
sequence numbers from 0, on slots that the phase before never touched.

Bench environment
-----------------

The bench drives inputs at the falling edge of ``clk`` and samples at the rising
edge. ``clk`` has the period of ``+period_ns``; ``ring_clk`` runs at 10 ns with
an offset.

Raster
  Each lane offers its quads in program order and holds a quad until it is
  accepted. A plane write waits until every earlier quad with its index has been
  accepted, and a later quad waits for every earlier plane write, so each quad
  takes the plane that the program gave it.

ROP
  ``rop_ready`` is random for each lane and cycle at the run's busy percentage,
  or held low on command.

L2
  A beat-addressed memory loaded from the run's initial image. Beats never
  written read as 0. Requests enter a buffer and are applied in order after the
  run's latency, one a cycle. A write is applied then; a read copies its beats at
  that point and returns them in address order, reads in request order, with
  random gaps. A credit is returned for each request taken out, at once or after
  random gaps. The L2 shares the
  core reset but leaves it at the run's offset from the block, and grants its
  credits, one a cycle, only once it is out of reset and has seen ``l2_link_up``.
  When asked, it follows the last beat of a read with one beat of random data for
  the same slice, unless the L2 already holds that slice's next read.

Ring master
  Sends requests with ``hop`` 0 and keeps one outstanding, except in the BUSY
  check. A write to DEPTH_CTRL, DEPTH_BASE, COMMAND or SAMPLE_PATTERN first waits
  until every earlier quad has been accepted and ``rast_plane_ready`` is high.
  The quads after it are offered once ``rast_plane_ready`` falls, so they are
  accepted after the change. STATUS is polled until ``busy`` is 0 after a
  command, then compared.

Case files
----------

Each run has five files in ``tests/cases``, read with ``$readmemh``. Each starts
with a comment line. Entries are hexadecimal words, one a line.

=========================== ====== =========================================================
File                        Width  Contents
=========================== ====== =========================================================
``NAME_program.hex``        192    Settings, then the program, ending with END
``NAME_masks.hex``          32     Expected masks in program order: [31:28] phase, [26:24]
                                   lane, [21:0] mask word. ``ffffffff`` ends the list
``NAME_fills.hex``          32     Expected fills in order: [31:28] phase, [26:24] slice,
                                   [23:0] slot. ``ffffffff`` ends the list
``NAME_l2_initial.hex``     288    [287:286] kind, [285:256] beat address, [255:0] beat.
                                   Kind 3 ends the list
``NAME_l2_final.hex``       288    As above. Kind 0 is a beat that must match, kind 1 a slot
                                   (the address of its beat 0) that is not compared
=========================== ====== =========================================================

A program entry is [191:184] operation, [183:176] a, [175:160] b, [159:128] c and
[127:0] data.

=================== ===================================================================
Operation           Fields
=================== ===================================================================
01 settings         b L2 credits, c cycle limit, data [15:0] L2 latency, [23:16] ROP busy
                    percent, [31:24] fill gap percent, [47:32] L2 reset offset (signed)
02 quad             a lane, b[0] latency tag, data [39:0] quad word
03 plane write      a index, data [103:0] plane word
04 plane with quad  a index, b lane, data plane word. The next entry is the quad accepted
                    in the same cycle
05 ring write       a flags, b address, c data, data [1:0] status. Flags: 01 state change,
                    02 release on response, 04 OK or RESET allowed, 08 do not wait, 10
                    response may be lost, 20 no barrier
06 ring read        a flags, b address, c data, data [1:0] status, [63:32] data if the last
                    write with flag 04 returned OK. Flags: 01 use that data, 04 OK or RESET
                    allowed, 08 wait for the response
07 poll STATUS      c expected STATUS once ``busy`` is 0
08 wait idle        Every quad answered, ring and L2 idle
09 delay            c cycles
0A core reset       c cycles before the reset is asserted
0B release          data [15:0] L2 release offset (signed). The quads that follow are
                    offered in the first cycle after the release
0C ring reset       c cycles before, b ring cycles asserted, a[0] send a write of data to
                    0x01F in the first and second ring cycles after it. A ring access
                    that follows is sent in the third
0D ROP hold         a 1 hold, 0 release, c cycles after which the hold ends
0E measure          c quads to skip, b window in cycles
0F ring forward     b packets forwarded back to back after a read of c (expected data)
10 spurious fill    a slice, b beats, sent once that lane is idle
12 BUSY pair        a read of b (expected c) and, one ring cycle later, a write of data
                    [31:0] to data [43:32], which must be answered BUSY
13 note             data is 16 characters printed as progress
14 L2 pace          c L2 latency, a percent of cycles in which a due credit is held
                    back, b percent of reads followed by a beat after their last
15 round robin      the next b reads must follow the last one in slice order
00 end              Wait idle and compare the L2 image
=================== ===================================================================

Expected results
----------------

The generator builds each run by calling the model in program order: every
quad, plane write and register write is applied to the model when it is added to
the program, and the mask, read data and status that the model returns, and the
fills it makes, are written as the expectation. The bench's raster rules above make the order in
which the block accepts quads agree with that order on every lane and against
every plane write and state change. A core reset restarts the model, excludes
from the final comparison every slot that the model touched before it, and
starts a new phase. The final L2 image is the model's memory after the final
flush. The generator checks its own cases too: it stops if a slot gets initial
content after the model used it, or if a review case does not produce the
encoding it is built for.

``model/test_depth_model.py`` checks the model against values worked by hand
from the documents: D24 and D32F conversion, plane evaluation with its rounding
and 40-bit wrap, the depth functions, each encoding's round trip and its limits,
plane-fit, sequence numbers, LRU and reset.

Readings of the documents
-------------------------

Where the documents leave a choice, the model takes the following one.

* A flush caused by a DEPTH_BASE write writes the cached tiles to the old base,
  since they belong to the old buffer. A format change flushes in the old
  format's state.
* A plane-fit state cleared by a second plane stays cleared until the next fill,
  even over a pattern load. The quads that rebuild a plane tile are part of its
  fill and record nothing.
* DEPTH_CTRL reloads the pattern only when its ``pattern`` field changes.
  No case changes ``pattern`` and ``format`` in one write.
* A write response carries the write data whatever its status.
* STATUS is compared only after a COMMAND, so the done bits of the flush that a
  base or format change runs are not checked.

What the bench does not cover
-----------------------------

The bench holds ``scan_en`` and ``test_mode`` at 0, because the RTL has no scan
chains. Shifting through every chain, with every clock gate opened by its test
enable, is simulated on the placed netlists (``make scan-shift-slice`` and
``make scan-shift-top``). Four-state behaviour after reset is covered by the
simulation below. A quad accepted in the very cycle that a register write is captured
is not produced, because the bench holds quads before a state change. Writes
to STATUS and COMMAND writes with neither bit set are not made.

The early fill test takes the edge at which a header read leaves from its own
first round, because the documents give no miss latency at the ports. It
needs that latency to be the same for every miss of a lane, and fails a trial
in which the read leaves at another edge. The reset write sweep keeps ``ring_clk`` at its fixed offset and
moves ``rst_n``, so the phase between the two clocks changes only through
their slow drift during the run.

Four-state reset simulation
---------------------------

``make fourstate`` (``scripts/fourstate.sh``) simulates the RTL in Icarus with
``tb/fourstate_tb.v``: both resets asserted from time zero, released apart,
and every input idle. From the eighth clock cycle after the core reset it
fails if any control output (``rast_ready``, ``rast_plane_ready``,
``rop_valid``, ``l2_link_up``, ``l2_req_valid``, ``ring_out_valid``,
``scan_out``) is unknown. It passes on the RTL. ``scripts/fourstate.sh
--fault`` removes the reset of the mask buffer count in a copy of the RTL,
and the simulation then fails with ``rop_valid`` unknown on every lane.

Mutants
-------

The sign-off's mutant check runs the twelve runs on mutated copies of the RTL.
Each run starts with every flop at ones and holds ``scan_en`` and ``test_mode``
at 0, as the bench drives them. The mutants that survive it are covered as the
table shows. They are named by their text, because their numbers follow the
draw and move when the RTL changes.

========= ============================================ ===============================================
Level     Mutant                                       Covered by
========= ============================================ ===============================================
slice     ``tile_tags``: the age gate's enable loses   The encodings run, from a start of zeros or of
          its reset term (``!rst_n`` stuck at 0)       random values
slice     ``quad_base``: the clock gate of pixel 3     The scan shift simulation of the placed slice
          ignores ``scan_en``
block     ``miss_sequencer``: ``l2_req_addr[0]``       Proofs ``request_address`` and
          cleared when the request register opens      ``arbiter_fields``
          without a load
block     ``miss_sequencer``: ``l2_req_len`` reloaded  Proofs ``request_length`` and
          when the request register opens without a    ``arbiter_fields``
          load
block     ``miss_sequencer``: ``miss_tile`` reloaded   Proofs ``miss_tile`` and ``head_hold``
          from the FIFO head in every cycle of a
          sequence
========= ============================================ ===============================================

Tag ages
~~~~~~~~

From the check's start every age is 7, and the mutant keeps them through the
reset. After a reset every slot is free, so the victim is the lowest free slot
until all eight are filled, and each fill makes its slot the most recent. The
eight fills leave a true recency order whatever the ages held before, so no
run can see the mutant from that start. From a start of zeros the ages stay
equal after the reset, and the least recently used slot is always slot 0. You
see the encodings run fail on the mutant when you build the bench on a copy of
the RTL with the mutant, with ``--x-initial unique``, and start it from zeros
or from random values::

    obj_dir/bench +verilator+rand+reset+0 +test=encodings +seed=2 +period_ns=0.909

It reports wrong fill slots on slice 2 (``expected slot 000405, got slot
000408``). From ones it passes, and the unchanged RTL passes from every start.
The gate-level simulation starts from random values, so it would catch the
same fault in a netlist.

Test enable of a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL, ``scan_en`` does nothing but hold every clock gate open, and the
runs hold it at 0 as functional mode does. The test enable matters in scan
shift. In a copy of the placed slice (``3_place.odb`` of variant ``base``) with
the scan enable pin of ``origin/pixel[3].pixel_gate/cell`` tied low, the steps
of ``scripts/scan_shift.sh`` fail twice. The chain tracer reports that clock
gate without ``scan_en`` on its scan enable, and the simulation fails chains 2
and 3 from every start, with 56 to 74 mismatches in 129 or 130 bits. On the
unchanged database both pass.

Proofs
~~~~~~

``tb/proofs/mutant_proofs.py`` proves the block's three survivors equivalent at
the block ports, in five parts that SymbiYosys (engine ``abc pdr``) closes in
about seven minutes together::

    python3 tb/proofs/mutant_proofs.py [--out DIR] [--only NAME ...] [--fault]

Each proof pairs a copy of the RTL with a mutated or constrained copy on the
same inputs and asserts that their outputs agree. Every register starts at
zero, as in the check's own proofs, and ``scan_en`` and ``test_mode`` are held
at 0, as the sign-off's ``[[inserted]]`` table holds them in functional mode.
With ``scan_en`` free the request-field mutants differ, because the test
enable opens the request register's clock gate in every cycle. The proofs
clock each register group on ``clk`` with its gate's enable as a register
enable, which is the gate's behaviour with its test enable low.

================== ===========================================================================
Proof              Statement
================== ===========================================================================
request_address    The mutated sequencer's outputs equal the RTL's in every cycle, except
                   ``l2_req_addr`` and ``l2_req_len`` while ``l2_req_valid`` is low
request_length     The same for the mutant that reloads ``l2_req_len``
arbiter_fields     The arbiter's outputs do not change when the address and length of every
                   slice whose request line is low are replaced by arbitrary values
miss_tile          With the tag store in the loop, and a FIFO head that keeps its tile while
                   it is not popped, the mutated sequencer's outputs equal the RTL's in every
                   cycle, except ``miss_tile`` outside the fill and the rebuild's issue
head_hold          ``slice_input``, fed only against the credits it has granted since its
                   reset, keeps its head's tile and valid bit at every edge that does not
                   pop it
================== ===========================================================================

Before a proof the script checks in Yosys that the design uses these signals
only as the proof assumes: the sequencer's request fields leave the slice
unread, the slices' request fields reach only the arbiter, ``miss_tile`` is read
only by the tag store and by logic that ``issue_internal`` selects, and the tag
store reads its fill tile only through each slot's ``filling`` term. A reader
outside these fails the check. The first two proofs with ``arbiter_fields``
cover the request-field mutants, and the last two cover ``miss_tile`` under the
interface's credit rule (section Slice partition ports). That the quad
distributor keeps the rule is not proved here.

``--fault`` runs a broken variant of each proof, which must fail: the address
and length mutated while a request is up, the arbiter's fields replaced while
the request line is high, and the last two proofs without the head rule and
without the credit rule.
