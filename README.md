# citadel-sic

citadel-sic is a 16-layer soft interference canceller for the massive-MIMO
uplink, built in ASAP7 at 983.04 MHz. It runs block-Jacobi MMSE parallel
interference cancellation with 1 to 4 damped inner iterations, on four
`sic_cluster` partitions (one 4-layer block each, three 256x128 SRAMs
each), one `sic_hub` partition that turns LLRs into soft estimates (four
SRAMs), and top logic for ingress, sequencing, egress and APB registers.

![sic_top placed](runs/place2_sic_top.png)

*`sic_top` after placement on interim abstracts (run place2): the four
clusters, the hub right of centre, and the keep-out square left of it.*

## Status

The design is **not signed off**, and RTL freeze has not been declared.
The specification, the reference model, the RTL and the bench are
complete. Both partitions have been placed on their designed floorplans.
The top has been placed only by a scratch copy of its placement stage on
interim abstracts without scan, because the stage itself stops on 20
unconstrained `scan_out` endpoints until the partitions' views carry their
scan chains. Clock trees, routing, GDS and the hand-off views are not built
yet, and no whole `signoff run` has been made at any level. What is open is listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput at 3 iterations | 48 cycles a subcarrier-symbol | 48 | bench `workload`, signoff `bench`, commit 53ee6ce |
| Exchange round trip | at most 9 cycles | 9 | bench `workload`, commit 53ee6ce |
| Core clock, placed, SS, 5% OCV, no clock tree | 1,017 ps | cluster +10.6 ps slack (place2); hub -145.3 ps (place3); top -134.5 ps (estimate, place2) | place2, place3 |
| Cell counts (estimates) | cluster 23,000, hub 18,000, top 12,000 | 41,497, 67,703, 21,887 synthesized | place2, place3 |
| Size limit (1.5 x locked cells) | cluster 69,000, hub 54,000, top 36,000 | hub over (67,703) | place3 |
| Utilization | cluster 54%, hub 46% | 54%, 51% (macros included) | place2 |
| SLVT share | at most 32% at every level | 0% (SLVT not yet used) | place2 |
| Die | 1.4:1 | 553.4 x 395.3 um | place2 |
| RTL coverage | 90% lines and branches | 99.6% lines, 99.3% branches | signoff `coverage`, commit b7529f1 |
| Mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors | signoff `mutants`, commit bdaf6c2 |
| Setup and hold with parasitics, IR drop, DRC, LVS | see the specification | not run | |

The figures name the run that made them. Run records are in `runs/`
(`runs/runs.rst` is the table).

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

This runs `make ci`: the model's self-checks, the four-state Icarus run,
the sign-off command on the top with the checks lock, design, bench,
coverage and mutants, the cluster flow through global placement with its
early sign-off run and the floorplan and scan check, and early runs and
floorplan checks on the hub and the top. A run in a fresh clone of commit
7429885 passed in about 20 minutes on 15 cores.

Other targets: `make cases` regenerates the vectors, `make bench` runs the
bench through the sign-off command, `make xcheck` the four-state run
(`make xcheck-fault` shows it failing on a broken copy), `make
place-cluster`, `make place-hub` and `make place-top` build each level up
to placement, `make scan-sim-cluster` and `make scan-sim-hub` simulate
shift through every chain, and `make abstract-cluster` and `make
abstract-hub` write the partitions' LEF and Liberty views. Every build goes
to `build/`.
