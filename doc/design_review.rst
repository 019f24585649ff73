Design review
=============

The plan was reviewed twice before design work, by reviewers who saw only the
requirements and the plan. Each row below is a fault that a reviewer showed
with a concrete case, the fix that the specification took (or the reason for
none), and the test or run that covers it. Rows DR-1 to DR-13 are from the
first review and R2-1 to R2-6 from the second. Rows C-1 to C-14 are from a
third review, of the clock distribution alone, in which a reviewer who saw
only the requirements, the plan and the proposed clock sections of the
specification and the floorplan document broke the design before it was
built. Row T-1 comes from the routed slice's sign-off timing, not from a
review, and changes the fill interface between the top and the slices. Row
T-2 comes from the top's global routes, not from a review, and moves the L2
port registers away from the place that the plan gives them. A row whose
cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A tile written entirely by one plane under uniform pattern 0 stays
       dirty while the active pattern changes to uniform pattern 1. The
       encoder writes plane format with pattern 1's offsets, and the refill
       rebuilds it at the wrong sample positions.
     - high
     - Loading a pattern copy clears the plane-fit state of every cached
       tile, and the decoder rebuilds a plane tile at the offsets carried in
       its header.
     - Bench run ``test=dr1`` and the pipeline protocol model, whose variant
       without the clear fails
   * - DR-2
     - Tiles of buffer A are cached when the base address changes to buffer
       B. The next quad hits A's tile, and its eviction overwrites B's tile in
       L2. A format change does the same.
     - high
     - A base or format write runs flush and then invalidate inside its
       drain.
     - Bench runs ``test=dr2`` and ``test=state``
   * - DR-3
     - Private 64-bit L2 links would need about 1,000 wires in the 12 um
       spine below the notch corner, against about 770 raw tracks.
     - high
     - One shared 256-bit fill broadcast, one shared 128-bit evict chain,
       the lower rows' private wires over the columns, and a track budget for
       every channel and strip.
     - Top global route with the congestion report by region (runs records
       012 and 014, ``make congestion-regions``). The spine, the row
       channels, the notch-south strip and the area over the slices
       overflow, so this row is open. Runs record 014 found that the global
       router gave the top no M7 track over the slices at all, so the track
       budget has not yet been tested. With M7 open the overflow was 42,438
       tracks (runs record 015). Runs record 016 found the pattern table and
       most of the top's registers in the spine, and 2,765 tracks with M6
       open over the slices as well; runs record 018 found that the slice
       does not route without M6. Runs record 020 gives the top a 20 um band
       of M6 along each slice's pin edge, which cut the overflow to 2,628
       tracks with the slice still routing globally. Runs record 021
       routed the slice in detail on it with no violation, but the top's
       detailed route stopped at 1,406 violations after 11 iterations,
       nearly all M6 shorts just past the bands' inner edges, where the
       top's vertical wires step onto M7 over the slices; kept to the bands,
       M7 overflowed by 53,241 tracks. Runs record 022 counts 922 to
       1,087 nets across a horizontal cut of the spine and bands, about
       their whole vertical capacity. Runs record 023 took the via stacks
       of the top's grid out of the spine's exits and widened the bands to
       30 um: 1,004 tracks of overflow, about 700 at the bands' spine side
       and 235 past their inner edges. In runs record 024 the top's
       detailed route on the flow's grid and these bands stopped at 206
       violations, 164 of them M6 shorts within 5 um past the inner edges
       of the four middle slices' bands. This row stays open.
   * - DR-4
     - The distributor leaves reset before the slice input registers, a
       quad sent in the first ready cycle is dropped and its credit never
       returns.
     - high
     - Credit counters restart at zero, the data sender raises a registered
       link-up signal, and the receiver grants credits only after it.
     - Bench run ``test=dr4`` and the L2 exchange model, whose variant that
       grants before link-up fails
   * - DR-5
     - Tag valid and dirty bits behind a clock gate keep their values
       through a synchronous reset, and the first quad hits a stale tile.
     - high
     - The local reset forces on the enable of every clock gate whose group
       holds reset state.
     - Bench run ``test=dr5`` and the four-state simulation. Gate simulation
       from random starts needs the final netlist (not run yet)
   * - DR-6
     - After a pattern change a quad accepted in the first ready cycle
       reaches S4 before the last pattern words arrive.
     - high
     - ``rast_ready`` stays low until every slice reports its copy complete.
     - Bench run ``test=dr6``
   * - DR-7
     - The kit's SRAM Liberty carries its own power tables, so each macro
       would count about 10 mW instead of 4 mW.
     - high
     - Sign-off reads a build-time copy of the SRAM view without power
       groups and adds 4 mW, and the top grid is fed every 30 um on M9.
     - The power and drop checks at both levels (not run yet)
   * - DR-8
     - A ring write is held in the core while the slices drain, the ring
       resets and issues a second write, and the core's late acknowledge is
       taken for the second one. Or the core applies a pending write after
       its reset while the ring reports no effect.
     - medium
     - The core acknowledges on capture into a holding register that only
       its reset clears and applies one at a time. After its reset it takes
       no request until the ring shows, by a change of ``reset_seen``, that
       it has seen the reset, and the ring starts a request only after two
       samples of the core armed and the acknowledge low.
     - Bench run ``test=dr8`` with its reset write sweep
       (``then=reset_write``), and the ring handshake model with its broken
       variants (``make model``). The crossings check needs the final netlist
       (not run yet)
   * - DR-9
     - A repeater stage added on the east lanes after the slice is frozen
       makes a 5-cycle credit loop run at 5/6 or 5/7 of full rate.
     - medium
     - The input FIFO and the mask buffers have 8 entries, enough for one
       repeater stage in each direction. Lanes 5 to 7 now use that stage.
     - The credit loop derivation in the specification and the workload's
       rate figure
   * - DR-10
     - The lane count is chosen by closeness to the size estimate and can
       give up the required rate.
     - medium
     - Not adopted as written. Sixteen lanes are kept while the slice fits
       its bar and closes timing.
     - Runs record 001, with both counts
   * - DR-11
     - The size check allows 1.5 times the bar, so a slice of 78,000 cells
       would pass.
     - medium
     - Not adopted. The bar is twice the estimate because synthesis settings
       move the count by half. The planned sizes are held by the placed-cell
       figures in the README's table of targets.
     - README table of targets
   * - DR-12
     - An ECO configuration that includes the base limits is held to the
       base budgets, and nothing bounds its disturbance.
     - medium
     - The ECO's own limits are locked, and ``make revision-disturbance``
       holds the cells added and moved to 15% of the top's.
     - The placed revision passes the sign-off's frozen, size, equivalence,
       structure, crossings and placement checks with 7.84% disturbance
       (runs record 025); its whole sign-off run waits on a routed revision
   * - DR-13
     - A mask registered twice at the slice output makes 11 cycles of
       latency.
     - medium
     - The S6 pass register drives the slice's mask pins, so the mask is on
       ``rop_*`` in cycle 10, or 11 on the lanes with the repeater stage.
     - Bench run ``test=workload``, figure ``hit_latency_cycles``, measured
       on every lane (10 cycles on lanes 0 to 4, 11 on lanes 5 to 7)
   * - R2-1
     - Credits arriving while the other end of a link is still in reset are
       lost, on the internal links and on the L2 port, whose reset release
       order against the block changes from one reset to the next.
     - high
     - A registered link-up output from each data sender, the L2 port's
       ``l2_link_up`` included. The receiver grants initial credits only after
       it.
     - Bench runs ``test=dr4`` (L2 released 6 cycles before the block) and
       ``test=dr5`` (40 cycles after), and the L2 exchange model with both
       orders
   * - R2-2
     - Rewriting the offsets of the active pattern leaves the local copies
       stale, or reloads them but keeps plane-fit state, so a tile is
       plane-encoded with the new offsets.
     - high
     - A write to any entry of the active pattern is a pattern change:
       drain, reload every copy, clear all plane-fit state.
     - Bench runs ``test=dr6`` (writes to the active pattern's entries) and
       ``test=dr1``
   * - R2-3
     - The 20 um notch-south strip cannot carry the ECO's L2 wires next to
       the base design's 664 wires.
     - high
     - The ECO's L2 wires are in the base track budget and the notch-south
       strip is widened, with the north strip resized to keep the notch a
       fifth.
     - The floorplan document's track budget and the top global route (runs
       records 012 and 014), in which the notch-south strip overflows; with
       the slices' M6 bands it still overflows by 12 tracks (runs record
       020), and the top's stopped detailed route left 2 violations there
       (runs record 021). With 30 um bands it overflows by 7 tracks at
       global route (runs record 023), and the top's detailed route left no
       violation in it (runs record 024). The revision's ECO on that base
       overflowed by 24,178 tracks (notch-south strip 6,581), because the
       base had put its L2 port registers at the north edge; with the
       registers held at the notch's inner corner the base itself
       overflows by 7,109 tracks (3,215 in the notch-south strip, runs
       record 025); open while the global route overflows there. The base
       now holds them in the north strip (row T-2), so the revision's L2
       wires climb the spine beside the notch again.
   * - R2-4
     - A ring reset clears the address and data of a write that the core is
       about to capture, so the core applies zeros or a torn word.
     - medium
     - The ring's address, data and write flops have no reset. A ring reset
       clears only the request.
     - Bench run ``test=dr8``, with a ring reset while a core write is held
   * - R2-5
     - The ring samples its copy of the core reset, which is asserted
       asynchronously, and can enter an illegal state.
     - medium
     - The copy passes through a two-flop synchronizer for assertion as well
       as release.
     - Bench run ``test=dr8`` (core reset during a ring write, status
       RESET). The crossings check needs the final netlist (not run yet)
   * - R2-6
     - The lane-count rule keeps 8 lanes for a slice that is over its size
       estimate but well inside its bar, and halves the rate.
     - medium
     - The same as DR-10. Sixteen lanes are kept whenever they fit.
     - Runs record 001, with both counts
   * - C-1
     - A slice's own clock spread breaks the 100 ps target alone: its flops
       arrive from 284 to 543 ps and its SRAM clock pins from 154 ps at SS,
       because each bank hung on a net a gate depth ahead of the flops.
     - high
     - The slice's tree was designed too: gates by bank column, every gate's
       registers balanced to the common mean, each bank on a branch of its own
       trimmed to that mean.
     - ``make slice-clock-report`` at the tree stage, 51.7 ps at SS (runs
       record 025); the skew across the hierarchy with that slice has not run
   * - C-2
     - The top's groups spread 120 to 177 ps, because each gated net got an
       unbalanced tree of its own below its tap.
     - high
     - Gates are split to 16 sinks within 30 um and made ICGx4, each driving
       its registers directly, and the hang delays each gate as well as each
       tap.
     - Trials clk3 to clk7 at the tree stage: the top's registers within -12.4
       to +17.4 ps of their target (runs record 025)
   * - C-3
     - The build stopped: settings that the scripts read were not set, and the
       gate split fell back to fanout alone.
     - high
     - The settings are set in the top's flow configuration, and the scripts
       stop with a message when one is missing.
     - Trials clk3 to clk7 (runs record 025)
   * - C-4
     - One late far-west tap delayed all eight slices by two stages, adding
       about 45 ps of insertion.
     - medium
     - The hang no longer delays the slices: a tap that arrives too late stops
       the flow.
     - Trials clk6 and clk7 (runs record 025); the slice pins at 351.5 ps at
       SS
   * - C-5
     - On-chip variation was budgeted on too short an unshared insertion.
     - medium
     - The specification gives the unshared insertion by path class, about 418
       ps a side within a row and about 176 ps more between rows, with their
       setup and hold cost.
     - The specification, Clock distribution
   * - C-6
     - Wire on the tap chains does not scale with the corner, so groups
       aligned at SS drift at TT and FF.
     - medium
     - The chains step at most 60 um, so their delay scales as the slices'
       insertion does.
     - Trial clk6 at SS, TT and FF: the levels' means within 1.8, 4.1 and 5.7
       ps
   * - C-7
     - Nothing showed the port registers within 45.45 ps.
     - medium
     - The skew measurement reports the top's port registers' spread at every
       corner.
     - Trial clk7: within -22.4 to +16.7 ps at SS, TT and FF
   * - C-8
     - Three proposed enable fixes broke port protocols or the same-cycle
       plane rule.
     - medium
     - The failing enables are listed with a registered coarse enable and a
       hold mux ahead of D as their fix; the RTL change has not been made.
     - Open: the mask, plane and fill gate enables miss by 17 to 115 ps in
       trial clk7. In the slice the reset now reaches the gates from a
       register beside its pin, and port-fed gates are split into clones
       that clock their registers directly; the fill beat gate is the
       routed slice's worst endpoint, -135.2 ps at SS from ``fill_id`` with
       178 ps of the path in the buffers that carry the enable to its 17
       gates (variant s6, runs record 027), which row T-1 answers in the
       RTL, and the top's fill data gate is
       its worst endpoint after the tree (-52.5 ps in trial t5b, runs
       record 026; -64.4 ps in t6, runs record 027)
   * - C-9
     - Timing repair cloned clock gates, and the clones fell outside the
       alignment.
     - medium
     - Gate cloning is off in the repairs (SKIP_GATE_CLONING).
     - Trials clk6 and clk7
   * - C-10
     - The design quoted no measured skew, and the first skew run at the tree
       stage failed on unannotated trunk drivers.
     - medium
     - ``make hierarchy-skew-cts`` estimates the top's wires from placement
       and fails on a partly annotated driver.
     - Trials clk2 to clk6: 383.6 ps at SS, 381.8 ps of it inside the old
       slice; trial t6 with the routed slice s6: 94.9 ps at SS, 92.3 ps at
       TT, 97.6 ps at FF (runs record 027)
   * - C-11
     - The slice insertion that the top aims at is a constant and goes stale
       when the slice changes.
     - low
     - ``slice_insertion.tcl`` measures one corner a run, and the
       specification asks for a new measure with each slice; reading it from
       the slice build is not automated.
     - Open: set by hand to s6's 404 ps, and the tree of t6, padded to s5's
       394 ps, put the slices 8.1 to 11.0 ps after the top at SS (runs
       record 027)
   * - C-12
     - The SRAM write clock pins were not counted in the skew.
     - low
     - Both clock pins of each bank are taken by name.
     - Trials clk3 to clk7
   * - C-13
     - Nothing protects the trunk after routing: its nets have no routing rule
       and run through the congested spine.
     - low
     - Not adopted yet: the trunk nets are to keep a double-spacing rule and
       be exempt from the clearing of clock rules before global route.
     - Open: ``make clock-detours`` lists two to five of the trunk's nets
       in the spine in every global route so far, up to 387.6 um for a
       half perimeter of 120.5 um (trials t10 to t17, runs record 034); the chains to the taps no longer run through the L2 port
       registers' channel, and none of them is listed in t15 (10 final
       iterations), but with 25 (t14, t16) three that now run down the
       spine beside slice_3 are. With the L2 port registers in the north
       strip the final route has no overflow, and six trunk nets are still
       detoured (t22, runs record 035); routed, the skew across the
       hierarchy reads 231.4 ps at SS, with ``slice_3`` 80.4 ps after the
       top's mean below the detoured ``clock_trunk_up_3``
   * - C-14
     - The trunk placer checked only for other trunk cells, and legalization
       then moved logic up to 55 um.
     - low
     - Trunk cells go on sites free of every placed cell.
     - Trial clk7
   * - T-1
     - The routed slice (variant s6, runs record 027) misses setup by 135.2
       ps at SS from ``fill_id[0]`` to
       ``decoder/beat_gate/cell_clone_*/ENA``. The compare of ``fill_id``
       with ``slice_id``, with ``fill_valid`` and ``read_outstanding``, takes
       116 ps, and the buffers that carry the enable to the 17 ICGx4 copies
       of the beat gate take 178 ps, against 158.6 ps left after the port's
       budget. The copies clock their registers directly, so their clock pins
       are about 114 ps earlier than the registers'.
     - high
     - The enable is registered a cycle earlier. The top sends a fill beat's
       valid and id a cycle ahead of its data, the decoder registers its take
       (``beat_take``) in the cycle of the id and opens the beat gate with
       that register alone, and the sequencer counts a beat at its take so
       that a beat right behind a read's last is still ignored. The L2 port
       and the hit latency are unchanged, and each read takes one cycle more
       (Depth unit specification, section Flow control, and Depth unit
       interface, section Slice partition ports).
     - Bench run ``test=encodings`` (a beat for the same slice in the cycle
       after the last beat of every read, and beats for an idle slice) and
       every run with misses. The routed slice on this RTL (variant s8, runs
       record 028) misses setup by 52.8 ps at SS, worst from
       ``sequencer/victim[2]``, and no path into the beat gate's enable
       is among the worst paths of its setup report
   * - T-2
     - The L2 port registers held near the notch's inner corner, as the plan
       places them for both revisions, draw the L2 arbiter's packing logic
       into the 10 um W3/W4 row channel. Its local wires fill the channel and
       spill over ``slice_3`` and ``slice_4`` on M6: the top's first global
       route after the tree (trial t14) overflows by 4,293 tracks, and every
       final route either overflows by 900 tracks or more or detours single
       nets up to nine times their length.
     - high
     - The base holds the registers in the north strip below their pins
       (floorplan document, section L2 port registers): the first global
       route overflows by 566 tracks, setup -268.6 ps against -741.6 ps
       (trial t19, runs record 035). The revision's east-edge pins then
       reach the registers only up the spine beside the notch, the case that
       overflowed by 24,178 tracks in runs record 025; no fix for the
       revision yet.
     - Trials t14, t19 to t23 (runs record 035). Open for the revision:
       its ECO has not been placed on the new base
