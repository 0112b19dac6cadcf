Run route12: the hub's merged register, partition budgets, the top's grid
==========================================================================

Route12 rebuilds ``sic_hub`` and ``sic_top`` on the fixes below, from
commit bcdc04d in a clone of its own. It is not a release: the cluster's
databases were copied from run release1 (its RTL, constraints and stages
are unchanged), and only its timing views and its ECO stage ran again.
Threads as in ``make signoff``: the hub's flow 8, the top's 12, the
partitions' sign-off runs ``-j 2`` beside the top's flow, the top's
sign-off ``-j 8``.

How it ran (2026-12-25, UTC):

- 18:50 the hub's stages from synthesis; its placement was started again at
  18:58 once the hub's SDC had its output slew limit.
- 20:27 the hub's ECO stage stopped (see the hub's output pins below). With
  the script fixed, ``make signoff`` started at 20:48 and went on from the
  stages whose inputs had changed: the ECO stages of both partitions, the
  hub's views, then the top from synthesis (20:56 to 22:11 for the flow).
- 22:22 the top's views, then its scan shift, four-state run, floorplan
  check and sign-off were started by hand rather than after the partitions'
  sign-off runs, which ran one after the other. The top's sign-off ran from
  22:34 to 23:29 (55 minutes), then flat timing and the hand-off.
- Every stage's inputs are those of commit bcdc04d: the stages rerun only
  when the content of their inputs changes.

Hub: one damping-factor register for eight units
------------------------------------------------

The 40-load net of the hub's slew misses in release1 (worst 353.1 ps at FF
at ``g_unit[1].u_soft_map/u_damp_real/_0702_/A``) is driven by a BUFx24
repeater, ``wire8472``. Tracing back through one more repeater and an
inverter reaches a single flop, ``g_unit[7].beta[2]$_DFF_P_``, whose
inverted output carries the name ``g_unit[0].beta[2]``. Each unit's RTL has its own ``beta`` register, loaded
from ``bank_beta[stage_bank[1]]``, so the eight registers are equal and
synthesis merged them into one flop, which fed the damping stages of all
eight units through a tree of repeaters that the placement's repair built.

Fix: ``rtl/sic_unit_reg.sv``, a register module that each unit instantiates
for ``beta`` (``u_beta_reg``). With the hierarchy kept, the instances are
separate modules and are not merged. The synthesized hub grew from 65,183
to 65,270 cells in sign-off's count (locked 66,000, limit 1.5 times).

Partition budgets from the top's nets
-------------------------------------

The top's routed nets of run release1 were measured at SS, per partition
and interface: the load on each partition output beyond the pin's own
capacitance, and the transition at each partition input.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - External load, max / mean
     - Budget before
   * - hub ``dn0_data`` to ``dn3_data``
     - 1,344
     - 2.94 / 1.4 to 2.3 fF
     - 3 fF
   * - hub ``eg_data``
     - 576
     - 10.96 / 2.82 fF (4 loads)
     - 3 fF
   * - hub ``prior_ready``
     - 1
     - 4.45 fF
     - 3 fF
   * - cluster ``up_data``, ``up_valid``, ``scan_out``
     - 596
     - 2.86 / 1.5 fF
     - 3 fF

Inputs were driven at the top by INVx2 to BUFx16f cells, and the
transition at the pin reached 602.1 ps on a cluster's ``wr_data`` (mean
245.9 ps), 394.0 ps on ``wr_addr`` and 325.1 ps on the hub's ``scan_in``.
The partitions' views had no limit on their input pins, so neither the
top's repair nor sign-off saw these.

Fixes:

- The hub closes ``eg_*`` against 12 fF and ``prior_ready`` against 6 fF.
  Every other output keeps 3 fF, which the measured loads stay under.
- Every input pin of a partition view carries ``max_transition`` 320 ps,
  the library's limit, which the partition's port buffer beside the pin
  needs (``flow/lib/abstract.tcl``). On release1's placed top with these
  views, ``repair_design`` took the slew violators from 206 to 28 and
  buffered the write bus of ``u_wr_east_station`` (``_245_/Y`` from
  339 to 38 ps). The 28 left were all on the hub's ``eg_data``.
- The hub's output pins are held to 300 ps (``set_max_transition`` in its
  SDC), because the egress tap's loads stand a few um from the pins and
  read 321.8 to 324.6 ps at SS in release1.

The hub's output pins
---------------------

The first hub ECO stage stopped: its swap step took every slew violator
for a cell pin, and the new port limit made 303 output ports violators
(``get_property`` on a null object). With the script fixed (bcdc04d) the
step swapped 221 drivers to SLVT and left 126 ports over 300 ps at SS,
worst ``eg_data[113]`` at 481.1 ps in the hub's sign-off run. The egress
outputs are driven straight from the logic through up to 44 fF of the
hub's own wire. The timing model lumps that wire into the pin's
capacitance (28.8 fF for ``eg_data[14]``), so its transition tables read
about 210 ps at the budgeted 12 fF, while the hub's own analysis reads
534 ps at the pin before the swaps. The top therefore judged these pins
far too well in release1.

Fix (commit 557e45d, after this run): every output port of a partition is
driven by a BUFx4f placed at its pin, as the inputs already had BUFx2 port
buffers (``flow/lib/route.tcl``). Judged on route12's hub tree database
with placement parasitics: 1,947 output buffers, no slew violator, worst
setup -28.0 ps ahead of the route stage's repair. A hub run on this
change (run route12b) is described below.

Top: the cluster M6 pair and the rail stacks
--------------------------------------------

- IR: the IR check feeds a cluster's current into its M5 supply pins at
  mid-height (89.64 um in the cluster). The cluster grid's M6 pair stood
  with the VDD strap on that point and the VSS strap 0.97 um below it, and
  VSS dropped 2.879% against VDD's 2.076% in release1. The pair now stands
  0.096 um apart (three M6 grid steps), with the point between them
  (``-spacing 0.096 -offset 2.928``; VSS 89.056 to 89.600 um, VDD 89.696
  to 90.240 um in every cluster, read from route12's grid).
- Routing: each of release1's 4 router markers lies on the M3 pad of a
  stack from the rails to the M7 straps. Those stacks were seven cuts wide,
  the width of the strap, so at every rail under each M7 strap a 0.5 um
  pad lay across the vertical M3 and M5 tracks. A reroute of the three
  nets at the markers, with every other wire in place, on release1's ECO
  database (3 threads, about 30 minutes) ended with the same 4 markers at the
  same places. The stacks are now two cuts wide (``-max_columns 2``), and
  their pads are 0.11 um.

Sign-off results
----------------

.. code-block:: text

   SIGNOFF PASS sic_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sic_hub (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sic_top (not signed off): 23 passed; failed: routing, ir, lvs, slack, rebuilt, record; open: electrical, levels; not applicable: frozen, antenna, faults

Lines of the top's run:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 920 s
           fail pending/*: nothing fails under the pending row sic_top:routing: remove the row
   FAIL  ir           2 of 3 items passed, 1130 s
           fail pending/*: nothing fails under the pending row sic_top:ir: remove the row
   FAIL  lvs          7 of 8 items passed, 1437 s
           fail pending/*: nothing fails under the pending row sic_top:lvs: remove the row
   FAIL  slack        36 of 42 items passed, 155 s
           fail hold/func/SS: -0.012998 ns (at least 0), u_egress/g_record[0].g_beat[6].u_slice/data_out[33]$_DFFE_PP_/QN to u_egress/g_record[1].g_beat[8].u_slice/data_out[33]$_DFFE_PP_/SI; 5 of 14414 endpoints miss, by 0.0321 ns in all
   OPEN  electrical   7 of 13 items passed, 154 s
           fail slew/func/SS: 14 pins over; worst u_cluster0/dn_data[229] 0.4285 ns (at most 0.32), u_cluster0/dn_data[297] 0.3561 ns (at most 0.32)
   FAIL  rebuilt      3 of 7 items passed, 0 s
           fail views/sic_top_slow.lib: 1 entries differ from build/handoff/sic_top_slow.lib: (its groups)

The routing, ir and lvs checks fail only because their pending rows had
nothing left under them: the routed top has no router violation, no LVS
short, and its static drop passes on both rails. ``rebuilt`` fails because
``views/`` held release1's views; the three Liberty views and the hub's pin
map differ, as they must after these changes.

Top hold after the ECO's reroute
--------------------------------

The top's ECO stage repairs hold on the routed database and then routes
every net again. In route12 its repair ended at +8.0 ps (377 buffers,
from -29.5 ps), and after the reroute the final stage and sign-off read
-13.0 ps at SS on the scan-in pin of an egress record, with 87 ps of clock
skew between the two records:

.. code-block:: text

                         395.6  395.6   clock network delay (propagated)
                  16.6    0.0  395.6 ^ u_egress/g_record[0].g_beat[6].u_slice/data_out[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    5.2   64.9   78.9  474.5 v u_egress/g_record[0].g_beat[6].u_slice/data_out[33]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                  64.9    0.5  475.0 v u_egress/g_record[1].g_beat[8].u_slice/data_out[33]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                         482.5  482.5   clock network delay (propagated)
                               -13.0   slack (VIOLATED)

The tree stage's hold repair took TNS from -9,039.4 to -80.3 ps and left
-10.0 ps (RSZ-0064; it logged 19 buffers, the count that the resizer
resets, as route11's record describes). On the routed top the ECO stage's
repair found 390 endpoints.

Fix (commit 1a43044): after the reroute, the ECO stage writes the routed
top, extracts it in a session of its own, repairs hold with a 10 ps margin
and routes again only the nets whose pins changed. A trial on route12's
ECO database (4 threads): the extraction read exactly the final stage's
figures (setup +34.9, hold -13.0, TNS -93.7 ps), the repair added 57
buffers at 42 endpoints, 112 nets were routed again to no violation in
five rounds, and the final stage on the result read:

.. list-table::
   :header-rows: 1

   * - Figure (the flow's final report)
     - route12
     - route12 with the hold pass
   * - Hold, worst corner
     - -13.0 ps
     - +10.0 ps
   * - Setup at SS
     - +34.9 ps
     - +31.8 ps
   * - Slew violators
     - 14
     - 14
   * - Router violations
     - 0
     - 0

The flow's final report and sign-off agreed to 0.01 ps on route12's hold,
but the trial's database has not been through sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``sic_hub`` release1
     - ``sic_hub`` route12
     - ``sic_top`` release1
     - ``sic_top`` route12
   * - Synthesized cells
     - 65,183
     - 65,270
     - 26,178
     - 26,178
   * - Placed cells
     - 75,125
     - 75,179
     - 31,648
     - 32,967
   * - Setup at SS
     - +5.9 ps
     - +5.0 ps
     - +45.2 ps
     - +35.5 ps
   * - Hold, worst corner
     - +15.8 ps
     - +12.6 ps (FF)
     - +3.7 ps
     - -13.0 ps (SS)
   * - Clock insertion / skew / worst port register
     - 236.9 / 22.5 / 16.4 ps
     - 243.4 / 29.9 / 19.7 ps
     - 400.7 / 50.0 / 22.6 ps
     - 425.3 / 66.4 / 26.0 ps
   * - Router violations
     - 0
     - 0
     - 4
     - 0
   * - DRC beyond a stock block's
     - 0
     - 0
     - 0 (403 of 2,014 windows)
     - 0 (403 of 2,014 windows)
   * - LVS
     - pass
     - pass
     - 1 short
     - pass
   * - Slews over the limit at SS
     - 0 (10 at FF)
     - 126 output pins over 300 ps, 4 others over 320 ps
     - 24
     - 14
   * - Static IR drop (limit 0.6% / 2.4%)
     - 0.48%
     - 0.33%
     - VDD 2.08%, VSS 2.88%
     - VDD 2.19%, VSS 1.98%
   * - Power on the workload
     - 35.98 mW
     - 36.13 mW
     - 189.78 mW
     - 190.32 mW

The top's ``record`` check also failed: its cell area, 5,132 um2 with the
new repeaters on the nets into the partitions' pins, lies 3.4% over the
4,964.3 um2 of ``runs/signoff.csv``, beyond the check's 2% tolerance.
That file is rewritten by the next run with ``--record``.

Own checks on route12's databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run route12
   * - Flat timing, both levels, SS setup
     - pass, +5.0 ps
   * - Flat timing, both levels, FF hold
     - **fail**, -12.1 ps on the whole chip (the top's own hold miss at
       FF, -12.06 ps in its sign-off); every partition boundary passes, the
       least margin 12.2 ps at ``u_cluster3``'s outputs
   * - Scan shift, ``sic_cluster`` (4 chains, 4,468 flops)
     - pass, 1,181 shift cycles
   * - Scan shift, ``sic_hub`` (4 chains, 5,172 flops)
     - pass, 1,357 shift cycles
   * - Scan shift, ``sic_top`` with the partitions (24 chains, 5,836 top flops)
     - pass, 1,973 shift cycles
   * - Four-state run
     - pass, 2,000 cycles, no unknown control output
   * - Floorplan check of the routed top
     - pass, 24 passed, 0 failed (utilization not checked: the
       specification sets no target)

Run route12b: the hub with output buffers
-----------------------------------------

The hub was run again from its tree database with commit 557e45d (output
buffers at the pins), 4 threads, in a folder of its own. It was paused
while the top's sign-off ran, for memory. At global route, and after the
route stage's repair on routed estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - route12 hub
     - route12b hub
   * - Worst setup at global route
     - -101.6 ps
     - -102.7 ps
   * - Worst setup after the route stage's repair
     - -18.9 ps (11 endpoints)
     - -9.7 ps (5 endpoints)
   * - Slew violations that the route stage's ``repair_design`` found
     - 247
     - 31

Its detailed routing was stopped in its third round (12,620 violations
after the first, 1,602 after the second), at the end of the session, so
route12b has no routed database and no sign-off.

Not run or not checked
----------------------

- The cluster was not rebuilt. Its RTL, constraints and stages are those of
  release1, and only its ECO stage (whose script changed for ports) and its
  views ran again.
- The top's hold pass and the hub's output buffers have not been through
  sign-off.
- ``signoff run --release`` was not run, and the run was not recorded with
  ``--record``.
