Run route16: the mended configuration handshake, built from an empty build
=========================================================================

Route16 builds every level from an empty ``build/`` in a clone of its own,
with the make targets of the Makefile run one after another: the
partitions first (``make final-cluster abstract-cluster`` and ``make
final-hub abstract-hub``), then the top and the sign-off runs. It carries
the handshake mend of commit 327990f and the flow without
``optimize_mirroring`` (96b30fb). Threads as in the Makefile: cluster 6,
hub 8, top 12. Times are UTC on 2026-12-26.

What changed
------------

- RTL: a request edge made by ``presetn`` is acknowledged but no longer
  configures the core, and the core's status snapshot clears with the core
  reset (``rtl/sic_config_cdc.sv``, 327990f). The top's netlist changes;
  the partitions' RTL does not.
- Flow: no ``optimize_mirroring`` at any level (96b30fb).
- Flow, found in this run: the partitions' slew repair retries its
  detailed route after ``DRT-1231`` (c855a98), and the final stage routes
  again where the ECO stage left router violations (d571d2b).
- Flat timing checks hold at SS as well as at FF (442ed2e).

How it ran
----------

- 18:47 both partitions from an empty build (commit 96b30fb).
- 20:10 ``sic_cluster`` had its views. ``make signoff-cluster
  SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS`` at 20:43.
- 20:53 the hub's ECO stage stopped in the router's third round of its slew
  repair:

  .. code-block:: text

     [ERROR DRT-1231] Pin g_unit\[4\].extrinsic\[5\]$_SDFF_PN0_/SI does not have access point
     Error: eco_slew.tcl, 115 DRT-1231

  The pin is a scan input on a net that the repair had not changed. The
  retry that the top's ECO already had moved to ``flow/lib/eco_route.tcl``
  and serves the partitions too (c855a98). Both partitions' ECO stages ran
  again from their routed databases. The cluster's wrote the same
  ``6_eco.odb`` as before (same SHA-256), so its final database, views and
  sign-off stand.
- 21:24 the hub's retry: ``ECO: g_unit\[4\].extrinsic\[5\]$_SDFF_PN0_/SI
  had no access point; 5 nets of its cell unrouted, routing again (attempt
  2)``. The failed call had left every net without wires, so the second
  call rerouted the whole hub (12,649, 1,602, 959, 123, 69, 55, then 54 six
  times) and ended its twelve rounds with 54 violations (22 shorts, 19
  metal spacing, 12 cut spacing on V3 to V5, 1 end of line). The threshold
  swaps then gave setup +5.0 ps and hold +7.3 ps (flow figures, SS).
- A trial of the router on the hub's ECO database, outside the build, went
  from 54 to 11 violations in its first round while keeping the wires, and
  was stopped in its second. The final stage now does that wherever the
  router's markers stand in the database (d571d2b). 22:37 both partitions'
  final stages ran again.
- 22:41 the cluster's final stage found no marker and wrote the same
  database; its DEF, netlist, LEF and Liberty views equal the first ones
  (same SHA-256). Only its GDS, streamed again, differs in its bytes.
- The hub's final stage: ``final: 54 router violations left by the ECO
  stage, routing again``; the router went 11, 11, 11, 1, 1, 0 and ended
  clean at 23:08. Flow figures after extraction: setup +5.0 ps, hold
  +6.6 ps. 23:21 the hub's views were written, and the top's flow and the
  hub's sign-off (``make signoff-hub SIGNOFF_JOBS=2
  SIGNOFF_FLAGS=--record``) started.

Repeatability
-------------

Without ``optimize_mirroring`` the cluster's stages repeat. The cluster
was built a second time to its tree stage in another build folder of the
same clone (``make cts-cluster BUILD_ROOT=...``, 6 threads): the netlist
and the floorplan, grid, placement and tree databases have the same SHA-256
as route16's. Its ECO stage, run twice from one routed database, wrote the
same database too (above). The route stage was not run twice here; in run
route15 it wrote the same DEF twice from one tree database.

Partition sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, recorded)
     - ``sic_cluster``
     - ``sic_hub``
   * - verdict
     - ``SIGNOFF PASS`` (28 passed), 20:43
     - ``SIGNOFF PASS`` (28 passed), 00:38
   * - setup at SS
     - +9.0 ps
     - +5.0 ps
   * - hold at FF / SS
     - +3.6 ps / +41.4 ps
     - +6.6 ps / +39.9 ps
   * - static IR drop
     - 0.30%
     - 0.33%
   * - power
     - 34.33 mW
     - 36.23 mW
   * - cell area
     - 5,962.7 um2
     - 8,945.7 um2

The cluster's worst hold is the write data of its matched-filter SRAM
(``u_mf/u_ram/wd_in[100]`` from ``u_loader/held_data[100]``) at FF,
+3.6 ps against +7.4 ps in route15. The cluster's scan shift
simulation passes (4 chains, 1,181 shift cycles). The pictures are
``route16_sic_cluster.png`` and ``route16_sic_hub.png``.

sic_top: the flow
-----------------

23:21 ``make final-top OPENROAD_THREADS=12``: placed 23:49, tree 23:53,
routed 00:33 (router 7,232, 947, 569, 18, 3, 3, 0), ECO stage to 01:25,
GDS 01:27. The ECO stage's lines:

.. code-block:: text

   ECO: 523 port registers (0 without a clock pin, latency or tap), mean clock arrival 505.4 ps at the slow corner, limit 50.9 ps
   ECO: padding buffers in front of early port-register taps: 0
   [INFO RSZ-0038] Inserted 153 buffers in 155 nets.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   ECO: 264 cells added, 491 nets changed, 34663 nets unrouted
     (router: 7,941, 1,103, 929, 241, 49, 2, 2, 0)
   ECO: padding buffers in front of early port-register taps after the reroute: 0      (second pass)
   [INFO RSZ-0038] Inserted 35 buffers in 39 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO: slew and hold pass, 52 cells added, 101 nets routed again
     (router: 1,858, 23, 12, 0)
   ECO: stray congestion report moved to .../build/sic_top/reports/6_eco_hold_congestion.rpt

The stray congestion report of the incremental global route turned up
again and was moved to its name (commit 4446f1e, first used here).

The final stage's own report (SS, extracted): setup **-6.3 ps** (TNS
-6.3 ps, one endpoint), hold +10.1 ps. The endpoint is the synchronous
reset of the handshake's acknowledge toggle:

.. code-block:: text

   Startpoint: core_rst_n$_DFF_PN0_
   Endpoint: u_config_cdc/acknowledge_toggle$_SDFFE_PN0P_
     46   57.9   33.6  138.7 1259.2 v wire15575/Y (BUFx16f_ASAP7_75t_SL)
      1    0.6   16.9  120.8 1380.0 v u_config_cdc/_563_/Y (OA21x2_ASAP7_75t_R)
      1    0.7   14.0   28.3 1408.3 v u_config_cdc/_564_/Y (OA21x2_ASAP7_75t_R)
                              -6.3   slack (VIOLATED)

The core reset reaches the top's control registers from one register
through a buffer tree of nine stages, and its last buffer drives 46 loads;
the mend added the four status registers (26 flops) to those loads. The
wire from ``wire15575`` to the handshake's reset gate takes 120.8 ps. The
ECO stage's setup repair did not take the path. It stands in
``signoff/pending`` (``sic_top:slack``) with this figure; the fix is an
ECO on the routed database (a reset buffer beside ``u_config_cdc`` or
faster cells on these two gates), which was not made in this run. The
top's picture is ``route16_sic_top.png``.

Flat timing
-----------

The make's flat timing comes after the top's sign-off. The same script
(``scripts/flat_timing.tcl``) was run by hand at 01:50 on the extraction
and netlists that the top's sign-off run had written by then (its
``parasitics`` and ``layout`` folders) and on the partitions' sign-off
runs, with the handed-over SDC of ``make views-top``:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Path
   * - setup at SS
     - **-6.3 ps** (``FLAT FAIL``)
     - ``core_rst_n`` to ``u_rt_monitor/count[7]``, the same reset tree as
       the top's own miss
   * - hold at SS
     - +13.6 ps
     - every partition boundary at least +34.6 ps
   * - hold at FF
     - +3.6 ps
     - inside ``u_cluster1``: ``u_loader/held_data[100]`` to the write data
       of ``u_mf/u_ram``, the cluster's own worst hold

Flat hold at SS is now checked and passes; flat setup misses on the core
reset's tree at the top. Each corner's log also holds the line
``Warning 101: flat_timing.tcl line 1, object 'NULL' not found`` (three
times at SS, twice at FF), which was not traced; the script's verdicts and
its annotation check do not depend on it as far as was read.

sic_top: sign-off
-----------------

01:45 ``make signoff-top SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`` in the
clone, after the views had been committed (4fe3100), with the two pending
rows of this record. By 02:06 these checks had ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  crossings    7 of 7 items passed, 220 s
   PASS  bench        16 of 16 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 861 s
   OPEN  slack        41 of 42 items passed, 869 s
           fail setup/func/SS: -0.006284 ns (at least 0), core_rst_n$_DFF_PN0_/QN to u_config_cdc/acknowledge_toggle$_SDFFE_PN0P_/D; 1 of 14418 endpoints miss
   PASS  corners      11 of 11 items passed, 870 s
   PASS  gatesim, macros, power, lock, design, size, structure, equiv, placement, coverage, grid, parasitics

Sign-off thus reads the same miss as the final stage (-6.3 ps, one
endpoint). The run had not ended at the commit of this record (its IR,
mutants, routing, LVS and DRC checks were still running), so the top has
no verdict here. By 02:23 exceptions, constrained, clocks, sdc, rtl,
mutants, routing and ir had passed as well; LVS and DRC were still running. The crossings check passed with the new
``snapshot_sent`` crossing listed.
