Run route4: top placement by columns, ECO stage, first routed top
==================================================================

This run started from commit 420e17c. A fresh clone of that commit passed
``.ci/run`` with an empty ``HOME`` in 16 minutes, so the two CI fixes of
that commit (the top's scan budgets and the literal routing layers) hold.

Top placement
-------------

In run route3 the top's east logic spread west across the hub, and a
global-route trial left 62,843 overflows over it. The hub blocks every
horizontal layer up to M6, so a wire between its two sides must go round it.
Three ways of keeping the east logic east were tried on the same floorplan.

.. list-table::
   :header-rows: 1

   * - Placement
     - Result
   * - Fence over the east half (one exclusive region, hub and east clusters inside it)
     - 8,192 cells left on the hub and the east clusters after global placement; the legalizer's diamond search had not ended after 20 minutes
   * - Fence as four boxes between the macros
     - 8,084 cells on the macros; the placer treats a region as its bounding box
   * - One fence in the channel east of the hub, one in the east strip, each a single box with no macro
     - the placer set a uniform density of -0.5 in each and diverged (GPL-0305)
   * - No fence: after the initial placement the east cells are restarted at a random x in their column, then the main placement runs from there
     - 1,531 of 13,803 east cells west of the hub's east edge, 709 cells on macros (normal overlap), legalized at once

The last is now ``flow/sic_top/place.tcl``. Nets whose pins lie on both
sides of the hub within its height fell from 1,788 to about 170, 108 of them
inside the egress. Placed timing got worse, because the egress is now
stretched along the 12 um channel, 374 um tall::

   worst slack max -82.04
   tns max -354.09

The worst path runs from the egress read pointer through five fan-out
buffers along the channel, the beat multiplexer and a long wire through the
channel between the east clusters into ``u_llr_slice``.

A global route of that placement with no congestion rounds shows where the
top runs out of tracks (overflow counted by the router's congestion report,
by area):

.. list-table::
   :header-rows: 1

   * - Area
     - Direction
     - Overflow
   * - channel between hub and east clusters
     - vertical
     - 10,463
   * - over the hub (capacity 0)
     - horizontal
     - 8,590
   * - west side, outside the partitions
     - vertical
     - 7,732
   * - over the keep-out (capacity 0)
     - horizontal
     - 4,767
   * - over ``u_cluster0``
     - vertical
     - 2,408
   * - over the east clusters
     - vertical
     - 1,877
   * - all
     -
     - 38,696

The nets involved are mostly the hub's ``dn`` and ``up`` data, the cluster
write data and the egress. The hub's east data pins run along its whole
east edge, while each east cluster takes its data in one window of 66 um,
so about a thousand nets must run vertically in a 12 um channel that has
some 580 vertical tracks after the 0.25 adjustment. On the west side the
data for ``u_cluster0`` must go round the keep-out. Both causes lie in the
floorplan and the partitions' pins, not in the top's placement. The next
pass should limit the hub's routing to M5, as the cluster's already is, so
that the top can use M6 and M7 over it, and place the hub's east pins in
line with the east clusters' windows.

Top clock tree and routing
--------------------------

The trunk of run route3 was kept. Its 28 taps came out at 440 to 461 ps at
SS, and the partitions' clock pins at 292 to 333 ps (their internal
registers at 441 to 458 ps). After the tree stage, with 2,875 hold buffers
(1,862 endpoints under the 20 ps margin)::

   worst slack max -175.5
   tns max -899.5
   worst slack min 11.0
   Design area 110152 um^2 56% utilization.

The worst endpoints after the tree are the feed-through scan inputs of the
east clusters and the egress path above.

Global routing with five congestion rounds and congestion allowed left
14,158 overflows in 12,007 gcells, 11,692 of them where the capacity is 0
(over the hub and the keep-out). Timing on those routes::

   worst slack max -184.1
   tns max -27346.5
   worst slack min -27.2

Repair on global-route parasitics was tried first and stopped: each repeater
that ``repair_design`` added made the router route its nets again through
the congestion, and it had not finished after 13 minutes. The top's route
stage (``flow/sic_top/route.tcl``) therefore has no repair, and the detailed
router stops after four rounds.

The detailed router's option ``-droute_end_iter 1`` runs two rounds. The
first took 26 minutes and left 122,171 violations, the second 18 minutes
and 54,547, with 610,951 um of wire. The database was resumed from the
stage's own global-route checkpoint (``6_global_route.odb``) with the same
commands, after a first run with four rounds was stopped. The final stage
then extracted it and wrote the GDS. On those parasitics, with the opens and
shorts of the unfinished routing in them::

   worst slack max -720.1
   tns max -45734.4
   worst slack min -51.9
   tns min -29411.7

These figures say little about the design: they follow from wires that the
router could not finish.

.. image:: route4_sic_top.png


ECO stage
---------

An ECO stage was tried as a script on the partitions' routed databases. It
reads both corners' extracted parasitics, repairs setup, legalizes, and
destroys the wires of every net on a changed cell or on a cell that touches
one, so that the router takes them again. Its parasitics read close to
sign-off before any change (cluster -26.5 ps against -27.5 ps, hub -36.3 ps
for both). None of three forms gave a routed database, so the partitions
keep their route3 databases and the flow has no ECO stage yet.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Repair with buffering, hold repair, incremental global route
     - cluster: setup repaired to +8.0 ps estimated (7 cells resized, 1 cloned, 18 slew buffers, 1 hold buffer at an 8 ps margin), then ending the incremental global route stopped on congestion (GRT-0232); hub: -12.7 ps left after 72 resizes and 72 slew buffers, and the incremental route ran for almost two hours in maze routing before it was stopped
   * - Resizing and Vt swaps only, without the global router loaded
     - the resizer crashed in the router's callback (``GlobalRouter::addDirtyNet``, signal 11)
   * - Resizing and Vt swaps only, router loaded, every net keeping its guide
     - cluster: +5.5 ps estimated after 15 changes (4 sized up, 11 Vt swaps), 384 nets to route again; the detailed router's first pass reported 409,278 violations at 50% and 655,887 at 60%, and was stopped. The hub's run was stopped for memory.

With the hold margin of the global-route stage (20 ps), the first form added
455 hold buffers to the cluster, on paths that meet hold at sign-off, so the
trials used 8 ps, which covers the 4 to 6 ps by which hold inside a block
reads worse in flat timing. Fill was placed ahead of the router as in the
route stage; placing it after the router, and letting the router run in the
first form with congestion allowed, are the next things to try.

Hub sign-off
------------

The hub's route3 database was judged again with ``signoff run --record``
(the run of route3 had not finished). Its clock and gate-level checks now
pass, so their pending rows were removed::

   PASS  drc          3 of 3 items passed, 3985 s
   PASS  mutants      2 of 2 items passed, 4039 s
   OPEN  electrical   7 of 13 items passed, 1389 s
   OPEN  slack        35 of 36 items passed, 1390 s
   SIGNOFF FAIL sic_hub (not signed off): 23 passed; failed: gatesim, clocks, record; open: size, slack, electrical

The three failures are the stale pending rows of gatesim, clocks and
record. Setup is -36.3 ps and hold +8.7 ps, as in run route3. The mutant run
has a survivor that earlier runs did not draw: an inverted bit of
``product_second_sum`` in the carry-save first stage of a soft-map unit
(``rtl/sic_soft_map.sv`` line 246, ``g_unit[3]``). It has no better test yet.
The other survivor is the known one at ``rtl/sic_hub.sv`` line 448.

Top sign-off
------------

``signoff run signoff/sic_top.toml --record`` was started on the routed top
at 19:43 (10 jobs). At the time of this record it had reported these
checks, with DRC, LVS, routing and the record still running::

   PASS  bench        15 of 15 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 82 s
   FAIL  crossings    1 of 2 items passed, 92 s
   FAIL  electrical   7 of 13 items passed, 278 s
   FAIL  slack        30 of 42 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 360 s
   FAIL  clocks       13 of 16 items passed, 1109 s
   FAIL  sdc          19 of 21 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1309 s
   FAIL  ir           0 of 2 items passed, 1854 s
   FAIL  routing      4 of 42 items passed, 2388 s

Lock, design, size, structure, coverage, placement, parasitics, corners,
power, grid, macros, exceptions, constrained and rtl passed as well.

- Crossings: the top's configuration listed none. The ten clock and reset
  crossings (the configuration handshake's toggles, both reset
  synchronizers and the data held across the handshake) are now listed, and
  a run of that check alone (``--only crossings``) passes.
- Slack: setup -720.1 ps at SS (258 endpoints, the egress beat to
  ``u_llr_slice``), hold -39.4 ps at SS and -45.6 ps at TT on the hub's
  ``dn3`` data into the exchange station, and ``llr_valid`` 165.6 ps late.
  All of it sits on the unfinished routing.
- Electrical: 648 slews over 320 ps at SS, worst 1,198 ps in the egress.
- Clocks: 18 of 527 port registers 55.4 ps from the mean arrival (at most
  50.9 ps), and one egress clock pin at 68.5 ps of slew at TT.
- SDC: the top's own scan ports (bits 0 to 3) have a functional budget of 0,
  and the check wants one above 0.
- Routing: 38 of 42 rules fail, on the router's unfinished wiring.
- IR drop: 3.7% on VDD and 4.4% on VSS, both over ``u_cluster3``, against
  2.4%, with ideal supplies at the 21 M9 pin shapes of each rail.

Scan shift through every chain of the top's final netlist, with the
partitions' final netlists as models, passed: 24 chains, 0 failed, 1,951
shift cycles (``make scan-sim-top``). It reads the netlist, so the opens and
shorts of the unfinished routing do not show in it. Flat timing was not
run, since it reads the top's sign-off output.

