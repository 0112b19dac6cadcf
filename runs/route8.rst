Run route8: sign-off's port budgets in the ECO, an east copy of the port enable, port buffers at their pins
============================================================================================================

Both partitions were placed and routed again from their floorplans, the
hub at four threads and the cluster at eight, and the top was built on
their new views three times: route8a (stopped after placement), route8b
(eight threads, to sign-off) and route8c (six threads, with the fixes that
route8b called for). Route7's hub had missed setup at sign-off by 4.7 ps
where the flow's ECO had read +5.3 ps.

ECO view and sign-off
---------------------

Sign-off counts the port budgets from the register at the mean clock
arrival (``at_mean_arrival`` in the SDC), which needs the parasitics to
find the right register. The ECO read the SDC before the routed SPEF, so
it took another register. On route7's routed hub, the same netlist and
parasitics read::

   SDC before the SPEF:  setup -30.4 ps, hold +10.2 ps
   SDC after the SPEF:   setup -39.0 ps, hold +10.2 ps

The ECO and the final report now read the SDC after the parasitics. Their
setup and hold now equal sign-off's on both partitions.

.. list-table::
   :header-rows: 1

   * - Partition
     - Flow's ECO view
     - Sign-off
     - Result
   * - ``sic_cluster``
     - +9.0 ps setup, +7.3 ps hold, 10 SLVT swaps
     - +9.0 ps setup, +7.3 ps hold
     - ``SIGNOFF PASS``
   * - ``sic_hub``
     - +7.2 ps setup, +10.6 ps hold, 197 SLVT swaps
     - +7.2 ps setup, +10.6 ps hold
     - ``SIGNOFF FAIL`` on slews, size open

The hub's slack check still fails, but only because its pending row is no
longer needed. Its electrical check fails on 31 pins over the 320 ps slew
limit at SS (35 at FF, worst 347.6 ps). All of them are loads of one net:
``place2817``, a BUFx5 that is already SLVT, drives 65 pins over 6 by
51 um. The ECO swaps thresholds only, so it cannot split a net. In route7,
built at eight threads, the ECO had left no slew. The route stage repairs
slews with a 10% margin on global-route parasitics, and the routed net
ends 8.6% over the limit.

Top
---

In route7b, ``llr_valid`` and ``prior_ready`` missed by 191 ps and 99 ps,
driven from ``ports_enabled`` in the channel west of the hub, 265 um from
the east edge. The LLR data outputs missed by up to 156 ps because the
output buffers that ``buffer_ports`` inserts had stayed where the initial
placement put them, in the channel west of ``u_cluster3``, 125 to 160 um
from their pins. The RTL now drives the east stream ports from a
registered copy of the port enable, ``east_ports_open``. The bench,
coverage and mutants pass on it (``signoff run --only
lock,design,bench,coverage,mutants``). The placement starts the register
in the east strip with the other east logic, and every port buffer again
at its pin.

A trial placement (on route7's partition views) showed that the register,
once moved, still drove the repeaters that the timing-driven placement had
built for its earlier place. The net ran from the strip to a repeater west
of the hub and back through two crossing buffers, and ``llr_valid``
missed by 716 ps (run route8a, stopped after placement). The placement now
removes the repeaters of the timing-driven placement after these moves
(1,568 in the trial), and ``repair_design`` buffers the nets again after
the crossings. With that, the trial placement met setup with ideal clocks
(+0.45 ps).

A global-route trial on the first trial placement left 3,090 congested
gcells, about as many as route7b (3,319), in the same places: the channel
west of the hub, over the hub, and over ``u_cluster1``. The same trial with
30 congestion iterations in place of 5 had not finished after 32 minutes,
where 5 take about 5, and was stopped.

Route8b
-------

Route8b was built with the RTL copy cleared from ``rst_n``, the port
buffers at their pins and the repeaters removed. ``llr_valid`` and the LLR
data outputs now pass. The stage figures, in the flow's own view:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route7b
     - Route8b
   * - Placed
     - -236.4 ps
     - -213.8 ps, at ``scan_out[0]`` only
   * - After the tree
     - -236.1 ps, hold +8.1 ps
     - -231.2 ps at ``scan_out[0]``, hold +11.3 ps
   * - Global route
     - 3,319 congested gcells
     - 2,137 congested gcells
   * - Detailed route, rounds 1 to 8
     - 12,533 to 729
     - 11,102, 1,762, 1,513, 808, 757, 730, 670, 666
   * - Final, setup at SS and hold at FF
     - -232.5 ps, -26.9 ps
     - -115.8 ps, -27.1 ps

Scan chain 0 ended on a register of ``u_llr_slice`` in the east strip, and
its ``scan_out[0]`` pin is on the north edge, 686 um away. The resizer had
no wire length limit and left the net whole, so it reached the port with a
slew of 3.1 ns and missed its 100 ps functional budget by 211 ps. The
route8b report also showed ``east_ports_open``'s set pin at 760 ps, at the
end of 330 um from a crossing buffer above the hub, which ``repair_design``
did not repair with or without a wire length limit.

The router's 666 violations lie in the channel west of the hub (313),
inside the keep-out (209), over the hub (115) and in the gap below the
keep-out (29); 451 are shorts.

Sign-off of route8b (every check but drc, lvs, coverage and mutants) ends
in ``SIGNOFF FAIL`` on crossings and clocks::

   fail reset/rst_n: rst_n to east_ports_open: stage 1 of 2 (east_ports_open) must feed one flip-flop of its own clock and nothing else, and feeds llr_valid, prior_ready, record_sent and 134 more
   fail pending/*: nothing fails under the pending row sic_top:clocks: remove the row
   fail setup/func/SS: -0.11581 ns (at least 0), u_egress/_20159_/QN to u_llr_slice/out_data[54]$_DFFE_PP_/D; 78 of 14281 endpoints miss, by 3.528 ns in all
   fail hold/func/FF: -0.027075 ns (at least 0), u_egress/beat[1]$_SDFFE_PN0P_/QN to u_egress/read_pointer[1]$_SDFFE_PN0P_/SI; 775 of 14279 endpoints miss, by 4.303 ns in all
   fail slew/func/SS: 232 pins over; worst g_exchange_stations[0].u_up_station/_235_/A 0.5518 ns (at most 0.32), u_egress/_14277_/A1 0.5397 ns (at most 0.32)
   fail drop/VSS: 2.8851 % (at most 2.4), 20.2 mV at u_cluster2 (459.942, 283.51)

The crossings check takes a register cleared from ``rst_n`` for a
synchronizer stage, so the copy is now cleared by the synchronizer's
output, which asserts with ``rst_n`` (bench, coverage and mutants pass on
it). The port register ``record_sent`` is now within the skew limit, so the
clocks row was removed. Output setup passes at every port. The worst setup
path is the egress's read select: ``u_egress/wire15132``, a BUFx24, drives
182 pins and 152 fF, the AO21 behind it takes 258 ps, and the path then
crosses ``u_cluster3`` to the LLR slice. A trial on route8b's tree database
with ``set_max_fanout 32`` and ``repair_design -slew_margin 20`` left
-1,084.8 ps and was dropped.

The partitions' sign-off runs were repeated after the RTL change, since
the ``levels`` check of the top holds a partition's report older than a
changed source file to be stale. They gave the same figures:
``SIGNOFF PASS`` for the cluster, and for the hub ``SIGNOFF OPEN`` on size
and electrical, its slack row removed.

Flat timing
-----------

``scripts/flat_timing.tcl`` on route8b with the route8 partitions::

   corner SS, setup
   whole chip                   -288.4 ps
   u_cluster2 in                 -61.0 ps
   u_cluster3 in                 -69.5 ps
   u_hub out                    -288.4 ps
   corner FF, hold
   whole chip                    -27.1 ps

The worst setup path runs from ``u_hub/eg_valid`` through the egress's
record enable, which the placement's repair built as a chain of ten
``load_slew`` buffers (620 ps), into ``u_egress/records[3][4]``. The
top's own run, which times the hub by its Liberty view, read no worse than
-115.8 ps on the same database. The cause of the difference was not
found. Every boundary passes hold at FF; the worst hold path lies inside
the egress (``beat[1]`` to the scan-in of ``read_pointer[1]``).

Route8c and what was not run
----------------------------

Route8c builds the top with the RTL that clears the enable copy from the
synchronizer's output, the 200 um wire limit and the halfway buffers. Its
first placement stopped on an unconstrained endpoint
(``u_cluster1/wr_valid``): the slew report also lists driver pins over the
limit, and a buffer had been put in front of ``u_ingress/_0634_/Y``,
which cut the net. Only input pins of standard cells now get a buffer. The
placement then met setup to -9.2 ps with ideal clocks (two endpoints), and
no slew over the limit remained. After the tree it met setup
(+7.5 ps) and hold (+6.9 ps) in the flow's view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route8b
     - Route8c
   * - Global route
     - 2,137 congested gcells, -283.4 ps
     - 3,128 congested gcells, -179.1 ps
   * - Detailed route, rounds 1 to 8
     - 11,102 to 666
     - 12,751, 2,173, 1,568, 735, 670, 638, 627, 617
   * - Final, setup at SS and hold at FF
     - -115.8 ps, -27.1 ps
     - -232.2 ps, -50.8 ps
   * - Slews over 320 ps at SS
     - 232
     - 109

The router's 617 violations lie over the hub (333), in the channel west of
the hub (159), inside the keep-out (107) and in the gap below it (15).
Sign-off of route8c (every check but drc, lvs, coverage and mutants) ends
in ``SIGNOFF FAIL`` on clocks, and on crossings only for the pending row
that route8b had needed::

   fail port_skew/func/SS/clk: 0.081633 ns (at most 0.05085), u_in_slice/out_data[42]$_DFFE_PP_/CLK at 0.3544, mean 0.436; 258 of 526 port registers over
   fail setup/func/SS: -0.23224 ns (at least 0), u_egress/_20159_/QN to u_llr_slice/out_data[62]$_DFFE_PP_/D; 110 of 14281 endpoints miss, by 6.89 ns in all
   fail hold/func/FF: -0.050796 ns (at least 0), g_cluster_stations[0].u_cmd_station/out_valid$_SDFF_PN0_/QN to g_exchange_stations[1].u_dn_station/out_data[45]$_DFF_P_/SI; 1471 of 14279 endpoints miss, by 10.93 ns in all
   fail slew/func/SS: 109 pins over; worst g_exchange_stations[0].u_up_station/_219_/A 0.5622 ns (at most 0.32)
   fail drop/VSS: 2.885 % (at most 2.4), 20.2 mV at u_cluster2 (459.942, 283.51)

The crossings check passes with the enable copy cleared by the
synchronizer's output. The port registers of the ingress are now clocked
about 80 ps before the mean, which route8b had not shown; the cause was not
looked into. Flat timing on route8c reads -232.2 ps at SS (the same egress
path, with the hub's outputs at -220.0 ps and the inputs of ``u_cluster2``
and ``u_cluster3`` at -172.8 and -134.9 ps as boundaries) and -50.8 ps at
FF, with ``u_cluster3``'s inputs at -9.6 ps.

Not run: the top's DRC and LVS on route8b and route8c, coverage and mutants in the
top's sign-off run (the function checks ran on their own, above), and scan
shift on the top's route8 netlists. Scan shift passed on both partitions'
route8 netlists (``make scan-sim-sic_cluster``, ``scan-sim-sic_hub``: 4
chains each, 0 failed).

.. image:: route8b_sic_top.png

.. image:: route8c_sic_top.png

.. image:: route8_sic_hub.png
