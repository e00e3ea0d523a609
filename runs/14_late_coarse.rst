..
   ===========================================================================
   14_late_coarse.rst : run 14, reset copies and a late coarse stage clock
   ===========================================================================

=====================================================
Run 14: Reset Copies and a Late Coarse Stage Clock
=====================================================

Run 14 took the RTL of commit 73d04fa and the flow of commit 765c043
through every stage to GDS at 8 threads, and made one full ``make
signoff`` and ``make handoff`` on it.

Changes
=======

- **Reset on the select copies.** Every copy of a select group in
  ``rtl/keep_reg.sv`` clears on the core reset. Run 13's sign-off RTL
  comparison failed because the copies started from unequal values.
- **Window select copies on the free clock.** The ``low_window`` copies
  load on ``advance`` from ``clk`` rather than from stage 1's gated clock.
- **Parser buffer selects.** The early and late capture-buffer selects of
  the context headers are registered in one copy per 64-bit unit of the
  header window (10 each) and one more for the late upper-layer unit. Run
  13's worst parser path started at the single early select, which
  synthesis had merged with ``early_slot[0]`` and which drove 640 mux
  selects through six buffers.
- **Late coarse stage clock.** The tree stage moves the crossbar's coarse
  stage flops of each leaf net to a ``BUFx4`` and ``BUFx16f`` pair fed from
  that leaf net (280 flops on 19 pairs), because on run 13's final database
  their worst input path missed by 45.3 ps and their worst output path had
  183.7 ps to spare.
- **Second repair at global route.** After the second global route, slew,
  load and setup (func) are repaired again on its wires, and the new cells
  are routed incrementally with the hold buffers.

Bench 16 of 16, mutants 27 of 30 and 18 of 20, and coverage passed on the
RTL before the run (``make function``, 259 s).

Flow
====

.. table:: Run 14 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 14 (run 13)      Time
   ===============================  ==================  ===================  ==========
   Synthesis and flattening         cells               92,118 (92,026)      115 + 10 s
   Placement                        setup WNS / TNS     -119.2 ps /          1,011 s
                                                        -6.77 ns
                                                        (-81.0 / -3.43)
   Repair after the tree            setup WNS / TNS     -69.0 ps / -0.74 ns  473 s
                                                        (-22.3 / -0.21)
   Global route, first route        setup WNS / TNS     -123.9 ps /
                                                        -13.83 ns
                                                        (-165.9 / -20.05)
   Global route, second route       setup WNS, slew     -105.5 ps, 911 pins
   Global route, second repair      setup WNS, slew     -46.2 ps, 205 pins
   Global route, final              setup WNS / TNS     -62.4 ps / -1.20 ns  2,099 s
                                                        (-87.1 / -2.30)
   Global route, final              slew pins, hold     238, +9.5 ps
                                                        (797, +10.3)
   Detailed route                   violations          0                    4,929 s
   ECO stage, before Vt swap        setup WNS / TNS     -92.5 ps / -2.41 ns  310 s
   ECO stage, after Vt swap         setup WNS / TNS     -92.5 ps / -0.71 ns
                                                        (-45.3 / -0.25)
   ECO stage, after Vt swap         hold at FF          +5.0 ps (+4.4)
   ===============================  ==================  ===================  ==========

Global routing had no overflow in any route. Detailed routing went through
48,695, 10,449, 8,831, 399, 13, 4, 4 and 0 violations and peaked at 39.4 GB.
The ECO stage swapped 844 cells to SLVT (share 9.8% to 10.5%). It left the
worst path as it was, because every cell on it was already SLVT.

Sign-off
========

``make signoff`` took 44 minutes for the sign-off run (-j 4). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: drc,
   record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

rtl now passes (6 of 6 items), so its pending row is removed. drc failed on
one V1.S.2 marker at (195.91, 44.45) um in the 94 of 468 windows that the
deck ran on; it is listed in ``signoff/pending``. record failed on the
setup slack that moved since run 13 (``runs/signoff.csv`` is renewed with
``--record``).

.. table:: Sign-off of run 14 against run 13

   ========================  ===================  ===================
   Item                      Run 13               Run 14
   ========================  ===================  ===================
   Setup WNS, func SS        -45.3 ps             -92.5 ps
   Setup endpoints missing   13                   24
   Setup TNS, func SS        -0.25 ns             -0.71 ns
   Hold, SS / TT / FF        +35.6 / +19.7 /      +33.6 / +18.0 /
                             +4.4 ps              +5.0 ps
   Data slew pins, SS / TT   931 / 476 / 371      340 / 162 / 141
   / FF
   Worst data slew, SS       185.8 ps             185.1 ps
   Clock slew pins, TT       14, worst 80.9 ps    31, worst 85.1 ps
   IR drop, VDD / VSS        2.35% / 2.94%        2.36% / 2.95%
   Power at SS               71.7 mW              72.2 mW
   RTL comparison            fail (copies)        pass
   DRC markers judged        0 in 94 windows      1 (V1.S.2)
   Wire length               952,980 um           965,110 um
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   ========================  ===================  ===================

The flow's ECO reading and sign-off agree on setup (-92.5 and -92.472 ps)
and on hold at FF (+5.0 and +5.047 ps).

Setup
=====

Setup misses at SS only, on 24 endpoints. The worst is new: a walker's
end-of-walk position (``upper_unit``, the walk register's position) selects
one of 17 units of the capture buffer for ``upper_header``, through eight
levels of buffers for its fanout and then eight more across the die to the
register, and the register is clocked 42.7 ps before the position flop.
From the ECO stage's report (ps)::

    249.0 ^ u_parser.g_walker[1].u_walker.upper_unit[1]$_SDFFE_PN0P_/CLK
    318.0 ^ .../QN
    718.4 ...  select buffers (place61214 to place61210)
    884.9 v _128189_/Y  (unit mux)
   1132.7 ...  wire87614 to wire87554 (eight buffers)
   1175.1 v u_parser.g_walker[1].u_walker.upper_header[37]$_DFFE_PP_/D
   1082.6   data required time (capture clock 206.3)
    -92.5   slack (VIOLATED)

Then come the header window read paths into the coarse stage (worst
-83.1 ps from ``g_window[1]``, seven endpoints), the contexts' reuse
compare behind the early select copies (-38.2 ps), the late upper-unit
copy into the contexts (-25.5 ps) and three request gate clones (-13.2 ps).
The late clock moved the coarse stage flops to 281 to 301 ps of arrival at
SS (late derate), against 262 to 275 ps at the window macros. With the
early derate on the capture clock that is about 40 ps more time, but this
placement put the read data paths of ``g_window[0]`` and ``g_window[1]``
(south-west, among the ingress cells) through 12 to 20 buffers to the
builder in the south-east. The copies of the buffer selects did not help
the contexts' reuse bit: its worst path now starts at an early select copy
and misses by 38.2 ps, against 29.4 ps from the merged select in run 13,
because most of its delay is the 128-bit compare behind the six-way unit
select, not the select's fanout. Run 14's placement was also worse at the
walkers (-119.2 ps placed, against -81.0 ps).

The next fixes, by the paths above: copies of the walk position for the
unit selects, the reuse compare made per window unit ahead of the select,
and shorter window read paths.

A floorplan trial after the sign-off run packed the four window and FIFO
pairs against the test pins at their smallest gap (8 um), which moved
``g_window[0]`` from x = 37.4 to 81.7 um, and placed run 14's netlist with
the committed scripts. Placement read -137.5 ps and -27.14 ns (602 parser,
122 ingress and 10 admission endpoints), against -119.2 ps and -6.77 ns on
the committed floorplan: the ingress and parser lost the room west of the
pairs. The trial was stopped after the tree stage and not kept, so the
window read paths were not judged at global route. Their fix is left to
the RTL (a read-data register beside each macro) or to a smaller move.

Slew and clocks
===============

The second repair at global route took the data slew at sign-off from 931
to 340 pins at SS (worst 185.1 ps), 162 at TT and 141 at FF. What remains
is the difference between global and detailed routing; no repair is made
after detailed routing.

Sign-off's clock slew at TT rose from 14 to 31 pins (worst 85.1 ps). 21 of
them are ``u_apb_cdc`` registers on a ``pclk`` leaf net in the south-west,
among the window macros; the others are builder clock gate clones and the
input of one buffer added for sinks across a macro. The trunk share is
88.49% (run 13 88.17%), on 390 trunk nets.

Project checks
==============

.. table:: Project checks on run 14

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    301.0 ps worst (limit 350, target 280 missed)
   Clock slew at every clock pin         fail    193 of 22,308 pins over 45 ps at SS, worst 108.8 ps
   Trunk wire on M5 to M7                fail    88.49% of 10,217.7 um (at least 98%)
   SLVT share, utilization, pin edges    pass    11.02%, 50.68%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   ====================================  ======  ==================================================

The worst sinks of the insertion are the coarse stage flops behind their
late buffers (301.0 ps; run 13's worst, 323.4 ps, was elsewhere); the mean
over every ``clk`` sink is 255.2 ps. The worst clock pin slew at SS is at
the input of ``clkbuf_macro_13`` (108.8 ps), then at the roots of the two
``clk`` trees (87.2 and 86.4 ps) and at the ``u_apb_cdc`` registers.

The hand-off views built from the final database passed their agreement
check (39 of 39 items). The hand-off timing reports read -92.5 ps of setup
and +33.6 ps of hold at SS.

Layout
======

.. image:: 14_route.png
   :width: 600

The picture shows the routed cells by unit: ``u_parser`` blue,
``u_descriptors`` green, ``u_ingress`` purple, ``u_builder`` orange,
``u_matcher`` olive, ``u_apb_regs`` brown, ``u_egress`` pink, ``u_trie``
teal, macros dark grey, buffers and fill light grey. The ingress fills the
west half and the space between the two west window and FIFO pairs, and
the builder lies at the south-east.

Not done
========

The repair on the routed database (``make repair``) is still out of the
chain. The DRC marker touches the V1 of ``clknet_leaf_175_clk`` at
(195.921, 44.469) um, where the leaf reaches the clock pin of
``u_builder.u_stage2_gate.u_icg_clone1``; the via on its other corner was
not identified, no fix was made, and the other 374 windows were not run. The window macros were not moved. No new bench check was added for
the five mutant survivors; the README gives the argument for each.
