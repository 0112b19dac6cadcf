# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top routed](runs/route17_sic_top.png)

*`sic_top` of run route17: the partitions with their SRAMs, the keep-out
and its halo, the pins by interface and the exchange stations.*

## Status

The design is **not released**. Run route17 (record `runs/route17.rst`),
on the flow of commit 564c885 with the views of commit c6ccd69, signs off
every level (`SIGNOFF PASS`), and flat timing of both levels passes.
Release 1.0 is still run release1 (`make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 6066dec, record `runs/release1.rst`).

Run route16 (`runs/route16.rst`) built every level from an empty `build/`
on the mended configuration handshake (commit 327990f). Its top missed
setup by 6.3 ps on the core reset tree. Run route17 is route16 with the
top's ECO stage of commit 564c885, which ends with threshold swaps on the
rerouted top. The content stamps kept every other stage as route16 built
it, so only the top's ECO stage and what follows ran again:

| Level | Route16 (flow of commit d571d2b) | Route17 (flow of commit 564c885) |
| --- | --- | --- |
| `sic_cluster` | `SIGNOFF PASS` (28 passed), on a GDS that its final stage streamed again later | same layout; `SIGNOFF PASS` (28 passed) on the GDS as it stands: setup +9.0 ps, hold +3.6 ps (FF) |
| `sic_hub` | `SIGNOFF PASS` (28 passed): setup +5.0 ps, hold +6.6 ps (FF) | same layout and sign-off run |
| `sic_top` | laid out; setup -6.3 ps at SS, sign-off not ended | 13 cells swapped to SLVT; `SIGNOFF PASS` (30 passed): setup +11.0 ps, hold +10.1 ps (FF) |

Open:

- A release: one `make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout with an empty `build/`. The top's `rebuilt` check in that run
  compares against the committed views, so they must come from a run of
  the same flow. Route17 shows the top's ECO stage writing the same
  rerouted database twice, and route16 the cluster's stages up to the
  tree; a whole clean build has not been run twice.
- The top's mutant run has one survivor (a partition reset stage left
  without its asynchronous clear). It gives one partition one more cycle
  inside a core reset; no port behaviour was found that shows it, and the
  bench may not watch a partition's pin (see the testbench notes).
- No signal can leave the keep-out: the M8/M9 mesh leaves no legal track
  over it (see the integration notes). This needs a grid change agreed
  with the chip (`signoff/pending`).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, route17 |
| Exchange round trip | at most 9 cycles | 9 (the bench's exchange round-trip measurement) | signoff `bench`, route17 |
| Setup, SS, 5% OCV, extracted | 1,017 ps period | cluster +9.0 ps, hub +5.0 ps, top +11.0 ps | route17 sign-off (hub: route16) |
| Hold, extracted, every corner | 0 ps or more | cluster +3.6 ps, hub +6.6 ps, top +10.1 ps (all at FF) | route17 sign-off (hub: route16) |
| Flat setup and hold, both levels | as above | setup +5.0 ps at SS; hold +13.6 ps at SS and +3.6 ps at FF | route17, `make flat-timing` |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494, 65,270 and 26,136 synthesized | route17 sign-off (hub: route16) |
| Size limit (1.5 x locked cells, the synthesized counts at RTL freeze rounded up) | cluster 63,000, hub 99,000, top 33,000 | pass at every level | route17 sign-off (hub: route16) |
| Channels | at most 12 um | 11.9 to 12.0 um | route17, routed floorplan check |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 (goals pass) | route17 sign-off (hub: route16) |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.30%, hub 0.33%, top VDD 2.19%, VSS 1.98% | route17 sign-off (hub: route16) |
| Routing | no violation | 0 at every level; no cell and no M1 to M7 net shape in the keep-out and its halo | route17 sign-off, routed floorplan check |
| DRC, LVS | no class beyond a stock block's | DRC passes at every level (the top in the 403 of 2,014 windows that the deck ran); LVS passes at every level | route17 sign-off (hub: route16) |
| Slew | 320 ps | no pin over at any level or corner (worst 318.4 ps, top, SS) | route17 sign-off (hub: route16) |
| RTL coverage | 90% lines and branches | top 99.7% and 99.8%, cluster 99.6% and 99.0%, hub 100% | signoff `coverage`, route17 (hub: route16) |
| Mutants | the command's bar | pass (top 96.7%, one survivor listed above; cluster 90.0%, hub 100%) | signoff `mutants`, route17 (hub: route16) |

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
| `scripts/` | floorplan check, scan shift simulation, flat timing, interface figures of the views, pin map, hand-off |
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
keep-out that must fail). A run in a fresh clone of commit 564c885, with
an empty `HOME`, passed in 9 minutes 48 seconds on 15 cores, at low
priority beside a 12-thread flow.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make xcheck` the four-state run
(`make xcheck-fault` shows it failing on a broken copy). `make
place-cluster`, `cts-cluster`, `route-cluster`, `eco-cluster` (slew
repair and threshold swaps on the routed database) and `final-cluster` (GDS and picture) build the cluster
stage by stage, and the same targets exist for `-hub` and `-top` (the
top's ECO stage, `eco-top`, repairs slews, hold and port-register skew on
the routed top, routes it again, then repairs slews and hold once more,
routes only the changed nets and swaps the cells of paths under a 10 ps
setup margin to SLVT). `make abstract-cluster` and `make abstract-hub` write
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
