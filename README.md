# xlat_slice

`xlat_slice` is the stateless IPv4/IPv6 translation slice (SIIT and stateless NAT64) of a gateway ASIC, one slice for
each 200GbE port. It takes IP packets on a 256-bit AXI4-Stream, translates each one to the other address family, or
passes it unchanged with a drop reason, and sends it on a second 256-bit AXI4-Stream in arrival order. A 32-bit APB
port on its own 100 MHz clock loads the translation prefixes and the IPv4 pool trie and reads the counters. The block
is built for ASAP7 at 1.1 GHz (909 ps) with 14 SRAM macros, to be signed off at a long-life grade (SS, 0.63 V, 100 C,
5% OCV and a 6% aging derate).

![Routed slice, run 12: parser blue, descriptors green, ingress purple, builder orange, matcher olive, APB registers brown, egress pink, trie teal, SRAM macros dark grey (trie root at the west edge, levels 1 to 5 along the north edge, header window and payload FIFO pairs along the south edge), buffers and fill light grey](runs/12_route.png)

## Status

The design is **not signed off**. RTL freeze is declared at commit `ab6dc47`: from here on an RTL change needs a
reason from a report, a review or a failing test. One change has been made since, in commit `37b2370`: the egress
output register clears `m_axis_tkeep`, `m_axis_tlast` and `m_axis_tuser` on the core reset, because the four-state
reset simulation failed on them.

Three more changes have been made since, each with its reason in a run record: the builder's window select and the
parser's context selects are registered in copies (`b415932`, worst paths of run 9), and `PREFIX_ENTRIES` is 8,
the lowest accepted value, with the cases regenerated from the model (`6bd3e6d`, size of run 9). Synthesis merged
those copies back into one register each (run 12's netlist holds a single `low_window` flop), because `read_slang`
drops a `keep` attribute on a procedural block, and a `keep` on the signal declaration did not hold them either. Each
copy is now an instance of `rtl/keep_reg.sv`, a register module whose hierarchy synthesis keeps until technology
mapping; the Makefile then flattens the mapped netlist. This is the fifth change since freeze (reason: run 12's
worst path, the merged `low_window` select behind nine buffers). Run 13's netlist holds 8 `low_window`, 9
`coarse_select`, 8 `fine_issue` and 8 `fine_select` copies, and the parser's match request and walker buffer copy.

Run 12 (`runs/12_signoff.rst`) took the current RTL and flow through every stage to GDS and a full `signoff run`
(SIGNOFF FAIL, figures in `runs/signoff.csv`). Hold, IR drop, routing, LVS, power, mutants, coverage and every
function and logic check pass. Still open: setup misses by 81.6 ps at SS on 18 endpoints of the builder's crossbar,
30 clock pins and 2,486 data pins break the slew limits, and one V1.S.2 DRC marker remains. Runs 9 to 11 are recorded
in `runs/` as well. Every open item is listed in `signoff/pending`.

## Targets and measured results

The table gives each target of the specification with its measured figure and the run that made it. Runs are
recorded in `runs/`. Sign-off figures are from the full `signoff run` on run 12's routed layout (run 12b).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 909 ps at SS with aging | WNS -81.6 ps, TNS -0.39 ns, 18 of 39,624 endpoints (func, SS, extracted); TT and FF meet | run 12, `signoff run`, `4c5fc2d` | open |
| Placed timing before routing | within 5% of the period (-45 ps) | -78.2 ps (func) | runs 10 to 12 placement, `21f2431` | open |
| Hold | no violation at any corner | +29.5 ps at SS, +9.9 ps at TT, +0.3 ps at FF | run 12, `signoff run`, `4c5fc2d` | met |
| Throughput, minimum-size packets | at most 3.0 cycles per packet | 3.00 | bench workload, 37b2370 | met |
| Header latency | at most 20 cycles | at most 18 | bench, 37b2370 | met |
| ICMP error stream | half rate (stated) | 7.04 cycles per packet | bench icmp, 37b2370 | as stated |
| Size | about 50,000 placed cells | 91,031 synthesized, 117,839 placed (header bytes held in flip-flops) | runs 10 and 11, `cef1bf1` | open |
| Sign-off size ceiling | at most 100,050 synthesized cells | 91,017 | run 12, `signoff run` | met |
| Starting utilization | 52% | 50.37% on the fixed outline | runs 10 and 11 floorplan, `cef1bf1` | met |
| Outline | aspect 1.5 to 1.8, long side east-west | die 253.58 x 169.02 um (aspect 1.50), core 247.54 x 166.86 um | run 9 floorplan | met; proposed for the limits |
| SLVT share | at most 32% of cells | 11.04% | run 12 final layout, `scripts/check_layout.py` | met |
| Clock insertion delay | at most 350 ps (target 280) | 343.1 ps worst (extracted, SS, registers and SRAMs) | run 12, `scripts/check_clock_tree.py` | met; target missed |
| Clock slew | 45 ps | 155 of 22,008 clock pins over 45 ps at SS, worst 196.5 ps (own check); 30 pins over at TT, worst 190.3 ps (`signoff run`) | run 12 | open |
| Data slew | 70 ps | 2,486 pins over at SS, worst 307.2 ps; 1,384 at TT, 1,124 at FF | run 12, `signoff run` | open |
| Clock trunk on M5 to M7 | at least 98% of trunk length | 90.15% of 9,817.6 um | run 12, `scripts/check_clock_tree.py` | open |
| Global route | no overflow | 0 overflowed edges | runs 10 to 12, `a3bc030` | met |
| Detailed route | no violation | 0 violations after 8 rounds, 0 antenna violations | run 12 | met |
| DRC and LVS | clean | DRC: 1 marker (V1.S.2) in 94 of the 468 windows, beyond the 47,473 in rules that stock blocks break; LVS passes | run 12, `signoff run` | DRC open, LVS met |
| Static IR drop | at most 3% per rail at SS | 2.34% VDD, 2.91% VSS, at the third header window | run 12, `signoff run` | met |
| Power | specified macro power, no double count | 70.9 mW at the sign-off corner, check passes | run 12, `signoff run` | met |
| Scan shift through every chain | pattern returned on all 8 chains | 8 of 8 chains, 0 mismatches (final netlist) | run 12 | met |
| Four-state reset simulation | no control output unknown after reset | none unknown (final netlist) | run 12 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (2 more proved equivalent), 18 of 20 | run 12, `signoff run` | met; 4 survivors that no test of the ports can catch (below) |
| Coverage | 90% of lines and branches | passes (in CI) | run 12, `signoff run` | met |
| Port budgets, derates, slew limits, uncertainty | limits file | sdc, constrained and exceptions pass | run 12, `signoff run` | met |
| Derates in the timing reports | shown at SS and FF | 1.113 / 0.95 cells, 1.05 / 0.95 nets, 1.166 / 0.90 macros at both corners | run 12, `scripts/report_derate.tcl` | met |

### Mutant survivors

Four mutants of the default draw survive, and none of them can be caught by a test of the ports. Sign-off's own
proof runs under a CPU limit of 20 s on the whole slice and ends undecided on each of them, so none is replaced.

| Mutant | Change | Reason |
|---|---|---|
| 10 | `pool_trie.sv` line 141, level 2 read enable stuck at 1 | Equivalent at the ports. The extra reads come in cycles with no lookup or access at level 2, and their data only reaches trie results that the parser never takes, because it takes each result a fixed latency after a lookup that it issued. A cycle-by-cycle comparison of every output port over the twelve bench runs, made with a trace copy of the bench that is not kept in the repository, showed no difference. |
| 17 | `sram_1r1w_128x64.sv` line 23, read enable of the second payload FIFO macro stuck at 1 | Changes `m_axis_tdata` only in bytes whose `tkeep` bit is low and while `m_axis_tvalid` is low, which "xlat_slice Interface and Function", section 2.1, leaves undefined. The same comparison found no other difference. |
| 100 | `apb_regs.sv` line 263, carry into the top byte of COUNT_DROP7 stuck at 0 | Needs 2^24 packets with code 7, about 84 million cycles at five beats each. The counters have no preload, and the bench simulates 70,000 to 110,000 cycles a second against its 40 s budget. The errors run takes every counter from code 2 to 14 past 255, which tests the carry into the second byte. |
| 104 | `header_walker.sv` line 265, walker 1's start ignored by `inner_extension_bytes` | Equivalent. It differs only when a walk starts in the cycle in which the same walker ends an inner walk, and an inner walk ends at most five cycles after its start. The next walk on that walker is for the second packet after, whose first beat comes at least four cycles after the walked packet's last beat and which launches three cycles after its first beat. The walked packet launches at most a cycle after its last beat, so the next walk starts at least six cycles after it. |

### Known weaknesses

These were found by reasoning or by probes outside the bench, and no test or assertion covers them yet.

| Weakness | Where | Effect |
|---|---|---|
| A new walk takes priority over the end of an inner walk | `header_walker.sv` | The earlier packet's inner results would be lost if both fell in one cycle. Launch spacing keeps them at least six cycles apart today (mutant 104). |
| Counter carries at 2^16 and 2^24 | `apb_regs.sv` | Never reached by a bench run. COUNT_DROP1 never passes 1 and COUNT_DROP15 never counts. |
| ICMP context load | `pkt_parser.sv` | Relies on the capture data staying valid for one cycle after the load, with no assertion. |
| Walker-found ICMPv6 errors | `header_walker.sv`, `pkt_parser.sv` | Not exercised by the bench: no run makes a late context take, and coverage lists `pkt_parser.sv` lines 1530, 1561 and 1611 as not reached. Their latency is 28 cycles. |
| Early ICMPv6 error with every context busy | `pkt_parser.sv` | Leaves untranslated. |
| ICMPv6 errors whose outer extension chain exceeds 40 bytes | specification | Behaviour not specified. |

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
`global-route` (with hold repair), `route`, `eco` (setup by Vt swap on extracted parasitics), `finish` (fill, final views, extraction), `gds`. `repair` (hold, slew and load on the routed database, with a reroute of the changed nets) stands outside the chain, since its detailed route ran out of memory on run 12. `make signoff` builds everything and runs
`signoff run` and every check below. It runs outside CI. On run 12, at 8 threads, placement took 13 minutes, repair after the tree 5, global routing 6, detailed routing 74 with a peak of 39.1 GB, and the sign-off run 41. On run 9 placement took 25 minutes, repair after the tree
16, detailed routing 101 minutes on 14 threads with a peak of 41.8 GB, and the sign-off run 55 minutes.

The project's own checks:

| Check | Command | Seen to fail on |
|---|---|---|
| Floorplan and scan targets | `make check-floorplan` (in CI) | `tests/cases/floorplan_bad.tcl` |
| Scan shift through every chain (Icarus) | `scripts/scan_shift.py NETLIST` | `tests/cases/scan_shift_bad.txt` |
| Four-state reset simulation (Icarus) | `scripts/reset_xprop.py NETLIST` | `tests/cases/reset_xprop_bad.txt` |
| Insertion delay, clock slew, trunk layers | `scripts/check_clock_tree.py ODB` | `tests/cases/clock_tree_bad.tcl`, `trunk_bad.tcl` |
| SLVT share, starting utilization, pin edges | `scripts/check_layout.py DIR ODB` | `tests/cases/slvt_bad.tcl`, `utilization_bad.tcl`, `pins_bad.tcl` |
| Derates shown at SS and FF | `scripts/report_derate.tcl` | `tests/cases/derate_bad.sdc` |

## Hand-off views

`make handoff` builds the hand-off views from the final database into `build/handoff/`, and `make signoff` runs it
as one of the project's checks. `scripts/check_views.py` then compares the views with each other (ports and
directions in LEF, Liberty and netlist, pins on their specified edges and layers). The views of run 12 are built from
its final database, which is not signed off.

| View | Files |
|---|---|
| GDS, filled | `xlat_slice.gds` |
| LEF abstract | `xlat_slice.lef` |
| Liberty at SS and FF, aged derates in the arcs | `xlat_slice_SS.lib`, `xlat_slice_FF.lib` |
| Netlist, without and with supplies | `xlat_slice.v`, `xlat_slice_pg.v` |
| SPEF per corner | `xlat_slice_SS.spef`, `xlat_slice_FF.spef` |
| SDC of both modes, resolved | `xlat_slice_func.sdc`, `xlat_slice_shift.sdc` |
| Timing reports with the derates | `timing_SS.rpt`, `timing_FF.rpt` |
| Trunk layers | `trunk_layers.txt` |
| Agreement check | `check_views.txt` |

The grade set-up script is `flow/grade_setup.py`, and the integration notes are in `doc/integration.rst`.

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
