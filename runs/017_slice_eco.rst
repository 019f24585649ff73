Slice timing ECO on the routed slice
====================================

``make slice-eco NUM_CORES=8`` (``flow/scripts/eco.tcl``) ran to its end on
the routed slice of runs record 013 (signals on M2 to M6), into the variant
``eco``, and its finish stage wrote the GDS. This closes the ECO of runs
record 013, which had written no database. The build and its logs were lost
when the machine was replaced, so only the figures below, read from the logs
at the time, are kept; the slice's sign-off on the ECO variant was started
and did not finish, and has no row in the sign-off table.

Steps
-----

On the extracted wires, before repair (flow view)::

    setup WNS -93.3 ps, hold WNS -29.3 ps, TNS -451.5 ps

Repair on wires estimated from the guides:

- repair_design: 8 slew violations, 11 buffers;
- repair_timing setup: 772 failing endpoints, 378 buffers, 2,320 cells
  resized (990 upsized, 1,330 Vt swaps), 311 pin swaps, 31 clones;
- repair_timing hold: 132 failing endpoints, 154 hold buffers.

4,057 nets were touched. Every one of the 77,575 signal nets was routed
again on its guides, since the router broke untouched nets when their wires
were kept (runs record 013). The detailed route's violations by iteration
were 29,867, 5,169, 4,219, 182, 21, 13, 5, 5 and 0, in 63 minutes on 8
threads with a peak of 27.9 GB.

After the route, on a fresh extraction (flow view)::

    setup WNS -74.6 ps, hold WNS +8.9 ps, TNS -2,160.3 ps

The first finish stopped in the GDS merge: the variant's folder held copies
of the slice's own LEF and GDS from the base results, which KLayout read as
a second definition of the slice (``Duplicate MACRO name``). ``make
slice-eco`` now deletes them before the ECO (commit 49808e7), and the finish
stage then wrote the GDS.

============================= ================== ==================
Figure                        Before the ECO     After the ECO
============================= ================== ==================
Setup WNS, flow, extracted    -93.3 ps           -74.6 ps
Hold WNS, flow, extracted     -29.3 ps           +8.9 ps
Setup TNS, flow, extracted    -451.5 ps          -2,160.3 ps
Detailed route violations     0                  0
============================= ================== ==================

Setup WNS gained 18.7 ps and hold was closed, but the TNS grew, since
repair on estimated wires spread small misses that the extracted wires then
showed. The ECO moved 1,330 cells between Vt flavours, so the SLVT share of
runs record 013 (25.4%) no longer holds for this variant and was not
measured again. Since runs record 016 the slice routes on M2 to M5, so this
database is not the one that the top uses; the ECO has to run again on the
new slice.
