place1: first placement of both partitions
==========================================

The RTL of the cluster (commit 6847dd3) and the hub (commit 014f241) went
through ORFS synthesis and our own floorplan, power grid and placement
stages, in the state committed in fe69c5c, except that placement then used
``repair_timing`` with a restricted move set. Scan flops were not yet in.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sic_cluster``
     - ``sic_hub``
   * - Synthesized cells
     - 49,117
     - 65,589
   * - Standard-cell area after synthesis (um2)
     - 5,871
     - 7,576
   * - Outline (um)
     - 121.4 x 159.8
     - 121.8 x 244.1
   * - Utilization, macros included
     - 56%
     - 51%
   * - WNS / TNS after ``repair_design`` (ps)
     - -115.9 / -3,389
     - -1,259.9 / -473,119
   * - WNS / TNS placed (ps)
     - -73.2 / -306.2
     - -1,176.6 / -460,577

Cluster
-------

The worst path is the 12 x 10 half product of a lane's stage D::

   Startpoint: g_lane[0].u_lane/coef_re[3]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane/im_low[20]$_DFFE_PP_
                                -73.2   slack (VIOLATED)

It is 28 cells deep and arrives at 1,052 ps against 979 ps required. The
next paths are the same product (-53 ps) and the imaginary term sum
(-38 ps). The fix is in the RTL: the lane gets one more stage, taken from
the cycle that issuing Gram column 0 from the registered command saves, so
``UP_LAT`` stays 46.

The global router's estimate shows 2,950 overflow, all on horizontal
edges. The cluster has only M2 and M4 as horizontal layers below M5, and M4
is blocked over the SRAM band on the north edge, so the floorplan is
being reworked.

Hub
---

The worst path runs from a soft-map unit's mean magnitude through the
variance and the damping of the variance to the output register. It is 61
cells deep and arrives at 2,156 ps. Two stages for the soft map and damping
cannot hold this arithmetic at 1,017 ps, so the spare cycle of the exchange
round trip became a third stage (round trip 9, the requirement's bound).

The hub also synthesized to 65,589 cells, over its size limit of 54,000
(1.5 times 36,000). The flow's ``-noabc`` mapping gives about 50% more
cells than ABC's mapping of the same RTL (42,757 in a trial synthesis), so
the synthesis setting is under review together with the RTL change.

Not checked in this run: global routing of the hub (the session ended
during the congestion estimate without an error message), IR drop, and
anything after placement.
