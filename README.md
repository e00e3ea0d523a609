# xlat_slice

`xlat_slice` is the stateless IPv4/IPv6 translation slice (SIIT and stateless NAT64) of a gateway ASIC, one slice for
each 200GbE port. It takes IP packets on a 256-bit AXI4-Stream, translates each one to the other address family, or
passes it unchanged with a drop reason, and sends it on a second 256-bit AXI4-Stream in arrival order. A 32-bit APB
port on its own 100 MHz clock loads the translation prefixes and the IPv4 pool trie and reads the counters. The block
is built for ASAP7 at 1.1 GHz (909 ps) with 14 SRAM macros, to be signed off at a long-life grade (SS, 0.63 V, 100 C,
5% OCV and a 6% aging derate).

![Routed slice, run 20: parser blue, descriptors green, ingress purple, builder orange, matcher olive, APB registers brown, egress pink, trie teal, SRAM macros dark grey (trie root at the west edge, levels 1 to 5 along the north edge, header window and payload FIFO pairs along the south edge), buffers and fill light grey](runs/20_route.png)

## Status

The design is **not signed off**. Run 21 (`runs/21_fault_mends.rst`) takes the
twelfth to seventeenth changes below, which mend functional faults, through the flow of `127965f`, with the trunk
rule on every trunk net and the repairs after global routing run with the test inputs free. It reached detailed
routing, which had not finished when the run was stopped, so these changes have no sign-off yet. After global
routing setup missed by 103.5 ps at SS (run 20: 33.6 ps), on paths that the mends lengthened (walk position copies,
gate enables behind the beat index, `pace_low`), with no overflow and hold met. The sign-off figures in this README
are from run 20 (RTL `d9f74f5`, before the mends): SIGNOFF FAIL, with setup -0.14 ps on one endpoint, 179 data pins
over the slew limit at SS, three V1.S.2 markers, the project's clock slew and trunk layer checks, the 280 ps
insertion target and placement at -90.3 ps open. Every open item is listed in `signoff/pending`.

RTL freeze is declared at commit `ab6dc47`. From there an RTL change needs a reason from a report, a review or a
failing test. The changes since freeze are listed below with their reasons, and run 21's layout holds all of them.
Bench, mutants and coverage pass on the RTL at `b3d5563` (`make function`: bench 16 of 16, latency at most 19 in the
count of interface 2.4, 3.00 cycles per packet, coverage 98.1% of lines and 97.4% of branches, mutants 26 of 30 and
18 of 20).

| Change | Commits | What changed | Reason |
|---|---|---|---|
| 1 | `37b2370` | The egress output register clears `m_axis_tkeep`, `m_axis_tlast` and `m_axis_tuser` on the core reset | Four-state reset simulation |
| 2, 3 | `b415932` | The builder's window select and the parser's context selects are registered in copies | Worst paths of run 9 |
| 4 | `6bd3e6d` | `PREFIX_ENTRIES` is 8, the lowest accepted value, with the cases regenerated from the model | Size of run 9 |
| 5 | `11a9b59` | Each select copy is an instance of `rtl/keep_reg.sv`, which synthesis keeps until technology mapping; the Makefile then flattens the mapped netlist | Run 12's worst path: synthesis had merged the copies, since `read_slang` drops a `keep` attribute on a procedural block |
| 6 | `73d04fa` | Every select copy clears on the core reset, the `low_window` copies load from the ungated clock, and the parser's buffer selects are copied per header unit | Run 13's RTL comparison (copies started unequal) and worst parser path (-29.4 ps) |
| 7 | `32ec521` | The walk position is copied per upper-header slice, the late unit select is decoded per header unit, and the reuse compare is made per header start | Run 14's three worst parser paths (-92.5, -25.5 and -38.2 ps) |
| 8 | `fd84403`, `371c669` | The stage 7 walk buffer bit is copied per group of walker result selects, and the copies clear on the core reset | Run 15's worst placed path (-58.7 ps) and stage 7 paths after routing (-60.9 ps) |
| 9 | `b186f2f` | The crossbar's coarse stage is a one-hot AND-OR instead of a priority chain | Run 15's worst group (-164.8 ps, 24 endpoints) |
| 10 | `edbb332` | Each context reuse compare reads the capture buffer through a launch buffer select copy of its own | Run 15's second group (-105.7 ps, 6 endpoints) |
| 11 | `d9f74f5` | The reuse compare ends in a flop of its own, `reuse_now`, which the context takes a cycle after its load | Run 19's worst path (-49.9 ps into `contexts[1][153]`) |
| 12 | `e096b77` | The APB crossing refuses a request that stands across a core reset and answers it with the response word as it stands | Bench `core_reset`: a short `rst_n` pulse ran an access a second time with the staging registers cleared |
| 13 | `fe2a9e1`, `80c64dc` | The unit sums of a beat load in the edge that takes it, and the walker waits for beat 4 when the outer walk ends at byte 128 | Bench `gaps`: a source gap let stage 0 and the walker read bytes of an earlier packet |
| 14 | `3e985e3` | The builder reads the checksum delta at issue and carries it with the beat | Bench `backpressure`: a held packet took the delta of a later one |
| 15 | `908ac1a`, `57dcaff`, `88abd80` | Inner passes go oldest packet first with inner records taken from any free one, errors seen only in their `tlast` beat start the admission hold, and admission waits for a free error context | Bench `error_pairs` (deadlock) and `icmp` (valid errors dropped, latency behind cut errors) |
| 16 | `13ded57` | A later fragment is never an ICMP error in the walker, ingress and parser | Bench `fragments`: spacing, latency and code 13 |
| 17 | `d4b48b6`, `016990d`, `d100a20`, `4b380cb`, `434274f`, `d35e048`, `b3d5563` | Drop checks count only on received bytes and per address, code 9 covers a domain without a usable entry, streams that end in beat 4 are measured, and ICMP error flags need a received type byte | Bench `errors`: codes depending on bytes past `tlast`, 10 for 9, 14 for 13, and late admission behind cut packets |

## Targets and measured results

The table gives each target of the specification with its measured figure and the run that made it. Runs are
recorded in `runs/`. Sign-off figures are from the full `signoff run` on run 20's routed layout, whose RTL
(`d9f74f5`) is before the twelfth to seventeenth changes; run 21, with those changes, has not reached sign-off.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 909 ps at SS with aging | WNS -0.14 ps, TNS -0.00014 ns, 1 of 40,008 endpoints (`s_axis_tkeep[12]` into `u_admission.pace[0]`, func, SS, extracted); TT and FF meet (run 19: -49.9 ps, -0.20 ns, 12) | run 20, `signoff run`, `d9f74f5`, `47a901b` | open |
| Placed timing before routing | within 5% of the period (-45 ps) | -94.5 ps (func; run 20 -90.3 ps) | run 21 placement, `b3d5563` | open |
| Hold | no violation at any corner | +33.8 ps at SS, +18.1 ps at TT, +2.8 ps at FF | run 20, `signoff run`, `47a901b` | met |
| Throughput, minimum-size packets | at most 3.0 cycles per packet | 3.00 | bench workload, `b3d5563` | met |
| Header latency | at most 20 cycles | at most 19, counted as interface 2.4 defines | bench, `b3d5563` | met |
| ICMP error stream | half rate (stated) | 7.04 cycles per packet | bench icmp, `b3d5563` | as stated |
| Size | about 50,000 placed cells | 96,366 synthesized, 125,365 placed (header bytes held in flip-flops; run 20: 95,478 and 124,832) | run 21, `b3d5563` | open |
| Sign-off size ceiling | at most 100,050 synthesized cells | 95,478 by sign-off's count | run 20, `signoff run` | met |
| Starting utilization | 52% | 51.53% on the fixed outline (run 17: 51.56%) | run 20, `scripts/check_layout.py` | met |
| Outline | aspect 1.5 to 1.8, long side east-west | die 253.58 x 169.02 um (aspect 1.50), core 247.54 x 166.86 um | run 9 floorplan | met; proposed for the limits |
| SLVT share | at most 32% of cells | 10.72% | run 20 final layout, `scripts/check_layout.py` | met |
| Clock insertion delay | at most 350 ps (target 280) | 337.9 ps worst, no sink over 350 ps (late clocked `contexts[*][436]`); mean 264.3 ps over the clk sinks (extracted, SS, registers and SRAMs); the 280 ps target is missed; run 19: 365.0 ps, 6 over | run 20, `scripts/check_clock_tree.py` | limit met, target open |
| Clock slew | 45 ps | 105 of 22,832 clock pins over 45 ps at SS, worst 92.6 ps at the clock root buffers' inputs (own check; run 19 127, 138.7 ps); at TT every pin under 45 ps, worst 36.4 ps (`signoff run`; run 19 5 over) | run 20 | open |
| Data slew | 70 ps | 179 pins over at SS, worst 204.0 ps; 67 at TT, 54 at FF (run 19: 259, 121, 106) | run 20, `signoff run` | open |
| Clock trunk on M5 to M7 | at least 98% of trunk length | 87.42% of 11,320.7 um (run 19: 87.12%) | run 20, `scripts/check_clock_tree.py` | open |
| Global route | no overflow | 0 overflowed edges in every route, with M6 at full capacity (297 in run 16's first try) | run 20 | met |
| Detailed route | no violation | 0 violations after 12 rounds | run 20 | met |
| DRC and LVS | clean | DRC: three V1.S.2 markers in the 94 of the 468 windows that the deck ran on, beyond the markers in rules that stock blocks break (run 19: two); LVS passes | run 20, `signoff run` | open |
| Static IR drop | at most 3% per rail at SS | 2.37% VDD, 2.95% VSS | run 20, `signoff run` | met |
| Power | specified macro power, no double count | 74.5 mW at the sign-off corner, check passes | run 20, `signoff run` | met |
| Scan shift through every chain | pattern returned on all 8 chains | 8 of 8 chains, 0 mismatches (final netlist) | run 20 | met |
| Four-state reset simulation | no control output unknown after reset | none unknown (final netlist) | run 20 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (2 more proved equivalent), 18 of 20 | `b3d5563`, `signoff run --only mutants` | met; 6 survivors in the current draw, with their arguments below |
| Coverage | 90% of lines and branches | 98.1% of lines, 97.4% of branches | `b3d5563`, `signoff run --only coverage` | met |
| Port budgets, derates, slew limits, uncertainty | limits file | sdc, constrained and exceptions pass | run 20, `signoff run` | met |
| Derates in the timing reports | shown at SS and FF | 1.113 / 0.95 cells, 1.05 / 0.95 nets, 1.166 / 0.90 macros at both corners | run 20, `scripts/report_derate.tcl` | met |

### Mutant survivors

Six mutants of the default draw on `b3d5563` survive: 11, 17, 19 and 26 of the 30 drawn over all modules, and 104 and
108 of the 20 in control logic, where mutant 103 was set aside by rule, without proof, and drawn again. Five of them make the same changes as
mutants 10, 17, 19, 99 and 103 of the draw on run 15's RTL (100 and 104 for the last two on run 14's RTL), and none of
those can be caught by a test of the ports. The walker's line moved from 265 to 320 with the seventh change and is now
341. Mutant 26 is new with the admission wait for an ICMP error context. Its argument below holds while every
context is taken at a launch, which is all that the bench and the probe streams ever made, and was measured on
`b3d5563` with a probe copy of the bench that is not kept in the repository.
Sign-off's own proof runs under a CPU limit of 20 s on the whole slice. On `b3d5563` its logs give no verdict for
11, 19, 26, 104 and 108, and for 17 the log reports a combinational miter that is satisfiable. None is replaced.

The arguments below were checked on the earlier RTL named above, against the twelve bench runs, with copies of the
bench that are not kept in the repository, and have not been checked again on `b3d5563`. A trace copy on sign-off's
mutated netlist compared every output port in every cycle, with and without each of the mutants now numbered 11, 17,
19 and 108. A probe copy on the RTL counted the spacings that the arguments rely on. The shortest spacing of request
gate enables was 3 cycles, the shortest spacing of two walks on one walker 6 cycles, and the longest time from a
walk's start to the end of its inner walk 5 cycles.

| Mutant | Change | Reason |
|---|---|---|
| 11 | `pool_trie.sv` line 141, level 2 read enable stuck at 1 | Equivalent. The extra reads come in cycles with neither a lookup at level 2 nor a granted access. Level 2 read data is used only in the next cycle, by stage 3 of the lookup that read level 2 or by the access that was granted, so no extra read reaches a result or TRIE_RDATA. The comparison showed no difference at any port. |
| 17 | `clock_gate.sv` line 12, clock pin of the parser's request gate (`u_parser.u_request_gate`) inverted | Equivalent. The match request, the stage 0 view and the inner pass fields behind the gate then load on the falling edge within the cycle in which the enable is high, half a cycle early, with the same data, because that data comes only from registers. The enable (`launch_next` or `recirculate_next`) is never high twice within three cycles. A launch needs a capture age of three cycles after a first beat and ends the capture. An inner pass starts only with no launch or inner pass in its own cycle or the two before, and with no header in capture, so no launch follows within two cycles. Every reader takes these registers in the cycle after they load (stage 0, the matcher) or one cycle later (the early context load), so the earlier load never reaches one. The comparison showed no difference at any port, `m_axis_tdata` included. |
| 19 | `sram_1r1w_128x64.sv` line 23, read enable of the second payload FIFO macro stuck at 1 | The extra reads replace the held read data only for beats that use no FIFO beat. These are header beats before the first copied beat, whose next beat takes its low half from the window, and beats past the input's end, which end the packet. So they reach `m_axis_tdata` only in bytes whose `tkeep` bit is low and while `m_axis_tvalid` is low, which "xlat_slice Interface and Function", section 2.1, leaves undefined. The comparison found raw `m_axis_tdata` differences only on `tlast` beats and in idle cycles, and none in a defined byte. |
| 26 | `pkt_parser.sv` line 363, `stage[9].inner` stuck at 1 in `context_free` | No change at the ports while every context is taken early, at the launch of its packet. `context_free` feeds only the admission hold, and it is low only when all three contexts are busy and no inner pass is in stages 6 to 10. The mutant adds stage 9's valid bit, so it matters only in such a cycle. A context taken in cycle T whose inner pass recirculates in cycle R is busy from T+1 and has its inner pass in stage 6 from R+6, so it counts against `context_free` from T+1 to R+5. R is at least T+3, inner passes recirculate in packet order and at least 3 cycles apart, and each take comes at least 3 cycles after the recirculation of the context taken before it. With an inner record free, the error hold gives that last figure, since the inner pass goes at T+3 and the next error launches at least 6 cycles after T. With none free, the pending context holds admission (`recirculation_block`), the inner pass goes in the cycle after a record frees, and a first beat let in from that cycle on launches at least 5 cycles after its admission decision. For three takes T1 < T2 < T3, all three contexts would count in a cycle t with T3+1 <= t <= R1+5, but T3 >= R2+3 >= R1+6. The probe saw inner passes in stage 6 at exactly R+6, contexts free at exactly R+11, launches 3 to 25 cycles after the first beat reached the ingress register, R-T from 3 to 378 cycles, no inner pass slot missed while a record was free, admission held in every cycle of a wait for a record, takes at least 6 cycles apart and at least 3 cycles after the previous context's recirculation, and never more than two contexts counting at once. It covered the twelve runs and 20 streams of 1,000 to 2,000 packets (short ICMPv4 and ICMPv6 errors among plain packets with source gaps and egress stalls, and ICMPv6 errors behind up to seven extension headers). The sign-off bench with this mutant passes all twelve runs and seven of the 2,000-packet streams. A late take by a walker is not covered, because no run or stream made one. |
| 104 | `apb_regs.sv` line 263, carry into the top byte of COUNT_DROP7 stuck at 0 | Needs 2^24 packets with code 7, about 84 million cycles at five beats each. The counters have no preload, and the bench simulates 70,000 to 110,000 cycles a second against its 40 s budget. The errors run takes every counter from code 2 to 14 past 255, which tests the carry into the second byte. |
| 108 | `header_walker.sv` line 341, walker 1's start ignored by `inner_extension_bytes` | Equivalent. It differs only when walker 1 starts a walk in the cycle in which it ends an inner walk. A walker takes the launches whose header window slot has bit 0 equal to its number, and slots are taken in packet order, so its walks start at least two launches, or six cycles, apart. An inner walk ends at most five cycles after its start. The inner header must begin by unit 11, so the outer and inner walks cover at most five extension headers between them, at two steps a cycle, with one cycle at the end of the outer walk. |

### Known weaknesses

These were found by reasoning or by probes outside the bench, and no test or assertion covers them yet.

| Weakness | Where | Effect |
|---|---|---|
| A new walk takes priority over the end of an inner walk | `header_walker.sv` | The earlier packet's inner results would be lost if both fell in one cycle. Launch spacing keeps an inner walk's end at least a cycle ahead of the next start today (mutant 108). |
| A new walk takes priority over the end of an outer walk | `header_walker.sv` | The walker drops an outer walk's results when it starts a new walk in the cycle in which that walk ends, which launch spacing does not prevent for an outer walk of 10 or 11 extension headers. A 122 to 128-byte IPv6 packet with 10 or 11 extension headers, followed without gaps by two 64-byte packets, was seen translated with stale walk results where it should leave unchanged with code 14. |
| Request gate enable spacing | `pkt_parser.sv` | The early context load reads the stage 0 view a cycle after it loads, and the next request gate enable can come a cycle after that. A change in launch timing could break this with no port test noticing (mutant 17). |
| Counter carries at 2^16 and 2^24 | `apb_regs.sv` | Never reached by a bench run. COUNT_DROP1 never passes 1 and COUNT_DROP15 never counts. |
| ICMP context load | `pkt_parser.sv` | Relies on the capture data staying valid for one cycle after the load, with no assertion. |
| Walker-found ICMPv6 errors | `header_walker.sv`, `pkt_parser.sv` | Not exercised by the bench: no run makes a late context take, and coverage lists `pkt_parser.sv` lines 1781, 1811, 1864 and 1908 as not reached (`b3d5563`). |
| ICMP error stream rate | specification, bench `icmp` run | The icmp run measures 7.04 cycles per error. The specification states half the packet rate without naming the packet size it is measured against; half of the 3.0-cycle minimum spacing would be 6.0 cycles. |
| Hand-off port reference | `flow/handoff_sdc.tcl`, hand-off views | In run 14's hand-off timing report at SS the reference clock pins arrive at 255.6 ps (`clk`) and 140.2 ps (`pclk`) with the late derates, against the mean arrivals of 231.4 and 129.6 ps that the integration notes list, so a timer using the hand-off SDC sees inputs due about 24 ps later than the resolved-times table gives. The shift SDC's `clk` mean (228.6 ps) also differs from sign-off's shift figure (231.4 ps). Not traced. |
| Cut ICMP error with an unmapped code | `pkt_parser.sv` | An ICMP error that holds a context and has an unmapped code, cut after its type and code but before its inner header, leaves with code 14 where its received bytes give 12. |
| Checksum delta read without a spare edge | `pkt_parser.sv`, `header_builder.sv` | The parser writes a descriptor's checksum delta in stage 10, one edge after the record that makes the packet ready, and the builder reads it at the packet's first issue. A delta written any later would be read stale, and only checksum mismatches would show it. |
| Outer walk ending at byte 128 behind a long gap | `header_walker.sv` | The walk waits for beat 4 through the fourth cycle after its start. An IPv6 packet whose outer extension walk ends at byte 128, and whose source waits 5 or more idle cycles before beat 4, leaves unchanged with code 14 instead of being translated. |
| Stream end in beat 4 behind a long gap | `ingress_ctrl.sv`, `pkt_parser.sv` | The byte count of a stream that ends in beat 4 or later reaches the parser only when beat 4 comes within seven idle cycles after beat 3. A stream that ends in beat 4 before the last byte that the translator reads, and whose beat 4 comes 8 or more idle cycles after beat 3, is translated and flagged 14 where it should leave unchanged. |
| Late admission hold of a short ICMPv6 error | `ingress_ctrl.sv`, `admission_ctrl.sv` | An ICMPv6 error of 3 or 4 beats whose ICMPv6 header follows an extension header that starts in its `tlast` beat starts the admission hold a cycle late, so packets behind it can exceed the 20-cycle latency (42 cycles seen in a probe). |
| Core reset inside the APB setup phase | `apb_cdc.sv` | A core reset that lies wholly inside the setup phase of an access, before the slave takes it, is not seen by the APB side. The access then runs after the reset with TRIE_WDATA0/1 or PFX_DATA0..2 as the reset cleared them, so a TRIE_CMD write stores a zero word and a PFX_COMMIT can make a valid entry with an all-zero prefix, without `apb_pslverr`. |
| Admission wait for an error context | `pkt_parser.sv`, `admission_ctrl.sv` | `context_free` never went low in a bench run or in the probe streams of mutant 26, so the wait of interface 2.4 is not exercised. An inner pass in stage 6 frees its context in exactly the cycle of the earliest launch, so a slip of one cycle would not be seen. |
| Fragmented ICMPv6 error behind a long outer chain | `model/xlat_model.py` | For an ICMPv6 error that is a real fragment behind more than 40 bytes of outer extension headers, the RTL gives code 12 and the model 13. Both checks fail, so the lowest code, 12, is the interface's answer. No bench case has such a packet. |
| Also-accepted codes per packet | `tb/xlat_slice_tb.sv`, `model/gen_cases.py` | The bench flags the other codes that a cut packet allows once per packet, as the union over its output variants, so a code allowed for one variant is accepted for every variant. |
| Open codes of cut packets | `model/xlat_model.py`, `tests/cases/` | Cut-packet cases accept every code that the interface leaves open for checks on bytes not received, which loosens some cases that accepted a single code before. |
| Tree splits load the net above | `flow/cts.tcl` | Each macro or fanout split buffer is fed from the input of the buffer it splits, so a branch with splits arrives later than one without, and nothing balances the tree after them. Run 17's worst setup path has 72.7 ps of clock skew from this. |
| Macro split at one macro a net | `flow/cts.tcl` | A leaf net whose sinks span two macros keeps one crossing (run 17: `clknet_leaf_231_clk_regs` across `g_window[1]`, 132.6 ps of clock slew at TT). Repeating the split raised the insertion on the placement estimate, so it is not done. |
| Late chains timed on the placement estimate | `flow/cts.tcl` | The tree stage sets each late chain's length from the placement estimate, which does not see the detours of the nets that cross a macro to a split buffer. On run 19 the chain behind `clkbuf_macro_27` read 341.9 ps there and 365.0 ps extracted, over the 350 ps limit. From run 20 such chains stop 20 ps lower, a margin taken from that one chain. |
| Port budgets in the flow | `constraints/xlat_slice.sdc`, `flow/eco.tcl` | On run 20 sign-off read -0.14 ps on `s_axis_tkeep[12]` into `u_admission.pace[0]`, while the ECO stage read that path with more than 5 ps of slack, since a trial that also swapped the end flops of every path under 5 ps did not pick `pace[0]`. The ECO stage chose the port budget reference without wire parasitics, and from `f688385` it reads the SDC again after extraction, as sign-off does. Whether that was the whole difference is not known yet, since run 21 has not reached the ECO stage. |
| Scan enable nets across the south macros | `flow/global_route.tcl`, `flow/eco.tcl` | Slew repair places scan enable buffers on global-route estimates, and detailed routing takes some of those nets round the macros (run 17: 140.2 um of wire for loads 41 um away, 226.0 ps at the SE pins). Until run 20 the repair meant for them ran with the case analysis of the func mode still in force; from run 21 it runs with the test inputs free (151 to 30 pins on run 21's global route). No repair after detailed routing adds buffers. |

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
`global-route` (slew, load and setup repair on global-route parasitics, a second route, hold repair), `route`, `eco` (setup by Vt swap on extracted parasitics), `finish` (fill, final views, extraction), `gds`. `repair` (hold, slew and load on the routed database, with a reroute of the changed nets) stands outside the chain, since its detailed route ran out of memory on run 12. `make signoff` builds everything and runs
`signoff run` and every check below. It runs outside CI. On run 15, at 8 threads, synthesis took 2 minutes, placement 12, repair after the tree 5, global routing with its three repairs 46, detailed routing 74 with a peak of 40.4 GB, the ECO stage 5, finishing 4, and the sign-off run 40 (44 on run 14). On run 9 placement took 25 minutes, repair after the tree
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
directions in LEF, Liberty and netlist, pins on their specified edges and layers). The views of run 20 are built from
its final database, which is not signed off, and pass that comparison (39 of 39 items). Run 21 has no views yet.
The integration notes (`doc/integration.rst`) still give run 19's layout figures.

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
