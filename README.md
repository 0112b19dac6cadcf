# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top routed](runs/route16_sic_top.png)

*`sic_top` of run route16: the partitions with their SRAMs, the keep-out
and its halo, the pins by interface and the exchange stations.*

## Status

The design is **not released** and, at commit d571d2b, **not signed off**
at the top. Release 1.0 is still run release1 (`make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 6066dec, record
`runs/release1.rst`).

Run route16 (record `runs/route16.rst`) builds every level from an empty
`build/` on the mended configuration handshake (commit 327990f) and the
flow of commit d571d2b, by the Makefile's targets one after another. At
this commit both partitions are signed off and the top is laid out:

| Level | Route15 (flow of commit 206c499) | Route16 (flow of commit d571d2b) |
| --- | --- | --- |
| `sic_cluster` | `SIGNOFF PASS` (28 passed) | `SIGNOFF PASS` (28 passed, recorded): setup +9.0 ps, hold +3.6 ps (FF) |
| `sic_hub` | `SIGNOFF PASS` (28 passed) | `SIGNOFF PASS` (28 passed, recorded): setup +5.0 ps, hold +6.6 ps (FF) |
| `sic_top` | `SIGNOFF PASS` (30 passed, run by hand) | laid out; setup -6.3 ps at SS (one of 14,418 endpoints, listed in `signoff/pending`), read by the final stage and by the sign-off's `slack` check; the sign-off run had not ended at this commit |

The table below gives route16's figures where they exist; the rest are
route15's, on the RTL before 327990f, and hold for that layout only.

Open:

- The top of route16 misses setup by 6.3 ps (final stage, SS) on the
  synchronous reset of the handshake's acknowledge toggle from `core_rst_n`
  (`runs/route16.rst`); it needs an ECO on the routed database. Flat
  timing on route16 misses setup by 6.3 ps on the same reset tree
  (`u_rt_monitor/count[7]`) and passes hold at SS (+13.6 ps) and FF
  (+3.6 ps). Both stand in `signoff/pending`. The top's sign-off of
  route16 had read the same setup miss and passed electrical, crossings,
  bench and 14 other checks, but had not ended at this commit.
- A release: one `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout with an empty `build/`. The top's `rebuilt` check in that run
  compares against the committed views, so they must come from a run of
  the same flow, which now repeats (`runs/route16.rst`, Repeatability).
- The top's mutant run has one survivor (a partition reset stage left
  without its asynchronous clear). It gives one partition one more cycle
  inside a core reset; no port behaviour was found that shows it, and the
  bench may not watch a partition's pin (see the testbench notes).
- No signal can leave the keep-out: the M8/M9 mesh leaves no legal track
  over it (see the integration notes). This needs a grid change agreed
  with the chip (`signoff/pending`).
- The integration notes give release1's figures, with a section on what
  differs in route15's views (clock insertion delay, interface slacks).
  `views/` now hold route16's views, whose figures the notes do not give.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, release1 |
| Exchange round trip | at most 9 cycles | 9 (the bench's exchange round-trip measurement) | signoff `bench`, release1 |
| Setup, SS, 5% OCV, extracted | 1,017 ps period | cluster +9.0 ps, hub +5.0 ps (sign-off); top -6.3 ps (final stage's report, one endpoint, listed as pending) | route16 |
| Hold, extracted, every corner | 0 ps or more | cluster +3.6 ps, hub +6.6 ps (sign-off, FF); top +10.1 ps (final stage's report, SS) | route16 |
| Flat setup and hold, both levels | as above | setup -6.3 ps at SS (`core_rst_n` to `u_rt_monitor/count[7]`, listed as pending); hold +13.6 ps at SS and +3.6 ps at FF | route16, `scripts/flat_timing.tcl` by hand on the sign-off runs' extraction |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494 (release1), 65,270 and 26,178 synthesized (route12) | release1, route12 |
| Size limit (1.5 x locked cells, the synthesized counts at RTL freeze rounded up) | cluster 63,000, hub 99,000, top 33,000 | pass at every level | release1 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 (goals 197,759, 18,695 and 30,605 um2 pass) | release1 |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.32%, hub 0.32%, top VDD 2.19%, VSS 1.98% | route15 sign-off |
| Routing | no violation | 0 at every level; no cell and no M1 to M7 net shape in the keep-out and its halo | route15 sign-off, routed floorplan check |
| DRC, LVS | no class beyond a stock block's | DRC passes at every level (the top in the 403 of 2,014 windows that the deck ran); LVS passes at every level | route15 sign-off |
| Slew | 320 ps | no pin over at any level or corner (top worst 314.4 ps at SS) | route15 sign-off |
| RTL coverage | 90% lines and branches | top 99.6% and 99.5%, cluster 99.6% and 99.0%, hub 100% | signoff `coverage`, route15 |
| Mutants | the command's bar | pass (top 96.7%, one survivor listed above; cluster 90.0%, hub 100%) | signoff `mutants`, route15 |

Every figure names its run. Run records are in `runs/` (`runs/runs.rst`
is the table, `runs/release1.rst` the release and `runs/history.rst` the
earlier status). The SRAM timing views are typical only, so every path
through an SRAM is an estimate. The hand-off views and the integration
notes are in `views/` and `doc/integration.rst`.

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
| `scripts/` | floorplan check, scan shift simulation, flat timing, pin map, hand-off |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `runs/` | run table, run records and layout pictures |
| `views/` | the top's LEF and Liberty views and the pin maps, as handed over |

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
floorplan checks on the hub and the top, and the LEF check's own test (a
small abstract that must pass and one with an obstruction over the
keep-out that must fail). A run in a fresh clone of commit 6850684, with
an empty `HOME`, passed in 6 minutes 23 seconds on 15 cores with no other
run beside it.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make xcheck` the four-state run
(`make xcheck-fault` shows it failing on a broken copy). `make
place-cluster`, `cts-cluster`, `route-cluster`, `eco-cluster` (slew
repair and threshold swaps on the routed database) and `final-cluster` (GDS and picture) build the cluster
stage by stage, and the same targets exist for `-hub` and `-top` (the
top's ECO stage, `eco-top`, repairs slews, hold and port-register skew on
the routed top, routes it again, then repairs slews and hold once more and
routes only the changed nets). `make abstract-cluster` and `make abstract-hub` write
the partitions' LEF and Liberty views from the routed database, one
session a corner. `make scan-sim-sic_cluster`, `scan-sim-sic_hub` and
`scan-sim-top` simulate shift through every chain on the final netlists.
`make signoff` rebuilds every level to GDS and runs the sign-off command on
each, with scan shift, the four-state run and the floorplan check of the
routed top (`make check-top-routed`) beside the top's sign-off, then flat
timing and the hand-off views; it took 5 hours 28 minutes in run release1,
when the own checks still ran after the top's sign-off.
`make congestion-top` draws the top's global route by layer.
`make flat-timing` times both levels together (setup and hold at SS, hold
at FF) from the sign-off runs' netlists and parasitics, on the top's
handed-over SDC.
`make views-top` writes the top's LEF, Liberty, resolved SDC and pin maps
(held to `views/` by the top's sign-off), and `make handoff` adds every
level's GDS, netlist, SPEF per corner and scan chains, with a manifest, in
`build/handoff/`. `make bumps-top`
writes the top's IR feed points, VDD and VSS bumps alternating on one
grid at a 50 um pitch for each supply on its M9 straps, to
`signoff/sic_top.bumps.toml`, which is committed. Every build goes
to `build/`.
