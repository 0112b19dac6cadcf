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
  recorded one (552,980 um); the run was made without ``--record``.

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
