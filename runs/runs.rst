Runs
====

One row for each run that decided something. Slack figures are at SS
(0.63 V, 100 C) with 5% derates, 30 ps setup and 8 ps hold uncertainty, and
ideal clocks unless the stage has a clock tree. Overflow is the global
router's estimate on the placed database. Area is the standard-cell area
with taps and repair buffers, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place1
     - ``sic_cluster``
     - placed
     - -73.2
     - -306.2
     - -11.9
     - 2,950
     - not run
     - 6,114
     - ``place1.rst``
   * - place1
     - ``sic_hub``
     - placed
     - -1,176.6
     - -460,577
     - -4.5
     - not run
     - not run
     - see record
     - ``place1.rst``
   * - place2
     - ``sic_cluster``
     - placed, scan stitched
     - +10.6
     - 0.0
     - -2.3
     - 300 markers
     - not run
     - 5,514
     - ``place2.rst``
   * - place2
     - ``sic_hub``
     - placed, scan stitched
     - -477.0
     - -304,505
     - -7.0
     - not run
     - not run
     - 9,562
     - ``place2.rst``
   * - place2
     - ``sic_top``
     - placed on interim abstracts
     - -134.5
     - -1,840
     - +35.0
     - 53,370
     - not run
     - see record
     - ``place2.rst``
   * - place3
     - ``sic_hub``
     - placed, scan stitched
     - -145.3
     - -24,112
     - -0.1
     - not run
     - not run
     - 8,751
     - ``place3.rst``
   * - route1
     - ``sic_cluster``
     - global route failed (GRT-0116)
     - +7.0 (tree)
     - 0.0
     - +0.3
     - 2,220 cells
     - not run
     - see record
     - ``route1.rst``
   * - place4
     - ``sic_hub``
     - placed, scan stitched (RTL 58d5d69)
     - -14.7
     - -341.7
     - +0.4
     - not run
     - not run
     - 13,776 with macros
     - ``place4.rst``
   * - route2
     - ``sic_cluster``
     - routed, GDS, sign-off FAIL
     - +10.7
     - 0.0
     - -1.5 (FF)
     - 0
     - 0 router, 0 DRC
     - 5,769
     - ``route2.rst``
   * - route2
     - ``sic_hub``
     - routed, GDS, sign-off FAIL (RTL f4fc49f)
     - -118.2
     - -2,849
     - passes
     - 0
     - 0 router, DRC passes
     - see record
     - ``route2.rst``
   * - route2
     - ``sic_top``
     - clock tree on interim views
     - -325.8
     - -45,938
     - -49.8
     - not run
     - not run
     - see record
     - ``route2.rst``
   * - route3
     - ``sic_cluster``
     - routed, GDS, sign-off FAIL
     - -27.5
     - -103.1
     - +7.6 (FF)
     - 0
     - 0 router, DRC passes
     - 5,952
     - ``route3.rst``
   * - route3
     - ``sic_hub``
     - routed, GDS, sign-off running at the end of the session (RTL 58d5d69)
     - -36.3
     - -446
     - passes
     - 0
     - 0 router
     - see record
     - ``route3.rst``
   * - route3
     - ``sic_top``
     - placed on interim views, trunk clock tree, global-route trial
     - +0.6 (placed), -82.9 (tree)
     - 0 (placed)
     - +10.9
     - 62,843 (trial, hub crossings)
     - not run
     - see record
     - ``route3.rst``
   * - route4
     - ``sic_cluster``
     - ECO trials on the route3 database, none routed
     - -26.5 (before), +5.5 estimated after resizing
     - -95.3 (before)
     - +7.6
     - not run
     - 655,887 router violations at 60% of the first round, stopped
     - see record
     - ``route4.rst``
   * - route4
     - ``sic_hub``
     - sign-off of the route3 database with ``--record``
     - -36.3
     - -379.8 (ECO session's extraction)
     - +8.7 (FF)
     - 0
     - DRC passes
     - 8,652
     - ``route4.rst``
   * - route4
     - ``sic_top``
     - placed by columns, trunk tree, routed with two router rounds, GDS
     - -82.0 (placed), -175.5 (tree), -184.1 (global route), -720.1 (final)
     - -45,734 (final)
     - +11.0 (tree), -51.9 (final)
     - 14,158
     - 54,547 router
     - see record
     - ``route4.rst``
   * - route5
     - ``sic_hub``
     - placed with M5 as top layer (trial)
     - not timed
     - not timed
     - not timed
     - 2,371 (global route stopped, GRT-0116)
     - not run
     - see record
     - ``route5.rst``
   * - route5
     - ``sic_cluster``
     - rebuilt, threshold ECO, GDS, SIGNOFF PASS
     - -26.5 (routed), +5.5 (ECO, sign-off)
     - 0 (sign-off)
     - +7.6 (FF)
     - 0
     - DRC passes
     - 5,952
     - ``route5.rst``
   * - route5
     - ``sic_hub``
     - rebuilt on M6, threshold ECO, GDS, sign-off open (size, slews)
     - -31.3 (routed), +1.7 (sign-off)
     - 0 (sign-off)
     - +8.4 (FF)
     - 0
     - DRC passes
     - 8,653
     - ``route5.rst``
   * - route5
     - ``sic_top``
     - placed with SLVT, trunk tree, routed with two router rounds, GDS
     - -8.7 (placed), -86.2 (tree), -146.1 (global route), -273.3 (final)
     - -29,479.8 (final)
     - +11.0 (tree), -23.5 (final)
     - 11,568 gcells
     - 48,106 router
     - see record
     - ``route5.rst``
   * - route6
     - ``sic_hub``
     - threshold ECO with slew swaps, GDS, sign-off open (size, 5 slews)
     - -31.3 (routed), +1.7 (sign-off)
     - 0 (sign-off)
     - +8.4 (FF)
     - 0
     - DRC passes
     - 8,653
     - ``route6.rst``
   * - route6
     - ``sic_top``
     - trial T1, placed, global route without tree
     - not timed
     - not timed
     - not timed
     - 12,233 gcells
     - not run
     - see record
     - ``route6.rst``
   * - route6
     - ``sic_top``
     - trial T2, placed, global route without tree
     - not timed
     - not timed
     - not timed
     - 13,296 gcells
     - not run
     - see record
     - ``route6.rst``
   * - route6
     - ``sic_top``
     - trial T3, egress in the band, placed, global route without tree
     - -81.5 (placed)
     - -612.7 (placed)
     - not timed
     - over 20,000 gcells
     - not run
     - see record
     - ``route6.rst``
   * - route6
     - ``sic_top``
     - hub crossings buffered, trunk tree, routed with two router rounds, GDS
     - -86.3 (placed), -136.0 (tree), -46.4 (global route), -140.9 (final)
     - -1,886.8 (final)
     - +12.0 (tree), -12.3 (final)
     - 13,073 gcells
     - 16,674 router
     - see record
     - ``route6.rst``
   * - route7
     - ``sic_hub``
     - ``eg_`` pins on the south edge, routed, ECO, GDS, sign-off
     - -4.7 (sign-off), +5.3 (flow)
     - -34.7 (sign-off)
     - +10.4
     - 0
     - 0 router, deck clean
     - 8,669
     - ``route7.rst``
   * - route7
     - ``sic_top``
     - trial A, egress below the hub, crossings on legal placements, global route without tree
     - -222.2 (placed)
     - not timed
     - not timed
     - 3,096 gcells
     - not run
     - see record
     - ``route7.rst``
   * - route7
     - ``sic_top``
     - trial B, A with the stations held between the pin windows
     - -226.9 (placed)
     - not timed
     - not timed
     - 3,291 gcells
     - not run
     - see record
     - ``route7.rst``
   * - route7a
     - ``sic_top``
     - on the route7 hub, two router rounds, GDS
     - -236.8 (placed), -250.7 (tree), -330.7 (final)
     - -15,197.4 (final)
     - -43.2 (final)
     - 3,184 gcells
     - 1,819 router
     - see record
     - ``route7.rst``
   * - route7b
     - ``sic_top``
     - east cells kept in their columns, eight router rounds, GDS, sign-off
     - -236.4 (placed), -236.1 (tree), -232.5 (final), -191.0 (sign-off, at ``llr_valid``)
     - -2,229.0 (final)
     - -26.9 (final)
     - 3,319 gcells
     - 729 router
     - 4,595
     - ``route7.rst``
   * - route8
     - ``sic_cluster``
     - rebuilt at eight threads, ECO reads the SDC after the SPEF, GDS, sign-off
     - +9.0 (flow and sign-off)
     - 0
     - +7.3
     - 0
     - 0 router, deck clean
     - 5,954
     - ``route8.rst``
   * - route8
     - ``sic_hub``
     - rebuilt at four threads, ECO reads the SDC after the SPEF, GDS, sign-off
     - +7.2 (flow and sign-off)
     - 0
     - +10.6
     - 0
     - 0 router, deck clean
     - 8,667
     - ``route8.rst``
   * - route8a
     - ``sic_top``
     - east enable copy and port buffers moved, stopped after placement
     - -715.8 (placed)
     - not timed
     - not timed
     - not run
     - not run
     - see record
     - ``route8.rst``
   * - route8b
     - ``sic_top``
     - repeaters of the timing-driven placement removed, eight router rounds, GDS, sign-off
     - -213.8 (placed), -231.2 (tree), -115.8 (final and sign-off)
     - -3,528.0 (final)
     - -27.1 (final and sign-off)
     - 2,137 gcells
     - 666 router
     - 4,575
     - ``route8.rst``
   * - route8c
     - ``sic_top``
     - enable copy cleared by the synchronizer, 200 um wire limit, halfway buffers, GDS, sign-off
     - -9.2 (placed), +7.5 (tree), -232.2 (final and sign-off)
     - -6,889.7 (final)
     - -50.8 (final and sign-off)
     - 3,128 gcells
     - 617 router
     - see record
     - ``route8.rst``
   * - route9a
     - ``sic_top``
     - partition views with wire delay, registered egress selects, eight router rounds, final stage
     - -461.2 (tree), -297.2 (final)
     - -16,837.0 (tree), -9,267.8 (final)
     - +9.6 (tree), -87.7 (final)
     - 2,566 gcells
     - 758 router
     - see record
     - ``route9.rst``
   * - route9b
     - ``sic_top``
     - east enable's inverter and gates in the strip, eight router rounds, final stage
     - -43.4 (tree), -39.8 (global route), -27.6 (final)
     - -176.5 (tree), -141.8 (final)
     - +10.9 (tree), -6.7 (global route), -3.1 (final)
     - 2,645 gcells
     - 503 router
     - see record
     - ``route9.rst``
   * - route9c
     - ``sic_top``
     - second record-count register, tree balanced and repaired on global routes, eight router rounds, GDS, sign-off
     - +10.4 (placed), +16.0 (tree), +1.3 (global route), +6.8 (final and sign-off)
     - 0 (final)
     - +5.2 (tree), -10.6 (global route), -26.8 (final and sign-off)
     - 2,672 gcells
     - 565 router (614 in sign-off)
     - 4,476
     - ``route9.rst``
   * - route9d
     - ``sic_top``
     - route9c's placement with the tree balanced on placement estimates, for comparison, final stage
     - +21.6 (tree), -95.9 (global route), -109.3 (final)
     - -4,651.7 (final)
     - +6.0 (tree), -4.5 (global route), -23.8 (final)
     - not counted
     - 560 router
     - see record
     - ``route9.rst``
   * - route10r
     - ``sic_top``
     - grid's V6 cuts 46 nm apart, rebuilt from the grid, route stage's database to the final stage without the ECO, sign-off without DRC
     - +12.2 (placed), +0.1 (tree), +11.0 (global route), +28.2 (final)
     - 0 (final)
     - -39.2 (tree), -31.6 (global route), -34.7 (final and sign-off)
     - 2,218 gcells
     - 416 router
     - not counted
     - ``route10.rst``
   * - route10
     - ``sic_top``
     - route10r's routed database through the new ECO stage (tap padding, slew and hold repair, routed again), GDS, full sign-off
     - -1.6 (final), +5.7 (sign-off)
     - -1.6 (final)
     - +6.5 (final and sign-off)
     - 2,057 gcells (ECO global route)
     - 390 router
     - not counted
     - ``route10.rst``
   * - route10b
     - ``sic_top``
     - trial: route10's ECO database through the ECO stage again, with a buffer at each partition output whose loads' slew is over 85% of the limit; sign-off of electrical, slack and clocks
     - -8.2 (final), -4.5 (sign-off)
     - -26.0 (final)
     - +2.1 (final and sign-off)
     - not counted
     - 410 router
     - not counted
     - ``route10.rst``
   * - route11 t0
     - ``sic_top``
     - global route of route10's placement (``u_cluster0`` R0, hub groups at mid-height), trial script
     - -21.0 (global route)
     - -329.1
     - not run
     - 1,966 gcells (2,603)
     - not run
     - see record
     - ``route11.rst``
   * - route11 t2
     - ``sic_top``
     - ``u_cluster0`` MX, hub groups at mid-height, placed and routed globally
     - +50.0 (global route)
     - 0
     - not run
     - 1,001 gcells (1,246)
     - not run
     - see record
     - ``route11.rst``
   * - route11 t1b
     - ``sic_top``
     - ``u_cluster0`` MX, hub groups in line with the cluster windows, placed and routed globally
     - -88.3 (global route)
     - -3,440.3
     - not run
     - 0
     - not run
     - see record
     - ``route11.rst``
   * - route11 t3
     - ``sic_top``
     - as t1b with the reset stages and output buffers
     - -28.8 (placed), -81.3 (global route)
     - -1,972.1
     - not run
     - 161 gcells, one net
     - not run
     - see record
     - ``route11.rst``
   * - route11 h11
     - ``sic_hub``
     - new pins, fanout cap 24 at placement, stopped after the tree
     - -56.1 (placed), -30.9 (tree)
     - -5,374.2 (placed)
     - +10.3 (tree)
     - not run
     - not run
     - see record
     - ``route11.rst``
   * - route11 h11b
     - ``sic_hub``
     - new pins, fanout cap 40, stopped by the kernel for memory in detailed routing
     - -25.6 (placed), +4.7 (tree)
     - -321.5 (placed)
     - +10.5 (tree)
     - not run
     - not run
     - see record
     - ``route11.rst``
   * - route11 h11c
     - ``sic_hub``
     - new pins, 20% slew and load margins at placement, GDS, full sign-off
     - -25.9 (placed), +5.2 (tree), +5.8 (final), +5.6 (sign-off)
     - 0 (final)
     - +15.8 (final and sign-off)
     - not counted
     - 0 router, DRC and LVS pass
     - 8,707
     - ``route11.rst``
   * - route11
     - ``sic_top``
     - hub pins in line, ``u_cluster0`` MX, reset stages, output buffers, crossings pass; h11c hub and new views; GDS, full sign-off
     - -28.8 (placed), -6.4 (tree), -90.6 (global route), -130.2 (final and sign-off)
     - -10,639.9 (final)
     - -24.3 (tree), -59.9 (global route), -2.7 (final and sign-off)
     - 0
     - 12 router (12 in sign-off)
     - 110,507
     - ``route11.rst``
   * - route11b
     - ``sic_top``
     - trial: route11's final database with the record select registers on the records' leaf clock net, ECO and final stages again; sign-off of the timing groups
     - -53.7 (final and sign-off)
     - -2,351.4 (final)
     - -33.9 (final and sign-off)
     - not counted
     - 6 router
     - not counted
     - ``route11.rst``
   * - release1
     - ``sic_cluster``
     - ``make signoff`` from a clean checkout of commit 6066dec; sign-off
     - +5.5
     - 0
     - +7.6
     - not counted
     - 0 router
     - 5,952
     - ``release1.rst``
   * - release1
     - ``sic_hub``
     - ``make signoff`` from a clean checkout of commit 6066dec; sign-off
     - +5.9
     - 0
     - +15.8
     - not counted
     - 0 router
     - 8,707
     - ``release1.rst``
   * - release1
     - ``sic_top``
     - ``make signoff`` from a clean checkout of commit 6066dec; sign-off
     - +45.2
     - 0
     - +3.7
     - not counted
     - 4 router (4 in sign-off)
     - 4,964
     - ``release1.rst``
   * - release1b
     - ``sic_top``
     - release1's databases and views, sign-off again with the pending list of commit 292ca66: ``SIGNOFF OPEN``
     - +45.2
     - 0
     - +3.7
     - not counted
     - 4 router (4 in sign-off)
     - 4,964
     - ``release1.rst``

   * - route12
     - ``sic_hub``
     - one damping-factor register per unit, output loads 12 and 6 fF, output pins held to 300 ps, views with an input slew limit (commit bcdc04d); GDS, sign-off ``SIGNOFF OPEN``
     - +5.0
     - 0
     - +12.6
     - not counted
     - 0 router
     - 8,713
     - ``route12.rst``
   * - route12
     - ``sic_top``
     - on route12's hub and views: cluster M6 pair across the feed point, two-cut rail stacks (commit bcdc04d); GDS, sign-off ``SIGNOFF FAIL`` (hold, views, stale pending rows)
     - +7.3 (placed), +34.9 (final), +35.5 (sign-off)
     - 0
     - -13.0 (final and sign-off)
     - not counted
     - 0 router (0 in sign-off)
     - 5,132
     - ``route12.rst``
   * - route12 hold trial
     - ``sic_top``
     - route12's ECO database with the hold pass of commit 1a43044; final stage only
     - +31.8 (final)
     - 0
     - +10.0 (final)
     - not counted
     - 0 router
     - not counted
     - ``route12.rst``
   * - route13 trials
     - ``sic_top``
     - route12's ECO database with the slew and hold pass (commits 189d3ac and earlier drafts); final stage only
     - +31.2 (final)
     - 0
     - +10.0 (final)
     - not counted
     - 1 router (6 rounds), 0 (12 rounds)
     - not counted
     - ``route13.rst``
   * - route13
     - ``sic_hub``
     - ``make signoff`` from commit 5fdfabd, stopped after the partitions' flows; the ECO stage's swaps left 7 pins over the slew limit
     - +5.0 (ECO stage)
     - 0
     - +9.7 (ECO stage)
     - not counted
     - 0 router
     - not counted
     - ``route13.rst``
   * - route14
     - ``sic_cluster``
     - ``make signoff`` from commit 8844b88; sign-off ``SIGNOFF PASS``
     - +6.8
     - 0
     - +7.4
     - not counted
     - 0 router
     - 5,969
     - ``route14.rst``
   * - route14
     - ``sic_hub``
     - ECO slew repair on the routed database (commit 8844b88); sign-off ``SIGNOFF PASS`` with ``--record``
     - +5.3
     - 0
     - +9.9
     - not counted
     - 0 router
     - 8,953
     - ``route14.rst``
   * - route14
     - ``sic_top``
     - tie cell per load, second ECO pass with slew repair and halfway splits (commit 8844b88); sign-off without a verdict by landing (DRC still ran)
     - -26.8 (final), recovery -28.0 (sign-off; setup passes)
     - -56.9 (final), -60.6 (sign-off)
     - +9.8 (final), passes at every corner (sign-off)
     - not counted
     - 2 router after the ECO stage, 1 short in sign-off (keep-out)
     - not counted
     - ``route14.rst``
   * - route15
     - ``sic_cluster``
     - ``make signoff SIGNOFF_FLAGS=--record`` from commit fe97d1c (database of route14); sign-off ``SIGNOFF PASS``
     - +6.8
     - 0
     - +7.4
     - not counted
     - 0 router
     - 5,969
     - ``route15.rst``
   * - route15
     - ``sic_hub``
     - as above (database of route14); sign-off ``SIGNOFF PASS``
     - +5.3
     - 0
     - +9.9
     - not counted
     - 0 router
     - 8,953
     - ``route15.rst``
   * - route15
     - ``sic_top``
     - port-register padding by the timer's names in both ECO passes, many-load split, setup repair in the second pass, clock repeater moved beside the keep-out (commit 206c499); sign-off run again by hand at commit 5b359aa: ``SIGNOFF PASS``
     - +21.0 (sign-off), +21.9 (final); flat +5.7
     - 0
     - +9.0 (sign-off, FF); flat +6.8
     - not counted
     - 0 router, DRC passes
     - 5,110
     - ``route15.rst``
   * - route16
     - ``sic_cluster``
     - from an empty build, no ``optimize_mirroring`` (commit 96b30fb); sign-off ``SIGNOFF PASS``
     - +9.0
     - 0
     - +3.6
     - not counted
     - 0 router
     - 5,963
     - ``route16.rst``
   * - route16
     - ``sic_hub``
     - as above; ECO retry after ``DRT-1231`` and final-stage reroute of 54 router violations (commits c855a98, d571d2b); sign-off ``SIGNOFF PASS``
     - +5.0
     - 0
     - +6.6
     - not counted
     - 0 router
     - 8,946
     - ``route16.rst``
   * - route16
     - ``sic_top``
     - mended handshake (commit 327990f), no ``optimize_mirroring``, from an empty build; sign-off stopped unfinished
     - -6.3 (final); flat -6.3
     - -6.3 (final)
     - +10.1 (final); flat +13.6 (SS), +3.6 (FF)
     - not counted
     - 0 router after the ECO stage
     - not counted
     - ``route16.rst``
   * - route17
     - ``sic_cluster``
     - route16's layout; sign-off again on the GDS of its last final stage: ``SIGNOFF PASS``
     - +9.0
     - 0
     - +3.6
     - not counted
     - 0 router, DRC passes
     - 5,963
     - ``route17.rst``
   * - route17
     - ``sic_top``
     - route16's top with the ECO stage's threshold swaps (commit 564c885, 13 cells to SLVT); sign-off ``SIGNOFF PASS``
     - +11.0 (sign-off and final); flat +5.0
     - 0
     - +10.1 (sign-off, FF); flat +13.6 (SS), +3.6 (FF)
     - not counted
     - 0 router, DRC passes
     - 5,115
     - ``route17.rst``
