..
   ===========================================================================
   20_reuse_flop.rst : run 20, reuse compare into a flop of its own
   ===========================================================================

=================================================
Run 20: Reuse Compare Into a Flop of Its Own
=================================================

Run 20 took the RTL of commit d9f74f5 (the eleventh change since freeze)
and the flow of commit af56825 through every stage from synthesis to
GDS at 8 threads. After its first ECO pass, sign-off read one port path
0.14 ps short, so the ECO stage was changed (commit 47a901b) and run
again on the same routed database. One full ``make signoff``, with the
hand-off views, was made on the second pass.

Changes
=======

Each change answers a finding of run 19's final database.

- **Reuse compare into one flop.** Run 19's worst path (-49.9 ps at SS)
  ran from ``start_view[197]`` through the reuse compare and 14 buffers
  into ``contexts[1][153]``, which was already clocked at 325.7 ps. The
  compare now ends in ``reuse_now``, which the context takes a cycle
  later, and the inner pass select takes ``reuse_now`` in that cycle.
  The late chain of the context bits moves to ``reuse_now``.
- **Gate clone groups split by span.** Sign-off's only clock slew misses
  of run 19 (5 pins at TT, worst 55.2 ps) hung on a held-beat clone that
  drove 16 registers over 63 um. A group is now split while its
  registers span more than 40 um (width plus height).
- **Late chains behind split buffers held lower.** The chain behind
  ``clkbuf_macro_27`` read 341.9 ps on the placement estimate and
  365.0 ps in sign-off, because the net into the split buffer goes round
  its macro. A chain behind any macro split buffer now stops at 322 ps
  instead of 342 ps.
- **ECO setup margin** (after the first pass, below). The setup swaps
  aim at 5 ps of slack instead of 0 ps.

Placement
=========

The new netlist placed at -90.3 ps in func mode at SS (run 17:
-89.7 ps), with 75 endpoints missing and 1.22 ns of TNS, on 124,832
cells at 58.0% utilization. The worst path now runs inside the parser's
stage pipeline, from ``g_stage[7].contents[654]`` into
``g_stage[8].contents[642]``. By unit the missing endpoints were::

   u_parser             29    -90.3  u_parser.g_stage[8].contents[642]$_DFF_P_/D
   u_admission           4    -34.4  u_admission.pace[0]$_SDFF_PN0_/D
   u_ingress            30    -14.9  u_ingress.buffer_extra[28]$_DFFE_PP_/D
   u_egress             10    -13.8  u_egress.m_axis_tkeep[3]$_SDFFE_PN0P_/D
   u_matcher             2     -2.6  u_matcher.match_dst_ipv4[29]$_DFF_P_/D

Tree stage
==========

The tree stage logged::

   clock_gates: 118 clock gates, 943 clones added, 108 splits at a macro, 71 for span
   cts: 1 flops of u_parser.reuse_now* on a late clock of 3 buffers
   cts: clkbuf_late_21 at 343.2 ps, its first buffer taken out
   cts: clkbuf_late_21, 2 buffers, flops at 320.2 ps, limit 322.0 ps
   cts: 8 buffers taken out of late chains and 0 put in

The span rule added 72 clones (871 on run 19). Nine of the 32 late
chains hang behind a macro split buffer and end between 297.2 and
321.9 ps on the estimate; the others end at or under 337.9 ps. The
rules left 24 chains of three buffers and 8 of two. No chain grew,
because none had 25 ps to spare under its limit.

Flow
====

.. table:: Run 20 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 20 (run 19)      Time
   ===============================  ==================  ===================  ==========
   Synthesis                        cells               95,478 (95,491)      128 s
   Placement                        setup WNS / TNS     -90.3 ps / -1.22 ns  1,000 s
                                                        (-89.7 / -2.0)
   Tree                             late chain buffers  8 out, 0 in          147 s
                                                        (13 out, 2 in)
   Repair after the tree            setup WNS / TNS     -3.3 ps / -0.01 ns   369 s
                                                        (-68.2 / -1.10)
   Global route, first route        setup WNS, slew     -84.0 ps, 1,533
                                                        (-120.9, 1,286)
   Global route, third repair       setup WNS, slew     -4.8 ps, 103
                                                        (-34.3, 189)
   Global route, hold repair        hold, buffers       +7.4 ps, 6
                                                        (-0.4, 63)
   Global route, final              setup WNS / TNS     -33.6 ps / -0.36 ns  1,922 s
                                                        (-36.3 / -0.49)
   Detailed route                   violations          0 after 12 rounds    6,347 s
                                                        (0 after 9)
   ECO stage, first pass            setup WNS           -40.3 to +0.3 ps     288 s
   ECO stage, second pass           setup WNS           -40.3 to +0.7 ps     311 s
                                                        (-80.1 to -49.9)
   ECO stage, second pass           setup TNS           -1.05 to 0 ns
                                                        (-1.03 to -0.20)
   ECO stage, second pass           slew pins at SS     360 to 179
                                                        (499 to 278)
   ECO stage, second pass           hold at FF          +2.8 to +2.8 ps
                                                        (-2.5 to +0.2)
   ===============================  ==================  ===================  ==========

The repair after the tree ended 65 ps better than on run 19, since the
reuse compare no longer crossed the parser into the contexts. At global
route the worst paths ran from ``u_ingress.current_beats[1]`` into the
ingress walk (``find`` and ``launch_error_unit``, -33.6 ps): about 30
cells of logic, launched at 276.0 ps and captured at 215.8 ps. Detailed
routing went through 52,360, 13,209, 11,695, 917, 192, 75, 39, 34, 34,
1, 1 and 0 violations and peaked at 41.6 GB.

The first ECO pass swapped 587 cells to SLVT for setup and 125 net
drivers for slew, and read +0.3 ps. The sign-off run on that pass was
stopped after 20 minutes, once its slack check had read::

   fail setup/func/SS: -0.00014 ns (at least 0), s_axis_tkeep[12] to
   u_admission.pace[0]$_SDFF_PN0_/D; 1 of 40008 endpoints miss

The ECO stage now swaps the cells of every path under 5 ps (commit
47a901b). The second pass swapped 745 cells for setup and 124 for slew,
and read +0.7 ps, with 9 paths left under 5 ps whose cells were all SLVT
already. The slack check on the second pass read the same -0.14 ps.

Every logic cell of that path was already SLVT, and its capture flop
hangs on an early leaf (215.9 ps against the 264.9 ps reference of the
port budget). A trial of the ECO stage on the same routed database also
swapped the scan flop at the end of each path under 5 ps (100 flops,
guarded by the hold paths at FF from their outputs). It read +1.1 ps but
did not select ``pace[0]``, which indicates that the flow reads this
path with 5 ps or more of slack where sign-off reads -0.14 ps. The
cause of that difference was not found, and the trial is not in the
flow.

Sign-off
========

``make signoff`` ran the sign-off run on the second pass (-j 4,
45 minutes). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: clocks,
   record; open: drc, slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

clocks failed on one item only::

   fail pending/*: nothing fails under the pending row xlat_slice:clocks: remove the row

Every clock check passed, with 36.4 ps of clock slew at TT (run 19: 5
pins over, worst 55.2 ps), so the row is removed. record failed on the
moved setup figure (-49.86 to -0.14 ps), and ``runs/signoff.csv`` was
renewed from a run of the figure checks with ``--record`` on the same
database. drc found three V1.S.2 markers, one more than run 19, in other
places.

.. table:: Sign-off of run 20 against run 19

   ========================  ===================  ===================
   Item                      Run 19               Run 20
   ========================  ===================  ===================
   Setup WNS, func SS        -49.9 ps             -0.14 ps
   Setup endpoints missing   12                   1
   Setup TNS, func SS        -0.20 ns             -0.00014 ns
   Hold, SS / TT / FF        +34.1 / +17.1 /      +33.8 / +18.1 /
                             +0.2 ps              +2.8 ps
   Data slew pins, SS / TT   259 / 121 / 106      179 / 67 / 54
   / FF
   Worst data slew, SS       244.6 ps             204.0 ps
   Clock slew, TT            5 pins, worst        0 pins, worst
                             55.2 ps              36.4 ps
   Port register skew        not read             58.8 ps, passes
   IR drop, VDD / VSS        2.39% / 2.98%        2.37% / 2.95%
   Power at SS               74.1 mW              74.5 mW
   DRC markers judged        2 (V1.S.2) in 94     3 (V1.S.2) in 94
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   Coverage, lines /         98.4% / 97.7%        98.4% / 97.7%
   branches
   ========================  ===================  ===================

The worst data slews are now the scan enable pins of the ingress
held-beat registers (204.0 ps at
``g_buffer[1].g_beat[3].g_held.data[119]``). On run 19's routed layout
the scan enable nets with the longest wire ran along the 14 um strip
between the south macro row and the south edge, where M1 to M4 are
crowded and the router took them up to M6 and M7: ``net51171`` drives
two SE pins 28 and 46 um from its buffer through 199.6 um of wire.

Project checks
==============

.. table:: Project checks on run 20

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    337.9 ps worst, 0 of 19,058 sinks over 350 ps,
                                                 mean 264.3 ps over clk (run 19: 365.0 ps, 6)
   Clock slew at every clock pin         fail    105 of 22,832 pins over 45 ps at SS, worst
                                                 92.6 ps (run 19: 127, 138.7 ps)
   Trunk wire on M5 to M7                fail    87.42% of 11,320.7 um (run 19: 87.12%)
   SLVT share, utilization, pin edges    pass    10.72%, 51.53%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    39 of 39 view checks on the final database
   ====================================  ======  ==================================================

The insertion limit is met at every sink for the first time. The worst
sinks are the three ``contexts[*][436]`` flops on their late chain (336.7
to 337.9 ps). The worst clock pin slews are the
inputs of the two root buffers and of ``clkbuf_0_pclk`` (88.7 to
92.6 ps), which the clock ports drive, and the inputs of macro split
buffers. The trunk by layer::

   trunk nets                                           512
   trunk wire on M2                                     252.4 um
   trunk wire on M3                                     628.4 um
   trunk wire on M4                                     542.8 um
   trunk wire on M5                                     5258.8 um
   trunk wire on M6                                     4454.3 um
   trunk wire on M7                                     183.9 um
   FAIL  trunk wire on M5 to M7   87.42% of 11320.7 um (at least 98%)

Layout
======

.. image:: 20_route.png
   :width: 600

The picture shows the routed cells by unit in the colours of run 16:
``u_parser`` blue, ``u_descriptors`` green, ``u_ingress`` purple,
``u_builder`` orange, ``u_matcher`` olive, ``u_apb_regs`` brown,
``u_egress`` pink, ``u_trie`` teal, macros dark grey, buffers and fill
light grey.

Not done
========

The DRC deck ran on 94 of the 468 windows, and the other 374 were not
run. Placement still misses its -45 ps goal (-90.3 ps). The end flop
trial above was read on the flow's own figures only, and no sign-off
run was made on it. The integration notes still give run 19's figures,
although the hand-off views were rebuilt from run 20.
