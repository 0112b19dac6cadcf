# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top routed](runs/route12_sic_top.png)

*`sic_top` of run route12: the partitions with their SRAMs, the keep-out
and its halo, the pins by interface and the exchange stations.*

## Status

The design is **not signed off**. Release 1.0 is run release1: one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
6066dec, with an empty `build/` (record: `runs/release1.rst`). Since then
run route12 rebuilt the hub and the top from commit bcdc04d on the fixes
below (record: `runs/route12.rst`; the cluster's databases were reused,
since nothing of its flow changed). Route12 is not a release. The figures
below name their run.

| Level | Verdict in run release1 | Verdict in run route12 |
| --- | --- | --- |
| `sic_cluster` | `SIGNOFF PASS` (28 checks passed) | `SIGNOFF PASS` (29 checks passed) |
| `sic_hub` | `SIGNOFF OPEN`: open on electrical (15 slews, one merged register) | `SIGNOFF OPEN`: 28 passed, open on electrical (output pin slews) |
| `sic_top` | `SIGNOFF OPEN` in run release1b: open on routing, ir, lvs, electrical, levels | `SIGNOFF FAIL`: 23 passed; failed on slack (hold -13.0 ps), rebuilt (`views/` held release1's views) and record (cell area 3.4% over the recorded figure), and on routing, ir and lvs only because their pending rows had nothing left under them; open on electrical, levels |

Closed:

- `sic_cluster` is signed off (release1 and route12).
- Top routing, LVS and IR (route12): no router violation (4 in release1),
  LVS clean (1 short in release1), static drop VDD 2.19% and VSS 1.98%
  against 2.4% (VSS 2.88% in release1). The rail stacks under the M7
  straps are two cuts wide, and the cluster grid's M6 pair straddles the
  point where the clusters' current is fed.
- The hub's 40-pin damping-factor net: synthesis had merged the eight
  units' equal registers into one flop; each unit now keeps its own
  (route12).
- Setup at every level: cluster +5.5 ps (release1), hub +5.0 ps, top
  +35.5 ps (route12). Hold of the partitions: cluster +7.6 ps, hub +12.6 ps.
- Clock port skew at the top: 26.0 ps against 50.85 ps (route12).
- DRC of every level: nothing beyond a stock block's (the top in the 403 of its 2,014 windows that the deck ran, route12).
- The keep-out and its halo hold no cell and no M1 to M7 shape; the
  top's LEF abstract leaves M1 to M7 free over them (route12's routed
  floorplan check: 24 passed, utilization not checked).
- Size, die-area goals, coverage, mutants, bench, equivalence, crossings
  and gate-level simulation pass at every level (route12).
- Scan shift through every chain: cluster 4 chains (1,181 cycles), hub 4
  chains (1,357 cycles), top 24 chains (1,973 cycles); the four-state run
  passes (route12).
- The hand-off views of the top (`views/`, from route12): LEF abstract with
  M1 to M7 free over the keep-out, Liberty at SS, TT and FF with a 320 ps
  limit on every input, resolved SDC per level and mode, pin maps.

Open (each with its figure in `signoff/pending`):

- Top hold: -13.0 ps at SS on scan-in pins of the egress records in
  route12, after the ECO stage had routed the whole top again, so flat
  hold fails too (-12.1 ps at FF; flat setup +5.0 ps passes). The ECO
  stage now repairs hold once more on the rerouted top and routes only the
  changed nets (commit 1a43044); on route12's database the final stage then
  read +10.0 ps. Not yet through sign-off.
- Hub slews: 126 output pins over their 300 ps budget at SS (route12), since
  the outputs are driven through up to 44 fF of the hub's own wire, and 4
  pins of one SRAM write-enable net. Every partition output now gets a
  buffer at its pin (commit 557e45d), not yet through sign-off. So the
  top's `levels` check is open too.
- Top slews: 14 pins over 320 ps at SS (worst 428.5 ps at a cluster
  input pin, which the partition views now limit), 2 at TT and FF
  (route12).
- The committed views are route12's. The changes above alter them, so the
  top's `rebuilt` check fails until they are committed from the next run.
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
| Setup, SS, 5% OCV, extracted | 1,017 ps period | cluster +5.5 ps (release1); hub +5.0 ps, top +35.5 ps (route12) | release1, route12 |
| Hold, extracted, every corner | 0 ps or more | cluster +7.6 ps (release1); hub +12.6 ps, top -13.0 ps (route12; +10.0 ps in the flow's final report after the ECO's new hold pass, not yet through sign-off) | release1, route12 |
| Flat setup and hold, both levels | as above | setup +5.0 ps at SS; hold -12.1 ps at FF, which is the top's own hold miss (every partition boundary passes, the least by 12.2 ps) | route12, `make flat-timing` |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494 (release1), 65,270 and 26,178 synthesized (route12) | release1, route12 |
| Size limit (1.5 x locked cells, the synthesized counts at RTL freeze rounded up) | cluster 63,000, hub 99,000, top 33,000 | pass at every level | release1 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 (goals 197,759, 18,695 and 30,605 um2 pass) | release1 |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.37% (release1), hub 0.33%; top VDD 2.19%, VSS 1.98% (route12) | release1, route12 |
| Routing | no violation | 0 at every level (cluster release1, hub and top route12) | release1, route12 |
| DRC, LVS | no class beyond a stock block's | DRC passes at every level (the top in the 403 of 2,014 windows that the deck ran); LVS passes at every level | release1, route12 |
| Slew | 320 ps | cluster pass; hub 126 output pins over its own 300 ps budget (up to 481.1 ps) and 4 other pins at SS; top 14 pins at SS | release1, route12 |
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
