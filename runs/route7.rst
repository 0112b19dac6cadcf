Run route7: the egress below the hub, crossings on legal placements, denser M8 and M9
======================================================================================

This run built the reviewed floorplan change (``doc/design_review.rst``,
section "Proposed floorplan change"): the hub's ``eg_`` tap on its south
edge and the egress in the band below the hub. The hub was placed and
routed again from its floorplan, and the top was built twice on the new
hub (routes 7a and 7b). The cluster was rebuilt in the same checkout and
its final database came out byte for byte equal to run route5's, so its
``SIGNOFF PASS`` stands. Everything ran at eight threads, the cluster at
six.

Hub
---

The east pin groups kept their places (review row F1) and the 577 ``eg_``
pins sit on the south edge from x 46.4 to 92.6 um, on M5 under the south
SRAM pair and on M3 and M5 east of it (row F2). The abstract now blocks M1
to M6 from the south edge up, outside the pin shapes (row F3). The
floorplan check passes on the new hub and fails on the route6 hub::

   FAIL pins: 577 of 2579 pins off their edge, first eg_data[0] on E, planned S

The hub routed with no violation. Its ECO stage found 60 slews, swapped 31
drivers and left none, so the electrical check now passes. Setup missed
by a few picoseconds at sign-off, though the flow read +5.3 ps, because
sign-off counts the port budgets from one register's clock arrival, 24 ps
later than the capture register on the worst path.

.. list-table::
   :header-rows: 1

   * - Hub
     - Route6
     - Route7
   * - Detailed route
     - 0 violations
     - 0 violations
   * - ECO, flow's view
     - -31.3 ps to +5.1 ps, 100 SLVT
     - -30.4 ps to +5.3 ps, 115 SLVT
   * - Slews at SS after the ECO
     - 5 (worst 322.8 ps)
     - 0
   * - Sign-off setup at SS, hold at FF
     - +1.7 ps, +8.4 ps
     - -4.7 ps (15 endpoints, 34.7 ps in all), +10.4 ps
   * - Sign-off result
     - open: size, electrical
     - fail: slack; open: size

Crossings of the hub and the keep-out
-------------------------------------

In run route6's trial E2 most of the overflow over the hub came from 19
nets, each crossing it straight at one height (219 gcells apiece). Every
one was a two-pin net between long-wire repeaters that the timing-driven
placement had kept, one in the channel on each side of the hub. When the
crossings were looked for, those repeaters still stood over the hub, so
their nets were not seen as crossings, and the legalizer later moved them
into the channels. The keep-out showed the same pattern with about 70 nets
of ``u_cluster0``'s stations, 2 to 6 um inside its south edge.

The placement stage now legalizes before it looks for crossings, and it
treats the keep-out like the hub for nets that lie within its height, with
the buffer in the gap below it or the space above it. A crossing buffer's
input then broke the slew limit on about 20 nets (up to 523 ps), so
``repair_design`` runs again after each round of crossings, until a round
finds none.

Global-route trials
-------------------

Each trial was placed from the new floorplan (the hub's pins in its route6
abstract) and routed globally without the tree, with the route stage's
settings.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Congested gcells
     - Overflow
   * - E1 (route6)
     - egress below the hub
     - 11,677
     - 12,745
   * - A
     - E1, crossings on legal placements, keep-out crossings, repair after
       them
     - 3,096
     - 4,576
   * - B
     - A, with the stations of ``u_cluster1`` to ``u_cluster3`` held in a
       box between the two pin windows
     - 3,291
     - 4,829

In trial A, 49 hub and 222 keep-out crossings were buffered. What remained
was mostly vertical: 575 congested gcells in the channel west of the hub,
579 over the hub (M7 only) and 322 in the east channel, with 476
horizontal over ``u_cluster1``. The west channel carries the exchange of
both west clusters and the shared ingress bus, which comes over
``u_cluster1`` and runs down the channel to the east station in the band.
Trial B moved vertical overflow from the east channel to the west one, so
the stations stay free.

IR drop
-------

The clusters' drop was found to lie in the M8 and M9 mesh, which carries a
bump's current to the clusters, not in the join to their M5 pins. The
trials below gave only the partitions their power (173 mW of the 189 mW)
on the route6 floorplan, fed from the same bump array, and solved with
OpenROAD's own analysis. The first reproduces sign-off's 3.47%.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Route6: M8 and M9 1.6 um on a 12.5 um pitch, M6 over the clusters
       on 5.4 um
     - 3.44%
     - not run
   * - M8 and M9 1.9 um on a 6.0 um pitch
     - 1.99%
     - 2.88%
   * - the same, M6 over the clusters back to 10.8 um
     - 2.11%
     - 3.28%
   * - the same as the second, M7 on a 5.4 um pitch
     - not run
     - 2.43%
   * - the second, with nine feed points on each strap under a pad
     - 1.95%
     - 2.81%

The second grid was taken. M8 and M9 carry no signal, and the deck allows
them up to 2 um wide. VSS drops about 1.4 times as much as VDD on every
partition, also with the VSS bumps moved to VDD's places (2.76%). The via
counts of the two nets over ``u_cluster2`` are the same, and the cause was
not found. Doubling the M7 straps would cost a tenth of the only vertical
layer over the hub and did not reach the limit either.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Route6
     - Route7a
     - Route7b
   * - Placed
     - -86.3 ps
     - -236.8 ps
     - -236.4 ps
   * - After the tree
     - -136.0 ps, hold +12.0 ps
     - -250.7 ps, hold +9.1 ps
     - -236.1 ps, hold +8.1 ps
   * - Global route
     - 13,073 congested gcells, 18,046 overflow
     - 3,184 congested gcells, 4,369 overflow
     - 3,319 congested gcells, 4,418 overflow
   * - Detailed route
     - 38,220 and 16,674 violations after rounds 1 and 2
     - 12,081 and 1,819 after rounds 1 and 2
     - 12,533, 2,210, 1,657, 801, 749, 738, 735 and 729 after rounds 1 to 8
   * - Final, setup at SS and hold at FF
     - -140.9 ps, -12.3 ps
     - -330.7 ps, -43.2 ps
     - -232.5 ps, -26.9 ps

In route7a the worst placed path ran from ``llr_ready`` to the 131 skid
registers of ``u_llr_slice``, which missed by 253 ps after the tree. A
third of that slice had been placed in the east channel, 105 um from the
rest across ``u_cluster3``, because the correction after placement only
took back cells west of the hub. It now takes back every east cell west of
its own column (1,603 in route7b). The router now runs eight rounds, since
it converges on this floorplan. The next misses are the port handshakes:
``llr_valid`` (-204 ps) and ``prior_ready`` (-167 ps) are driven from the
core reset synchronizer in the channel west of the hub, through a crossing
buffer in the band. A copy of that register on the east side is an RTL
change after freeze.

Route7a's router left its violations in the gap below the keep-out (425),
the band below the hub (405), over the hub (276), in the channel west of
the hub (258) and in the keep-out itself (207).

In route7b the router's violations fell to 729 and stopped falling after
its fifth round. They lie in the channel west of the hub (302), inside the
keep-out (211), over the hub (180) and in the gap below the keep-out (32),
and 524 of them are shorts, mostly on M2 to M4. These are where the global
router had left its overflow: it routed some nets of ``u_cluster0``'s
exchange through the keep-out, and some of both west clusters' exchange
and of the ingress bus down the west channel and over the hub. The band
below the hub, where the egress now stands, and the east channel are
clean (1 and 2).

.. image:: route7_sic_top.png

Sign-off
--------

The top's run (``signoff run signoff/sic_top.toml -j 8 --only`` every check
but drc, lvs, coverage and mutants) ends in ``SIGNOFF FAIL`` on clocks and
levels, with routing, IR, slack and electrical open::

   fail port_skew/func/SS/clk: 0.065417 ns (at most 0.05085), record_sent$_SDFF_PN0_/CLK at 0.4739, mean 0.4085; 1 of 529 port registers over
   fail drop/VSS: 2.8846 % (at most 2.4), 20.2 mV at u_cluster2 (459.942, 283.51)
   fail output_setup/func/SS: -0.19099 ns (at least 0), ports_enabled$_SDFFE_PN0P_/QN to llr_valid; 16 of 125 endpoints miss
   fail setup/func/SS: -0.048721 ns (at least 0), u_egress/_20153_/QN to u_llr_slice/out_data[43]$_DFFE_PP_/D; 23 of 14280 endpoints miss
   fail hold/func/FF: -0.020383 ns (at least 0), u_hub/stat_prior_count[4] to u_stat_station/out_data[4]$_DFF_P_/D; 160 of 14278 endpoints miss
   fail slew/func/SS: 183 pins over; worst output307/A 0.5266 ns (at most 0.32)

VDD drops 1.99% and passes, against 3.47% in run route6. The first two runs
of this sign-off read 0.99% and 1.07%, because the cluster's GDS had been
streamed again in this checkout and no run of the cluster had judged that
file, so the clusters counted with no power. The route5 stream, whose
database is the same, was put back, and the figures above come from the
third run. The egress's path into ``u_llr_slice`` now crosses
``u_cluster3`` and misses by 48.7 ps; the review had estimated +160 ps for
it with route5's clock skew.

The hub's run (``signoff run signoff/sic_hub.toml -j 4 --record``) ends in
``SIGNOFF FAIL`` on slack (-4.7 ps), with size open.

Flat timing (``scripts/flat_timing.tcl`` with the three levels' sign-off
folders) reads -135.0 ps at SS, at ``llr_valid`` as at the top, and
-13.4 ps at FF, on a scan-in pin of ``u_cluster0``'s command station. Every
partition boundary passes, the least being the hub's outputs at +17.8 ps
(setup) and ``u_cluster3``'s inputs at +7.6 ps (hold).

Not run: the top's LVS (out of memory in run route6), coverage and
mutants on this run (unchanged RTL, CI runs them), and scan shift on the
route7 netlists.
