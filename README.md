# xlat_slice

`xlat_slice` is the stateless IPv4/IPv6 translation slice (SIIT and stateless NAT64) of a gateway ASIC, one slice for
each 200GbE port. It takes IP packets on a 256-bit AXI4-Stream, translates each one to the other address family, or
passes it unchanged with a drop reason, and sends it on a second 256-bit AXI4-Stream in arrival order. A 32-bit APB
port on its own 100 MHz clock loads the translation prefixes and the IPv4 pool trie and reads the counters. The block
is built for ASAP7 at 1.1 GHz (909 ps) with 14 SRAM macros, to be signed off at a long-life grade (SS, 0.63 V, 100 C,
5% OCV and a 6% aging derate).

![Placed slice, run 8: trie root along the north edge, levels 1 to 5 under it, header window and payload FIFO pairs along the south edge; colours mark the units](runs/08_place.png)

## Status

The design is **not signed off**. RTL freeze is declared at commit `ab6dc47`: from here on an RTL change needs a
reason from a report, a review or a failing test. The frozen RTL passes its self-checking bench (16 runs), mutants and
coverage, and on run 8's databases sign-off's gate-level simulation, equivalence and RTL-to-netlist checks. Its four-state
reset simulation fails: three egress sideband outputs stay unknown after reset. Run 8 took it through placement, clock
tree, scan stitching, repair and global routing. Detailed routing stops at the pin access of the trie root, which
cannot be reached on its side (finding L1 of the design review), so no GDS and no extracted timing exist yet. Placed
timing at SS misses the period by 276 ps, the block is 2.6 times its planned size, and the clock tree exceeds its
insertion and slew limits on placement estimates. Every open item is listed in `signoff/pending`.

## Targets and measured results

The table gives each target of the specification with its measured figure and the run that made it. Runs are
recorded in `runs/`. Run 8 is the frozen RTL (`ab6dc47`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 909 ps at SS with aging | WNS -276.4 ps, TNS -191 ns (placement, func) | run 8 | open |
| Clock after the tree | 909 ps | WNS -223.9 ps (flow mode, placement parasitics) | run 8 | open |
| Placed timing before routing | within 5% of the period (-45 ps) | -276.4 ps | run 8 | open |
| Hold after the tree | no violation at FF | +9.3 ps (10 ps margin) | run 8 | met before routing |
| Throughput, minimum-size packets | at most 3.0 cycles per packet | 3.00 | bench workload, ab6dc47 | met |
| Header latency | at most 20 cycles | at most 18 | bench, ab6dc47 | met |
| ICMP error stream | half rate (stated) | 7.04 cycles per packet | bench icmp, ab6dc47 | as stated |
| Size | about 50,000 placed cells | 97,376 synthesized, 129,195 placed | run 8 | open |
| Sign-off size ceiling | at most 100,050 synthesized cells | 97,362 | `signoff run`, run 8 | met |
| Starting utilization | 52% | 52.00% | run 8 floorplan | met |
| Outline | aspect 1.5 to 1.8, long side east-west | 264.3 x 164.7 um core, 1.60, with the root on its side; 260.9 x 166.9 um, 1.56, with the root upright (design review L1) | run 8 floorplan | met; the upright outline is proposed for the limits |
| SLVT share | at most 32% of cells | 7.4% | run 8 placement | met (before routing) |
| Clock insertion delay | at most 350 ps (target 280) | 340.1 ps worst, 265.3 ps mean with M5 clock wires; 394.5 ps and 310.7 ps with the platform's clock wire (placement estimates, registers and SRAMs) | run 8 tree | open until extracted |
| Clock slew | 45 ps | 236 of 20,085 register clock pins over 45 ps, worst 202 ps (M5 clock wire estimate) | run 8 tree | open |
| Clock trunk on M5 to M7 | at least 98% of trunk length | not measured: no detailed route | -- | open |
| Global route | no overflow | 1,200 overflowed edges (M6 591, M4 378) | run 8 | open |
| Detailed route, GDS | routed, DRC and LVS clean | stopped at pin access of the trie root (DRT-0073) | run 8 | open |
| Static IR drop | at most 3% per rail at SS | not measured: no routed layout | -- | open |
| Scan shift through every chain | pattern returned on all 8 chains | 8 of 8 chains, 0 mismatches (clock-tree netlist) | run 8 tree | met before routing |
| Four-state reset simulation | no control output unknown after reset | m_axis_tlast, tkeep and tuser unknown | run 8 synthesis | open |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff run`, ab6dc47 | met |
| Coverage | 90% of lines and branches | passes (in CI) | `signoff run`, ab6dc47 | met |
| Port budgets, derates, slew limits, uncertainty | limits file | sdc, constrained and exceptions pass in the early run | `signoff run --early` | met in the early run |
| Derates in the timing reports | shown at SS and FF | 1.113 / 0.95 cells, 1.05 / 0.95 nets, 1.166 / 0.90 macros at both corners | run 8 tree, `scripts/report_derate.tcl` | met |

## Building and testing

Tools the project needs: the `signoff` sign-off command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and Python 3. `build/` holds every result and is rebuilt by `make` from the committed files.

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/xlat_slice.toml --only lock,design,bench,mutants,coverage`, synthesis, the floorplan
stages and a legalized global placement (failing on an unconstrained endpoint, an SDC name that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on that database, and `scripts/check_floorplan.py`,
which holds the placed design and the flow settings to the floorplan and scan targets. It took about 22 minutes on
this machine.

Stage targets, each restarting from the saved database of the stage before and redone when the content of its inputs
changes: `grade`, `synth`, `floorplan`, `global-place`, `place`, `ports` (port buffers), `tree` (clock gate clones,
clock trees, SRAM clock hookup), `stitch` (scan chains by clock leaf), `cts` (repair after the tree),
`global-route`, `route`, `finish` (fill, final views, extraction), `gds`. `make signoff` builds everything and runs
`signoff run` and every check below. It takes hours and runs outside CI.

The project's own checks:

| Check | Command | Seen to fail on |
|---|---|---|
| Floorplan and scan targets | `make check-floorplan` (in CI) | `tests/cases/floorplan_bad.tcl` |
| Scan shift through every chain (Icarus) | `scripts/scan_shift.py NETLIST` | `tests/cases/scan_shift_bad.txt` |
| Four-state reset simulation (Icarus) | `scripts/reset_xprop.py NETLIST` | `tests/cases/reset_xprop_bad.txt` |
| Insertion delay, clock slew, trunk layers | `scripts/check_clock_tree.py ODB` | `tests/cases/clock_tree_bad.tcl`, `trunk_bad.tcl` |
| SLVT share, starting utilization, pin edges | `scripts/check_layout.py DIR ODB` | `tests/cases/slvt_bad.tcl`, `utilization_bad.tcl`, `pins_bad.tcl` |
| Derates shown at SS and FF | `scripts/report_derate.tcl` | `tests/cases/derate_bad.sdc` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | Self-checking top-level testbench, the scan and reset benches, and models of the four SRAM macros |
| `model/` | Python reference model and the generator of the test cases |
| `tests/cases/` | Generated test cases, and the bad inputs of the project's checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Grade set-up, ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the open items |
| `doc/` | Specification, interface and function, design review, integration notes |
| `runs/` | Table of runs, run records, layout pictures and the sign-off figures |
