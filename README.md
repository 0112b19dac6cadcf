# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top routed](runs/route11_sic_top.png)

*`sic_top` of run route11: the partitions with their SRAMs, the keep-out
and its halo, the pins by interface and the exchange stations.*

## Status

The design is **not signed off**. The figures below come from run route11
with the RTL and flow of commit e9a4d95, unless a row names another run.
The top and the hub were rebuilt there, and the cluster is that of run
route8 with its timing views written again. The top's sign-off run ended
`SIGNOFF FAIL` on `slack` and `clocks`, whose pending rows were written
while it ran, on a `drc` pending row with nothing left under it (removed),
and on `record`. The hub's run, repeated with `--record`, ended
`SIGNOFF OPEN` (27 checks passed, open on `electrical`).

Closed:

- `sic_cluster` is signed off (`SIGNOFF PASS`, run route8).
- The top's global route has no overflow on any layer, and its router
  leaves 12 violations, against 2,218 congested gcells and 390 violations
  in run route10. The keep-out and its halo hold no cell and no M1 to M7
  shape, and the channel west of the hub has one marker.
- The hub's exchange pins lie in line with each cluster's window, and
  `u_cluster0` is mirrored so that its bus runs above the keep-out.
- The hub's size passes the corrected limit, its setup (+5.6 ps at SS) and
  hold (+15.8 ps at FF) pass at sign-off, and the 65-load net of run
  route8 is gone.
- The partitions' timing views carry the derates, the input slew and the
  earliest clock-to-output, so that they agree with flat timing.
- Scan shift passes through the top's 24 chains and the hub's 4, and the
  four-state run passes.
- The top's DRC finds no marker beyond a stock block's in the 403 windows
  that the deck ran.

Open (each with its figure in `signoff/pending`):

- Top setup at SS misses by 130.2 ps on the egress's record select, whose
  launch register is clocked 135 ps after the records, and one port
  register of the egress is 53.8 ps from the mean clock arrival (limit
  50.85 ps). Top hold misses by 2.7 ps at one scan-in pin. A trial with
  the select's registers on the records' clock (run route11b, not in the
  flow) took setup to -53.7 ps but broke the clock slew limit and hold.
- Top routing: 12 markers, all signal wires on M3 touching the supply
  stacks, 10 of them in the egress band below the hub.
- Top electrical: 30 slews at SS (181 in run route10), worst 372.7 ps at a
  driver of `u_wr_east_station`.
- Top IR drop: VSS 2.88% against 2.4%. Equal symmetric bump arrays did not
  change it; the cause is the M6 strap over each cluster's supply pins.
- Top LVS: 2 shorts at the routing markers, one to VDD and one to VSS.
- The hub's electrical check: 10 slews at FF on one repeater's 40 loads.
- Flat timing of both levels reads the same two misses as the top's own
  run (-130.2 ps setup, -2.7 ps hold), and -0.6 ps hold at the outputs of
  `u_cluster3`.
- No `make signoff` from a clean build has run, and the top's run was not
  recorded with `--record`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | signoff `bench`, route11 |
| Exchange round trip | at most 9 cycles | 9 | signoff `bench`, route11 |
| Setup, SS, 5% OCV, extracted | 1,017 ps | cluster +9.0 ps; hub +5.6 ps; top -130.2 ps (206 endpoints) | route8, route11 |
| Hold, FF, extracted | 0 ps or more | cluster +7.3 ps; hub +15.8 ps; top -2.7 ps (one endpoint) | route8, route11 |
| Cell counts (planned estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,494, 65,183, 21,482 synthesized | route2, route11 |
| Size limit (1.5 x locked cells, the synthesized counts at RTL freeze rounded up) | cluster 63,000, hub 99,000, top 33,000 | pass at every level | route8, route11 |
| Channels | at most 12 um | 11.9 to 12.0 um | top floorplan check |
| Die | 1.4:1, never grows | 526.2 x 375.8 um; cluster 104.3 x 179.3, hub 125.4 x 244.1 | route2 |
| Static IR drop | 0.6% in each partition, 2.4% at the top | cluster 0.38%, hub 0.48%; top VDD 2.08%, VSS 2.88% | route8, route11 |
| Routing | no violation | cluster 0, hub 0, top 12 | route8, route11 |
| DRC, LVS | no class beyond a stock block's | cluster and hub pass; top DRC clean in the 403 windows that the deck ran (of 2,014), LVS 2 shorts at the routing markers | route8, route11 |
| RTL coverage | 90% lines and branches | pass | signoff `coverage`, route11 |
| Mutants | the command's bar | pass | signoff `mutants`, route11 |

Every figure names its run. Run records are in `runs/` (`runs/runs.rst`
is the table, `runs/route11.rst` the latest record and
`runs/history.rst` the earlier status). The SRAM timing views are
typical only, so every path through an SRAM is an estimate.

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
6a621c7, with an empty `HOME`, passed in 6 minutes 50 seconds on 15 cores,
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
each, then flat timing, scan shift, the four-state run and the floorplan
check of the routed top (`make check-top-routed`); it takes hours.
`make congestion-top` draws the top's global route by layer.
`make flat-timing` times both levels together at SS and FF from the
sign-off runs' netlists and parasitics, and `make handoff` collects the
top's GDS, LEF, Liberty, netlist, SPEF, SDC and pin maps. `make bumps-top`
writes the top's IR feed points, VDD and VSS bumps alternating on one
grid at a 50 um pitch for each supply on its M9 straps, to
`signoff/sic_top.bumps.toml`, which is committed. Every build goes
to `build/`.
