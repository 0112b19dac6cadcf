route3: second full pass
========================

Both partitions were rebuilt from synthesis with the frozen outlines and
the hub RTL of commit 58d5d69, taken to GDS, and judged by ``signoff run``
with ``--record``. The flow now buffers every input port, repairs slew with
a 10 ps margin and hold with a 20 ps margin at global route, fills the rows
ahead of the router, and gives each SRAM a leaf buffer of its own beside
its clock pin. The top was then rebuilt on the routed partitions' views
with new egress RTL, a clock trunk of its own and side fences for global
placement.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Note
   * - Placed
     - -5.2
     - -7.4
     - -7.1
     - ideal clock
   * - Clock tree, repaired
     - -1.9
     - -1.9
     - +10.4
     - 1,783 hold buffers
   * - Global route, before repair
     - -63.6
     - -6,879.8
     - +9.5
     - no overflow
   * - Global route, repaired
     - +5.7
     - 0
     - +20.0
     - 2,503 hold buffers at a 20 ps margin
   * - Routed, own extraction
     - -26.5
     - -95.3
     - +7.6
     - 0 router violations, 15 GB on 4 threads
   * - Sign-off, SS / FF
     - -27.5
     - -103.1
     - +7.6
     - 10 setup misses

The hold miss of run route2 is gone, and so are the slew misses and the
unbuffered ports. The equivalence checks pass now that scan is listed as
inserted. What is left is setup at ten endpoints, all of them from the
input port ``dn_pos[1]`` to the estimate registers::

   fail setup/func/SS: -0.027513 ns (at least 0), dn_pos[1] to
     u_estimates/entry[1][38]$_DFFE_PP_/D; 10 of 9350 endpoints miss,
     by 0.1031 ns in all

The path takes the half-period input budget (508 ps), the port buffer, the
write-enable decode and a fanout of 42 to 59, and then a hold buffer of
54.8 ps that the 20 ps hold margin put on the register's D pin. At global
route the same path met setup, so the margin cost the setup that the router
then took back. With 12 ps of hold margin (run route2) the cluster closed
setup at +10.7 ps but missed hold by 1.5 ps. No ECO stage on the routed
database exists yet to trade the two at these ten endpoints.

Die 104.3 x 179.3 um, 57% utilization after routing, 217.5 mm of wire,
34.3 mW at TT on the workload. The run wrote the cluster's figures to
``runs/signoff.csv``.

Hub
---

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Note
   * - Placed
     - -14.7
     - -341.7
     - +0.4
     - ideal clock, RTL 58d5d69
   * - Clock tree, repaired
     - +3.3
     - 0
     - +9.6
     - 95 hold buffers
   * - Global route, before repair
     - -92.1
     - -34,382.5
     - -5.3
     - no overflow
   * - Global route, repaired
     - -23.6
     - -994.9
     - +20.0
     - 1,100 hold buffers
   * - Routed, own extraction
     - -36.3
     - -379.8
     - +8.7
     - 0 router violations after 58 min on 8 threads, 25.6 GB
   * - Sign-off, SS / FF
     - -36.3
     - -446
     - passes
     - 42 setup misses

Setup improved from -118.2 ps (run route2) to -36.3 ps, 42 endpoints in the
first soft-map stage (``pair_sum`` to ``mean_magnitude``). The slew misses
fell from 187 to 95 at SS (worst 383 ps against 320 ps), and no input port
is left without a buffer. At the end of the session the hub's sign-off run
had reported 12 checks (equivalence, LVS, bench, crossings, grid, placement
and corners among them passing) and was still running the clock, power,
DRC, coverage, mutant and gate-level checks, so the hub's clock slew and
gate-level results of this pass are not known yet.

Top
---

The top's placement on the new egress RTL (records read in place, the
record count a cycle late, scan ports without a functional budget) met
setup with ideal clocks at +0.6 ps, TNS 0, against -282.8 ps in run
route2. That run used the partitions' clock-tree views (``build/views_int``).
The scan ports' functional budget of 0 used there was reverted afterwards,
because the sign-off SDC check wants half a period on the feed-through scan
bits 4 to 23, so later top runs have the budgets of commit 43565c8 again.

Clock tree. On that placement the tree builder's single H-tree gave register
arrivals from 416 to 655 ps at SS (standard deviation 80 ps). A dump of the
tree showed why: the east half's branch buffers stood at x = 265 um, in the
channel west of the hub, because the H-tree put them on the hub and the
legalizer moved them there. East registers came 250 ps after west ones.
The top now has its own trunk (``flow/sic_top/cts.tcl``):

.. list-table::
   :header-rows: 1

   * - Trunk
     - Taps' natural spread (ps)
     - Padding buffers
     - Tap means after padding (ps)
     - After the stage
   * - Port net feeding all groups, repeaters every 178 um
     - 286 to 705
     - 454
     - 652 to 700
     - not repaired
   * - One branch per group from a root buffer, repeaters every 80 um
     - 301 to 548
     - 272
     - 516 to 548
     - setup -82.9 ps, hold +10.9 ps with 1,528 hold buffers

With the first trunk the port's net became a chain of eleven repeaters
(540 ps to the west taps). The second is kept. Against run route2, hold
repair needed 1,528 buffers instead of running out at 7,839.

Global route. A trial on that database (10 congestion iterations, with
``-allow_congestion``) ended with 62,843 overflows, almost all horizontal
with a capacity of 0 over the hub, which blocks M2 to M6::

   M2   2397950   223156   9.31%   3 / 1 / 15715
   M4   2340003   218296   9.33%   6 / 1 / 29944
   M6   2147654   108691   5.06%   3 / 0 / 16766
   Total                           12 / 16 / 62843

1,788 nets overflowed, mostly the hub's ``dn`` and ``up`` data, the egress
and the station for the east clusters' ingress words. The placer counts a
wire across the hub as short, so the egress spread as far west as
x = 90 um and stations crossed sides. The tree builder's non-default rule
made it worse: the router dropped it one clock net at a time with ten more
iterations after each and had not finished after an hour, so the tap trees
now have no rule.

Side fences were then tried in the top's placement: the logic facing the
hub's east edge fenced into the east half for global placement, and the
east ingress station set in rows in the band below the hub. A fence for the
band made the placer diverge (GPL-0305). With the band set by hand, global
placement finished, but the legalizer then ran for over 30 minutes in its
diamond search, and again for over an hour after repair buffers standing on
the partitions were first moved off them (the move caught 14,954 cells, far
more than stood on a partition, so its test was wrong). Both runs were
stopped, the fences were not committed, and the top has no routed database,
GDS or sign-off run from this pass.

Bench and mutants
-----------------

The bench now drops both resets at 0.1 ns, before the first clock edge, and
the top's reset pipe is cleared from ``rst_n`` itself. From all ones every
run had stopped at time 0 on the cluster's command assertion, and 11 of 200
random starts still did with the bench change alone. With both, all ones,
all zeros and seeds 1 to 200 pass the workload run (Verilator with the
sign-off command's flags, on RTL).

Four surviving mutants got checks that catch them, each shown failing on a
scratch copy of the RTL: the hub's priors store reset to 80 records
(``priors``), the APB status registers keeping their values through
``presetn`` (``reset_apb``), and the core taking the configuration transfer
that is in flight when ``rst_n`` releases (``reset_core``, for bits 0 and 1
of the settle pipe). Six others were traced to the ports and found
unobservable there:

- the cluster's modulation bank reset value, which the binder always
  overwrites before the demapper reads the bank;
- ``held_valid`` in the cluster loader taking the wait flag, since at the
  top's ingress order a held word is always written in the next cycle;
- ``acc_var`` adding columns 12 to 15 in lanes 2 and 3, whose operand is 0
  there;
- the cluster's ``slot_sc`` taking ``cmd_sc`` a cycle late, which the
  sequencer holds between commands;
- the hub loading the high half of its estimate at empty and last-iteration
  slots, which no reader sees.

The last three and the loader's rest on the top's ordering and command
spacing; a standalone partition bench with free inputs would see them.

Not run: the top's routing, GDS and sign-off, flat timing, scan shift on
the top, and an ECO stage on either partition.
