The top on the mended RTL routed in detail, and why its global routes miss timing
===================================================================================

This record keeps the machine and the databases of runs record 030. It
routes the top ``t10`` (RTL of 020aba2, the mended ring handshake and fill
beat drop) in detail. It also reads why ``t10``'s global routes estimate
setup at -2,018.3 ps and hold at -224.6 ps against -49.5 ps and +12.3 ps at
its tree stage, and tries the top's timing ECO on a copy of those routes.

Code for these runs: the RTL of 020aba2 and the flow of 4243b20 for the
route (unchanged for that stage at 74baf67); commit 74baf67 for the ECO
trial.

Ring handshake model
--------------------

The Murphi model of the ring handshake that runs record 030 left as a scratch
file is now in ``make model`` (commit bd14303), with three broken variants:
arming on the request seen low (the rule before 020aba2), a ring that
requests on one armed sample, and a core reset that reaches ``config_regs``
for only two edges. The model passes (34,224 states) and each variant fails
with a counterexample. It found no request answered OK that the core did not
capture, so the stale acknowledge listed in runs record 030 cannot answer a
write OK that was not taken. It did find that a write captured just before a
core reset can be answered RESET after its update or its flush pulse has
started, and that a command answered OK can be dropped by a reset before it
runs. The interface's table of cases now states both, and the protocol models
document lists them. The RTL did not change.

Why the global routes miss timing
---------------------------------

``t10``'s global route was run without the stage's repair, because that
repair, with the incremental router, ran at about 170 drivers a minute on
``t8`` (runs record 029). Read on the saved global route with the routed
``s30``'s views, two causes stand out.

Long signal wires keep the placement's buffering. ``repair_design`` finds
900 slew and 26 capacitance violations, and the worst input slew is 3.9 ns
(``arbiter/_4887_/B``), and the scan enables of ``arbiter/chain[1].half_gate``'s
clones see 3.6 ns. The worst setup path ends at a clone enable of
``masks/lanes[6].control_gate`` with 754 ps of slew on its last net.

One clock trunk net is routed around the congestion. Against the placement's
estimate, the wire capacitance of each trunk and tap net grows by up to a
factor of two on the global routes, and that of ``clock_tap_4_west_4_1``, the
tap from row 4's trunk into the west column, by 6.4 (11.4 to 72.8 fF at SS).
At FF its driver's stage then takes 252.4 ps instead of 27.0 ps, so the
registers behind that tap, among them ``distributor/lanes[4]``'s, are
clocked about 325 ps after the top's port registers::

    clock_tap_4_west_4_1_buffer/Y   75.5 fF   61.8   433.6
    clock_tap_4_west_4_2_buffer/Y   15.4 fF  252.4   685.9
    ...
    distributor/lanes[4].quad[10]$_DFF_P_/CLK        905.7   (529.5 on the placement's estimate)
    slack (VIOLATED)                                -224.6

The twenty worst hold endpoints are ``distributor/lanes[4]`` registers
behind that tap, fed from raster input ports whose budget follows the tree's
mean. The top
routes its clock nets without their non-default rule (``CLOCK_NDR_OFF``,
since runs record 012), so the router treats them as signal nets, and the row
channels of the west column carry 114% to 119% of their usable tracks by
guides (runs record 030).

The top's timing ECO on a copy of the global routes
----------------------------------------------------

``flow/scripts/eco.tcl`` (``make top-eco``) was run on a copy of ``t10``'s
global route in place of a routed database, with the routed ``s30``'s views,
and stopped before its routes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design`` on the guides, without the incremental router
     - 10 minutes; 1,598 buffers in 786 nets, 285 cells resized. Setup
       (flow constraints) from -1,976.8 ps with the routed ``s30``'s views; a
       first trial of the same step on ``s30c``'s views took it from
       -2,018.3 to -903.3 ps
   * - ``repair_timing -setup``, 1,000 moves
     - about 25 minutes; TNS -80.3 to -74.8 ns, the worst endpoint
       ``slice_4/scan_in[1]`` (a shift path, timed at 909 ps by the flow's
       constraints) unchanged at -690.9 ps
   * - ``repair_timing -hold``
     - 1,620 endpoints; after 500 moves in about 20 minutes the worst stayed
       at -229.1 ps. Stopped.

With the incremental router, ``repair_design`` stopped at its first update on
GRT-0183 (heap underflow on ``arbiter/data_gate/net27608``). So the stage now
repairs without it and routes every net globally once after the repair, and
its setup repair holds the test inputs low as functional mode does (commit
74baf67). The hold repair cannot make up for a clock branch that is 300 ps
late, so the ECO was not run on the routed top.

Top detailed route
------------------

``make top-route VARIANT=t10 SLICE_VARIANT=s30c NUM_CORES=8`` on ``t10``'s
global route (679 tracks of overflow), started at 01:27. Violations at the
end of each iteration::

    30,366  7,549  5,806  1,643  1,233  1,111  973  937  908  854
    640  537  474  436  400  374  331  407  344  328
    301  293  291  282  276  296  265  263

The route had 263 violations after its 28th iteration (0 to 27), at 07:03,
with a router peak of about 20 GB. The flow's limit is 30 iterations, so it
was still running when this record was written, and the session's stop ends
it. The route wrote no database, so its violations were not read by region
or type.

.. image:: img/top_grt_t10.png

Trial ``t10`` at global route (runs record 030), the start of this route:
cells in blue, overflowing grid cells in red.

The first two iterations took 75 and 100 minutes (runs record 024's whole
route of 31 iterations took 2 h 26 min on 7 threads), and the later ones
about 4 to 6 minutes each. The finish on the routed ``s30``, its GDS
and the sign-off runs were queued behind the route (the release order's
views for the finish) and did not run in this record.

What failed or was not checked
------------------------------

- No top on the RTL of 020aba2 has a final database, so its two port mends
  are checked at RTL (bench sweeps, model, mutants) and not signed off at
  layout. The top's sign-off,
  flat timing, skew, scan shift and hand-off views did not run on it.
- The routed top's timing was not read, so whether the routes kept the
  clock tap's detour, as its guides ask, is not measured.
- The ECO's global route and detailed route after its repair have not run.
  Its hold repair, which was stopped, is the step that the late clock branch
  defeats; the fix belongs at the clock tap's route (tracks for the trunk in
  the west row channels, or fewer signal nets there), which was not tried.
- The ring handshake model excuses an update that the same reset wipes out;
  a write can take effect for a cycle or two and still be answered RESET
  (protocol models document, section Decisions and gaps). The bench does not
  run the case of two core resets close together that the model's
  ``request_on_one_sample`` variant needs.
- ``duplicates`` lists the ring handshake model's start state against its
  reset branch (the same registers cleared twice), left as it is.
