Run route14: both partitions signed off; the top's new misses
==============================================================

Route14 is ``make signoff`` from commit 8844b88 in a clone of its own, on
the fixes of run route13 (``route13.rst``): the partitions' ECO stage
repairs slews with buffers on the routed database, and the top gives every
tie-cell load its own tie cell and, after its ECO reroute, repairs slews and
hold once more and splits long repeater nets. It is not a release. Threads as
in the Makefile: cluster 6, hub 8, top 12; partition sign-off ``-j 2``, top
sign-off ``-j 8``. Times are UTC on 2026-12-26.

How it ran
----------

- 02:24 ``make signoff`` started. The build folder was seeded with route13's
  partition folders and the top's synthesis, floorplan and grid; every stage
  whose inputs' content was unchanged was kept (the partitions from their
  ECO stage on, the top from placement on, ran again).
- 02:48 the hub's ECO stage ended, 03:03 its views. The top's flow ran from
  03:05 to 04:50, its views until about 05:05.
- 03:44 the cluster's sign-off: ``SIGNOFF PASS``. The hub's sign-off failed
  only on its pending row ``sic_hub:electrical``, under which nothing failed
  any more; that run was stopped, the row was removed (commit d144997) and
  the hub's sign-off was run again by hand from 04:16 (``-j 3``). It failed
  only on ``record`` (cell area 8,953.2 um2 against the recorded 8,706.8,
  beyond 2%: the output pin buffers and the slew repair), and was run once
  more with ``--record`` from 04:26 to 05:04: ``SIGNOFF PASS``.
- 05:10 the top's sign-off, with the top's scan shift, four-state run and
  routed floorplan check beside it (see below).

sic_cluster
-----------

The ECO stage's new step found ``ECO: 0 pins over the slew limit on the
routed database`` and wrote nothing; the swaps took setup from -24.0 to
+6.5 ps.

``SIGNOFF PASS sic_cluster: 29 passed``. Setup +6.8 ps at SS, hold +7.4 ps
at FF, IR 0.32%, 34.29 mW, 46,949 placed cells, no router or DRC violation.

sic_hub
-------

The ECO stage's slew step, then the swaps:

.. code-block:: text

   ECO: 78 pins over the slew limit on the routed database
   [INFO RSZ-0034] Found 83 slew violations.
   [INFO RSZ-0038] Inserted 87 buffers in 83 nets.
   ECO: repeater nets split halfway: 0
   ECO: slew repair, 87 cells added, 170 nets routed again
   [INFO DRT-0199]   Number of violations = 3122.   (then 57, 30, 1, 1, 0)
   before: setup -49.2 ps, hold 11.1 ps
   pass 1: 179 endpoints under 5.0 ps, 179 cells swapped, setup now -6.1 ps
   pass 2: 10 endpoints under 5.0 ps, 10 cells swapped, setup now 5.4 ps
   slew: 0 pins over the limit, 0 drivers swapped, 0 pins left
   after: setup 5.4 ps, hold 9.9 ps, 189 cells swapped to SLVT

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route12
     - route14
   * - verdict
     - ``SIGNOFF OPEN`` (electrical)
     - ``SIGNOFF PASS`` (28 passed, recorded)
   * - pins over the slew limit at SS
     - 130 (126 output pins, worst 481.1 ps)
     - 0
   * - setup at SS / hold
     - +5.0 / +12.6 ps
     - +5.3 / +9.9 ps
   * - cell area, placed cells
     - 8,713 um2
     - 8,953.2 um2, 77,181 cells
   * - IR drop, power
     - 0.33%, 36.13 mW
     - 0.32%, 36.26 mW

Coverage 100% of lines and branches, mutants 100%, bench, equivalence,
gate-level simulation, DRC, LVS and routing pass (the hub's own run in
``build/signoff/sic_hub``).

sic_top: the flow's final stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (final stage, extracted)
     - route12
     - route14
   * - setup at SS
     - +34.9 ps
     - -26.8 ps (TNS -56.9 ps, 3 endpoints)
   * - hold
     - -13.0 ps
     - +9.8 ps
   * - pins over the slew limit at SS
     - 14
     - 16
   * - router violations after the ECO stage
     - 0
     - 2 (one net, two shorts in the keep-out)

The hold pass works as on route12's database: the reroute left -2.3 ps, and
the pass (``ECO: slew and hold pass, 43 cells added, 84 nets routed
again``) ended at +9.8 ps. Three new misses, each read from the reports and
the final DEF:

1. **Setup: the external reset.** The worst path runs from ``rst_n`` (north
   edge, x 326 um) to ``core_rst_n$_DFF_PN0_/RESETN`` against the 1,017 ps
   bound from the port, -26.8 ps, through 531 ps of top repeaters
   (``wire15774`` alone 158.8 ps). In route12 the core reset flop sat at
   (259.5, 183.9) beside ``reset_pipe``, with which it shared the one TIEHI
   net of its set input; with a tie cell of its own (this run's tie fix) the
   placement put it at (397.4, 174.2), east of the hub, and ``reset_pipe``
   at (164.0, 184.1). Two partition reset stages miss by -15.1 and -15.0 ps
   the same way. The reset synchronizers need a place of their own near the
   ``rst_n`` pin; not done in this run.
2. **Routing: a clock net across the keep-out.** ``net16474``, from the
   tree's repeater ``max_length16475`` at (223.7, 290.3), just north of the
   keep-out's blockage, to the padding buffer ``clock_pad_30`` at (223.8, 197.4), just
   south of it, is routed on M3 straight through the keep-out (a short with
   the blockage over its whole height, already after the route stage). The
   crossing step moves clock repeaters that cross the hub to their driver's
   side, but not those across the keep-out. (Both cells lie outside the
   blockage, which covers the keep-out with its 2 um halo.)
3. **Slews in the egress.** 16 pins at SS, 15 of them B inputs of the egress
   select gates (worst ``u_egress/_4435_/B`` 360.0 ps) on nets with many
   loads. ``repair_design`` in the ECO pass reads them as violations from the
   extracted parasitics but judges its buffering with its own wire estimate,
   which is faster, and left them; the halfway split serves only nets of one
   load (two were split, ``wire15095/A`` and ``wire15148/A``).

sic_top: sign-off
-----------------

The top's sign-off ran from 05:10 with the pending list of commit d144997,
whose top rows still described route12. Its lines:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 329 s
         fail slew/func/SS: 16 pins over; worst u_egress/_4435_/B 0.3556 ns (at most 0.32)
         fail slew/func/TT: 15 pins over; fail slew/func/FF: 16 pins over (0.36 ns)
   OPEN  slack        41 of 42 items passed, 331 s
         fail recovery/func/SS: -0.028023 ns (at least 0), rst_n to core_rst_n$_DFF_PN0_/RESETN;
              3 of 16 endpoints miss, by 0.0606 ns in all
   FAIL  clocks       14 of 16 items passed, 832 s
         fail port_skew/func/SS/clk: 0.07627 ns (at most 0.05085), u_in_slice/skid_data[80]$_DFFE_PP_/CLK
              at 0.4108, mean 0.4871; 43 of 530 port registers over
         fail port_skew/func/TT/clk: 0.056186 ns (at most 0.05085)
   PASS  ir           2 of 2 items passed, 1592 s

Setup and hold pass at every corner and in both modes: only the recovery
of the external reset misses (cause 1 above). IR: VDD 2.19%, VSS 1.98%, as
in route12. The port skew is new: the ECO stage had read the port
registers of ``clock_tap_0`` at -68.3 ps and of ``clock_tap_7`` at
-55.1 ps and put two padding buffers in front of each
(``eco_clock_pad_0`` to ``_3``); after the reroute 43 registers of the
ingress slice were still 76.3 ps early at SS. ``clock_tap_7`` sits at
(223.8, 197.9), just south of the keep-out, fed by the net of cause 2.

The other checks reported by 06:00: ``OPEN rebuilt`` (views/ are route12's,
pending row), ``FAIL routing`` (``rules/Short/M3: 1``, net16474 and the
keep-out's obstruction at (225.405, 244.296) um, cause 2), ``PASS lvs``,
and ``PASS`` for lock, design, size, bench, structure, crossings, coverage,
equiv, placement, parasitics, corners, grid, gatesim, exceptions,
constrained, sdc, power, macros, rtl, mutants and ir. DRC (and after it
levels, goals and record) had not reported when this record was written,
so the top has no verdict from this run here.

Beside it: the top's scan shift passed on all 24 chains, the four-state run
passed (``XCHECK PASS: 2000 cycles``), and the routed floorplan check read
``check_floorplan sic_top: 23 passed, 1 failed, 1 skipped``, the failure
being ``keepout_signal_wires: 1 net shapes of 1 nets touch the keep-out
(M3 1)`` (cause 2).

Flat timing
-----------

The flat timing script of ``make flat-timing`` was run by hand on the
sign-off folders while the top's sign-off went on (the top's parasitics
were complete at 05:11):

.. list-table::
   :header-rows: 1

   * - Corner
     - Whole design
     - Partition boundaries, least
   * - SS, setup
     - -28.0 ps (``FLAT FAIL``), the top's recovery path
     - u_hub in +44.2 ps
   * - FF, hold
     - 0.0 ps (passes)
     - u_cluster1 out +11.9 ps

Not run or not checked
----------------------

- The top's DRC, levels, goals and record checks had not reported when this
  record was written; the make's own flat timing and hand-off come after the
  top's sign-off and had not run (flat timing was run by hand, above).
- No release: the top's views are not committed from this run, since its
  flow has to change for the misses above.
- None of the three new causes was fixed in this session.
