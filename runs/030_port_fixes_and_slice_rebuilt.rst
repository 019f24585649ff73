Two port defects mended in the top's RTL, the slice rebuilt, and the top on the new RTL
=========================================================================================

This record starts on a replaced machine with no databases. It mends two
defects at the block's ports, both in the top's RTL, rebuilds the slice from
its synthesis, and builds the top on the new RTL.

Code for these runs: commit 020aba2 (RTL, bench, documents) on the flow of
4243b20.

A ring write answered RESET and then applied
--------------------------------------------

After a core reset ``config_regs`` set its ``accepting`` line again in its
first cycle, while ``ring_node`` still saw the old level through its
two-flop synchronizer, 20 to 30 ns late against a reset of 7.3 ns. The node
raised its request on that stale level, the core left its reset, captured
and applied the write, and the node then saw the reset's dip on
``accepting`` while still requesting and answered RESET (design review
DR-8, second case).

The two sides now agree that the reset has been seen. The core arms again
only after a change of the ring's new ``reset_seen`` level that comes after
its last reset cycle, and the ring changes that level only while it sees the
core disarmed and holds no request. It raises a request only on two armed
samples in a row. Neither rule rests on the ratio of the clocks. The price is
a longer RESET window after ``rst_n`` rises:

.. list-table:: Latest access answered RESET after ``rst_n`` rises (clk 909 ps, ring_clk 10 ns)
   :header-rows: 1

   * - Reset length
     - 4243b20
     - 020aba2
   * - 8 cycles
     - 15.2 ns
     - 33.4 ns
   * - 13 cycles
     -
     - 28.5 ns
   * - 30 cycles
     -
     - 22.2 ns
   * - 68 cycles
     -
     - 22.0 ns

By the handshake's delays the worst case is about 36.4 ns, so the interface
states four ring cycles (40 ns). These figures come from a scratch bench of
the handshake, which is not in the tree, and so does a Murphi model of the
handshake with free interleaving of the two clocks that passed on the new
protocol and failed on the old one. Neither is committed.

The bench's DR-8 run now follows its program with a sweep
(``+then=reset_write``): 182 DEPTH_BASE, SAMPLE_PATTERN and COMMAND writes
reach the node from 40 cycles before ``rst_n`` falls to 60 cycles after it
rises, with resets of 8, 13, 27 and 68 cycles, and each is read back. On
4243b20 it reads::

    [15548] rst_n low 8 cycles, DEPTH_BASE write reaches the node 7.00 cycles after rst_n fell: RESET, DEPTH_BASE reads 00c16f18, a violation
    [45383] reset write sweep: 182 writes, 36 answered OK, 146 answered RESET, 49 violations

On 020aba2 it finds no violation (19 OK, 163 RESET). The 27- and 68-cycle
resets showed no violation on 4243b20 either, although the defect can occur
with them near the reset's start or end.

A fill beat taken before its read leaves the port
-------------------------------------------------

A slice opens its read at its grant, a cycle before the request leaves the
port, and rows 0 and 1 see a fill beat a cycle after rows 2 to 4. A beat
that the L2 sent one cycle (every row) or two cycles (rows 0 and 1) ahead of
the request therefore found the read open. The arbiter now clears the valid
of a beat whose id names the slice of its registered read choice, at the
port register and again at the register of rows 0 and 1. It adds a 3-bit
compare ahead of the port's valid register and nothing on the data path.
Hit and miss latencies are unchanged.

The encodings run now follows its program with early beats
(``+then=early_fill``): each lane misses alone, and a beat naming its slice
comes 1, 2 and 3 cycles ahead of the header read, as plane, raw and
base-delta, 72 trials. On 4243b20::

    early fill, plane beat 1 cycle ahead: failing lanes 0 1 2 3 4 5 6 7
    early fill, raw beat 2 cycles ahead: failing lanes 0 1 5 6
    [28682] early fill: 72 trials with an early beat and 8 without, 36 failed

On 020aba2 none fails. The sign-off allows twelve bench runs, which the
bench already had, so both tests follow existing programs.

Function checks on 020aba2
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/depth_unit.toml --only lock,design,bench,coverage,mutants``
     - PASS (bench 16 of 16 items, 186 s; mutants 817 s at 4 jobs; the three
       survivors as before)
   * - ``make mutant-proofs``
     - PASS, 5 proved, 5 broken variants refuted
   * - ``make fourstate``, ``make arbiter-miter``
     - PASS, PASS (5 seeds)

The slice rebuilt (``s30``)
---------------------------

``s30`` is a build from synthesis at 8 threads on the flow of 4243b20 (the
slice's RTL did not change). Its tree stage repeats ``s17``'s exactly at SS:
registers spread over 43.9 ps about a mean of 373.1 ps, port registers
within -11.9 to +12.4 ps, SRAM clock pins within -12.5 to +5.1 ps, 10,480
hold buffers. Its global route repeats ``s17``'s (no overflow, setup
-82.1 ps and TNS -0.53 ns at the stage's end, hold repair from 14.8 to
20.0 ps at FF), and its detailed route ended with no violation after 5
iterations (8 threads, 1 h 57 min and 26.4 GB on a loaded machine, against
56 min for ``s17``).

Its sign-off (``signoff run signoff/depth_slice.toml -D variant=s30``, 6
jobs, about 33 minutes on the loaded machine) reads ``s17``'s figures: OPEN
on slack (setup -64.6 ps at SS on 240 endpoints, TNS -3.71 ns, worst
``pattern_data[3]`` to ``pattern_entry[5].offsets[3]``; output setup -8.9 ps
on ``evict_data[110]``), clocks and electrical (slew over the limit on 19
pins at SS), 26 checks passing, and its record check finds every figure
within 2% of ``runs/signoff.csv`` (84,475 placed cells, cell area
10,732.6 um2, 39.0 mW). The committed flow therefore rebuilds ``s17``.

The top on the new RTL (``t10``)
--------------------------------

``t10`` is the top built from synthesis on 020aba2, on ``s30``'s views from
its tree stage (variant ``s30c``, ``make slice-abstract
ABSTRACT_STAGE=4_cts``), because the routed slice was not ready when the RTL
was; the floorplan, pins and obstructions of both views are the same, and
``SLICE_INSERTION`` stays at 408 ps. 4 threads, as ``t9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t9`` (4243b20, routed ``s17``'s views)
     - ``t10`` (020aba2, ``s30``'s tree-stage views)
   * - Setup after the tree stage's repair, SS
     - -80.9 ps, 23 endpoints
     - -49.5 ps, 29 endpoints (``arbiter/fill_data_gate`` clone enable)
   * - Hold after the tree stage's repair, FF
     - +7.0 ps
     - +12.3 ps (5,954 hold buffers)
   * - Global route overflow (25 iterations, no repair)
     - 1,186 (M6 1,048)
     - 679 (M6 503, M7 56, M3 45)
   * - Overflow by region: spine, row channels, over the slices, notch
     - 30, 24, 1,111, 13
     - 28, 25, 519, 105
   * - Spine by guides, below and beside the notch
     - 133%, 138%
     - 136%, 137%
   * - Setup and hold on the global routes before repair
     - -1,939.8 ps, -85.4 ps
     - -2,018.3 ps, -224.6 ps

The global route took about 2 h 7 min. Its overflow lies where ``t9``'s did,
in the moat of W3 and at the notch's corner, and the row channels of the
west column carry 114% to 119% of their usable tracks by guides. The worst
setup endpoint at the tree stage is the enable of a clone of the arbiter's
fill data gate, which the fill valid drives; its path was not read, so
whether the new compare lengthens it is open. The hold figure on the global
routes is worse than ``t9``'s, but ``t9`` was built on the routed slice's
views, so the two are not like for like, and the cause was not examined.

.. image:: img/top_grt_t10.png

Trial ``t10`` at global route (cells in blue, overflowing grid cells in red).

``make hierarchy-skew-cts`` with ``t10``'s tree (wires estimated from
placement) and the routed ``s30`` with its extracted wires, one corner a
session (about 22 minutes):

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew of clk, ``t10`` with ``s30``
     - Spread of the levels' means
     - Top port registers about their mean
     - ``t9`` with ``s17`` (runs record 029)
   * - SS
     - 85.5 ps
     - 7.0 ps
     - -9.7 to +10.4 ps
     - 84.3 ps
   * - TT
     - 75.5 ps
     - 17.3 ps
     - -10.6 to +12.4 ps
     - 73.5 ps
   * - FF
     - 78.7 ps
     - 21.4 ps
     - -13.1 to +14.1 ps
     - 76.8 ps

All three are within 100 ps at the tree stage. The top's clock slew at its
own registers reads 73.5 ps at SS (410 pins over 60 ps) and 48.7 ps at TT.


Not run or not finished
-----------------------

- The top was not routed in detail, so neither defect's mend has been
  signed off at layout, and the top's whole sign-off did not run.
- The slice's setup, clocks and slew misses (as in ``s17``) were not
  repaired.
- Revision ECO, hand-off views and the release run did not run.
- Two weaknesses of the ring handshake found by reasoning and not tested: a
  write that reaches the node during a core reset could, with an
  acknowledge still high from the access before, be held and answered OK
  and applied, which the interface's outcome table does not list (no sweep
  showed it); and a COMMAND write captured just before a core reset is
  answered RESET although a flush it started may already have written tiles
  to the L2. The second predates 020aba2.
- The new compare on ``l2_fill_id``'s path into the port's valid register
  has been timed only at the top's tree stage and global route.
