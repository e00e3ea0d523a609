..
   ===========================================================================
   16_coarse_and_or.rst : run 16, coarse select as AND-OR, reuse copies, tree splits
   ===========================================================================

=========================================================================
Run 16: Coarse Select as AND-OR, Reuse Compare Copies and Tree Net Splits
=========================================================================

Run 16 took the RTL of commit edbb332 (the eighth to tenth changes since
freeze) and the flow of commit 1c2cf71 through every stage to GDS at 8
threads, and made one full ``make signoff`` on it, with the hand-off
views.

Changes
=======

- **Walk buffer copies (RTL, eighth change).** Six copies of the stage 7
  walk buffer bit share the walker result selects (run 15's worst placed
  path).
- **Coarse select as AND-OR (RTL, ninth change).** Each output bit of the
  crossbar's coarse stage is one OR reduction over its eight candidates
  under a one-hot decode of its group's select, in place of a chain of
  ``if`` statements that synthesis strung through every candidate in turn
  (run 15's worst path, -164.8 ps).
- **Reuse compare copies (RTL, tenth change).** Each of the six context
  reuse compares reads the capture buffer through a buffer select copy of
  its own (run 15's second group, -105.7 ps).
- **Tree nets split at a macro on every level.** The macro split of
  ``flow/cts.tcl`` now runs on the nets of tree buffers too, after the
  leaf nets (68 nets split in all, leaves and upper levels together).
- **Tree nets with more than eight buffer loads cut in two** (11 nets).
- **M6 at full capacity in global routing.** The first global route of
  this run left 297 overflowed edges, 252 of them on M6, all around and
  over the payload FIFO macro ``g_fifo[1]`` (x 100 to 120 um, y 0 to
  40 um), where the crossbar's candidates cross from west to east. The
  macros obstruct M1 to M4, so M6 is the only horizontal layer over them.
  With M6's adjustment at 0 (0.25 on the other layers) the route had no
  overflow. A second trial that also set M4 to 0.1 had no overflow either
  and was not used.

Bench, mutants and coverage passed on the RTL before the run
(``make function``: bench 16 of 16, latency at most 18, 3.00 cycles per
packet, the same five survivors). The placement of the eighth change
alone (RTL of 6c06464) was also made once, up to the port
buffers: -83.4 ps and -2.43 ns in func mode, the worst path a late
context take (``outer_upper_unit`` into ``contexts[2][310]``). It was not
routed.

Flow
====

.. table:: Run 16 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 16 (run 15)      Time
   ===============================  ==================  ===================  ==========
   Placement                        setup WNS / TNS     -89.7 ps / -2.03 ns  1,012 s
                                                        (-58.7 / -1.19)
   Repair after the tree            setup WNS / TNS     -68.2 ps / -1.23 ns  468 s
                                                        (-92.9 / -0.33)
   Global route, first route        setup WNS / TNS     -129.6 ps /
                                                        -36.77 ns
                                                        (-249.9 / -31.83)
   Global route, second route       setup WNS, slew     -80.7 ps, 685 pins
                                                        (-157.7, 1,006)
   Global route, second repair      setup WNS, slew     -103.8 ps, 199 pins
   Global route, third repair       setup WNS, slew     -106.2 ps, 185 pins
   Global route, final              setup WNS / TNS     -110.6 ps /          1,842 s
                                                        -0.78 ns
                                                        (-141.6 / -2.11)
   Global route, final              slew pins, hold     203, +10.1 ps
                                                        (203, +10.0)
   Detailed route                   violations          0                    5,610 s
   ECO stage, before Vt swap        setup WNS / TNS     -109.5 ps /          280 s
                                                        -0.91 ns
   ECO stage, after Vt swap         setup WNS / TNS     -93.3 ps /
                                                        -0.49 ns
                                                        (-164.8 / -2.39)
   ECO stage, slew pins at SS       before, after       494, 279
                                                        (388, 276)
   ECO stage, hold at FF            before, after       +5.3, +5.3 ps
                                                        (+3.3, +0.3)
   ===============================  ==================  ===================  ==========

The placement has 124,947 cells at 58.1% utilization (run 15: 120,227 at
57.0%). The placed worst path is a late context take from
``g_walker[0]``'s ``outer_upper_unit`` through the late header's unit
decode and nine wire buffers into ``contexts[0][317]``; 95 of the 98
violating endpoints are in the parser's contexts. No crossbar path is
among the placed or global-route worst paths.

Global routing had no overflow in any route after the M6 change; its
first route used 1,815,239 of 5,827,793 resources (31.15%). Detailed
routing went through 52,817, 12,269, 11,531, 802, 153, 38, 4, 4 and 0
violations, peaked at 41.9 GB and took 5,610 s, 1,199 s longer than run
15's. The ECO stage swapped 374 cells to SLVT for setup and 167 net
drivers for slew (share 10.3% to 10.7%); no cell was held back for hold.

Sign-off
========

``make signoff`` took 43 minutes for the sign-off run (-j 4). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: drc,
   record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

drc found two V1.S.2 markers (corner-to-corner spacing of two V1 cuts) at
(115.30, 123.49) and (151.58, 143.27) um in the 94 of 468 windows that it
ran on; run 15 had none there, and run 14 one. They are listed in
``signoff/pending``; their cause was not traced. record failed only on the
setup slack, which moved from -164.8 to -93.3 ps, and ``runs/signoff.csv``
is renewed with ``--record``.

.. table:: Sign-off of run 16 against run 15

   ========================  ===================  ===================
   Item                      Run 15               Run 16
   ========================  ===================  ===================
   Setup WNS, func SS        -164.8 ps            -93.3 ps
   Setup endpoints missing   51                   16
   Setup TNS, func SS        -2.39 ns             -0.49 ns
   Hold, SS / TT / FF        +33.1 / +15.9 /      +32.9 / +17.4 /
                             +0.3 ps              +5.3 ps
   Data slew pins, SS / TT   247 / 126 / 113      264 / 140 / 114
   / FF
   Worst data slew, SS       206.8 ps             348.6 ps
   Clock slew pins, TT       7, worst 95.5 ps     4, worst 50.8 ps
   Port register skew, SS    55.2 ps              81.3 ps
                             (limit 45.45)        (limit 45.45)
   IR drop, VDD / VSS        2.36% / 2.98%        2.39% / 2.98%
   Power at SS               73.6 mW              73.7 mW
   RTL comparison            pass                 pass
   DRC markers judged        0 in 94 windows      2 (V1.S.2) in 94
   Wire length               1,051,031 um         1,062,902 um
   Synthesized cells         93,679               95,491
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   ========================  ===================  ===================

The flow's ECO reading and sign-off agree on setup (-93.3 and -93.333 ps)
and on hold at FF (+5.3 and +5.348 ps).

Setup
=====

No crossbar path misses any more: the ninth change removed run 15's worst
group, and the tenth took the reuse compare from -105.7 to -62.8 ps. The
16 missing endpoints fall in five groups:

.. table:: Setup misses at SS in func mode

   ===  ========  ==========================================================
   N    Worst     From and to
   ===  ========  ==========================================================
   4    -93.3 ps  ``u_ingress.launch_slot`` to the walk position copies
                  ``g_walker[*].u_walker.g_upper_slice[*].u_position_copy``
   3    -62.8 ps  the reuse compare copies to ``contexts[*][*]``'s reuse bit
   6    -33.8 ps  ``u_ingress.current_slot_valid`` to the enables of the
                  held-beat and request clock gate clones
   3    -23.5 ps  the late unit select copies to ``contexts[*][*]``
   ===  ========  ==========================================================

The worst path starts at the ingress launch slot, goes through about 20
gates of the walker's start logic (0.32 to 0.91 ns), then three buffers
to the load and reset gate of a walk position copy and five more buffers
to the copy's flop (1.17 ns against a required time of 1.08 ns). The
position copies of the seventh change stand with the header slices they
drive, away from the walker's start logic.

Clocks and slew
===============

The clock slew at TT fell to 4 pins (worst 50.8 ps at
``u_ingress.g_buffer[0].g_beat[3].g_held.nexts[0]``). The port register
skew grew to 81.3 ps at SS, at ``u_builder.previous_high[69]``, which is
clocked at 324.5 ps against the mean of 243.2 ps. Its clock gate clone
``u_builder.u_previous_gate.u_icg_clone5`` hangs on
``clknet_leaf_239_clk``, fed from ``clknet_5_5_0_clk`` again: in this run
that net's driver stands at (105.9, 17.6) um, west of ``g_fifo[1]``, and
all seven of its loads stand east of the macro (x 120 to 143 um), over
146.3 um of routed wire. The macro split looks only for sinks on both
sides of a macro, so it left this net alone, and the move to the sinks'
centre is made for leaf buffers only. Moving tree buffers of every level
to the centre of their loads, as the leaf buffers are, is the next fix.

Of the 264 data pins over 70 ps at SS, 73 are scan enable pins of the
ingress held-beat registers (``g_held.data[*]/SE``) and 25 more are
inputs and outputs of ``load_slew`` buffers; the worst, 348.6 ps at
``load_slew20886/A``, is on a net of 192.3 um of routed wire with seven
loads over x 85 to 121 um, driven by a ``BUFx4f``. The repairs at global
route are made in func mode, where the scan enable is held at 0 by case
analysis; whether they leave the scan enable nets out for that reason was
not checked.

Project checks
==============

.. table:: Project checks on run 16

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains, 0 mismatches
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           fail    360.2 ps worst, 386 of 19,046 clk sinks over
                                                 350 ps (run 15: 333.7 ps, none over)
   Clock slew at every clock pin         fail    125 of 22,582 pins over 45 ps at SS, worst
                                                 189.2 ps (run 15: 254, 189.0 ps)
   Trunk wire on M5 to M7                fail    88.40% of 11,153.0 um (at least 98%)
   SLVT share, utilization, pin edges    pass    11.19%, 51.56%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    39 of 39 agreement items
   ====================================  ======  ==================================================

The insertion delay limit, met in run 15, is now missed: the worst sinks
are the data registers of ``u_ingress.g_buffer[1].g_beat[1].g_held``
behind their clock gate clone (360.2 ps), and the mean over every ``clk``
sink rose from 259.2 to 267.9 ps. The tree net splits are this run's only
change to the tree and came with the rise; which split adds the delay on
that branch was not traced. The worst clock pin slews are still on
``clknet_5_5_0_clk`` (above). The trunk has 475 nets (418 in run 15),
with 1,293.7 um of its 11,153.0 um on M2 to M4.

The hand-off views were built from the final database and passed their
agreement check (39 of 39 items). The hand-off timing reports read
-93.33 ps of setup and +36.48 ps of hold at SS, and +200.42 ps of setup
and +3.22 ps of hold at FF, with the aged derates.

Layout
======

.. image:: 16_route.png
   :width: 600

The picture shows the routed cells by unit: ``u_parser`` blue,
``u_descriptors`` green, ``u_ingress`` purple, ``u_builder`` orange,
``u_matcher`` olive, ``u_apb_regs`` brown, ``u_egress`` pink, ``u_trie``
teal, macros dark grey, buffers and fill light grey. The builder lies at
the south-east, east of the last header window and FIFO pair, and the
ingress fills the west half, so the crossbar's candidates from the west
window macros cross the south edge from west to east, which is where the
first global route overflowed on M6.

Not done
========

No fix was tried after this run. The next fixes, by the findings above:
tree buffers of every level moved to the centre of their loads (the net
``clknet_5_5_0_clk``), the insertion delay rise traced to its split, the
scan enable nets of the ingress held-beat registers repaired for slew,
and the walk position copies' load logic and the reuse compare copies
placed with their flops. The two V1.S.2 markers were not traced. The
integration notes still give run 14's figures. The DRC deck ran on 94 of
the 468 windows, and the other 374 were not run. Placement missed its
-45 ps goal (-89.7 ps). The late context take, the worst placed path, is
not made by the bench (a weakness listed before), so an RTL change there
would not be shown by a failing test.
