Run route15: the top's four misses of route14 fixed at their causes
==================================================================

Route15 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of its own,
on the fixes of this record (commits fe97d1c, 0d3b9b1 and 206c499), with
its build seeded from run route14. Every level ends ``SIGNOFF PASS``; the
top's verdict comes from a second sign-off run by hand (see below). It is
not a release. Threads as in the Makefile: cluster 6, hub 8, top 12;
partition sign-off ``-j 2``, top sign-off ``-j 8``. Times are UTC on
2026-12-26.

Causes and fixes
----------------

Each of route14's four new misses at the top (``route14.rst``) was read
from route14's databases before the run:

1. **Port skew.** The ECO stage's padding of early port-register taps looked
   each register up with ``findInst`` by the timer's name. The database
   escapes the brackets of bus bits in its names, so every data register of
   a bus was missed: only 5 taps were measured, and the ingress slice's
   ``clock_tap_1`` (its registers 76.3 ps before the mean at SS, the
   sign-off's figure) never was. The registers are now looked up through
   the timer (``sta::sta_to_db_inst``), and the padding runs in both ECO
   passes, the second on the rerouted clock (``flow/sic_top/port_taps.tcl``).
   On route14's database after its first pass the fixed step read
   ``clock_tap_1`` at -76.3 ps and gave it three padding buffers.
2. **Slews on the egress select nets.** One BUFx16f (``wire18045``) drove
   35 select pins over 62 by 23 um with 39.8 fF of routed wire, and its far
   loads read up to 359.8 ps; ``repair_design`` judges the net by its own
   faster estimate and leaves it. The second pass now gives such a net of
   many loads a second buffer at the centre of its loads over the limit,
   which takes every load nearer that centre than the driver
   (``flow/sic_top/eco_fanout.tcl``).
3. **Recovery from rst_n.** The path to ``core_rst_n`` and two partition
   reset stages read at least +8.9 ps on the route stage's wires and
   -26.7 ps after the first pass's full reroute (``wire15774`` 158.8 ps,
   the hub crossing buffer ``crossing_2916344``, a BUFx4f, 92.5 ps). The
   second pass now repairs setup on the extracted wires
   (``repair_timing -setup -setup_margin 5``); on route14's database it
   swapped one cell's threshold voltage for the three endpoints.
4. **The clock net through the keep-out.** The tree's repeater
   ``max_length16475``, just north of the keep-out, drove a padding buffer
   just south of it, and the net ran through the keep-out on M3. The route
   stage now moves the driving repeater of a two-pin clock net across the
   keep-out to just beyond its nearer edge (``flow/sic_top/clock_detour.tcl``).

A trial of the second pass on route14's database (its first pass's routed
database, loaded from disk) stopped in the router's first round with
``DRT-1231`` at the SI pin of an egress register whose net the pass had not
touched. Both passes now route through ``eco_detailed_route``
(``flow/sic_top/eco_route.tcl``), which unroutes the nets of that pin's cell
and routes again; in the trial the second attempt went on, but as a reroute
of every net (its first round read 7,195 violations), so the trial was
stopped. The run itself did not meet ``DRT-1231``.

How it ran
----------

- 06:22 the partitions' ECO and later stages were started by hand (commit
  fc0b0c5) in the clone, its build seeded with route14's three folders. Both
  ECO stages ran again, since their scripts' content had changed
  (4b38692), and wrote the same databases and views as route14 (same
  SHA-256 for both LEF abstracts and every Liberty view), so the top kept
  route14's floorplan, placement and tree.
- 07:07 ``make signoff SIGNOFF_FLAGS=--record`` (commit fe97d1c). The top
  started at its route stage. Commit 0d3b9b1 was pulled into the clone at
  07:28, before the ECO stage, but ``make`` had read ``flow/top.mk`` at
  07:07, so the ECO stage's stamp was computed without the new script, and
  the next ``make`` (``views-top``, 08:10) found the inputs changed and ran
  the ECO stage again (08:10 to 08:42) to the same database. About 35
  minutes were lost; a makefile change is pulled only between two ``make``
  runs.
- 08:10 the top's first GDS stopped: ``Duplicate MACRO name: sic_top``.
  KLayout reads every LEF file in the DEF's folder, and the seeded folder
  held route14's ``sic_top.lef`` and ``sic_top_abstract.lef``. In a clean
  build the GDS comes before the views; a GDS made again after them failed.
  The GDS rule now tells KLayout to read only the listed LEF files (commit
  206c499, pulled before the top's sign-off; the same top GDS was written
  in 23 s by hand with the new setting).
- Partition sign-offs beside the top's flow: ``SIGNOFF PASS`` for both.
- 08:54 the top's sign-off (``make signoff-top``, commit 206c499, with the
  pending rows of route14). By 09:04 ``electrical``, ``slack`` and
  ``clocks`` had failed only on their pending rows (``nothing fails under
  the pending row ...: remove the row``), and the routed floorplan check,
  run by hand on the final database, read ``24 passed, 0 failed`` with no
  net shape in the keep-out. That run was stopped at 09:10 (its DRC had
  begun); the make went on with the scan shift, the four-state run, the
  routed floorplan check, flat timing and the hand-off, reading that run's
  extraction.
- The top's views from this run were committed to ``views/`` and the
  pending rows electrical, slack, clocks, routing and rebuilt removed
  (commit 5b359aa, whose flow inputs are those of 206c499). 09:11 the top's
  sign-off was run again by hand in the clone at that commit:
  ``signoff run signoff/sic_top.toml -j 12 --record --out
  build/signoff/sic_top2``; it ended at 09:55.

sic_cluster and sic_hub
-----------------------

``SIGNOFF PASS sic_cluster: 28 passed`` and ``SIGNOFF PASS sic_hub: 28
passed`` (``record`` not applicable: the figures were written with
``--record``). Their databases are route14's (see above), and so are their
figures (this run's ``--record`` lines): cluster setup +6.8 ps, hold
+7.4 ps, 34.29 mW; hub setup +5.3 ps, hold +9.9 ps, 36.26 mW, 8,953.2 um2.

Their layout pictures are route14's (``route14_sic_cluster.png``,
``route14_sic_hub.png``), since their databases are the same; the top's is
``route15_sic_top.png``.

sic_top: the flow
-----------------

The route stage: ``clock repeater max_length16475 moved beside the
keep-out, from (223.7, 290.2) to (259.3, 290.2) um``; the router ended with
0 violations (7,556, 1,247, 865, 94, 1, 1, 0). The global route still ran
the net through the keep-out as overflow (``net16474``, capacity 0, in its
congestion report), and the detailed router took it round the keep-out.

The ECO stage's lines:

.. code-block:: text

   ECO: 522 port registers (0 without a clock pin, latency or tap), mean clock arrival 484.3 ps at the slow corner, limit 50.9 ps
   ECO: port registers of clock_tap_1 from -73.9 ps, 2 padding buffers
   ECO: port registers of clock_tap_0 from -76.2 ps, 3 padding buffers
   ECO: port registers of clock_tap_7 from -43.7 ps, 1 padding buffers
   [INFO RSZ-0038] Inserted 203 buffers in 176 nets.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   ECO: 285 cells added, 553 nets changed, 34207 nets unrouted
     (router: 7,303, 1,391, 836, 21, 7, 4, 4, 0)
   ECO: port registers of clock_tap_1 from -43.9 ps, 1 padding buffers      (second pass)
   [INFO RSZ-0038] Inserted 23 buffers in 34 nets.
   ECO: net18043 split by eco_fanout_0 (BUFx16f_ASAP7_75t_R) at (327.1, 33.6) um, 19 of 35 loads moved, 1 over the limit
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 83 hold buffers.
   ECO: slew and hold pass, 109 cells added, 219 nets routed again
     (router: 1,624, 46, 37, 3, 3, 0)

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted, SS setup)
     - route14
     - route15
   * - route stage: setup / hold
     - +8.9 / -21.7 ps
     - +7.8 / -17.3 ps
   * - after the first pass's reroute: setup / hold
     - -26.7 / -2.3 ps
     - +2.0 / +4.2 ps
   * - final: setup / hold
     - -26.8 / +9.8 ps
     - +21.9 / +9.0 ps
   * - final: pins over the slew limit at SS
     - 16
     - 0
   * - router violations after the ECO stage
     - 2
     - 0

sic_top: sign-off
-----------------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  slack        42 of 42 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  mutants      2 of 2 items passed, 803 s
   PASS  routing      6 of 6 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 1504 s
           note: the deck ran on 403 of the die's 2014 windows; --seed draws others
           note: 336359 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sic_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route14
     - route15
   * - verdict
     - none by landing (DRC unfinished)
     - ``SIGNOFF PASS`` (30 passed, recorded)
   * - setup at SS
     - passes; recovery -28.0 ps
     - +21.0 ps (``llr_ready``); recovery from ``rst_n`` +35.6 ps
   * - hold (worst corner)
     - passes
     - +9.0 ps at FF
   * - pins over the slew limit at SS
     - 16 (355.6 ps)
     - 0 (worst ``wire15066/A`` 314.4 ps)
   * - port skew at SS (limit 50.85 ps)
     - 76.3 ps, 43 of 530 registers over
     - 32.5 ps, none of 530 over
   * - routing, LVS
     - 1 short in the keep-out; LVS passes
     - 0 violations; LVS passes
   * - IR drop VDD / VSS
     - 2.19% / 1.98%
     - 2.19% / 1.98%
   * - power at TT, cell area, placed cells
     - not read here
     - 190.9 mW (173.4 mW in macros), 5,109.6 um2, 32,324 cells

The top's mutant run kept its one known survivor (``rtl/sic_reset_stage.sv``
line 9, a partition reset stage left without its asynchronous clear).

Beside it
---------

From the make, on the final databases and the stopped run's extraction
(the same final database): the top's scan shift passed on all 24 chains,
and the routed floorplan check read ``check_floorplan sic_top: 24 passed,
0 failed, 1 skipped``. The four-state run (``make xcheck``), which
simulates the RTL and no netlist, read ``XCHECK PASS: 2000 cycles, no
unknown control output``.

Flat timing (``make flat-timing``, both netlists with their own extracted
parasitics, the handed-over SDC):

.. list-table::
   :header-rows: 1

   * - Corner
     - Whole design
     - Partition boundaries, least
   * - SS, setup
     - +5.7 ps (``FLAT PASS``), the top's recovery path from ``core_rst_n``
     - u_hub in +43.7 ps
   * - FF, hold
     - +6.8 ps (``FLAT PASS``)
     - u_cluster1 out +8.7 ps

Repeatability
-------------

After the run, the cluster was built again from an empty folder in a clone
of commit 184552f (``make final-cluster abstract-cluster
OPENROAD_THREADS=6``), to see whether a clean release can reproduce the
committed views. The floorplan and grid databases came out byte for byte
equal to route15's (the synthesized netlist differs only in the clone's
path in its ``src`` attributes), but the placement did not:

.. code-block:: text

   route15 (earlier session)  [INFO DPL-0020] Mirrored 12734 instances   HPWL after 179753.6 u
   clean rebuild              [INFO DPL-0020] Mirrored 12732 instances   HPWL after 179753.8 u
   again, same 3_pdn.odb      [INFO DPL-0020] Mirrored 12733 instances   HPWL after 179753.7 u
   twice more, optimize_mirroring at one thread: 12733 and 12734, two different databases

Every line of the placement log before ``optimize_mirroring`` is the same
in all of them, so that command does not repeat, whatever its thread count.
The tree stage without it, run twice from one placed database, wrote the
same database both times, and the route stage, run twice at 4 threads
from that tree database, routed alike (the same violations in every round:
7,542, 1,149, 771, 185, 100, 48, 48, 0) and wrote the same DEF, although
the two ``.odb`` files differ in their bytes. The clean rebuild of the
cluster took 76 minutes to its views, and its LEF abstract and Liberty
views differ from route15's (final stage: setup +7.2 ps against +6.5 ps,
hold +7.4 ps in both). The ECO and final stages were not run twice. ``optimize_mirroring`` stands in the cluster's
and the hub's placement, in the shared tree stage and in the top's
placement and tree repair. A clean build therefore gives slightly
different databases and timing views, and the top's ``rebuilt`` check
cannot be expected to pass in a release against views committed from an
earlier run. Not changed in this session: leaving the command out changes
every level's results, which needs a new run.

Not run or not checked
----------------------

- This is not a clean build: the partitions' and the top's early stages
  were kept from route14 where their inputs' content was unchanged, so the
  run shows the flow's last stages on those databases, not one ``make
  signoff`` from an empty ``build/``. ``make signoff`` itself exited 2,
  because its top sign-off was stopped by hand; the top's verdict is that of
  the second run above.
- The make's flat timing and hand-off read the stopped run's extraction;
  the second run wrote its own and it was not compared file by file.
- ``DRT-1231`` in the real flow was not met, so the retry of
  ``eco_detailed_route`` ran only in the trial, where it ended in a reroute
  of every net.
- The placement's halfway split (``flow/sic_top/place.tcl``) looks its pins
  up by the timer's names with ``findITerm`` and so skips every pin of a
  bus, the same fault as the port-register padding; it was found by
  reading the script after this run and was not changed, since a change
  there moves the placement.
- A full run from an empty ``build/`` takes longer than a session at these
  stage times (hub about 2.5 hours to its views, the top about 2 hours from
  its floorplan, its sign-off 45 minutes at 12 cores).
