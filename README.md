# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_cluster placed](runs/place1_sic_cluster.png)

*`sic_cluster` after placement (run place1, three SRAMs on the north edge,
pins in one window on the east edge).*

## Status

The design is **not signed off**. The RTL, the reference model and the
bench are complete, and both partitions have been placed once. Clock tree,
routing, GDS and the hand-off views are not built yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | bench `workload` (signoff `bench`, commit b7529f1) |
| Exchange round trip | at most 9 cycles | 8 (RTL before the hub re-pipelining) | bench `workload`, commit b7529f1 |
| Core clock | 1,017 ps at SS | cluster WNS -73 ps, hub -1,177 ps, placed, no clock tree | place1 |
| Cell counts | cluster 23,000, hub 18,000, top 12,000 (estimates) | 49,117, 65,589, 21,887 synthesized | place1, top synthesis |
| Utilization | cluster 54%, hub 46% | 56%, 51% (macros included) | place1 |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.3% branches | signoff `coverage`, commit b7529f1 |
| Mutants | 26 of 30, 14 of 20 in control | passed with 2 survivors | signoff `mutants`, commit 95ed3ad |
| Setup and hold with parasitics, IR drop, DRC, LVS | see the specification | not run | |

The figures name the run that made them. Run records are in `runs/`.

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
| `scripts/` | floorplan check and scan shift simulation |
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

This runs `make ci`: the sign-off command on the top with the checks lock,
design, bench, coverage and mutants, the cluster flow through placement
with its early sign-off run and the floorplan check, and early runs on the
hub and top netlists.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make place-cluster`, `make place-hub`
and `make place-top` build each level up to placement.
