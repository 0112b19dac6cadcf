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
