Run route5: threshold ECO, cluster signed off, second routed top
================================================================

This run started from commit bacda36 on an empty build folder, so every
level was built again from synthesis. The partitions came back to their
route3 figures (cluster -26.5 ps, as in the ECO session of run route4), so
the flow repeats. The new part is an ECO stage between routing and the
final stage. After placement and repair the cluster read -5.2 ps at SS,
the hub -14.7 ps and the top -8.7 ps (below), so every level now lies
within the -50 ps aim after placement.

Threshold ECO
-------------

In the kit's LEFs an SLVT cell has the same size, pins and obstructions as
its LVT and RVT twins, and only the implant layer differs (compared cell by
cell for all 212 cells). Swapping masters on the routed database therefore
moves no wire. The stage (``flow/lib/eco.tcl``) writes the routed netlist
and extracts it in a session of its own, because extraction drops the
router's patches. ``sta`` then times it at SS and FF with those parasitics.
In each pass every endpoint under +5 ps gives up its worst path's slowest
LVT or RVT cell. Afterwards, any swapped cell on a path whose hold slack
fell under 2 ps at FF would be swapped back. The swaps are then made on the
routed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before
     - Swaps
     - Setup after (ECO session)
     - Setup after (final stage)
     - Hold at FF
   * - ``sic_cluster``
     - -26.5 ps
     - 12
     - +5.5 ps
     - +5.5 ps
     - +7.6 ps, unchanged
   * - ``sic_hub``
     - -31.3 ps
     - 94
     - +5.1 ps
     - +3.3 ps
     - +8.4 ps, unchanged

The annotation check of the stage first stopped the run on 430 drivers
without parasitics. They were the tree's dummy loads (``clkload*``), which
drive no net, so the check now counts only drivers of nets with loads. On
a copy of the cluster's parasitics with every 50th net left out, it fails
as it should::

   ECO FAIL: 934 drivers of loaded nets have no parasitics

Cluster sign-off
----------------

With the cluster's slack row removed from ``signoff/pending``, a whole run
(``signoff run signoff/sic_cluster.toml -j 6 --record``) signed the cluster
off. Setup is +5.5 ps at SS (``slot_pos[1]`` to ``operand_im[6]``), hold
+7.6 ps at FF::

   N/A frozen the configuration freezes nothing
   PASS lock 2 of 2 items passed, 0 s
   N/A rebuilt no [[rebuilt]] view is listed
   PASS design 14 of 14 items passed, 1 s
   PASS size 2 of 2 items passed, 16 s
   PASS structure 6 of 6 items passed, 16 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 28 s
   PASS equiv 6 of 6 items passed, 35 s
   PASS crossings 2 of 2 items passed, 38 s
   PASS grid 7 of 7 items passed, 50 s
   PASS lvs 7 of 7 items passed, 80 s
   PASS bench 14 of 14 items passed, 85 s
   PASS coverage 3 of 3 items passed, 85 s
   PASS macros 7 of 7 items passed, 105 s
   PASS parasitics 3 of 3 items passed, 179 s
   PASS slack 36 of 36 items passed, 180 s
   PASS electrical 13 of 13 items passed, 180 s
   PASS corners 11 of 11 items passed, 180 s
   PASS rtl 6 of 6 items passed, 181 s
   PASS exceptions 3 of 3 items passed, 336 s
   PASS constrained 19 of 19 items passed, 336 s
   PASS clocks 10 of 10 items passed, 336 s
   PASS sdc 20 of 20 items passed, 336 s
   PASS routing 5 of 5 items passed, 352 s
   PASS power 3 of 3 items passed, 360 s
   PASS ir 2 of 2 items passed, 429 s
   PASS gatesim 22 of 22 items passed, 473 s
   PASS drc 3 of 3 items passed, 498 s
   PASS mutants 2 of 2 items passed, 529 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 1 of 1 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   N/A record 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sic_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hub mutant 29
-------------

The hub's mutant check alone (``signoff run signoff/sic_hub.toml --only
mutants -j 3``, RTL of route4) drew mutant 29 of run route4 again (bit 2 of
``product_second_sum`` at the first XOR of ``product_sum``, ``g_part[1]``)
and this time proved it equivalent. Row 2 of the product starts at bit 2,
row 3 at bit 4, and every carry word is shifted up by one, so
``product_carry[2:0]`` is always zero. Bits 0 to 2 of ``product_sum`` then
pass straight to ``mean_product[2:0]`` with no carry out, and the magnitude
reads only bits 16 to 8, so no test can catch it. Flipping bits 3 to 16 of
both parts in a scratch copy of the RTL was caught by the bench. The run
caught 30 of 30 mutants (3 others proved equivalent) and 19 of 20 in control
logic. The survivor is the known one at ``rtl/sic_hub.sv`` line 448::

   PASS  mutants      2 of 2 items passed, 286 s

Hub routed on M5
----------------

The top's global route of run route4 overflowed where the hub leaves it no
horizontal track, so the hub was placed again with M5 as its top layer,
its supply pins on M5 and its pins on M4 alone (1,611 east pins between
y = 42 and 200 um). The placer's own routability estimate already showed
19% of its tiles overflowed::

   [INFO GPL-0041] Total routing overflow: 1299.6436
   [INFO GPL-0042] Number of overflowed tiles: 17796 (18.99%)

and global routing stopped with 2,371 horizontal overflows (GRT-0116),
2,310 of them where the capacity is 0. They lie over the SRAM pairs, which
block M1 to M4, so with M6 gone no horizontal route can cross the hub's
north and south ends. The hub therefore keeps M6, as planned, and the
flow was put back to it.

Hub sign-off
------------

The hub's whole run on the ECO database (``signoff run
signoff/sic_hub.toml -j 6 --record``) passes setup (+1.7 ps at SS) and hold
(+8.4 ps at FF). The threshold swaps also cut the slew misses from 95 to
15, all at SS (worst 346.7 ps at ``_26379_/A`` against 320 ps), with none
left at TT or FF. The size check is open at 62,051 cells against 54,000::

   N/A rebuilt no [[rebuilt]] view is listed
   N/A frozen the configuration freezes nothing
   OPEN size 1 of 2 items passed, 20 s
   N/A antenna the kit has no antenna rules
   OPEN electrical 11 of 13 items passed, 328 s
   FAIL slack 36 of 37 items passed, 329 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A faults no [[fault]] is listed for this run
   N/A record 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sic_hub (not signed off): 25 passed; failed: slack; open: size, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack failure is the stale pending row. With it removed, the next
whole run ended ``SIGNOFF OPEN sic_hub (not signed off): 26 passed; open:
size, electrical``.

.. image:: route5_sic_cluster.png

.. image:: route5_sic_hub.png

Top
---

The top was built on the ECO'd partitions' views with three changes.
Placement and the tree's repairs may now use SLVT, the top's own scan
ports get a functional budget (100 ps on clk, 1,000 ps on pclk; the
feed-through bits keep half a period), and M8 and M9 are strapped at
12.5 um in place of 25 um. Placed timing met the -50 ps aim for the first
time, with 146 SLVT cells (0.6%)::

   worst slack max -8.71
   tns max -16.64

A first attempt of the route stage stopped at fill placement, because
SLVT rows need fill of their own implant (``DPL-0050 No fillers found for
SLVTN``). With SLVT fill added, the stage ran as in run route4 (congestion
allowed, no repair after global routing, two detailed-route rounds).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run route4
     - Run route5
   * - Placed setup
     - -82.0 ps
     - -8.7 ps
   * - After the tree (hold buffers)
     - -175.5 ps, hold +11.0 ps (2,875)
     - -86.2 ps, hold +11.0 ps (2,609)
   * - Global route
     - 14,158 overflows, -184.1 ps
     - 11,568 congested gcells (10,218 at capacity 0), -146.1 ps, hold -3.9 ps
   * - Detailed route, rounds 1 and 2
     - 122,171 and 54,547 violations
     - 94,275 and 48,106 violations
   * - Final setup and hold (SS)
     - -720.1 ps and -51.9 ps
     - -273.3 ps and -23.5 ps

The top still does not route. The hub keeps M6 (see above), so the
congestion of run route4 over the hub, the keep-out and the east channel
remains, and the figures after routing rest on opens and shorts.

.. image:: route5_sic_top.png

Top sign-off
------------

The top's run (``signoff run signoff/sic_top.toml -j 12 --only ...``, all
checks but DRC, LVS, coverage and mutants, which CI runs on the RTL) took
about ten minutes::

   PASS lock 2 of 2 items passed, 0 s
   PASS design 14 of 14 items passed, 1 s
   PASS bench 15 of 15 items passed, 19 s
   PASS size 2 of 2 items passed, 30 s
   PASS structure 6 of 6 items passed, 45 s
   PASS equiv 6 of 6 items passed, 47 s
   PASS parasitics 3 of 3 items passed, 85 s
   OPEN electrical 7 of 13 items passed, 85 s
   OPEN slack 34 of 42 items passed, 86 s
   PASS corners 11 of 11 items passed, 87 s
   PASS placement 4 of 4 items passed, 89 s
   PASS rtl 6 of 6 items passed, 101 s
   PASS gatesim 22 of 22 items passed, 110 s
   PASS crossings 7 of 7 items passed, 113 s
   PASS power 4 of 4 items passed, 132 s
   PASS grid 7 of 7 items passed, 146 s
   PASS macros 11 of 11 items passed, 149 s
   FAIL clocks 16 of 17 items passed, 203 s
   PASS constrained 19 of 19 items passed, 203 s
   PASS exceptions 3 of 3 items passed, 203 s
   PASS sdc 21 of 21 items passed, 203 s
   OPEN ir 1 of 2 items passed, 400 s
   OPEN routing 4 of 40 items passed, 589 s
   OPEN levels 1 of 2 items passed, 0 s
   PASS goals 3 of 3 items passed, 0 s
   SIGNOFF FAIL sic_top (not signed off): 19 passed; failed: clocks; open: routing, ir, slack, electrical, levels; not run: coverage, mutants, frozen, antenna, drc, lvs, rebuilt, faults, record

- Clocks and SDC now pass. Port skew is 39.2 ps, and the top's own scan
  ports have their budget. The clocks failure above is the stale pending
  row, which was then removed, as was the project row for the scan
  budget.
- Slack: setup -273.3 ps at SS (212 endpoints, ``u_egress/beat[1]`` to
  ``u_llr_slice``), output setup -208.1 ps at ``scan_out[22]`` from
  ``u_cluster3``, hold -8.2 ps at FF (12 endpoints, ``prior_data`` into
  ``u_prior_slice``). All of it lies on the router's unfinished wiring.
- IR drop: VSS 3.02% (21.1 mV over ``u_cluster3``) against 2.4%, and VDD
  within the limit, with M8 and M9 at 12.5 um (3.7% and 4.4% at 25 um in
  run route4). The supply is fed over every M9 strap. The specification's
  50 um bump feed is not modelled, because the configuration names no
  sources.
- Routing: 35,685 markers in 36 of 40 rules.
- Levels: open, because the hub's own run is open.

Flat timing
-----------

``make flat-timing`` ran for the first time to the end. Two faults of the
script were fixed first: the partitions' pin lists were passed whole to
``get_full_name``, and the SPEFs name the netlists' flat instances with
``/`` under the divider ``|``, which sta could not match until the names
were escaped in a copy (2,705 drivers without parasitics before, most of
them the tree's dummy loads, which are now left out as in the ECO stage).
With the three levels' sign-off netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Whole chip
     - Worst partition boundary
   * - SS, setup
     - -422.3 ps
     - into ``u_cluster2`` (-422.3 ps), into ``u_cluster3`` (-282.0 ps), out of ``u_hub`` (-184.4 ps)
   * - FF, hold
     - -6.7 ps
     - into ``u_cluster1`` (-6.7 ps), into ``u_hub`` (+3.4 ps)

The misses run through the top's unfinished routing, so they say more
about the router than about the partitions' budgets.

Scan shift
----------

Shift through every chain passes on the final netlists of run route5:
``make scan-sim-sic_cluster`` and ``scan-sim-sic_hub`` (4 chains each), and
``make scan-sim-top`` with the partitions' netlists as models::

   coverage: 5771 scan flops in sic_top, 5771 in its chains
   24 chains, 0 failed, 1951 shift cycles
   scan shift: PASS
