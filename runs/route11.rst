Run route11: exchange pins in line with the cluster windows, and the hub rebuilt
================================================================================

Route10 left the top with 2,218 congested global-route cells and 390
router violations. Its congestion map by layer (``route10_congestion.png``)
and the area west of the hub (``route10_west_of_hub.png``) show where: the
vertical layers in the channels beside the hub, at the hub's exchange
pins, and the keep-out's south-east corner. The region breakdown of the
global router's congestion report on the route10 placement reads:

.. list-table::
   :header-rows: 1

   * - Region
     - Vertical gcells
     - Horizontal gcells
   * - channel west of the hub
     - 340
     - 10
   * - channel east of the hub
     - 264
     - 21
   * - over the hub (M7 only)
     - 189
     - 80
   * - over ``u_cluster1`` and ``u_cluster3``
     - 248
     - 395
   * - inside the keep-out and beside it
     - 289
     - 117

Cause
-----

Each cluster brings its ``up_`` and ``dn_`` pins in a window 66 um tall on
M4, every second track. The hub took each cluster's 484 pins in 26.5 um at
its mid-height on M4 and M6. Every bus therefore jogged up or down the
12 um channel between the partitions, where the stations of that cluster
also stand. The pins of ``u_cluster1`` sat 27 um below the hub's group on
average. ``u_cluster0`` (R0, north-west) brought its window to the south
end of its east edge, so its bus ran through the 16 um gap below the
keep-out and then up the channel beside the hub, past the keep-out's
south-east corner, where most of the router's 149 shorts west of the hub lie.

Fix
---

- The hub places each exchange group straight across the channel from
  its cluster's own pins, bit for bit on M4 (``flow/sic_hub/floorplan.tcl``).
  The floorplan check now holds every bit of ``u_cluster1`` to
  ``u_cluster3`` level with its hub pin to 0.1 um (worst offset 0.000 um).
- ``u_cluster0`` is mirrored (MX), so its window stands at its north end.
  Its bus runs east above the keep-out to the top of the hub's west edge
  (hub-local 213 to 240 um on M4 and M6).
- The change went through a design review of its own (``doc/design_review.rst``,
  section on the exchange pins). Its serious finding, that the new output
  buffers would be put on every partition output, was fixed before the
  runs below.

Floorplan arrangements at global route
--------------------------------------

Each arrangement was placed with the top's own placement stage and routed
globally by ``scripts/global_route_trial.tcl`` (layer adjustment 0.25, five
congestion rounds), before any clock tree. All used four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Congested gcells
     - Overflow (M2 to M7)
     - WNS at global route (ps)
   * - t0
     - route10 placement (``u_cluster0`` R0, hub groups at mid-height)
     - 1,966
     - 2,603
     - -21.0
   * - t2
     - ``u_cluster0`` MX, hub groups at mid-height
     - 1,001
     - 1,246 (M3 371, M6 321, M4 181, M5 180, M7 171, M2 22)
     - +50.0
   * - t1
     - ``u_cluster0`` MX, hub groups in line; hub abstract from the
       floorplan, which blocks only M1 to M4
     - 0
     - 0
     - -40.4
   * - t1b
     - as t1, with the route8 hub's obstructions on M1 to M6
     - 0
     - 0
     - -88.3
   * - t3
     - as t1b, with the reset stages and the new output buffers (930)
     - 161
     - 161, all on one net
     - -81.3

Trial t1 overstated the gain, because the hub's floorplan abstract left M5
and M6 open over the hub. Trial t1b closes them and still has no overflow.
Mirroring ``u_cluster0`` alone (t2) halved the congestion and cleared the
keep-out, and the pins in line cleared the channels.

In t3 every overflow lies on one net, ``u_egress/net15885``, between two
long-wire repeaters of ``repair_design`` that stood in line below and
above the keep-out, at (228.7, 198.0) and (207.4, 290.7) um. The global
router took it straight through the keep-out, where no track is free. The
placement stage now gives such a net a buffer beside the keep-out.

Hub
---

The hub was rebuilt from its floorplan with the new pins. The placement
repair of route8 had left the priors write select (65 loads over
6 x 51 um) on one BUFx5, which read under the slew limit at placement and
347.6 ps at SS once routed, because the kit's Liberty sets no fanout
limit. The hub's placement repair now caps fanout. Three attempts ran side
by side from the same floorplan and grid:

.. list-table::
   :header-rows: 1

   * - Hub
     - Placement repair
     - WNS after placement (ps)
     - TNS after placement (ps)
     - WNS / hold after the tree (ps)
   * - route8
     - no cap
     - -8.3
     - -354.0
     - +2.3 / +10.7
   * - h11
     - fanout cap 24, 20% slew and load margins
     - -56.1
     - -5,374.2
     - -30.9 / +10.3 (stopped)
   * - h11b
     - fanout cap 40, 20% margins
     - -25.6
     - -321.5
     - +4.7 / +10.5
   * - h11c
     - no cap, 20% margins
     - -25.9
     - n/a
     - +5.2 / -2.9

A cap of 24 put two levels of BUFx2 fanout buffers on the priors input
paths (``prior_valid`` to the loader's records at -43.6 ps), so h11 was
stopped after the tree. h11b and h11c were routed side by side, each at
about 24 GB in the detailed router, and the kernel stopped h11b for memory
in its first round (``Out of memory: Killed process ... (openroad.bin)``).
h11c was taken on, and the committed placement repair is h11c's: 20%
slew and load margins and no fanout cap.

Partition timing views
----------------------

Flat timing on route10 read -26.4 ps at SS on the reset into
``u_cluster2`` and -8.1 ps at FF at its outputs, where the top passed on
the views (+37.0 and +6.6 ps). Rebuilding the arcs in a session of the
cluster alone split the setup gap of 63.4 ps at ``u_cluster2/rst_n``:

.. list-table::
   :header-rows: 1

   * - Conditions at the pin
     - Data (ps)
     - Clock (ps)
     - Setup (ps)
     - Margin (ps)
   * - ideal edge, no derates (as ``write_timing_model``)
     - 304.95
     - 148.77
     - 18.40
     - 174.58, the view's scalar
   * - 153 ps input slew, no derates
     - 345.88
     - 148.77
     - 18.40
     - 215.51
   * - input slew and derates
     - 363.17
     - 141.33
     - 18.40
     - 240.24

``write_timing_model`` sets the SDC's derates aside (views written with and
without them differ only in their library name), drives every input with
an ideal edge, and writes each check arc as one value. The top derates
delay arcs but not check arcs. On the output side the clock-to-output
tables come from the latest arrival and serve the top's hold check too,
14.6 ps later than the earliest arrival at ``up_data[8]``.

The view writer (``flow/lib/abstract.tcl``) now measures each input's
setup and hold margins again with the derates, at input slews of 10, 40,
80, 160 and 320 ps, and writes them as tables on the pin's slew. In the
fast view the output tables move down to the earliest arrival without
derates. On route10's cluster, timed with the top of route10:

.. list-table::
   :header-rows: 1

   * - Place
     - Flat (ps)
     - View before (ps)
     - View after (ps)
   * - setup SS, ``u_cluster2/rst_n``
     - -26.43
     - +36.96
     - -27.58
   * - hold FF, ``u_cluster2`` outputs
     - -8.08
     - +6.55
     - -7.49
   * - hold FF, ``u_cluster3`` outputs
     - -2.7
     - +12.50
     - -1.77

The output hold is still 0.3 to 0.9 ps optimistic, from the model's zero
clock-pin slew. Writing a view now takes 6 to 8 minutes a corner. The
remaining gap at ``u_cluster0/scan_in[0]`` (view 113.8, flat 70.6 ps)
comes from the top's input delay: the SDC's mean clock arrival takes its
reference from every register it sees, and flat timing sees the
partitions' registers as well, which moves the top's port budgets by
44 ps. That was not changed.

Hub sign-off
------------

h11c routed with no violation in seven rounds and ends at +5.8 ps setup
and +15.8 ps hold in its own final report. Its sign-off run (``signoff run
signoff/sic_hub.toml -D hub=... -j 3``) passed 27 checks, with setup
+5.6 ps at SS and hold +15.8 ps at FF:

- The priors write select is no longer over the slew limit: the 20%
  margin gave it a stronger repair at placement.
- ``electrical`` is open on 5 pins at TT and 10 at FF (none at SS), worst
  353.1 ps at FF at ``g_unit[1].u_soft_map/u_damp_real/_0702_/A``. All are
  loads of one net, driven by ``wire8472``, a BUFx24 long-wire repeater of
  the placement repair with 40 loads in two damping units.
- ``record`` failed because the wire length (591,940 um) differs from the
  recorded one (552,980 um); the run was made without ``--record``. A
  second run with ``--record`` (``-j 12``) ended ``SIGNOFF OPEN``, with the
  same 27 checks passed, and wrote the hub's row in ``runs/signoff.csv``.

The hub's scan shift simulation passes through its four chains (1,349
shift cycles).

Tree-stage hold repair
----------------------

Route10's tree stage logged no hold buffer (RSZ-0064 after 1,021
endpoints), where route9c logged 15. Counting the instances named
``hold*`` in the databases shows that both added over a thousand: route10's
``5_cts.odb`` holds 1,178 and route9c's 1,101. In OpenROAD 26Q2 the
resizer resets its buffer count to zero whenever it backs out one buffer,
so the log reads 0 and the repair stops after about two sweeps, since the
same count decides whether another sweep runs. In a reproduction on
route10's ``5_cts_tree.odb`` the repair took hold TNS from -1,865.9 to
-271.4 ps and left -31.8 ps at one scan-in pin, whose buffer the resizer
backs out each time. A second call took TNS to -168.6 ps and left the
same pin. The ECO stage, which repairs hold on extracted parasitics with
``scan_en`` free, closes what is left (+6.5 ps at FF in route10), so the
tree stage was not changed.

Bumps and IR drop
-----------------

VDD and VSS now alternate on one grid, 25 um apart in x and 50 um in y,
with 84 bumps each and every rail at a 50 um pitch
(``scripts/bump_sources.tcl``). On route10 (``--only ir``) the drop did not
move: VDD 2.08% and VSS 2.88% at ``u_cluster3``, against 1.99% and 2.88%
with the old arrays (88 and 70 bumps). The bump count was not the cause.
The check feeds each cluster's current into its M5 supply pins at the
cluster's mid-height. There the M6 VDD strap of the top's cluster grid
meets the pins, while the VSS strap lies 1.21 um off, so the VSS current
runs first along the 0.12 um M5 pin, about 4.7 ohm in series. The VSS
current on M5 pin segments in ``u_cluster3`` totals 90.6 mA against
38.3 mA for VDD. Shifting the strap pair to straddle the row would put
about 0.7 um of pin in series on both rails, about 2.5% on each by linear
scaling, so it was not tried. Wider supply pins in the cluster would need
a cluster rebuild.

Keep-out check
--------------

The floorplan check now also reads the routed top and fails on any cell,
special wire or net wire on M1 to M7 inside the keep-out box with its
halo. It was seen to fail on a copy of route10 with one M4 segment added
through the box, and on route10 itself::

   FAIL keepout_signal_wires: 159 net shapes of 16 nets touch the keep-out (M2 81, M3 75, M4 3), 649202 shapes of 28626 routed nets read

Top
---

The top (n11) was synthesized again for the reset stages and placed with
the hub's floorplan pins, the route8 hub's obstructions and timing views,
and the cluster's route8 views (trial t3's inputs, with the keep-out fix).
From the tree stage on it read the h11c hub and the cluster's views of
this run. Every stage ran with twelve threads, the placement with four.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Congestion, violations
   * - placed, global route trial
     - -28.8 (placed), -87.5 (global route)
     - not run
     - 0 overflow
   * - tree
     - -6.4
     - -24.3
     - 
   * - route stage, global route
     - -90.6
     - -59.9
     - 0 overflow
   * - route stage, eight rounds
     - 
     - 
     - 9,286 to 28
   * - ECO stage, before repair
     - -120.0
     - -65.1
     - 
   * - ECO stage, twelve rounds, final
     - -130.2
     - -2.7
     - 0 overflow, 9,465 to 12

The first route of this top left 177 violations, 162 of them on one net:
the tree stage's ``repair_clock_nets`` had put a trunk repeater pair on
both sides of the hub, at (396.6, 202.1) and (264.6, 128.1) um, and the
router took the net across the hub. Its ECO stage read a clock that came
late to the egress's taps, repaired 125 ps of hold misses that were not
real and overflowed the band below the hub (3,816 congested gcells), so it
was stopped. The crossings pass (``flow/sic_top/crossings.tcl``) now runs
in the route stage too, and moves such a repeater to its driver's side;
the route stage then routed to 28 violations and the ECO stage to 12.

Sign-off (``signoff run signoff/sic_top.toml -D top=... -D cluster=...
-D hub=... -j 8``, without ``--record``):

- Setup misses at SS by 130.2 ps on 206 endpoints, all on the egress's
  record select. ``u_egress/write_select[1]`` is clocked at 509.0 ps on
  ``clock_tap_20`` and ``records[1][399]`` at 373.7 ps, and the select
  runs through ten BUFx16f that ``repair_design`` put in series
  (800 ps). Setup was -6.4 ps after the tree and -90.6 ps at the route
  stage's global route, which repairs nothing. In run route10 this path
  was not critical.
- Hold misses at FF by 2.7 ps at one scan-in pin.
- Port skew: ``record_taken_east`` is 53.8 ps after the mean arrival,
  against 50.85 ps. The ECO stage pads early taps only.
- Electrical: 30 slews at SS, against 181 in run route10. The hub's
  ``eg_data`` nets are now buffered at their pins (930 outputs buffered).
- Routing: 12 markers, Short and Metal Spacing on M3, each between a
  signal wire and a supply via stack. LVS finds 2 shorts at these markers,
  one to VDD and one to VSS, where route10 had 10 and one chain joining
  VDD and VSS.
- IR: VSS 2.88%, VDD 2.08%.
- DRC: no marker in any rule that stock blocks never break, in the 403 of
  2,014 windows that the deck ran (3,202 s). Its pending row had nothing
  left under it and was removed.
- Levels reads the partitions' runs in ``build/signoff``, so it saw the
  cluster's run of route8 (older than the top's RTL change) and no run of
  the h11c hub, whose own run went to another folder.
- The verdict was ``SIGNOFF FAIL``: ``slack`` and ``clocks`` (their
  pending rows were written while the run went), ``drc`` (the stale row)
  and ``record`` (no ``--record``).
- Crossings passes with the five new reset stages, as do bench, coverage,
  mutants, equivalence, gate-level simulation, grid, macros, power,
  placement and the SDC checks.

The floorplan check of the routed top finds no cell and no M1 to M7 shape
in the keep-out (24 passed, 0 failed)::

   PASS keepout_cells: no instance overlaps the keep-out (306064 instances, fill and taps included)
   PASS keepout_grid: no special shape on M1 to M7 touches the keep-out (225324 special shapes read)
   PASS keepout_signal_wires: no net shape on M1 to M7 touches the keep-out (608219 shapes of 30560 routed nets read)
   PASS exchange_pins: u_cluster1: worst offset 0.000 um at dn_data[0], 484 bits checked (tolerance 0.1 um)

Scan shift passes through all 24 chains (1,962 shift cycles).

Flat timing
-----------

``scripts/flat_timing.tcl`` on the sign-off netlists and parasitics of
this run (cluster of run route8):

.. list-table::
   :header-rows: 1

   * - Place
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - whole chip
     - -130.2
     - -2.7
   * - ``u_cluster2`` inputs
     - +93.1
     - +50.4
   * - ``u_cluster2`` outputs
     - +155.6
     - +8.8
   * - ``u_cluster3`` outputs
     - +150.4
     - -0.6
   * - ``u_hub`` inputs
     - +89.0
     - +44.8
   * - ``u_hub`` outputs
     - +142.7
     - +8.0

The worst flat paths are those of the top's own run, and the reset into
``u_cluster2`` (-26.4 ps in run route10) now has +93.1 ps with its own
reset stage. ``u_cluster3``'s outputs miss hold by 0.6 ps in flat timing,
which the fast view's remaining 0.3 to 0.9 ps of optimism explains.

Trial route11b: the record select on the records' clock
--------------------------------------------------------

A trial, kept out of the flow. On route11's final database the clock pins
of the four ``u_egress/write_select`` registers were moved by odb from
their leaf nets of ``clock_tap_20`` to the leaf net that clocks
``records[1][399]`` (``clknet_4_2_0_clock_tap_9_net``), and the ECO and
final stages ran again (twelve threads). Sign-off of the timing groups
only (``--only parasitics,slack,clocks,electrical,routing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - route11
     - route11b
   * - setup at SS
     - -130.2 ps, 206 endpoints
     - -53.7 ps, 110 endpoints
   * - hold at FF
     - -2.7 ps, 1 endpoint
     - -33.9 ps, 4 endpoints (``write_select[0]/SI``)
   * - port skew
     - 53.8 ps, fails
     - passes
   * - clock slew at TT
     - passes
     - 122.7 ps at ``write_select[1]/CLK``, 4 pins over 60 ps
   * - slews at SS
     - 30
     - 21
   * - router violations
     - 12
     - 6

The skew between the select's register and the records is the main term,
but four registers hung on a distant leaf net break the clock slew limit
and move hold onto their scan-in paths. A clock buffer beside the select
registers, fed from an early tap, and timing repair on the route stage's
global route are the next steps.

Not done
--------

- The top's setup on the egress select was not repaired. The likely
  fixes are a timing repair on the route stage's global route, which now
  has no overflow, and the egress select's launch clock on the records'
  taps.
- The router's last 12 markers were not repaired.
- No run was made with ``--record``, and the release was not attempted.
