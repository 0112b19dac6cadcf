citadel-sic integration notes
=============================

``sic_top`` is a 16-layer soft interference canceller for the massive-MIMO
uplink, one of six such engines on the baseband chip. It is a hard block in
ASAP7 at 983.04 MHz, 526.176 x 375.840 um (1.4:1), and contains four
``sic_cluster`` partitions and one ``sic_hub`` partition with 16 SRAMs
between them. It expects channel estimation abutted on its west edge, the
LDPC decoder across a channel on its east edge, and the APB and both clocks
from the north.

The block is handed over as GDS, a LEF abstract, Liberty timing views at the
slow, typical and fast corners, the netlists with their parasitics, the
constraints, the pin maps and each level's scan chain file, all collected
by ``make handoff``. The parasitics come as one SPEF per extraction corner.
The three are identical files, because the kit has one set of extraction
rules. What the ports and registers do is in the interface description,
and the function in the specification.

The block is **not released**: its last release is release1. Runs
route15 and route17, neither a release, reached ``SIGNOFF PASS`` at every
level. ``views/`` hold route17's views; the section Views of run route17
gives the figures of those views that differ from release1's. Every other
measured figure in these notes comes from run release1, a clean ``make
signoff`` at commit 6066dec, unless the text names run route11. The open
items are listed at the end.

Floorplan
---------

All coordinates are in um, in the block's own frame (R0, origin at the
south-west corner of the die). The core sits 1.08 um inside each edge. The
partitions are placed as follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_cluster0`` (north-west)
     - MX
     - 1.080, 195.240
     - 105.354, 374.520
   * - ``u_cluster1`` (south-west)
     - MX
     - 152.010, 2.712
     - 256.284, 181.992
   * - ``u_cluster2`` (north-east)
     - MY
     - 405.648, 193.872
     - 509.922, 373.152
   * - ``u_cluster3`` (south-east)
     - R180
     - 405.648, 2.712
     - 509.922, 181.992
   * - ``u_hub``
     - R0
     - 268.272, 65.856
     - 393.660, 309.936

The top's own logic fills the 12 um channels between the partitions,
the ingress pocket in the south-west corner, the bands above and below the
hub and a strip about 16 um wide along the east edge. The specification,
section Floorplan, gives the reasons for this arrangement.

Pins
----

Signal pins are 0.084 x 0.024 um on M4 on the west and east edges, and
0.024 x 0.084 um on M5 on the north and south edges, at least 0.192 um
apart. The pin map gives every position. The groups lie as below, in run
release1.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge, layer
     - Span along the edge
   * - Ingress
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``
     - 130
     - west, M4
     - y 157.21 to 181.98
   * - Priors
     - ``prior_valid``, ``prior_ready``, ``prior_data[63:0]``
     - 66
     - east, M4
     - y 187.93 to 200.41
   * - LLRs
     - ``llr_valid``, ``llr_ready``, ``llr_data[63:0]``
     - 66
     - east, M4
     - y 51.23 to 63.71
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 83
     - north, M5
     - x 240.54 to 256.28
   * - Core clock and reset
     - ``clk`` (x 335.96), ``rst_n`` (x 325.98)
     - 2
     - north, M5
     - x 325.98 to 335.96
   * - Scan, top chains and ``u_cluster0``
     - ``scan_en``, scan bits 0 to 3 and 8 to 11
     - 17
     - north, M5
     - x 104.60 to 159.52
   * - Scan, ``u_hub``
     - scan bits 4 to 7
     - 8
     - north, M5
     - x 273.37 to 274.72
   * - Scan, ``u_cluster2``
     - scan bits 16 to 19
     - 8
     - north, M5
     - x 410.65 to 412.00
   * - Scan, ``u_cluster1``
     - scan bits 12 to 15
     - 8
     - south, M5
     - x 249.76 to 251.10
   * - Scan, ``u_cluster3``
     - scan bits 20 to 23
     - 8
     - south, M5
     - x 410.65 to 412.00
   * - Supply
     - ``VDD``, ``VSS``
     - straps, 87 and 88 on M9, 62 each on M8
     - M9 vertical, M8 horizontal, across the die
     - M9 from x 2.13 to 526.03 (see Power)

A scan bit ``n`` stands for the pair ``scan_in[n]`` and ``scan_out[n]``.

Keep-out
--------

The chip places its droop detector and process monitor in a square inside
the block, among the partitions. The square is one sixth of the die width
on a side, centred 40% of the width from the west edge and 35% of the
height from the north edge.

.. list-table::
   :header-rows: 1

   * - Box
     - x
     - y
   * - Keep-out, the chip's area (87.696 um square, centre 210.470,
       244.296)
     - 166.622 to 254.318
     - 200.448 to 288.144
   * - Keep-out with the 2 um halo, free of the block on M1 to M7
     - 164.622 to 256.318
     - 198.448 to 290.144

The halo is kept on the block's side. A placement blockage and obstructions on
M1 to M7 cover the larger box, the block's rows and tap cells stop at its edges,
and the floorplan check of the routed block fails on any cell, supply
shape or signal wire on M1 to M7 that touches it. It found none on the
release1 top (650,314 shapes of 33,909 nets read). Only the block's
M8 and M9 supply straps cross the box. The LEF abstract of run release1
shows the same: its obstructions on M1 to M7 cover the outline less the
larger box, and M8 and M9 carry no obstruction, only the straps as pin
shapes of ``VDD`` and ``VSS``. The hand-off's LEF check found no
obstruction over the larger box.

The chip places and routes its cells there as follows:

- The chip's cells stand on rows of its own inside the 87.696 um square,
  with their own tap cells. The block's rows use the ``asap7sc7p5t`` site from
  x 1.080 and y 1.350 (0.054 x 0.270 um), and rows on the same grid keep
  the chip's rails in line with the block's.
- Every cell and every M1 to M7 shape of the chip, fill included, stays
  inside the square, so the 2 um ring between its shapes and the block's stays
  empty.
- The cells are powered from the block's own supply, which is what the droop
  detector should sense. The chip draws M1 and M2 rails and M7 straps in
  the square and joins the M7 straps to the block's M8 straps over it, which are
  supply pins of the abstract, with V7. It uses two cuts at least, as the
  kit asks for on M8 this wide. Over the square lie 15 VDD straps
  (centres at y 203.98 + 6k, k = 0 to 14) and 15 VSS straps
  (y 201.08 + 6k, k = 0 to 14), each 1.9 um wide.
- Signals between cells in the square are routed on M1 to M7 inside it.
  A signal that leaves the square has no way out yet (see Routing over
  the block and the open items).

Routing over the block
----------------------

M1 to M7 belong to the block everywhere outside the keep-out. The top
routes on M2 to M7, the clusters on M1 to M5 and the hub on M1 to M6.

M8 and M9 carry the block's VDD and VSS mesh and no signal. The straps are 1.9 um
wide, M8 horizontal and M9 vertical, VDD and VSS 1.0 um apart and each
pair 1.2 um from the next (6.0 um pitch per net), over the whole die and
the keep-out. The kit's LEF asks for 1.0 um between a strap this wide and
a parallel wire longer than 1.8 um, so no signal track is left between
the straps on either layer. The chip therefore routes no signal over the
block. Its only use of M8 and M9 over the block is power. The bumps land
on the block's M9 straps, and its cells in the keep-out join the block's M8 straps from
below. The straps of both layers are the block's supply pins.

Clocks
------

``clk`` enters on the north edge above the hub. A root buffer beside the
pin drives a short trunk to 29 register taps and to one tap beside each
partition's clock pin. Each partition's pin is hung earlier by the
partition's own insertion delay, so that its registers are clocked at the
mean arrival of the top's registers, and the chip sees one insertion delay
for the whole block. ``pclk`` enters among the APB pins and has a small
tree of its own for the register file and the ``pclk`` side of the
configuration handshake.

Sign-off of run release1, mode ``func`` (the ``shift`` mode uses the same
trees):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``pclk``
   * - Registers on the tree
     - 5,737 and 5 partition clock pins
     - 115
   * - Insertion delay (mean arrival at the registers), SS / TT / FF
     - 400.7 / 312.9 / 263.7 ps
     - 82.0 / 59.5 / 47.1 ps
   * - Earliest and latest register, SS
     - 377.6 and 417.9 ps
     - 80.0 and 83.6 ps
   * - Spread over all registers, SS / TT / FF
     - 40.4 / 42.9 / 50.0 ps
     - 3.5 / 3.6 / 3.8 ps
   * - Worst port register from the mean, SS / TT / FF (limit)
     - 20.7 / 20.0 / 22.6 ps (50.85 ps)
     - 1.7 / 1.8 / 1.9 ps (500 ps)
   * - Worst clock pin slew at TT, both trees (limit 60 ps)
     - 22.3 ps
     -

The chip must provide:

- ``clk`` at 983.04 MHz (1.017 ns) and ``pclk`` at 100 MHz (10 ns) or
  slower, with no phase relation between them. In scan shift both run at
  100 MHz.
- Clock jitter within the uncertainty that the block was closed with,
  30 ps for setup and 8 ps for hold on both clocks, in every mode and at
  every corner. The handed-over SDC carries these figures.
- Its interface registers clocked at the block's mean arrival (the insertion delay
  above), because every port budget counts from it.
- APB on ``pclk`` alone. The block treats ``pclk`` as asynchronous to
  ``clk``. Its crossings are toggle handshakes inside the block, bounded
  by ``set_max_delay`` to 1.017 ns with no hold check, and the chip times
  no path between the two clocks at the block's pins.
- A running ``pclk`` with ``presetn`` released whenever the stream ports
  must open after a core reset (see Resets).
- APB accesses are allowed before ``clk`` runs. Until ``clk`` has run for
  the minimum length of ``rst_n``, ``STATUS``, ``ERR`` and ``RT`` may read
  any value, and software clears ``ERR`` after the ports open.

Port budgets
------------

The SDC hands over each interface as an external delay, the part of the
period that lies outside the block. It counts from the block's mean clock
arrival, not from the clock pin. The handed-over SDC files express this
with ``-reference_pin`` on the clock pin of one internal register whose
arrival is nearest the mean at SS
(``u_egress/g_record[1].g_beat[0].u_slice/data_out[12]$_DFFE_PP_/CLK`` for
``clk`` and ``u_config_cdc/snapshot_iterations[1]$_DFFE_PP_/CLK`` for
``pclk`` in the top's files). A tool finds that pin only in the block's
netlist. An input reaches the block's pin at most the
maximum after that edge, and an output must reach the block's pin the maximum
before the next edge. The minimum is 0 on every port, so an input must
not change before the edge, and an output does not change before it. In
the block's timing every input is driven by ``BUFx2_ASAP7_75t_R``, ``clk`` and
``pclk`` included, and the loads below are on the outputs. The Liberty
views are written without that driving cell, so the chip's own drivers
apply when it times the block. Every input pin of the views carries a
``max_transition`` of 320 ps, the library's limit, which the chip's net
into the pin must meet (views of run route12 on).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay, max / min
     - Output load
     - Worst slack, setup at SS / hold at FF (run release1)
   * - Ingress (``in_valid``, ``in_data`` in, ``in_ready`` out)
     - ``clk``
     - 410 ps / 0
     - 3 fF
     - at least +111.0 (see below) / +11.5 ps
   * - Priors (``prior_valid``, ``prior_data`` in, ``prior_ready`` out)
     - ``clk``
     - 510 ps / 0
     - 6 fF
     - +186.0 / +16.5 ps
   * - LLRs (``llr_ready`` in, ``llr_valid``, ``llr_data`` out)
     - ``clk``
     - 510 ps / 0
     - 6 fF
     - +45.2 / +14.5 ps
   * - APB (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` in,
       ``prdata``, ``pready``, ``pslverr`` out)
     - ``pclk``
     - 4.5 ns / 0
     - 5 fF
     - +5,022.7 / +11.8 ps
   * - Scan in ``shift`` mode, all 24 bits
     - ``clk``, bit 3 on ``pclk``, both 10 ns
     - 4.5 ns / 0
     - 3 fF
     - +5,003.9 / +16.5 ps
   * - Scan in ``func`` mode
     - ``clk``, bit 3 on ``pclk``
     - bits 0 to 2: 100 ps / 0, bits 4 to 23: 508 ps / 0, bit 3: 1.0 ns / 0
     - 3 fF
     - +49.3 / +16.5 ps
   * - ``rst_n``
     - asynchronous
     - 1.017 ns from the pin to its synchronizer and reset stages
     -
     - recovery +109.2 ps
   * - ``presetn``
     - asynchronous
     - 1.017 ns from the pin to its synchronizer
     -
     - recovery +920.7 ps

``scan_en`` is held by case analysis in each mode (0 in ``func``, 1 in
``shift``), so no path from it is timed. The 508 ps of the partition scan
bits is half the period, as on every partition port, because these bits
run straight to a partition's chains. In functional mode the chip may tie
``scan_in`` and leave ``scan_out`` open. The port paths pass at every
corner in run release1, and so do setup and hold inside the top. Its worst
setup path at SS is a port path, from ``llr_ready`` to the LLR output
register (+45.2 ps). The sign-off report keeps only the worst path into
each register, and at SS that path starts inside the block for most
ingress registers (worst +111.0 ps). The ingress port paths are therefore
known only to be no worse than that, and the worst one reported from an
ingress pin has +141.6 ps. Flat timing of both levels on the handed-over
SDC passes too, with +5.5 ps setup at SS and +7.6 ps hold at FF.

Resets
------

Each reset is asserted asynchronously and released synchronously by its
own two-flop synchronizer, so the chip may assert and release ``rst_n``
and ``presetn`` at any time. The specification, section Resets, and the
interface description, section Where requests meet, give the full rules.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports closed
     - Effect of this reset alone
   * - ``rst_n`` (core)
     - 4 ``clk`` cycles
     - ``in_ready``, ``prior_ready`` and ``llr_valid`` low from the edge on
       which it asserts. After release they open once the synchronizer and
       the two-stage reset pipe have released and a configuration transfer
       has arrived (at most 4 ``pclk`` cycles after the reset pipe
       releases, or after ``presetn`` is released if that is later). ``prior_ready`` and
       ``llr_valid`` open one ``clk`` cycle after ``in_ready``.
     - Every stream, SRAM content, batch and slot state is dropped. The
       APB registers keep their values and reach the core again with the
       next configuration transfer. The record count in ``STATUS`` and
       ``RT`` restart at 0.
   * - ``presetn`` (APB)
     - 2 ``pclk`` cycles
     - ``pready`` low while asserted and until one ``pclk`` cycle after
       its synchronizer releases
     - The registers return to their defaults. The engine keeps running,
       and batches already bound keep their configuration bank. The first
       batch whose priors start after the first configuration transfer
       that follows the release is bound to the defaults, and a batch bound
       earlier keeps the configuration that the core last received.
       ``STATUS``, ``ERR`` and ``RT`` read 0 until the first acknowledge
       after the release.

The transfer that opens the stream ports after ``rst_n`` starts on the
``pclk`` side, so it needs ``pclk`` running and ``presetn`` released. When
both resets overlap, in either order, the ports open only after ``presetn``
has been released and a transfer started after the release has arrived,
and the core starts on the default configuration.

Every stream restarts at a frame boundary after ``rst_n``, because the
channel-estimation source and the decoder share the core reset:

.. list-table::
   :header-rows: 1

   * - Stream
     - Restart point after ``rst_n``
     - After ``presetn`` alone
   * - ``in_``
     - the header word of the Gram set of cluster 0 of batch 0
     - runs on
   * - ``prior_``
     - subcarrier 0, beat 0 of batch 0
     - runs on
   * - ``llr_``
     - subcarrier 0, beat 0 of the first batch after the reset
     - runs on
   * - APB
     - not affected
     - any access once ``pready`` has risen

A partial burst or record in flight when ``rst_n`` asserts is dropped, and
so are all earlier batches. The sources start again at the points above.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with its pins on
the M8 and M9 straps (Pins). Inside, M1 and M2 rails join M7 straps
(0.544 um on a 10.8 um pitch), which join the M8 and M9 mesh described
under Routing over the block. The clusters bring their supply on M5 and
the hub on M6.

The 3% static IR limit on each rail is shared, because the drops add:
2.4% at the top, from the bumps to each partition's supply pins, and 0.6%
inside each partition, from its pins to its cells. The partitions' runs add
1.5 mW for each of the 16 ``fakeram_256x128`` SRAMs, all active, to what
the SRAM model states. The rest of the power comes from the bench's
workload at TT.

The top's figure assumes bumps on a 25 x 50 um grid of 21 columns and 8
rows, with the first bump (VDD) centred at x 13.1, y 12.9. VDD and VSS
alternate along each row and each row starts with the other supply, so
each supply repeats every 50 um along a row (84 bumps each). Each bump is
a 16 um pad on the block's M9 straps, which the analysis feeds at 660 VDD and 684
VSS points. The chip's bumps must be at least this dense over the block
for the figure to hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - Top, bumps to partition pins
     - 2.4%
     - 2.08%, 14.5 mV at ``u_cluster3`` (459.75, 92.35)
     - 2.88%, 20.2 mV at ``u_cluster3`` (459.94, 92.35), fails
     - release1
   * - ``sic_hub``, pins to cells
     - 0.6%
     - 0.48%, 3.36 mV
     - 0.39%, 2.75 mV
     - release1
   * - ``sic_cluster``, pins to cells
     - 0.6%
     - 0.37%, 2.62 mV
     - 0.37%, 2.61 mV
     - release1
   * - Top and cluster added, worst figures
     - 3.0%
     - 2.45%
     - 3.25%, fails
     - release1
   * - Block power on the workload at TT
     -
     - 189.8 mW: the four clusters at 34.28 mW each, ``sic_hub`` at
       35.98 mW and the top logic at 16.7 mW
     -
     - release1

Percentages are of 0.70 V. The top's VSS drop comes from the join to each
cluster's M5 supply pins, where the block's M6 VSS strap lies 1.21 um off the pins
while the VDD strap meets them. The top's power and IR runs take each
partition's power from that partition's own sign-off run. Run release1
counts the hub's 35.98 mW, which run route11 left out, and the top's VSS
drop is still 2.88%.

Scan
----

``scan_en`` high selects shift. The block has 24 chains. Each partition
brings four to the top pins and the top has four of its own. No chain
mixes clocks, so there are no lockup latches, and the synchronizers'
asynchronous-reset flops are not scanned. Each scan flop of the kit
inverts, so a chain of odd length inverts its data from ``scan_in`` to
``scan_out``. The lengths and the flop order are those of run release1's
chain files, which the hand-off carries as ``sic_top_scan_chains.txt``,
``sic_hub_scan_chains.txt`` and ``sic_cluster_scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chains of
     - Clock
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 0, 1
     - top
     - ``clk``
     - 1,908
     - not inverted
   * - 2
     - top
     - ``clk``
     - 1,909
     - inverted
   * - 3
     - top
     - ``pclk``
     - 111
     - inverted
   * - 4, 5, 6
     - ``u_hub``
     - ``clk``
     - 1,284
     - not inverted
   * - 7
     - ``u_hub``
     - ``clk``
     - 1,285
     - inverted
   * - 8 to 11, 12 to 15, 16 to 19, 20 to 23
     - ``u_cluster0``, ``u_cluster1``, ``u_cluster2``, ``u_cluster3``
     - ``clk``
     - 1,117
     - inverted

The chip times scan shift as follows:

- Both clocks run at 10 ns with ``scan_en`` high. The tester changes
  ``scan_en`` with both clocks stopped, since no path from it is timed.
- Each ``scan_in`` bit must arrive within 4.5 ns after the edge of its
  chain's clock at the block's mean arrival, and must not change before that edge.
  Each ``scan_out`` bit leaves 4.5 ns of the 10 ns period to the chip.
  Bit 3 counts from ``pclk`` and every other bit from ``clk``, with the
  insertion delays of the Clocks table, which are the same in shift.
- The longest chain takes 1,909 shift cycles to load. The shift
  simulation of the routed netlists passed through all 24 chains with
  1,973 cycles in run release1, without back-annotated delays.

Views of run route17
--------------------

The views in ``views/`` come from run route17 (flow of commit 564c885,
``runs/route17.rst``); the LEF abstract and the pin maps are the same
files as route15's. Route17's top sign-off (``SIGNOFF PASS``, 30 checks)
and ``scripts/interface_figures.tcl``, run on its database and its
extraction one corner at a time, give these figures in place of
release1's. The arrivals are taken without derates over the top's own
registers, and the slacks with the SDC's 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure (run route17, mode ``func``)
     - ``clk``
     - ``pclk``
   * - Insertion delay (mean arrival at the registers), SS / TT / FF
     - 507.1 / 389.5 / 322.7 ps
     - 86.3 / 62.0 / 48.6 ps
   * - Earliest and latest register, SS
     - 459.7 and 542.3 ps
     - 84.5 and 87.7 ps
   * - Spread over all registers, SS / TT / FF
     - 82.6 / 76.2 / 82.7 ps
     - 3.2 / 3.2 / 3.4 ps
   * - Worst port register from the mean, SS / TT / FF (limit)
     - 37.3 / 33.6 / 34.4 ps (50.85 ps)
     - 1.5 / 1.4 / 1.5 ps (500 ps)
   * - Worst clock pin slew at TT, both trees (limit 60 ps)
     - 31.7 ps
     - 12.1 ps

The earliest ``clk`` register at SS is an ingress address register and the
latest an egress record counter. Worst slack by interface, setup at SS and
hold at FF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at FF
   * - Ingress
     - +219.2 ps (to ``in_ready``); from the data pins +255.0 ps
     - +25.2 ps
   * - Priors
     - +185.4 ps (``prior_data`` to the priors slice)
     - +10.2 ps
   * - LLRs
     - +25.7 ps (``llr_ready`` to the LLR slice)
     - +18.3 ps
   * - APB
     - +5,015.3 ps
     - +11.2 ps
   * - Scan in ``func`` mode
     - +59.9 ps (``scan_in[16]`` to ``u_cluster2``)
     - +27.0 ps
   * - ``rst_n``, ``presetn`` (recovery)
     - +58.7 ps and +918.1 ps
     -

Setup and hold inside the top pass at every corner (setup +11.0 ps at SS,
hold +10.1 ps at FF, both the worst of the block). Flat timing of both
levels on the handed-over SDC passes with +5.0 ps setup at SS, and hold
+13.6 ps at SS and +3.6 ps at FF. No pin is over the 320 ps slew limit,
the top's static drop is VDD 2.19% and VSS 1.98%, and its power at TT is
190.66 mW with the five partitions (each counted with the power of its
own sign-off run).

Estimates, open items and the run behind the figures
----------------------------------------------------

The figures come from run release1, one ``make signoff`` from a clean
checkout of commit 6066dec that rebuilt every level from the RTL. Its
sign-off ended ``SIGNOFF PASS`` for the cluster, ``SIGNOFF OPEN`` for the
hub (electrical) and ``SIGNOFF FAIL`` for the top. The top failed only on
two pending rows for setup and port skew, under which nothing failed any
more. Setup at SS passes with +45.2 ps, hold with +3.7 ps (at SS), and
the worst port register lies 22.6 ps from the mean (limit 50.85 ps). The
top's other misses are the open items below. The floorplan check of the
routed top passes (24 items).

These figures are estimates:

- The SRAM model has a typical view only. Its arcs carry 10% derates
  (0.90 early, 1.10 late) at every corner, and every path through an SRAM
  is an estimate, in the partitions and in their timing views alike.
- The top's sign-off times the partitions through their views. Flat
  timing of both levels, on the handed-over SDC and the sign-off
  parasitics, agrees within the margins above (+5.5 ps setup, +7.6 ps
  hold).
- Power and IR rest on 1.5 mW for each SRAM and on activity from a
  simulation without cell delays, which leaves out glitch power.
- The top's DRC deck ran 403 of its 2,014 windows in run release1 (no
  marker beyond a stock block's in those).

Open in run release1 (the keys are those of ``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``sic_top:routing``, ``top_route``
     - 4 router markers on M3, each a signal wire against a supply via
       stack (3 spacing, 1 short), 3 of them in the egress band below the
       hub.
   * - ``sic_top:lvs``
     - 1 short, VDD to an egress net, at the router's short marker.
   * - ``sic_top:ir``
     - VSS 2.879% against the top's 2.4%. VDD (2.076%) passes. The hub's
       power is now counted (Power).
   * - ``sic_top:electrical``
     - 24 pins over the 320 ps slew limit at SS, worst 374.4 ps, and one
       pin at TT and FF.
   * - ``sic_top:levels``
     - The check reads the partitions' own runs, and the hub's is open.
   * - ``sic_hub:electrical``
     - 10 pins over the slew limit at FF and 5 at TT, worst 353.1 ps, all
       loads of one repeater.

A signal of the chip has no path into the keep-out (row
``keepout_access`` of ``signoff/pending``). M1 to M7 around it belong to the block, and the M8
and M9 mesh leaves no free track. A corridor needs a change to the
block's grid and a new IR run, and is to be agreed with the chip team.

The release1 hand-off was written from the release1 databases. The
committed ``views/`` hold run route17's views (see Views of run route17),
and the items of the table above are closed in route15 and route17.
