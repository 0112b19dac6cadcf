Run route13: slews and hold after the top's reroute, the hub's routed slews
===========================================================================

Route13 collects the trials on route12's top ECO database that led to
commit 189d3ac, and a run of the whole flow from commit 5fdfabd in a clone
of its own (the top's scripts of commit 189d3ac were pulled in before the
top's stages began) that was stopped once the partitions' flows had shown
the hub's slews on its routed database. Nothing of this run was signed
off. Its successor, run route14, carries every fix below
(``route14.rst``). All times are UTC on 2026-12-26.

The top: slews and hold after the ECO stage's reroute
------------------------------------------------------

Route12's top had 14 pins over the 320 ps slew limit at SS and hold at
-13.0 ps after its ECO stage had routed the whole top again. The ECO
stage's second pass (``flow/sic_top/eco_hold.tcl``) repaired only hold.
It now runs ``repair_design -slew_margin 10 -cap_margin 10`` on the
extracted routed top before the hold repair, legalizes only new, resized
or moved cells, and routes again only the nets of those cells and the nets
whose pins changed.

Trial 1, on route12's ECO database, 2 threads, the pass as first written
(six router rounds). The tool's lines:

.. code-block:: text

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 30 nets.
   [INFO RSZ-0046] Found 42 endpoints with hold violations.
       0 |  0 |  0 | 0 | +0.0% | -12.998 | -93.704 | u_egress/g_record[1].g_beat[8].u_slice/data_out[33]$_DFFE_PP_/SI
   final |  0 | 59 | 0 | +0.0% |  10.042 |   0.000 | u_in_slice/out_data[30]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 59 hold buffers.
   ECO: slew and hold pass, 88 cells added, 170 nets routed again
   [INFO DRT-0199]   Number of violations = 925.   (then 48, 34, 2, 1, 1)

One short was left, ``u_egress/g_record[0].g_beat[8].u_slice/_054_``
against VSS on M3 at (359.496, 47.503), at a rail-to-M7 via stack. The
final stage on that database read:

.. list-table::
   :header-rows: 1

   * - Figure (final stage, extracted)
     - route12
     - trial 1
   * - setup WNS at SS
     - +34.9 ps
     - +31.2 ps
   * - hold WNS
     - -13.0 ps
     - +10.0 ps
   * - pins over the slew limit at SS
     - 14 (worst ``u_cluster0/dn_data[229]`` 428.5 ps)
     - 2 (``crossing_016819/A`` 336.7 ps, ``wire15497/A`` 325.5 ps)

Trial 2, the same with twelve router rounds (``-droute_end_iter 11``, as
the stage's full reroute): 925, 48, 34, 2, 1, 1, 0 violations. The pass
now routes twelve rounds.

The two pins left, read from the final stage's database and parasitics:

- ``crossing_016819/A`` is a load of the net of one TIEHI cell (``_35_``)
  that drives the asynchronous set inputs of the core reset synchronizer
  and, through a crossing buffer and a repeater, a partition reset stage on
  the other side of the hub: 34.9 fF, of which 32.6 fF is wire.
  ``repair_design`` does not buffer a tie cell's net. Fix: the top's
  placement runs ``repair_tie_fanout`` for TIEHI and TIELO, so that every
  load has its own tie cell beside it. On route12's grid database this made
  22 tie cells where synthesis had left 11 (18 TIEHI and 4 TIELO).
- ``wire15497/A`` is the only load of a BUFx16f (``wire15498``, on
  ``east_sel[0]``) 127 um away in the gap below the keep-out: 34.0 fF, of
  which 32.4 fF is wire. The repair's session had read the routed
  parasitics from SPEF, and the resizer reported ``no estimated
  parasitics. Using wire load models`` for the nets that it judged. A probe
  with ``estimate_parasitics -placement`` ahead of the SPEF read gave the
  same slews (the SPEF replaces the estimates) and, after the repair, 31
  buffers in 30 nets, with the same two pins left. Fix: a pin still over
  the limit whose net joins one buffer to one load gets a second buffer of
  the same master halfway, unless that point lies on the hub or in the
  keep-out (``flow/lib/eco_split.tcl``).

Trial 3, with the split: ``ECO: wire15497/A split halfway by eco_split_0
(BUFx16f_ASAP7_75t_R)``, 89 cells added, 172 nets routed again. It was
ended by the kernel's out-of-memory killer in detailed routing (11.1 GB,
beside the hub's detailed routing of this run), so it has no result.

The run from commit 5fdfabd
---------------------------

``make signoff`` started at 00:17 in a fresh clone (threads as in the
Makefile: cluster 6, hub 8, top 12). Commit 189d3ac (the tie cells and the
top's pass above) was pulled in at 01:49, before the top's first stage.

- ``sic_cluster``: routed database, before the ECO stage, setup -24.0 ps
  and hold +7.4 ps; 15 cells swapped, setup +6.5 ps; no pin over the slew
  limit. Final stage: setup +6.5 ps, hold +7.4 ps.
- ``sic_hub``: routed database, setup -49.0 ps and hold +10.6 ps; 194 cells
  swapped for setup (+5.0 ps). The ECO stage's sta read 75 pins over the
  slew limit, mostly the inputs of the output pins' BUFx4f buffers
  (``output8429/A`` 377.1 ps at SS) and placement repeaters
  (``place4313/A`` 375.0 ps), and the driver swaps left 7.

The hub's output pins are within their limit now (the buffers at the pins,
commit 557e45d), but the nets into those buffers cross the hub, and
threshold swaps alone cannot mend them. Fix (commit 8844b88): the
partitions' ECO stage repairs slews with buffers on the extracted routed
database ahead of the swaps and routes only the changed nets
(``flow/lib/eco_slew.tcl``). A trial of that step on this run's routed hub
(4 threads) read ``ECO: 78 pins over the slew limit on the routed
database``, ``[INFO RSZ-0038] Inserted 87 buffers in 83 nets.``, ``ECO:
slew repair, 87 cells added, 170 nets routed again``; it was ended by the
out-of-memory killer in its first router round (25.8 GB, 3,122 violations
at the start of that round, beside this run's partition sign-off).

The run was stopped at 02:23, during the partitions' sign-off and the
top's placement, to give route14 the cores and the memory. Its cluster and
hub databases up to the route stage were copied into route14, whose
stages rerun only where the content of their inputs changed.

Not run or not checked
----------------------

- No sign-off ran to its end on this run, and no level has GDS from it.
- Trial 3 and the hub's slew step have no routed result here; route14 is
  their first.
