Run route10: the top's grid with wider V6 cut pitch, and an ECO stage on the routed top
========================================================================================

The partitions were not rebuilt: route10 uses the route8 partitions with
the views written in run route9. The top was built again from its power
grid with eight threads (``flow/sic_top/pdn.tcl`` changed), through
placement, the tree, routing, the new ECO stage and the final stage, with
the RTL and flow of commit d48f078. Route10r is the same routed database
taken to the final stage without the ECO stage, for comparison.

Top LVS on route9c
------------------

Before this run, the top's LVS had never finished (in run route6 the
kernel stopped it at 49 GB). On route9c (``signoff run ... --only lvs``)
it took 23 minutes; the sign-off process was seen at up to 8 GB. It found
6 shorts; one chain joins VDD, VSS, ``clknet_0_clock_tap_6_net`` and
``clock_trunk_1_net``, and the router's report has shorts of
``clknet_0_clock_tap_6_net`` near (256, 198) um, in the gap below the
keep-out. The other shorts were not traced to their places.

Power grid
----------

The top's DRC on route9c had 49,342 V6.S.1-2-3 markers, all 34 nm gaps
between the V6 cuts where the M2 rails meet the M7 straps, on a 0.54 um
pitch along each strap. pdngen built that stack's V6 array as eight cuts
34 nm apart; the deck asks for 45 nm. The rails-to-M7 connection now takes
``-cut_pitch 0.078``, and the grid's V6 arrays are then seven cuts 46 nm
apart (read back from the via definitions of ``3_pdn.odb``)::

   route9c   via6_7_544_36_1_8_66_66   1 x 8 cuts, 34 nm spacing
   route10   via6_7_544_36_1_7_78_78   1 x 7 cuts, 46 nm spacing

ECO stage
---------

``flow/sic_top/eco.tcl`` is a new stage between routing and the final
stage. It extracts the routed top, reads the SDC again after the
parasitics, and then:

- pads the tap of any port registers that come more than 40 ps before the
  mean clock arrival at the slow corner (the arrivals as the SDC's
  ``at_mean_arrival`` measures them), one BUFx4f for each 20 ps beyond
  25 ps;
- runs ``repair_design`` with 15% slew and load margins, and hold repair
  with ``scan_en`` free and an 8 ps margin;
- legalizes the new and resized cells with every other cell locked;
- removes every signal and clock wire, routes the top globally and then in
  detail again (twelve rounds), with fill placed before the router.

Two trials on route9c's routed database came first. Incremental global
routing (``global_route -start_incremental`` and ``-end_incremental``
around the repairs) routed nothing on the loaded database, and the
detailed router then stopped with a segmentation fault. With a full global
route and only the changed nets unrouted, the detailed router read the old
wires beside the new guides: its first round ended with 1.4 million
violations and 4,618 nets whose pins the guides missed, and it stopped on
a broken net. The stage therefore routes the whole top again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's view)
     - Route10
     - Route9c
   * - Placed, ideal clocks
     - +12.2 ps
     - +10.4 ps
   * - After the tree and its repair
     - +0.1 ps, hold -39.2 ps
     - +16.0 ps, hold +5.2 ps
   * - Global route
     - +11.0 ps, hold -31.6 ps, 2,218 congested gcells
     - +1.3 ps, hold -10.6 ps, 2,672 congested gcells
   * - Route stage, rounds 1 to 8
     - 12,088, 2,465, 1,923, 635, 544, 493, 459, 416
     - 11,949 to 565
   * - Final stage without the ECO (route10r)
     - +28.2 ps, hold -34.7 ps
     -
   * - ECO stage, rounds 1 to 12
     - 12,338, 2,416, 1,930, 697, 597, 577, 500, 479, 475, 461, 422, 390
     -
   * - Final stage
     - -1.6 ps, hold +6.5 ps
     - +6.8 ps, hold -26.8 ps

The tree stage's hold repair found 1,021 endpoints and added no buffer
(RSZ-0064), leaving -31.8 ps on scan-in pins of
``g_exchange_stations[3].u_dn_station``, where one tap's registers feed
the next tap's by a chain link 63 ps later at FF; in route9c the same
repair had mended 955 endpoints with 15 buffers. The cause was not found.

In the ECO stage, the ingress slice's tap ``clock_tap_0`` had its port
registers 56.6 ps before the mean and got two padding buffers.
``repair_design`` found 437 slew violations, resized 57 cells and added
130 buffers on 417 nets; hold repair found 109 endpoints and added 74
buffers. The 390 violations left after routing lie over the hub (190),
in the channel west of the hub (106), inside the keep-out (74), in the gap
below it (11) and in the band below the hub (8); 270 are shorts.

Sign-off of route10
-------------------

Route10r (the route stage's database, no ECO) was run with every check
but the DRC, which was stopped to free the cores once route10 was ready::

   route10r   setup passes; hold -34.7 ps at FF (34 endpoints), -23.3 ps at TT,
              -7.9 ps at SS, all on exchange-station scan-in pins
              401 slews over at SS; port skew 56.6 ps (u_in_slice)
              lvs: 13 shorts, one chain joining VDD and VSS

Route10, the full sign-off run (``signoff run signoff/sic_top.toml -D
top=build/top10 -j 6``)::

   PASS  lock, design, size, structure, bench, crossings, equiv, placement,
         coverage, parasitics, corners, grid, exceptions, constrained, sdc,
         power, gatesim, macros, rtl, mutants
   OPEN  electrical   slew/SS: 181 pins over; worst u_egress/halfway_8714395/A 0.4068 ns
                      (at most 0.32); 3 at TT and 1 at FF
   FAIL  slack        42 of 43 items passed: every other item passes, and
                      the pending row sic_top:slack had nothing under it
   FAIL  clocks       16 of 17 items passed: port skew passes; the pending row
                      sic_top:clocks had nothing under it
   OPEN  ir           drop/VSS 2.8843 % (at most 2.4), 20.2 mV at u_cluster2
   OPEN  routing      4 of 30 items passed, 419 markers
   OPEN  lvs          6 of 7 items passed: 10 shorts, one chain joining VDD and VSS
   OPEN  drc          3 of 12 items passed: 9 rules fail on 30 markers in the 403 windows
                      run (76 minutes), all by the router's markers at the hub's
                      east edge near (392.6, 138 to 150) um and in the gap below the
                      keep-out near (256, 198) um; V6.S.1-2-3 has 1 marker, at a
                      router cut-spacing violation, against 49,342 in run route9c
   OPEN  levels       sic_hub's own run is open
   ERROR record       runs/signoff.csv had no row for sic_top
   SIGNOFF FAIL (slack, clocks and record; open: routing, ir, drc, lvs,
                 electrical, levels)

Worst slack by mode and corner, from the run's timing tables (ps)::

   mode    corner   setup     hold
   func    SS        +5.7    +21.1
   func    TT      +156.5    +15.8
   func    FF      +235.4     +6.5
   shift   SS     +4897.3    +21.1
   shift   TT     +5008.4    +15.8
   shift   FF     +5080.6     +6.5

The two rows were removed from ``signoff/pending`` after this run, and
the same database was run through sign-off once more in full, with
``--record`` (``-j 10``, about 65 minutes), which wrote the top's figures into
``runs/signoff.csv``. Every check gave the same result as above::

   SIGNOFF OPEN sic_top (not signed off): 23 passed; open: routing, ir, drc,
   lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults,
   record The
worst slew sits on ``eg_data[381]``, which ``u_hub`` drives: the ECO's
``repair_design`` left that net as it was (406.3 ps before the stage,
406.8 ps after), so the partition's output pins need a buffer of their
own (run route10b below).

Flat timing (``scripts/flat_timing.tcl`` on this run's and the route8
partitions' sign-off netlists and parasitics)::

   corner SS, setup                  corner FF, hold
   whole chip        -26.4 ps        whole chip        -8.1 ps
   u_cluster0 in      70.6 ps        u_cluster0 out     6.4 ps
   u_cluster1 in     102.2 ps        u_cluster1 out     0.9 ps
   u_cluster2 in     -26.4 ps        u_cluster2 out    -8.1 ps
   u_cluster3 in      36.0 ps        u_cluster3 out    -2.7 ps
   u_hub in            2.9 ps        u_hub out          5.4 ps
   u_hub out          63.1 ps        u_hub in          56.7 ps

The setup miss at SS, read in a separate ``sta`` session on the same
netlists and parasitics, runs from the reset register ``core_rst_n`` to
``u_cluster2/modulation_bank[1][2]``: the reset leaves the last of its
top-level buffers 513 ps after the register's clock arrives, over a hold
buffer, an inverter and six other buffers, and the cluster's port buffer
(a BUFx2 driving 19 fF) then takes 146 ps. The top's own run passes the
same boundary on the cluster's view; why the two differ was not found.

Scan shift (``scripts/scan_shift_sim.py`` on the route10 netlists): 24
chains, 0 failed, 1,962 shift cycles; 5,804 scan flops in the top, all in
its chains.

Route10b: a buffer at each slow partition output
------------------------------------------------

A trial, not in the flow: the ECO stage was run a second time, on
route10's ECO database, with one step added ahead of the repairs. Each net
that a partition drives, and whose loads see more than 85% of the 320 ps
limit at any corner, got a BUFx6f beside the partition's pin (250 nets).
``repair_design`` then found 335 slew violations and added 31 buffers, and
hold repair added 8. Routed again (twelve rounds, 410 violations), and
judged by sign-off with ``--only electrical,slack,clocks,routing`` (the
routing check was stopped before it ended, to free the cores)::

   slews over at SS      181 (route10)   ->  13 (route10b), worst 400.2 ps at wire12896/A
   setup at SS          +5.7 ps          ->  -4.5 ps, llr_ready to u_llr_slice/out_data[61] (2 endpoints)
   hold at FF           +6.5 ps          ->  +2.1 ps
   port skew            passes           ->  passes
   router violations    390              ->  410

The buffers at the hub's outputs mend most of the slews, but this trial
missed setup at an input port, and it was a second pass on a database
that had already been through the stage. The step was therefore not put
into ``flow/sic_top/eco.tcl``; placing such buffers at the placement
stage, where timing repair sees them, is the next trial.
