..
   ===========================================================================
   19_timed_chains.rst : run 19, late chains timed against the limit
   ===========================================================================

================================================
Run 19: Late Chains Timed Against the Limit
================================================

Run 19 took the RTL of run 17 (commit edbb332) and its placed database,
and the flow of commits 77587cb and 3a82506 from the tree stage to GDS at 8 threads, with
one full ``make signoff`` and the hand-off views.

Changes
=======

Each change was read off run 18's final database at SS.

- **Late chains timed.** Run 18 put 13 sinks over the 350 ps insertion
  limit (360.4 ps), the walk position copies of ``g_walker[1]``, whose
  chain of three buffers hung on a leaf that was already late. Each late
  chain is now timed on the placement estimate once the tree is built.
  While its flops arrive after 342 ps its first buffer is taken out, and
  the chains of the groups that still missed setup on run 18 (coarse
  stage, ``g_walker[0]`` slice 1, ``contexts[*][153]``) get one more
  ``BUFx4`` while it fits. On run 18's tree the estimate read between
  2.9 ps under and 16.6 ps over sign-off on 31 of 32 chains.
- **Added split buffers split again.** The 32nd chain read 26.1 ps under
  sign-off. It hung behind ``clkbuf_macro_43``, a buffer added by the
  macro split, which stood east of ``g_window[2]`` and drove leaf buffers
  on both sides of it over 110.2 um of wire. The four leaf buffers west
  of the macro had the worst clock slews of run 18 (119 to 122 ps at SS).
  The nets of added buffers are now split in turn.
- **Three SRAMs clocked earlier.** The worst path of run 18 ran from
  ``g_window[1]``'s read data, clocked at 308.0 ps, through fourteen
  repeaters into ``coarse_stage[90]`` (-45.1 ps), while the macro's inputs
  had 174.8 ps of setup slack. ``g_window[0]``, ``g_window[1]`` and
  ``g_fifo[0]`` now take their clock one tree level higher.
- **Reuse copies clocked earlier.** They are fed from three tree levels
  above their leaf instead of two (inputs +219.8 ps, outputs -21.2 ps on
  run 18).

Tree stage
==========

The tree stage logged::

   cts: round 0, 1 nets of added buffers split or moved
   cts: clkbuf_late_23 at 366.0 ps, its first buffer taken out
   cts: clkbuf_late_20 at 299.5 ps, a buffer put in front
   cts: 13 buffers taken out of late chains and 2 put in

It left 22 chains of three buffers, 7 of two, 3 of one and 2 of four. The
chains of the walk position copies of ``g_walker[0]`` slices 2 and 3 and
of ``g_walker[1]`` lost one or two buffers, and so did those of
``contexts[*][436]`` and the chain of ``contexts[0]`` and ``[2][153]``,
whose leaf read 347.3 ps with three buffers. One coarse stage chain and
one chain of ``g_walker[0]`` slice 1 grew to four. On the placement estimate
the clock pins of the three SRAMs moved as follows.

.. table:: SRAM clock pins on the placement estimate at SS

   ====================  ========  ========
   Macro                 Run 18    Run 19
   ====================  ========  ========
   ``g_window[0]``       302.2 ps  282.7 ps
   ``g_window[1]``       303.0 ps  253.9 ps
   ``g_fifo[0]``         302.5 ps  279.7 ps
   ``g_fifo[1]``         299.6 ps  307.9 ps
   ``u_trie.u_root``     302.5 ps  319.7 ps
   ====================  ========  ========

``g_fifo[1]`` and the trie root became later by 8.3 and 17.2 ps. On run
18 their input paths had 198.9 and 63.7 ps to spare.

Flow
====

.. table:: Run 19 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 19 (run 18)      Time
   ===============================  ==================  ===================  ==========
   Placement                        setup WNS / TNS     run 17's database    --
   Tree                             late chain buffers  13 out, 2 in         130 s
   Repair after the tree            setup WNS / TNS     -68.2 ps / -1.10 ns  432 s
                                                        (-68.2 / -0.86)
   Global route, first route        setup WNS, slew     -120.9 ps, 1,286
                                                        (-116.2, 1,141)
   Global route, third repair       setup WNS, slew     -34.3 ps, 189
                                                        (-37.1, 214)
   Global route, hold repair        hold, buffers       -0.4 ps, 63
                                                        (-12.4, 605)
   Global route, final              setup WNS / TNS     -36.3 ps / -0.49 ns  1,894 s
                                                        (-69.1 / -1.66)
   Detailed route                   violations          0 after 9 rounds     5,940 s
   ECO stage, before and after      setup WNS           -80.1 to -49.9 ps    297 s
                                                        (-59.1 to -45.1)
   ECO stage, before and after      setup TNS           -1.03 to -0.20 ns
                                                        (-1.95 to -0.53)
   ECO stage, before and after      slew pins at SS     499 to 278
                                                        (502 to 275)
   ECO stage, before and after      hold at FF          -2.5 to +0.2 ps
                                                        (-1.5 to +2.3)
   ===============================  ==================  ===================  ==========

The hold repair at global route needed 63 buffers, against 605 on run 18,
and setup at global route ended at -36.3 ps against -69.1 ps. Detailed
routing went through 52,104, 12,500, 11,021, 805, 130, 36, 14, 10, 10 and
0 violations and peaked at 41.4 GB.

The first ECO stage of this run stopped in the timer (an assertion in
``sta::Path::prevArc``) during its hold round: the setup slack of each
cell was read while the hold paths were still being walked, which updates
the timing graph under the path objects. The slack is now read after the
paths are gathered (commit 3a82506), and the stage was run again. Its
hold round swapped 9 cells to RVT on 4 paths under 0 ps at FF.

Sign-off
========

``make signoff`` ran the sign-off run (-j 4, 45 minutes). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: drc,
   clocks, record; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

record failed on the moved setup figure (-122.27 to -49.86 ps), and
``runs/signoff.csv`` was renewed from a run of the figure checks with
``--record`` on the same database. clocks failed on the clock slew at TT
(5 pins, worst 55.2 ps) and drc on two V1.S.2 markers. Both are new, and
both are now pending rows.

.. table:: Sign-off of run 19 against run 18

   ========================  ===================  ===================
   Item                      Run 18               Run 19
   ========================  ===================  ===================
   Setup WNS, func SS        -45.1 ps             -49.9 ps
   Setup endpoints missing   31                   12
   Setup TNS, func SS        -0.53 ns             -0.20 ns
   Hold, SS / TT / FF        +32.5 / +16.9 /      +34.1 / +17.1 /
                             +2.3 ps              +0.2 ps
   Data slew pins, SS / TT   263 / 153 / 127      259 / 121 / 106
   / FF
   Worst data slew, SS       340.0 ps             244.6 ps
   Clock slew, TT            0 pins, worst        5 pins, worst
                             42.9 ps              55.2 ps
   IR drop, VDD / VSS        2.39% / 2.99%        2.39% / 2.98%
   Power at SS               74.1 mW              74.1 mW
   DRC markers judged        0 in 94              2 (V1.S.2) in 94
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   Coverage, lines /         98.4% / 97.7%        98.4% / 97.7%
   branches
   ========================  ===================  ===================

.. table:: Setup misses at SS in func mode (sign-off)

   =========  =============================================================
   Worst      From and to
   =========  =============================================================
   -49.9 ps   ``u_parser.start_view[197]`` to ``contexts[1][153]``
   -33.3 ps   the same to ``contexts[2][153]``
   -20.2 ps   ``u_ingress.launch_slot[0]`` to ``g_stage[1].contents``
   -18.0 ps   ``start_view[197]`` to ``contexts[0][153]``
   -13.5 ps   ``u_ingress.current_slot_valid`` to the request gate clone 33
   -10.2 ps   ``g_walker[1].outer_upper_unit[1]`` to ``contexts[2][436]``
   -1.2 ps    ``u_ingress.current_beats[8]`` to ``find``
   =========  =============================================================

The worst path now ends at bit 153 of the ICMP contexts::

   u_parser.start_view[197]$_DFF_P_/CLK                       291.4
   ... 25 cells, 14 of them buffers ...
   u_parser.contexts[1][153]$_SDFFCE_PP0P_/D                 1175.3
   clock network delay (propagated, early)       269.2       1178.2
   slack (VIOLATED)                                           -49.9

Its start point hangs on a gate clone of the request gate, on the other
side of the tree from its end point, so the clock pessimism gives nothing
back. The three bit 153 flops were clocked at 325.7 to 343.3 ps (late),
so the insertion limit leaves no room for a later clock. The coarse stage
and the walk position copies of ``g_walker[0]`` no longer miss: the
earlier ``g_window[1]`` clock took its read path off the list. The read
data path and the bit 153 path both remain long chains of repeaters, and
the bit 153 compare needs a change in the RTL.

Project checks
==============

.. table:: Project checks on run 19

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           fail    365.0 ps worst, 6 of 19,046 clk sinks over
                                                 350 ps, mean 265.9 ps (run 18: 360.4 ps, 13)
   Clock slew at every clock pin         fail    127 of 22,652 pins over 45 ps at SS, worst
                                                 138.7 ps (run 18: 129, 121.9 ps)
   Trunk wire on M5 to M7                fail    87.12% of 11,531.2 um (run 18: 86.72%)
   SLVT share, utilization, pin edges    pass    11.29%, 51.56%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    39 of 39 view checks on the final database
   ====================================  ======  ==================================================

The six sinks over the insertion limit are again walk position copies of
``g_walker[1]`` slices 1 and 2, now on a chain of two buffers. Their leaf
hangs behind ``clkbuf_macro_27``, a macro split buffer whose input net
crosses the macro and read 138.7 ps of clock slew at SS after routing, the
worst clock pin of the run. The tree stage timed this chain at 341.9 ps
on the placement estimate, 23.1 ps under the extracted figure, so the
estimate does not see the crossing nets' detours. The four leaf buffers
behind ``clkbuf_macro_43``, the worst clock slews of run 18, are no longer
among the five worst (93.8 ps and under). A margin on the estimate for
chains behind a split buffer, or a shorter crossing net, is the next step.

Trial: buffering after detailed routing
=======================================

Run 18's routed database (after its ECO stage) was repaired for slew and
load with the test inputs free, on extracted parasitics, by a copy of
``flow/eco_repair.tcl`` without its hold repair, at 4 threads, beside run
19's tree and global route::

   trial: before repair 275 slew, 0 cap
   trial: after repair 115 slew, 0 cap
   eco_repair.tcl: 416 cells added, 49 resized or moved, 930 nets to route again

The incremental detailed route of the 930 nets reached 35.9 GB in the
first 10% of its first round, and was stopped there, before run 19's
detailed route began. Its result was not read. Buffering after detailed
routing therefore has to run as a stage of its own, alone on the machine,
and it is not in the flow.

Layout
======

.. image:: 19_route.png
   :width: 600

The picture shows the routed cells by unit in the colours of run 16:
``u_parser`` blue, ``u_descriptors`` green, ``u_ingress`` purple,
``u_builder`` orange, ``u_matcher`` olive, ``u_apb_regs`` brown,
``u_egress`` pink, ``u_trie`` teal, macros dark grey, buffers and fill
light grey.

Not done
========

The DRC deck ran on 94 of the 468 windows, and the other 374 were not
run. Placement still misses its -45 ps goal (-89.7 ps, run 17's database).
The slew trial above was stopped before its route finished.
