..
   ===========================================================================
   17_macro_move.rst : run 17, tree buffer moved across a macro, scan enable repair
   ===========================================================================

=====================================================================
Run 17: Tree Buffer Moved Across a Macro and Scan Enable Slew Repair
=====================================================================

Run 17 took the RTL of run 16 (commit edbb332) and the flow of commit
4b55e8e through every stage to GDS at 8 threads, and made one full
``make signoff`` on it, with the hand-off views. The machine had been
replaced, so the run started from synthesis. Synthesis and placement
repeated run 16 exactly (95,491 cells, -89.7 ps and -2.03 ns placed).

Changes
=======

- **Tree buffer moved across a macro.** A tree buffer whose loads all lie
  across a macro from it moves to the centre of its loads. On this run it
  moved one buffer, ``clkbuf_5_5_0_clk``, 30.0 um to the east of
  ``g_fifo[1]`` (run 16's 81.3 ps port register skew).
- **Scan enable slew repair.** Global routing repairs slew and load once
  more with ``scan_en`` and ``test_mode`` free, after the func-mode
  repairs.

A first version moved every tree buffer more than 15 um from its loads'
centre to that centre (24 upper-level buffers besides the leaves). On the
repaired tree the project's clock tree check, on placement estimates, read
a mean ``clk`` insertion of 331.8 ps, 2,427 sinks over 350 ps and up to
269.3 ps of slew at tree buffer inputs, because each moved buffer put a
long branch on its parent's net. The run was stopped after the tree and
made again with the one move across the macro (316.5 ps mean, 304 sinks
over 350 ps, worst slew 175.7 ps on the same estimate). Two options of
the tree builder were also tried on the placed database and compared on
the same estimate: ``-obstruction_aware`` and ``-balance_levels`` gave a
tree identical to the one without them, and leaving out the macro and
fanout splits gave a mean of 306.5 ps with 355 sinks over 350 ps. None of
these was kept.

Flow
====

.. table:: Run 17 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 17 (run 16)      Time
   ===============================  ==================  ===================  ==========
   Placement                        setup WNS / TNS     -89.7 ps / -2.03 ns  952 s
                                                        (-89.7 / -2.03)
   Repair after the tree            setup WNS / TNS     -68.2 ps / -1.84 ns  432 s
                                                        (-68.2 / -1.23)
   Global route, first route        setup WNS / TNS     -102.9 ps /
                                                        -33.47 ns
                                                        (-129.6 / -36.77)
   Global route, second route       setup WNS, slew     -125.8 ps, 704 pins
                                                        (-80.7, 685)
   Global route, second repair      setup WNS, slew     -130.5 ps, 236 pins
                                                        (-103.8, 199)
   Global route, third repair       setup WNS, slew     -125.0 ps, 180 pins
                                                        (-106.2, 185)
   Global route, scan enable        slew pins           180 to 171
   repair (test inputs free)
   Global route, final              setup WNS / TNS     -124.5 ps /          2,028 s
                                                        -1.24 ns
                                                        (-110.6 / -0.78)
   Global route, final              slew pins, hold     178, +10.0 ps
                                                        (203, +10.1)
   Detailed route                   violations          0                    6,022 s
   ECO stage, before Vt swap        setup WNS / TNS     -161.5 ps /          290 s
                                                        -1.40 ns
                                                        (-109.5 / -0.91)
   ECO stage, after Vt swap         setup WNS / TNS     -122.3 ps /
                                                        -0.68 ns
                                                        (-93.3 / -0.49)
   ECO stage, slew pins at SS       before, after       463, 241
                                                        (494, 279)
   ECO stage, hold at FF            before, after       +1.3, +1.3 ps
                                                        (+5.3, +5.3)
   ===============================  ==================  ===================  ==========

Detailed routing went through 52,048, 11,945, 11,143, 729, 78, 21, 21 and
0 violations and peaked at 41.8 GB. The ECO stage swapped 455 cells to
SLVT for setup and 153 net drivers for slew, with none held back for hold.
The flow's ECO reading and sign-off agree on setup (-122.3 and
-122.27 ps) and on hold at FF (+1.3 and +1.30 ps).

Setup is 29 ps worse than run 16's at the end, though the repaired tree
read the same -68.2 ps. The difference appears at global route, whose
worst path in this run is the reuse compare (-124.5 ps); in run 16's
sign-off the worst path was the walk position copies.

Sign-off
========

``make signoff`` took 44 minutes for the sign-off run (-j 4). Its
verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: record;
   open: drc, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

record failed only on the setup slack, which moved from -93.3 to
-122.3 ps, and ``runs/signoff.csv`` is renewed with ``--record``.

.. table:: Sign-off of run 17 against run 16

   ========================  ===================  ===================
   Item                      Run 16               Run 17
   ========================  ===================  ===================
   Setup WNS, func SS        -93.3 ps             -122.3 ps
   Setup endpoints missing   16                   15
   Setup TNS, func SS        -0.49 ns             -0.68 ns
   Hold, SS / TT / FF        +32.9 / +17.4 /      +35.5 / +16.4 /
                             +5.3 ps              +1.3 ps
   Data slew pins, SS / TT   264 / 140 / 114      226 / 120 / 105
   / FF
   Worst data slew, SS       348.6 ps             226.0 ps
   Clock slew pins, TT       4, worst 50.8 ps     9, worst 132.6 ps
   Port register skew, SS    81.3 ps              57.9 ps
                             (limit 45.45)        (limit 45.45)
   IR drop, VDD / VSS        2.39% / 2.98%        2.39% / 2.98%
   Power at SS               73.7 mW              73.7 mW
   DRC markers judged        2 (V1.S.2) in 94     1 (V1.S.2) in 94
   Wire length               1,062,902 um         1,063,983 um
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   ========================  ===================  ===================

Setup
=====

The 15 missing endpoints fall in six groups:

.. table:: Setup misses at SS in func mode

   ===  =========  =========================================================
   N    Worst      From and to
   ===  =========  =========================================================
   3    -122.3 ps  ``g_reuse_match[0].u_reuse_copy`` to ``contexts[*][153]``
   4    -92.7 ps   ``g_walker[0]``'s ``upper_unit`` and ``u_ingress``'s
                   ``launch_slot`` to the walk position copies of
                   ``g_upper_slice[1]``
   3    -35.0 ps   ``g_walker[1]``'s ``outer_upper_unit`` to
                   ``contexts[*][436]``
   3    -23.8 ps   ``u_ingress.launch_slot[0]`` to
                   ``g_stage[1].contents[318..320]``
   1    -16.1 ps   ``u_ingress.in_ready`` to the request gate clone 33
   1    -1.5 ps    ``g_window[0]``'s read data to ``coarse_stage[60]``
   ===  =========  =========================================================

The worst path is mostly clock skew. The reuse copy is clocked at
284.0 ps and ``contexts[1][153]`` at 211.3 ps, so 72.7 ps of the 122.3 ps
is the difference in clock arrival (less 19.0 ps of common path). The
launch branch runs through ``clkbuf_3_0_0_clk_regs``, whose net carries
eight buffer loads over x 31 to 70 um and y 14 to 78 um (48.0 fF, 43.4 ps),
and ``clkbuf_5_0_0_clk_regs`` with nine (37.5 fF, 48.1 ps). Four of the
eight loads on the first net are buffers that the macro and fanout splits
added, fed from the input of the buffer they split, so every split loads
the net one level up. The capture branch has no split and 20 to 32 ps a
level. The tree builder balanced the tree before the splits, and nothing
balances it after them.

Clocks and slew
===============

The port register skew at SS fell from 81.3 to 57.9 ps, and it now passes
at TT and FF. ``u_builder.previous_high[69]``, run 16's worst, is no longer
over. The worst port register is ``u_builder.u_crossbar.coarse_stage[13]``
(298.5 ps against a mean of 240.6 ps), whose clock is late by design
(about 50 ps, run 14's late coarse stage); a port input reaches it, so
the late clock and the port skew limit are in conflict there.

The clock slew at TT rose from 4 to 9 pins, worst 132.6 ps at the walk
position copies of ``g_walker[1]``. Their leaf net
``clknet_leaf_231_clk_regs`` is driven from (103.2, 5.7) um, east of the
window macro ``g_window[1]`` (x 88.8 to 97.2 um), and six of its sinks
stand west of that macro at x 82 to 85 um, over 121.4 um of routed wire.
The macro split did split this net, but at ``g_fifo[1]`` (x 109.2 to
117.6 um), the first macro in its list that the sinks spanned: five sinks
east of ``g_fifo[1]`` went to ``clkbuf_macro_24``, and the sinks across
``g_window[1]`` stayed. The split is made once for each net, so a net
that spans two macros keeps one crossing.

Of the 226 data pins over 70 ps at SS, the worst are still scan enable
pins of the ingress held-beat registers, at 226.0 ps
(``u_ingress.g_buffer[0].g_beat[1].g_held.data[253]/SE``), in func mode
as well as in shift mode, so the case analysis on ``scan_en`` does not
keep them out of sign-off's check. Their net is driven by
``load_slew51042``, a ``BUFx6f`` at (121.2, 21.3) um, east of
``g_fifo[1]``, and its three loads stand at x 80 um, west of
``g_window[1]``: 41 um apart in a straight line, over 140.2 um of routed
wire. The extra repair at global route took the slew pins from 180 to 171
only, so this net was not over the limit on global-route parasitics, and
the detour round the macros appeared in detailed routing.

Project checks
==============

.. table:: Project checks on run 17

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    335.5 ps worst, none of 19,046 clk sinks over
                                                 350 ps, mean 265.1 ps (run 16: 360.2 ps, 386
                                                 over)
   Clock slew at every clock pin         fail    129 of 22,582 pins over 45 ps at SS, worst
                                                 134.4 ps (run 16: 125, 189.2 ps)
   Trunk wire on M5 to M7                fail    88.16% of 11,063.2 um (at least 98%)
   SLVT share, utilization, pin edges    pass    11.13%, 51.56%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    39 of 39 agreement items
   ====================================  ======  ==================================================

The insertion delay limit is met again. The worst sinks are the walk
position copies behind ``clknet_leaf_231_clk_regs`` (above), and the
mean over every ``clk`` sink fell from 267.9 to 265.1 ps. The trunk has
475 nets, with 1,309.9 um of its 11,063.2 um on M2 to M4.

The hand-off views were built from the final database and passed their
agreement check (39 of 39 items). The hand-off timing reports read
-122.3 ps of setup and +35.2 ps of hold at SS, and +181.2 ps of setup
and +1.3 ps of hold at FF, with the aged derates.

Layout
======

.. image:: 17_route.png
   :width: 600

The picture shows the routed cells by unit, in the colours of run 16:
``u_parser`` blue, ``u_descriptors`` green, ``u_ingress`` purple,
``u_builder`` orange, ``u_matcher`` olive, ``u_apb_regs`` brown,
``u_egress`` pink, ``u_trie`` teal, macros dark grey, buffers and fill
light grey. The placement is run 16's.

Trial after the run
===================

A macro split repeated until no tree net spans a macro was tried on the
placed database of this run, to answer ``clknet_leaf_231_clk_regs``. It
split 104 nets instead of 68 and took the leaf net's six far sinks to a
buffer of their own, but on the placement estimate of the clock tree
check the mean ``clk`` insertion rose from 316.5 to 334.3 ps and the
sinks over 350 ps from 304 to 5,094, because every split buffer loads the
net above it. It was not kept.

Not done
========

No fix was tried after this run. By the findings above, the next fixes
are a macro split repeated until no tree net spans a macro, a rebalance
of the tree after the splits (or splits that do not load the net above),
the scan enable nets kept on one side of each macro, and the reuse
compare's clock skew. The DRC marker was not traced. The DRC deck ran on
94 of the 468 windows, and the other 374 were not run. Placement missed
its -45 ps goal (-89.7 ps).
