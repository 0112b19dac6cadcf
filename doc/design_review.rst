Design review
=============

The plan was read against the requirements in two rounds, each hunting
faults that could be shown with a worked case. Every fault below was fixed
in the plan before the RTL was written. The last column names the bench
run or flow run that covers the case. Bench runs are named by their
``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Egress credit taken per group (36 beats) from an egress of about 16
       beats: the first group never starts. With credit per group and a
       36-beat egress, a group waits for the previous one to drain and a
       subcarrier-symbol takes 56 to 60 cycles.
     - Credit of one record (9 beats) taken when a last-iteration slot is
       planned, an empty slot otherwise, egress of 4 records (36 beats).
     - ``workload`` reports ``sc_symbol_cycles``; ``backpressure`` throttles
       ``llr_ready`` and checks that nothing is lost or duplicated
   * - R2
     - serious
     - A warm-start store holding the previous batch's final estimates
       starts a later decoder pass from another batch's estimates.
     - The warm start is the soft map of the batch's own priors, made in the
       hub as they arrive. Zero priors give a cold start.
     - ``priors``: consecutive batches with different and all-zero priors
   * - R3
     - serious
     - The first slot of a batch cancels from the new Gram bank but applies
       the previous batch's inverse. With one bank per slot the last
       subcarrier of a batch takes the wrong inverse, or the ingress
       overwrites the old bank before its inverse is read.
     - Slot commands carry the cancel bank and the inverse bank separately.
       A bank is released after the next batch's first slot. A group starts
       only with all Gram sets loaded.
     - ``workload`` and ``iterations``: back-to-back batches with the next
       Gram set offered as early as ``in_ready`` allows
   * - R4
     - minor
     - Records of 3.5 and 4.5 SRAM words share words, and the SRAM has no
       write mask, so writing one subcarrier clobbers its neighbour.
     - Records padded to 4 and 5 words.
     - ``priors``: rolling overwrite of the priors store over all 96
       subcarriers
   * - R5
     - serious
     - A full-height hub walls off the east-west top routes (about 616
       nets through 16 um).
     - Egress tap on the hub's east edge, one shared ``wr_`` bus to the east
       clusters, hub 20 um short of the north and south edges.
     - Top global route with no overflow (not run yet)
   * - R6
     - serious
     - Modulation and damping switched as static signals at a batch
       boundary, while slots of the old batch are still in the pipeline.
     - Two configuration banks in every partition and a bank in every slot
       command.
     - ``modswitch``: modulation and damping changed at every batch
       boundary under full traffic
   * - R7
     - serious
     - With a plain two-flop reset synchronizer and synchronous-reset
       control, the ready and valid outputs stay high for three edges after
       the reset asserts, and an APB write can complete during ``presetn``.
     - Reset synchronizers with asynchronous assertion, and every port
       handshake forced low while its reset is asserted.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R8
     - serious
     - After ``rst_n`` alone in mid-frame, the hub's beat count restarts
       while the decoder resumes mid-record, and the ingress reads a data
       word as a header.
     - ``rst_n`` is shared with the source and the decoder, and every
       stream restarts at the start of a batch.
     - ``reset_core``: ``rst_n`` in mid-frame on every stream, then a full
       batch checked
   * - R9
     - serious
     - ``prior_data`` ran unregistered across the die, so the top used
       about 590 ps while the hub's budget assumed 508 ps.
     - Register slices with a skid entry beside the pins on ``in_``,
       ``prior_`` and ``llr_``.
     - Flat setup and hold across both levels (not run yet)
   * - R10
     - minor
     - The floorplan figures disagreed with each other.
     - First cut recomputed from the binding terms.
     - Floorplan check in CI
   * - R11
     - minor
     - A 1.8% top share of the IR budget is below what a bump-fed top can
       reach.
     - 2.4% at the top and 0.6% in each partition.
     - ``signoff`` ir at each level (not run yet)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - The next batch's priors are soft-mapped on arrival with the running
       batch's modulation, so a modulation change at the boundary gives
       the first iteration wrong means and variances.
     - A batch is bound to its configuration bank at its first priors beat,
       and the warm start uses that bank. The beat waits until the bank has
       drained.
     - ``modswitch``
   * - S2
     - serious
     - After ``rst_n`` the streams may restart at points that never
       realign (matched-filter burst without Gram sets, priors resumed at
       subcarrier 37).
     - The restart point on every stream is the start of a batch, and all
       earlier batches are dropped.
     - ``reset_core``
   * - S3
     - minor
     - 273 resource blocks do not divide into 96-subcarrier batches, and a
       short batch shifts every later priors record.
     - Every batch is 96 subcarriers. The sources pad a short batch, and
       the decoder drops the padding's LLRs. The padded rate still fits.
     - Stated in the specification and the interface; no run
   * - S4
     - serious
     - A core reset alone leaves the engine on a configuration that
       differs from the APB registers.
     - The configuration transfer runs continuously, and the stream ports
       stay closed after a core reset until the first transfer arrives.
     - ``reset_core``: non-default configuration not rewritten after the
       reset
   * - S5
     - serious
     - A cluster-by-cluster matched-filter burst delivers one word a cycle
       into one cluster, and the one-entry load buffer overflows when a
       read meets it twice.
     - The matched-filter burst is ordered subcarrier by subcarrier, with
       clusters 0 to 3 in turn, so a cluster gets one word in four cycles.
     - ``workload`` (burst at full rate during traffic)

Architecture changes
--------------------

Two changes came from trial synthesis and the first placement. They were
read against the requirements and the specification alone, apart from the
work that made them, cycle by cycle through the loop, the hub's SRAM and
unit usage, the drain and release points and the resets.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case or change
     - Fix
     - Test or run
   * - A1
     - change
     - Sixteen soft-map units exceed the hub's synthesis limit.
     - Eight units, each serving two layers on consecutive cycles.
     - All bench runs; hub placement
   * - A2
     - change
     - The two-stage soft map and damping took 2.2 ns at placement
       (run place1).
     - Round trip of 9 cycles, the bound, with a third soft-map stage.
     - ``workload`` prints ``exchange_round_trip_cycles``; hub placement
   * - A3
     - serious
     - Even eight units (at least 30,000 cells) with four SRAMs do not fit
       the planned 69 x 245 um hub at 46%, and the hub cannot widen east of
       the keep-out within the planned die.
     - Partition outlines and the die are derived again from the
       synthesized areas before RTL freeze; the die grows.
     - Floorplan check; top floorplan
   * - A4
     - minor
     - The loop budget table disagreed with the text on the exchange's
       slack.
     - Table corrected: 11 cycles of slack.
     - None needed
   * - A5
     - minor
     - The round-trip table held only for layers 0 to 7.
     - The edges of layers 8 to 15 are stated.
     - ``workload`` (round trip measured at the ports of every cluster)
   * - A6
     - minor
     - The outcome when the exchange and an arriving priors record want the
       same hub SRAM or unit was not stated.
     - The exchange goes first, and ``prior_ready`` stays low while a
       complete record waits.
     - ``priors`` and ``backpressure``
   * - A7
     - minor
     - At one iteration the exchange never reads the priors, so the release
       rule "after the last iteration has read its priors" never fires.
     - The release is the last-iteration command reaching the hub.
     - ``iterations`` (batch at K = 1 followed by further batches)
   * - A8
     - minor
     - The specification listed the egress among the users of a
       configuration bank, which could be rebound while records of its
       batch still wait for ``llr_ready``.
     - The egress reads no configuration, which is now stated.
     - ``backpressure``

Proposed floorplan change: the egress below the hub
---------------------------------------------------

The top does not route on the present floorplan (run route5: 11,568
congested global-route cells, 9,404 of the 13,035 overflows over the hub,
where no horizontal track is free). The egress (11,644 cells, a 576-bit
tap from the hub's east edge into 2,304 record registers) has no compact
place in the 12 um east channel and the 16 um east strip, and its nets
account for most of the overflow over the hub and the east clusters. The
change put to review moves the hub's ``eg_`` pins to its south edge, east
of the south SRAM pair, and places the egress in the free band below the
hub. Nets that cross the hub get a repeater in a band, and the stations of
``u_cluster0`` stand in the gap below the keep-out. No outline, layer
assignment, clock or function changes. The review worked the change
through from the abstracts, the technology LEF and the route5 layouts. It
was built in run route7.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - serious
     - The hub's floorplan script centres its east pin groups on
       mid-height. Without ``eg_`` the middle group shrinks from 36.3 um to
       4.6 um, so ``up3``/``dn3`` move up and ``up2``/``dn2`` down by
       15.8 um, away from the east clusters' windows. The exchange wiring
       along the east channel grows from 17,900 um to 32,200 um, and the
       peak cut from 611 to 714 wires against about 558 adjusted tracks.
     - The plan states the east pin positions: ``up3``/``dn3`` and
       ``up2``/``dn2`` stay at hub-local y 75 to 102 and 140 to 167.
     - Hub pins in run route7: ``up3``/``dn3`` at 75.4 to 101.9 um,
       ``up2``/``dn2`` at 141.2 to 167.7 um. The top's global route still
       overflows (run route7)
   * - F2
     - serious
     - The hub's east logic strip (42.4 um, about 1,440 adjusted vertical
       tracks) would carry 1,398 to 1,498 wires at hub-local y 88 to 105,
       just above the south SRAM pair, once the 576 tap nets descend there.
     - About half of the ``eg_`` pins go under the south SRAM pair on M5
       (hub-local x 46 to 80), where M5 is almost unused. The strip entry
       then carries about 1,210 wires (84%).
     - The hub routed with no violation (run route7)
   * - F3
     - minor
     - The hub's abstract leaves its bottom 2.1 um open, and the top ran 90
       nets there in run route5. The new pins' wiring fills that strip.
     - The regenerated abstract is checked to block the strip outside the
       pin shapes. The 90 nets move into the band, which has room.
     - The route7 abstract blocks M1 to M6 from the hub's south edge up,
       outside the pin shapes
   * - F4
     - minor
     - The floorplan check expects ``eg_`` on the hub's east edge, the pin
       placement procedure handles only the east and west edges, and the
       specification places the egress in the east strip.
     - All three are updated with the change.
     - Floorplan check: passes on the route7 hub, fails on the route6 hub
       with 577 pins off their edge

Checked and found sound in the same review: 870 to 970 free pin slots for
577 pins on M3 and M5 east of the SRAM pair, the band at about 29% of its
rows with the egress and the ingress station, 5 to 17% of the band's
horizontal tracks used, the beat bus over ``u_cluster3`` on M6 (about
12 ps unbuffered over 108 um), and the egress to ``u_llr_slice`` path at
about +160 ps with route5's clock skew (about +275 ps if the ``llr_`` pins
are held to y 5 to 64). Left open by the review: whether the gap below the
keep-out (626 to 640 horizontal wires against 725 adjusted tracks in run
route5) takes the stations of ``u_cluster0``, the IR drop over
``u_cluster3`` with the egress beside it, and the hub's setup margin after
it is placed and routed again.

Floorplan change: exchange pins facing the cluster windows
----------------------------------------------------------

The top's global route leaves 357 congested vertical cells in the channel
west of the hub and 283 in the east channel (run route10), because each
cluster's 66 um pin window fed a 26.5 um group at the hub's mid-height. The
change puts the hub's ``up1``/``dn1``, ``up2``/``dn2`` and ``up3``/``dn3``
groups on M4 straight across the channel from the cluster windows, mirrors
``u_cluster0`` (MX) so that its window stands at its north end with its
groups at the top of the hub's west edge (hub-local y 213 to 240, M4 and
M6), moves the priors to hub-local 116 um and the controls to 150 um, adds
a BUFx6f at every partition output whose net spans more than 30 um, and
gives each partition a reset stage of its own. The review worked from the
requirements, the specification, the change itself, the cluster abstract
of run route8, the hub abstract and placed hub of the trial floorplan with
the new pins, and the layouts and flat timing of run route10. Nothing was
routed for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - serious
     - The 30 um filter of the new output buffers never skips a net. The
       span includes the location of every instance on the net, and the
       driving partition is one of them, so its corner counts. For
       ``up_valid`` of ``u_cluster1`` the pin is at (256.28, 114.25) and
       the corner at (152.01, 2.71), a span of 215.8 um before any load.
       The shortest such span of any partition output is 46.6 um
       (the first ``eg_`` pin on the hub's south edge). All 2,543 outputs get a BUFx6f
       (149 on each cluster, 1,947 on the hub), among them 1,452 on
       ``up1`` to ``up3`` and ``dn1`` to ``dn3``, whose stations stand a
       few um away. Each window then takes 484 buffers (about 85 um2 with
       the placement padding) in about 8 x 47 um of placeable channel,
       which already holds 166 um2 of cells beside the window of
       ``u_cluster1`` (run route10), and every exchange port path gains a
       buffer stage.
     - Measure the span from the output pin to the other pins of the net
       (pin positions of the loads and ports), leaving out the driving
       instance, and print the count with the list of partitions.
     - Fixed before any top run: the span leaves out the driving instance.
       Trial t3 of run route11 buffered 930 outputs
   * - P2
     - minor
     - The data and address pins of ``u_cluster0``'s ``wr_`` port hang on
       the ``east_data`` and ``east_addr`` nets, which also run to the
       station of the east clusters in the band below the hub (run route10:
       ``east_data[5]`` joins ``u_ingress/_1170_`` at (94.1, 176.9), the pin
       of ``u_cluster0`` and a repeater toward the band). Mirrored, the
       pins move from y 201.9 to 215.1 up to 354.6 to 367.9, so each of
       these nets grows a branch of about 185 um northward, away from the
       band, on a port budgeted at 508 ps on the top's side. The worst
       input of ``u_cluster0`` had 70.6 ps of flat setup slack in run
       route10 before the move.
     - Give ``u_cluster0`` a register stage for ``wr_`` beside its pins,
       or drive its branch from its own buffer at the ingress, and time the
       ports before the pins are frozen.
     - Flat setup of ``u_cluster0`` inputs and ``u_wr_east_station`` after
       the top is placed on the new floorplan (not run)
   * - P3
     - minor
     - The hub's pin starts (48.39, 63.27, 148.42 and 181.93 um) are copied
       from the top's placement, which is computed from the die, the
       channel and the cluster height. Today the offsets are exactly 0.000
       um for all 484 bits of ``u_cluster1`` to ``u_cluster3``, and the
       order is right in every orientation. A change of channel width or
       row snap moves the clusters but not the hub's pins, and the floorplan
       check, which tests only pin sides, still passes.
     - The floorplan check compares, for each cluster, every ``up_`` and
       ``dn_`` pin's y in the top with that of its hub pin and fails above
       a set tolerance.
     - Added to the floorplan check: offsets 0.000 um on the new
       floorplan, fails on route10 (up to 56.7 um) and on a copy with
       ``u_cluster3`` moved 2 um
   * - P4
     - minor
     - The specification and the plan still place ``u_cluster0`` in R0,
       reaching the hub through the gap south of the keep-out with its
       stations between it and the keep-out, and state that every window
       lands next to the hub's mid-height. After the change ``u_cluster0``
       is in MX with its window at the north end, and its buses run above
       the keep-out.
     - Instance table, floorplan sketch and bullets of the specification's
       Floorplan section, and the plan's floorplan, updated with the
       change. The hub's group positions are stated there once.
     - Specification updated with the change (commit c86e1df)

Checked and found sound: the bit order and alignment of the hub groups for
``u_cluster1`` to ``u_cluster3`` against the cluster abstract (offset 0.000
um for every bit, descending for MX and R180, ascending for MY); the order of
``u_cluster0``'s 484 nets, which stays monotonic from its window (top y
306.8 to 354.1) to the hub (278.9 to 305.8), so no net crosses another, with
vertical jogs of 27.9 to 48.3 um; about 197 of these end beside the keep-out
and come down the 12 um channel, against about 576 adjusted vertical tracks
there; the horizontal tracks above the keep-out (85.7 um high, about 4,100
adjusted); the exchange wire of ``u_cluster0``, about 195 um each way
against 220 to 230 um before, so the round trip stays at 9 cycles with one
station each way; the hub's logic strips beside the SRAM pairs, where the routed hub of run
route8 had 554 (north-west), 900 (north-east), 705 (south-west) and 935
(south-east) nets crossing the pair ends, and the new groups add about 484,
204, 383 and 186, which gives 1,038 to 1,121 nets, 72 to 78% of about 1,440
adjusted vertical tracks; the last group ends at hub-local 240.1 um,
1.8 um inside the core; the reset stages, which release in the same cycle
as ``core_rst_n``, take a low D input while ``rst_n`` releases, and stay as
modules because synthesis keeps the hierarchy; and the orientation target
of the floorplan check. Left open: routing of the hub and the top on the
new pins (no global route was run); the trial hub placed with the new pins
missed setup by 56.1 ps (TNS -5,374 ps, against -8.3 ps in run route8),
with ``prior_valid`` to the loader's records at -43.6 ps, but that trial
also carried a fanout limit outside this change, so the cause was not
separated; the trial hub abstract has no supply pins, so a top built on it
would fail the supply check; whether a freely placed station of
``u_cluster0`` lands west of the keep-out below its top edge, where the
crossing rule would send its nets through a buffer above the keep-out;
where the reset stages are placed; and the scan and clock pins of
``u_cluster0`` after the mirror.
