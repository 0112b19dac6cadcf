Status history
==============

The README's status paragraphs up to run route10, kept here when the README
was cut down to the current status.

The design is **not signed off**. RTL freeze is declared at commit 58d5d69
(the carry-save first soft-map stage), with the partitions' outlines fixed
in their floorplans and held by a die-area goal in each configuration.
Six top-level RTL changes followed, each for a report or a failing test:
the reset pipe to the partitions asserts asynchronously (43565c8) and is
cleared from ``rst_n`` itself (1fa6422, gate-level runs from a random
start), the egress reads its records in place with the record count a
cycle late (dc41293, the top's placed timing), and the east stream ports
open from a registered copy of the port enable beside the east edge
(b9d8c26, ``llr_valid`` missed by 191 ps at sign-off in run route7b), and
the two changes of run route9 described below. The partitions' RTL
has not changed since the freeze.

Run route8 rebuilt both partitions from their floorplans. Their ECO stage
reads the SDC after the routed parasitics, so that the port budgets count
from the register that sign-off takes, and the flow's slack equals
sign-off's. ``sic_cluster`` is **signed off** (``SIGNOFF PASS``, +9.0 ps setup
at SS, +7.3 ps hold at FF). ``sic_hub`` meets setup (+7.2 ps) and hold
(+10.6 ps) but fails the electrical check on 31 slews, all loads of one
65-pin net; its size (62,051 cells) passes the locked limit of 99,000. Both
sign-off runs were repeated after the top-level RTL changes of run route9,
with the same results.

Run route9 found that the partitions' timing views had been written
without wire delay: the parasitics extracted in the view writer's session
reached no analysis corner. The views now read the final SPEF into their
own corner. The hub's slow view moved from 154 to 250 ps of clock
insertion and from 312 to 483 ps of clock-to-output on ``eg_valid``. Every
top before run route9 was balanced and repaired against the old views. Two
top-level RTL changes followed from the route8c and route9 reports: the
egress selects its beats and enables its records from registers (256e038,
232.2 ps short on the read select in run route8c), and the record count
takes the last-beat handshake through a second register beside the counter
(9fb9463, 43.4 ps short after the tree in run route9b). The top's tree
stage now balances its taps on global-route parasitics, because the
trunk's branch below the hub detours round it once routed.

Run route10 rebuilt the top from its power grid, whose rails-to-M7 via
stack now keeps the deck's V6 cut spacing, and took it through a new ECO
stage that extracts the routed top, pads the tap of early port registers,
repairs slews and hold and routes the top again. Its full sign-off run
(``SIGNOFF OPEN``, with ``--record``) **meets setup and hold at every corner
in both modes** (+5.7 ps setup at SS, +6.5 ps hold at FF) and **meets port
skew**; bench, coverage, mutants, equivalence, crossings, gate-level
simulation, the grid and the SDC checks pass. It is open on routing (390
router violations, 419 markers in sign-off's count, over the hub, in the
channel west of it and inside the keep-out), 181 slews at SS, the worst on
nets that ``u_hub`` drives from ``eg_data``, the VSS drop (2.88% against 2.4%;
the VSS bump array fits 70 bumps on the die against VDD's 88), LVS (10
shorts, one of them joining VDD and VSS; the nets of the five that its log
names are all among the routing markers), DRC (9 rules on 30 markers, all
at the router's violations; the grid's 49,342 V6 markers are gone) and the
hub's own run. The top's LVS now runs to the end (23 minutes on route9c,
32 on route10).

Flat timing of both levels on route10 reads -26.4 ps at SS at the inputs
of ``u_cluster2``, where the top's own run passes on the cluster's view,
and -8.1 ps at FF at the outputs of ``u_cluster2``. Scan shift passes
through every chain of the route10 netlists.

