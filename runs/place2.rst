place2: placement with scan, ABC mapping and the new outlines
=============================================================

This run placed the cluster RTL of commit 8715eb0 and the hub RTL of the
same commit with the flow of commit 3f6037c (ABC mapping for delay, scan
flops swapped at the floorplan and stitched after global placement), and
the top with the flow of commit bdaf6c2 on interim abstracts. The hub RTL
changed again afterwards (53ee6ce) and has not been placed since.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sic_cluster``
     - ``sic_hub``
   * - Synthesized cells
     - 41,497
     - 72,229
   * - Die (um)
     - 113.9 x 164.2
     - 126.6 x 244.1
   * - Utilization, macros included
     - 54%
     - 51%
   * - Scan chains
     - 4 of 1,117 flops
     - 4
   * - WNS / TNS placed (ps)
     - +10.6 / 0.0
     - -477.0 / -304,505
   * - Hold, ideal clock (ps)
     - -2.3
     - -7.0

Cluster
-------

The cluster met setup at placement. Two RTL changes did it: the command is
captured at the port, which freed one cycle for the lanes, and each lane
product is split on the coefficient into halves of at most seven rows. The
flow's switch from ``-noabc`` to ABC's delay script took a trial of the
previous RTL from -73.2 ps to -4.6 ps on its own. The worst path is now in
the demapper (+10.6 ps after ``repair_timing`` fixed 12 endpoints at up to
-51.5 ps)::

   Endpoint: u_demapper/product_re[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 27.7   slack (MET)

The global route estimate (30 rounds) ended with 300 congestion markers
over the SRAM band, where M1 to M4 are blocked and M5 is vertical. An
earlier floorplan of the same netlist routed with none. This is open.

Hub
---

The hub now has three soft-map stages but still misses by 477 ps. The worst
path starts at the schedule step register and fans out through about
330 ps of buffers to the select of every unit's input, then runs through
the first stage's prior add, tanh lookup and product::

   Startpoint: step[7]$_SDFF_PN0_
   Endpoint: g_unit[5].u_soft_map/g_part[0].pair_rounded[13]$_DFF_P_
                            -477.0   slack (VIOLATED)

Commit 53ee6ce gives each unit registered operands, loaded a cycle early,
and leaves the first-stage product in carry-save form. A one-unit trial
synthesis then showed +93 ps on the first stage (before: -39 ps), but the
second stage's variance path was -154 ps in this placement and is
unchanged. The hub has not been placed with that commit.

The hub's synthesized netlist holds 72,229 cells against its size limit of
54,000. ABC's delay script gave 62,153 cells on the RTL before the third
soft-map stage and the ``-noabc`` mapping 65,589; the third stage added
about 7,000.

Top
---

The die follows from the partitions' abstracts: 553.4 x 395.3 um
(1.4:1). The east row (keep-out, channel, hub, channel, east cluster,
egress strip) sets the width. The top was placed on abstracts written
from copies of the place1 databases, which had no scan, so its figures are
estimates: WNS -134.5 ps and TNS -1,840 ps before the scan ports of the
partitions got functional budgets, hold +35 ps, 51% utilization. The
global route estimate overflowed by 53,370, almost all over the hub, where
the horizontal layers M2, M4 and M6 have no capacity. The planned east-west
routes through the bands above and below the hub are not yet forced there.

.. image:: place2_sic_top.png

Not checked: clock trees, routing, IR drop and sign-off timing at every
level.
