# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top routed](runs/route14_sic_top.png)

*`sic_top` of run route14: the partitions with their SRAMs, the keep-out
and its halo, the pins by interface and the exchange stations.*

## Status

The design is **not signed off**. Release 1.0 is run release1: one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
6066dec, with an empty `build/` (record: `runs/release1.rst`). The latest
run is route14, `make signoff` from commit 8844b88 in a clone of its own
(record: `runs/route14.rst`; it is not a release). The figures below name
their run.

| Level | Release1 | Route12 (commit bcdc04d) | Route14 (commit 8844b88) |
| --- | --- | --- | --- |
| `sic_cluster` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed) |
| `sic_hub` | `SIGNOFF OPEN` (slews) | `SIGNOFF OPEN` (output pin slews) | `SIGNOFF PASS` (28 passed; its figures recorded with `--record`) |
| `sic_top` | `SIGNOFF OPEN` (release1b) | `SIGNOFF FAIL` (hold -13.0 ps, views, record) | no verdict by landing: the sign-off's DRC still ran; open on electrical, slack (recovery -28.0 ps), rebuilt; failed on clocks (port skew) and routing (1 short in the keep-out); 24 other checks passed, LVS and IR among them |

Closed:

- Both partitions are signed off in route14. The hub's slews are closed:
  every output port is driven by a buffer at its pin, and the ECO stage
  repairs pins over the slew limit with buffers on the routed database
  and routes only the changed nets (78 pins over the limit before the
  repair, none after). Hub: setup +5.3 ps, hold +9.9 ps, IR 0.32%,
  36.26 mW. Cluster: setup +6.8 ps, hold +7.4 ps, IR 0.32%, 34.29 mW.
- Top hold: the ECO stage's second pass repairs hold on the rerouted top
  and routes only the changed nets; hold passes at every corner in
  route14's sign-off (-13.0 ps in route12's), and flat hold passes.
- Top routing, LVS and IR in route12: no router violation, LVS clean,
  static drop VDD 2.19% and VSS 1.98% against 2.4% (route14: see Open).
- The keep-out and its halo held no cell and no M1 to M7 shape in route12
  (routed floorplan check: 24 passed, utilization not checked); the top's
  LEF abstract leaves M1 to M7 free over them.
- Size, die-area goals, coverage, mutants, bench, equivalence, crossings
  and gate-level simulation pass at every level (route12; partitions
  route14).
- Scan shift through every chain: cluster 4 chains (1,181 cycles), hub 4
  chains (1,357 cycles), top 24 chains (1,973 cycles); the four-state run
  passes (route12).
- The hand-off views of the top (`views/`, from route12): LEF abstract with
  M1 to M7 free over the keep-out, Liberty at SS, TT and FF with a 320 ps
  limit on every input, resolved SDC per level and mode, pin maps.

Open (each with its figure in `signoff/pending`):

- Top recovery: -28.0 ps at SS in route14's sign-off (3 of 16 endpoints),
  from the external reset `rst_n` to the core reset flop, which the
  placement put east of the hub once each tie-cell load had a tie cell of
  its own (in route12 it sat beside the reset synchronizer); two partition
  reset stages miss by 15 ps. Setup and hold pass at every corner in
  route14 (hold -13.0 ps in route12), and flat hold at FF passes; flat
  setup at SS reads the same -28.0 ps (every partition boundary passes).
- Top port skew: 76.3 ps at SS against 50.85 ps in route14 (26.0 ps in
  route12): 43 port registers of the ingress slice come early, and the ECO
  stage's two padding buffers did not bring them within the limit.
- Top routing: in route14 one clock net from a tree repeater just north of
  the keep-out to a padding buffer just south of it runs on M3 through
  the keep-out (two shorts with the blockage). The crossing step moves
  clock repeaters across the hub, not across the keep-out.
- Top slews: 16 pins over 320 ps at SS in route14's sign-off, 15 of them
  on the egress select nets (worst 355.6 ps), which the ECO pass's repair
  reads but does not buffer (14 in route12).
- The committed views are route12's; the top's `rebuilt` check fails until
  they are committed from a run of the same flow.
- The top's mutant run has one survivor (a partition reset stage left
  without its asynchronous clear). It gives one partition one more cycle
  inside a core reset; no port behaviour was found that shows it, and the
  bench may not watch a partition's pin (see the testbench notes).
- No signal can leave the keep-out: the M8/M9 mesh leaves no legal track
  over it (see the integration notes). This needs a grid change agreed
  with the chip.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, release1 |
| Exchange round trip | at most 9 cycles | 9 (the bench's exchange round-trip measurement) | signoff `bench`, release1 |
| Setup, SS, 5% OCV, extracted | 1,017 ps period | cluster +6.8 ps, hub +5.3 ps, top setup passes and recovery -28.0 ps (route14 sign-off; top +35.5 ps in route12) | route12, route14 |
| Hold, extracted, every corner | 0 ps or more | cluster +7.4 ps, hub +9.9 ps, top passes at every corner (route14 sign-off; top -13.0 ps in route12) | route12, route14 |
| Flat setup and hold, both levels | as above | setup -28.0 ps at SS, the top's own recovery miss (every partition boundary passes, the least by 44.2 ps); hold 0.0 ps at FF, passes (boundaries at least 11.9 ps) | route14, the `make flat-timing` script on route14's sign-off runs |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494 (release1), 65,270 and 26,178 synthesized (route12) | release1, route12 |
| Size limit (1.5 x locked cells, the synthesized counts at RTL freeze rounded up) | cluster 63,000, hub 99,000, top 33,000 | pass at every level | release1 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 (goals 197,759, 18,695 and 30,605 um2 pass) | release1 |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.32%, hub 0.32% (route14); top VDD 2.19%, VSS 1.98% (route12) | route12, route14 |
| Routing | no violation | 0 in both partitions (route14) and at the top in route12; 2 shorts of one clock net in the keep-out at the top in route14 | route12, route14 |
| DRC, LVS | no class beyond a stock block's | DRC passes at every level (the top in the 403 of 2,014 windows that the deck ran); LVS passes at every level | release1, route12 |
| Slew | 320 ps | cluster and hub pass, the hub's outputs within their own 300 ps; top 16 pins at SS (route14 sign-off; 14 in route12) | route14 |
| RTL coverage | 90% lines and branches | top 99.6% and 99.5% | signoff `coverage`, release1 |
| Mutants | the command's bar | pass (top 96.7%, one survivor listed above) | signoff `mutants`, release1 |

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
keep-out that must fail). A run in a fresh clone of commit 518761d, with
an empty `HOME`, passed in 6 minutes 45 seconds on 15 cores, beside a hub
flow at 4 threads (13 minutes 12 seconds at commit 1d9ecda beside the
top's sign-off run).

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
`make flat-timing` times both levels together at SS and FF from the
sign-off runs' netlists and parasitics, on the top's handed-over SDC.
`make views-top` writes the top's LEF, Liberty, resolved SDC and pin maps
(held to `views/` by the top's sign-off), and `make handoff` adds every
level's GDS, netlist, SPEF per corner and scan chains, with a manifest, in
`build/handoff/`. `make bumps-top`
writes the top's IR feed points, VDD and VSS bumps alternating on one
grid at a 50 um pitch for each supply on its M9 straps, to
`signoff/sic_top.bumps.toml`, which is committed. Every build goes
to `build/`.
