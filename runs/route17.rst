Run route17: threshold swaps on the top's core reset tree
=========================================================

Route17 is route16 with the top's ECO stage of commit 564c885. It ran in
route16's clone and build folder, pulled to that commit, by ``make
final-top OPENROAD_THREADS=12``, ``make views-top`` and ``make signoff-top
SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record``. The content stamps left every
partition stage and the top's stages up to routing as route16 built them,
so only the top's ECO stage and what follows it ran again. Times are UTC on
2026-12-27.

Cause
-----

Route16's top missed setup by 6.3 ps at SS (one endpoint). The path runs
from ``core_rst_n`` through ten buffers and inverters of the core reset's tree to
the synchronous reset gate of ``u_config_cdc/acknowledge_toggle``. The ECO
stage's second pass repairs setup with the extracted wires, but it read
-2.4 ps before that pass, found no violation once its slew buffers stood,
and the reroute of the changed nets then lengthened the path.

Fix
---

The top's ECO stage now ends with threshold swaps (commit 564c885,
``flow/sic_top/eco_vt.tcl``). The rerouted top is extracted in a session of
its own, and every LVT or RVT cell on the data part of a path under a 10 ps
setup margin takes its SLVT twin. The twins have the same footprint and
pins, so no wire moves and the final stage reads what the swaps leave. A
swapped cell on a path under the hold floor would be swapped back.

How it ran
----------

- 02:39 the top's ECO stage started from route16's routed database. Its
  repairs gave the same counts as in route16 (153 and 111 buffers in the
  first pass, 35 and 17 in the second, 52 cells added and 101 nets routed
  again), and the rerouted database ahead of the swaps has the same
  SHA-256 as route16's ``6_eco.odb``. The ECO stage thus repeats.
- 03:20 the swaps:

  .. code-block:: text

     vt: before the swaps, setup -6.3 ps, hold 10.1 ps
     vt: setup round 1, 2 endpoints under 10.0 ps, 13 cells swapped, setup 11.0 ps, hold 10.1 ps
     vt: setup round 2, 0 endpoints under 10.0 ps, 0 cells swapped, setup 11.0 ps, hold 10.1 ps
     vt: hold round 1, 0 cells swapped back, setup 11.0 ps, hold 10.1 ps

  The 13 cells are eight of the reset tree (``rebuffer16425``, ``_28_``,
  ``wire16351``, ``wire18559``, ``wire18803``, ``wire16330``,
  ``wire15577``, ``load_slew15576``), the handshake's two reset gates
  (``u_config_cdc/_563_``, ``_564_``) and three gates of
  ``u_rt_monitor``'s count (``_147_``, ``_185_``, ``_186_``), whose
  endpoint was the second under the margin.
- 03:22 GDS. The final stage's report (SS, extracted): setup +11.0 ps
  (``u_egress/beat_select[26]`` to ``u_llr_slice/out_data[41]``), hold
  +10.1 ps, design area 110,900 um2. 03:33 views; only the Liberty
  views changed, in the last digits of a few check tables (commit
  c6ccd69).

Sign-off
--------

03:33 ``make signoff-top SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`` with the
new views in the clone's ``views/`` and the row ``sic_top:slack`` taken out
of ``signoff/pending``. It ended at 04:31 with ``SIGNOFF FAIL``: 29 checks
passed, LVS and DRC among them, and ``levels`` failed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail sic_cluster: no run of its own has judged this GDS; see 'signoff help levels'

Route16's cluster sign-off (20:43 on 2026-12-26) had judged the GDS of
the cluster's first final stage. The final stage ran again at 22:41 and
wrote the same database, DEF, netlist and views, but streamed a GDS with
other bytes, which no cluster run had read. The same run also counted no
power for the four clusters (top 53.3 mW, IR drop 1.41%), since their
sign-off did not match. The hub's sign-off (00:38) came after its final
stage and passed ``levels``.

04:37 ``make signoff-cluster SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`` on
the same cluster build, then 04:48 the top's sign-off again, unchanged:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, recorded)
     - ``sic_cluster`` (route17)
     - ``sic_hub`` (route16)
     - ``sic_top`` (route17)
   * - verdict
     - ``SIGNOFF PASS`` (28 passed)
     - ``SIGNOFF PASS`` (28 passed)
     - ``SIGNOFF PASS`` (30 passed), 05:49
   * - setup at SS
     - +9.0 ps
     - +5.0 ps
     - +11.0 ps
   * - hold at FF / SS
     - +3.6 ps / +41.4 ps
     - +6.6 ps / +39.9 ps
     - +10.1 ps / +13.6 ps
   * - static IR drop, VDD / VSS
     - 0.30% / 0.30%
     - 0.33% / 0.33%
     - 2.19% / 1.98%
   * - worst slew at SS
     - 281.9 ps
     - 318.1 ps
     - 318.4 ps
   * - power at TT
     - 34.33 mW
     - 36.23 mW
     - 190.66 mW (partitions included)
   * - cell area
     - 5,962.7 um2
     - 8,945.7 um2
     - 5,115.3 um2

The top's worst setup path is now ``u_egress/beat_select[26]`` to
``u_llr_slice/out_data[41]`` (+11.0 ps); its worst recovery path is
``rst_n`` to ``core_rst_n`` (+58.7 ps). DRC ran on 403 of the top's 2,014
windows, as in earlier runs. Mutants: top 96.7% (the survivor of route15,
a partition reset stage left without its clear), cluster 90.0%.

Beside the first top sign-off, the own checks of ``make signoff`` passed on
route17's top: scan shift through all 24 chains (1,973 cycles), the
four-state run (2,000 cycles), and the floorplan check of the routed top
(24 passed, 0 failed, 1 skipped). The hub's scan shift on route16's hub,
run after its sign-off and not given in route16's record, passed (4
chains, 1,357 cycles).

Flat timing
-----------

``make flat-timing`` after each top sign-off, on the sign-off runs'
netlists and extraction and the handed-over SDC:

.. list-table::
   :header-rows: 1

   * - Check
     - Route16
     - Route17
   * - setup at SS
     - -6.3 ps (``core_rst_n`` to ``u_rt_monitor/count[7]``)
     - +5.0 ps (inside ``u_hub``: ``_26002_`` to ``g_unit[2].prior[24]``, the hub's own worst)
   * - hold at SS
     - +13.6 ps
     - +13.6 ps
   * - hold at FF
     - +3.6 ps
     - +3.6 ps (inside ``u_cluster1``, the cluster's SRAM write data)

Every partition boundary has at least +61.1 ps of setup and +34.6 ps of
hold at SS. The lines ``Warning 101: flat_timing.tcl line 1, object 'NULL'
not found`` (2,745 at each corner) come from the annotation check: it asks
for the net of each of the clock tree's 2,745 dummy loads (``clkload*``),
whose outputs have none, and skips them as intended. The count equals the
dummy loads listed in the annotation report.

Integration figures
-------------------

``scripts/interface_figures.tcl`` was run in OpenROAD on the top's final
database with the sign-off's extraction, one corner a session (06:16, 2
threads each), for the section Views of run route17 of the integration
notes: ``clk`` insertion delay 507.1 / 389.5 / 322.7 ps at SS / TT / FF
(mean over the top's 5,737 registers, no derates), worst port register
37.3 ps from the mean at SS (limit 50.85 ps), worst interface setup +25.7 ps
at SS (``llr_ready``) and hold +10.2 ps at FF (``prior_data``). Its worst
clock pin slew at TT (31.7 ps) equals the sign-off's figure. With a SPEF
path that does not exist it stops with ``FIGURES FAIL`` and exit code 1.

Not run
-------

- The partitions were not rebuilt; their layouts are route16's.
