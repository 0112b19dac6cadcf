# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_cluster routed](runs/route2_sic_cluster.png)

*`sic_cluster` routed (run route2): the two Gram SRAMs stacked on the west
edge, the matched-filter SRAM at the north end of the east edge, and the
lanes between them.*

## Status

The design is **not signed off**. RTL freeze is declared at commit 58d5d69
(the carry-save first soft-map stage), with the partitions' outlines fixed
in their floorplans and held by a die-area goal in each configuration.
Three top-level RTL changes followed, each for a report or a failing test:
the reset pipe to the partitions asserts asynchronously (43565c8) and is
cleared from `rst_n` itself (1fa6422, gate-level runs from a random
start), and the egress reads its records in place with the record count a
cycle late (dc41293, the top's placed timing). The partitions' RTL has not
changed since the freeze.

The second full pass (run route3) rebuilt both partitions from synthesis
to GDS, and run route4 took the top to a routed database. `sic_cluster`
passes every sign-off check except setup, which misses by 27.5 ps at ten
endpoints behind hold buffers. `sic_hub` misses setup by 36.3 ps (42
endpoints), has 95 slews over the limit and is over its size limit; its
clock and gate-level checks pass since the SRAMs got leaf buffers of their
own and the bench powers up with a reset edge (sign-off run of route4 on
the route3 database). An ECO stage on the routed databases was tried in
three forms and none gave a routed database, so the flow has none yet.

The top no longer places its east logic across the hub, but it still does
not route: the hub blocks every horizontal layer up to M6, and the 12 um
channel east of it has too few vertical tracks for the hub's east data.
Global routing left 14,158 overflows, and the detailed router's two rounds
leave 54,547 violations in the database (run route4, `runs/route4.rst`). The
next pass should route the hub only up to M5, as the cluster already is,
and line up the hub's east pins with the east clusters' windows.

The top's sign-off run had reported its bench, equivalence, gate-level, mutant and RTL checks as passing, and slack,
slews, clocks, SDC, IR drop and routing as failing, with DRC and LVS still
running at the end of the session. Scan shift passes through all 24 chains
of the top's final netlist, and flat timing has not been run. What is open
is listed in `signoff/pending`. The figures come from commit 8171d80 and
the run records of route3 and route4.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, route3 |
| Exchange round trip | at most 9 cycles | 9 | signoff `bench`, route3 |
| Setup, SS, 5% OCV, extracted | 1,017 ps | cluster -27.5 ps; hub -36.3 ps; top -720.1 ps on unfinished routing | route3, route4 |
| Hold, FF, extracted | 0 ps or more | cluster +7.6 ps; hub +8.7 ps; top -51.9 ps on unfinished routing | route3, route4 |
| Cell counts (estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494, 68,072 (65,187 at 58d5d69), 21,887 synthesized | route2, place4 |
| Size limit (1.5 x locked cells) | cluster 69,000, hub 54,000, top 36,000 | hub over (64,960 placed, buffers aside) | route2 |
| Utilization | cluster 54%, hub 46% | 56.2%, 50% with macros and taps after routing | route2 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| SLVT share | at most 32% at every level | 0% (SLVT not used) | route2 |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 | route2 |
| Static IR drop | 0.6% in each partition | cluster 0.37%, hub 0.33% | route2 |
| DRC, LVS | no class beyond a stock block's | cluster and hub pass; top 54,547 router violations | route2, route4 |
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
8171d80, with an empty `HOME`, passed in about 20 minutes on 15 cores,
beside other runs.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make xcheck` the four-state run
(`make xcheck-fault` shows it failing on a broken copy). `make
place-cluster`, `cts-cluster`, `route-cluster` and `final-cluster` (GDS and
picture) build the cluster stage by stage, and the same targets exist for
`-hub` and `-top`. `make abstract-cluster` and `make abstract-hub` write
the partitions' LEF and Liberty views from the routed database, one
session a corner. `make scan-sim-sic_cluster`, `scan-sim-sic_hub` and
`scan-sim-top` simulate shift through every chain on the final netlists.
`make signoff` rebuilds every level to GDS and runs the sign-off command on
each, then flat timing, scan shift and the four-state run; it takes hours.
`make flat-timing` times both levels together at SS and FF from the
sign-off runs' netlists and parasitics, and `make handoff` collects the
top's GDS, LEF, Liberty, netlist, SPEF, SDC and pin maps. Every build goes
to `build/`.
