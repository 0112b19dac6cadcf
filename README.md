# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_cluster routed](runs/route5_sic_cluster.png)

*`sic_cluster` routed (run route5): the two Gram SRAMs stacked on the west
edge, the matched-filter SRAM at the north end of the east edge, and the
lanes between them.*

## Status

The design is **not signed off**. RTL freeze is declared at commit 58d5d69
(the carry-save first soft-map stage), with the partitions' outlines fixed
in their floorplans and held by a die-area goal in each configuration.
Six top-level RTL changes followed, each for a report or a failing test:
the reset pipe to the partitions asserts asynchronously (43565c8) and is
cleared from `rst_n` itself (1fa6422, gate-level runs from a random
start), the egress reads its records in place with the record count a
cycle late (dc41293, the top's placed timing), and the east stream ports
open from a registered copy of the port enable beside the east edge
(b9d8c26, `llr_valid` missed by 191 ps at sign-off in run route7b), and
the two changes of run route9 described below. The partitions' RTL
has not changed since the freeze.

Run route8 rebuilt both partitions from their floorplans. Their ECO stage
reads the SDC after the routed parasitics, so that the port budgets count
from the register that sign-off takes, and the flow's slack equals
sign-off's. `sic_cluster` is **signed off** (`SIGNOFF PASS`, +9.0 ps setup
at SS, +7.3 ps hold at FF). `sic_hub` meets setup (+7.2 ps) and hold
(+10.6 ps) but fails the electrical check on 31 slews, all loads of one
65-pin net; its size (62,051 cells) passes the locked limit of 99,000. Both
sign-off runs were repeated after the top-level RTL changes of run route9,
with the same results.

Run route9 found that the partitions' timing views had been written
without wire delay: the parasitics extracted in the view writer's session
reached no analysis corner. The views now read the final SPEF into their
own corner. The hub's slow view moved from 154 to 250 ps of clock
insertion and from 312 to 483 ps of clock-to-output on `eg_valid`. Every
top before run route9 was balanced and repaired against the old views. Two
top-level RTL changes followed from the route8c and route9 reports: the
egress selects its beats and enables its records from registers (256e038,
232.2 ps short on the read select in run route8c), and the record count
takes the last-beat handshake through a second register beside the counter
(9fb9463, 43.4 ps short after the tree in run route9b). The top's tree
stage now balances its taps on global-route parasitics, because the
trunk's branch below the hub detours round it once routed.

Run route10 rebuilt the top from its power grid, whose rails-to-M7 via
stack now keeps the deck's V6 cut spacing, and took it through a new ECO
stage that extracts the routed top, pads the tap of early port registers,
repairs slews and hold and routes the top again. Its full sign-off run
(`SIGNOFF OPEN`, with `--record`) **meets setup and hold at every corner
in both modes** (+5.7 ps setup at SS, +6.5 ps hold at FF) and **meets port
skew**; bench, coverage, mutants, equivalence, crossings, gate-level
simulation, the grid and the SDC checks pass. It is open on routing (390
router violations, 419 markers in sign-off's count, over the hub, in the
channel west of it and inside the keep-out), 181 slews at SS, the worst on
nets that `u_hub` drives from `eg_data`, the VSS drop (2.88% against 2.4%;
the VSS bump array fits 70 bumps on the die against VDD's 88), LVS (10
shorts, one of them joining VDD and VSS; the nets of the five that its log
names are all among the routing markers), DRC (9 rules on 30 markers, all
at the router's violations; the grid's 49,342 V6 markers are gone) and the
hub's own run. The top's LVS now runs to the end (23 minutes on route9c,
32 on route10).

Flat timing of both levels on route10 reads -26.4 ps at SS at the inputs
of `u_cluster2`, where the top's own run passes on the cluster's view,
and -8.1 ps at FF at the outputs of `u_cluster2`. Scan shift passes
through every chain of the route10 netlists.

What is open is listed in `signoff/pending`. The figures come from run
route8 for the partitions, with the flow of commit 479f14a (views rewritten
in run route9), and from run route10 for the top, with the RTL and flow of
commit d48f078.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, route5 |
| Exchange round trip | at most 9 cycles | 9 | signoff `bench`, route5 |
| Setup, SS, 5% OCV, extracted | 1,017 ps | cluster +9.0 ps; hub +7.2 ps; top +5.7 ps (passes at every corner), with 390 router violations | route8, route10 |
| Hold, FF, extracted | 0 ps or more | cluster +7.3 ps; hub +10.6 ps; top +6.5 ps (passes at every corner), with 390 router violations | route8, route10 |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494, 68,072 (65,187 at 58d5d69), 21,467 synthesized (route9c) | route2, place4, route9c |
| Size limit (1.5 x locked cells; the locked counts are the synthesized ones at RTL freeze, rounded up) | cluster 63,000, hub 99,000, top 33,000 | cluster 39,762, hub 62,051, top 20,008 (buffers and ties aside): pass | route8, route10 |
| Utilization | cluster 54%, hub 46% | 57.2%, 48.7% with macros and taps after routing | route5 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| SLVT share | at most 32% at every level | cluster 10 cells, hub 197 (ECO swaps); top 670 of 31,057 (2.2%, fill and taps aside) in route7 | route8, route7 |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 | route2 |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.38%, hub 0.37%; top VDD 1.99% (route8b), VSS 2.88%, fed from the 50 um bump arrays | route8, route10 |
| DRC, LVS | no class beyond a stock block's | cluster and hub pass (route8); top DRC fails on 9 rules, 30 markers, all at the router's violations; top LVS finds 10 shorts, one of them joining VDD and VSS, and passes opens, ports and wells | route8, route10 |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.0% branches | signoff `coverage`, route2 |
| Mutants | the command's bar | passed, with survivors listed in `runs/route2.rst` | signoff `mutants`, route2 |

The figures name the run that made them. Run records are in `runs/`
(`runs/runs.rst` is the table). The SRAM timing views are typical only, so
every path through an SRAM is an estimate.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the test vectors |
| `tests/cases/` | test vectors written by the generator |
| `constraints/` | SDC for each level, both modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages for each level |
| `scripts/` | floorplan check, scan shift simulation, flat timing, pin map |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with numpy.

## Test

```
bash .ci/run
```

This runs `make ci`: the model's self-checks, the four-state Icarus run,
the sign-off command on the top with the checks lock, design, bench,
coverage and mutants, the cluster flow through global placement with its
early sign-off run and the floorplan and scan check, and early runs and
floorplan checks on the hub and the top. A run in a fresh clone of commit
a82267d, with an empty `HOME`, passed in about 10 minutes on 15 cores,
beside a sign-off run of the top.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make xcheck` the four-state run
(`make xcheck-fault` shows it failing on a broken copy). `make
place-cluster`, `cts-cluster`, `route-cluster`, `eco-cluster` (the
threshold ECO) and `final-cluster` (GDS and picture) build the cluster
stage by stage, and the same targets exist for `-hub` and `-top` (the
top's ECO stage, `eco-top`, repairs slews, hold and port-register skew on
the routed top and routes it again). `make abstract-cluster` and `make abstract-hub` write
the partitions' LEF and Liberty views from the routed database, one
session a corner. `make scan-sim-sic_cluster`, `scan-sim-sic_hub` and
`scan-sim-top` simulate shift through every chain on the final netlists.
`make signoff` rebuilds every level to GDS and runs the sign-off command on
each, then flat timing, scan shift and the four-state run; it takes hours.
`make flat-timing` times both levels together at SS and FF from the
sign-off runs' netlists and parasitics, and `make handoff` collects the
top's GDS, LEF, Liberty, netlist, SPEF, SDC and pin maps. `make bumps-top`
writes the top's IR feed points, a 50 um bump array on its M9 straps, to
`signoff/sic_top.bumps.toml`, which is committed. Every build goes
to `build/`.
