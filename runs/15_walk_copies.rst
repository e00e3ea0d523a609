..
   ===========================================================================
   15_walk_copies.rst : run 15, walk position copies and a three-buffer late clock
   ===========================================================================

===================================================================
Run 15: Walk Position Copies and a Three-Buffer Late Coarse Clock
===================================================================

Run 15 took the RTL of commit 32ec521 and the flow of commit ea3df76, with
the ECO stage of commit 2d44b3c, through every stage to GDS at 8 threads,
and made one full ``make signoff`` on it, with the hand-off views.

Changes
=======

- **Walk position copies (RTL).** Four copies of each walker's walk
  position drive 16 bits each of the upper-layer header select. The late
  header's unit select is decoded from one copy per 64-bit header unit, and
  the context reuse compare is made at each header start before the
  select. These answer run 14's three worst parser paths.
- **Three-buffer late clock.** The coarse stage flops hang from chains of
  three buffers (``BUFx4``, ``BUFx4``, ``BUFx16f``) instead of two.
- **Leaf buffers moved to their sinks.** A last-level tree buffer more than
  15 um from the centre of its sinks is moved there (seven buffers, six on
  ``pclk``).
- **Third repair at global route.** After the second repair, slew and load
  are repaired once more with 10% margins, and setup with two passes.
- **Slew in the ECO stage.** The drivers of nets over the slew limit at SS
  take the SLVT flavor, for up to three rounds.

Bench, mutants and coverage passed on the RTL before the run
(``make function``).

Flow
====

.. table:: Run 15 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 15 (run 14)      Time
   ===============================  ==================  ===================  ==========
   Synthesis and flattening         cells               93,693 (92,118)      96 + 8 s
   Placement                        setup WNS / TNS     -58.7 ps / -1.19 ns  739 s
                                                        (-119.2 / -6.77)
   Repair after the tree            setup WNS / TNS     -92.9 ps / -0.33 ns  315 s
                                                        (-69.0 / -0.74)
   Global route, first route        setup WNS / TNS     -249.9 ps /
                                                        -31.83 ns
                                                        (-123.9 / -13.83)
   Global route, second route       setup WNS, slew     -157.7 ps, 1,006
                                                        pins (-105.5, 911)
   Global route, second repair      setup WNS, slew     -148.4 ps, 211 pins
   Global route, third repair       setup WNS, slew     -138.4 ps, 179 pins
   Global route, final              setup WNS / TNS     -141.6 ps /          2,747 s
                                                        -2.11 ns
                                                        (-62.4 / -1.20)
   Global route, final              slew pins, hold     203, +10.0 ps
                                                        (238, +9.5)
   Detailed route                   violations          0                    4,411 s
   ECO stage, before Vt swap        setup WNS / TNS     -164.7 ps /          269 s
                                                        -4.90 ns
   ECO stage, after Vt swap         setup WNS / TNS     -164.8 ps /
                                                        -2.39 ns
                                                        (-92.5 / -0.71)
   ECO stage, slew pins at SS       before, after       388, 276
   ECO stage, hold at FF            before, after       +3.3, +0.3 ps
                                                        (+5.0 after)
   ===============================  ==================  ===================  ==========

Global routing had no overflow in any route. Detailed routing went through
51,568, 11,168, 9,386, 402, 13, 3, 3 and 0 violations and peaked at
40.4 GB. The ECO stage swapped 1,048 cells to SLVT for setup and 78 net
drivers for slew (share 11.1% to 11.9%).

The ECO stage ran four times on the routed database. Its first form wrote
the swap list as plain text, and three instance names with escaped
brackets could not be found again by ``flow/eco_apply.tcl``. The list is
now written as Tcl lists. The same reading also showed that the setup
swaps had taken hold at FF from +3.3 to -1.9 ps, through three swapped
cells on a walker's fragment path. A margin on the pin property
``slack_min`` held back no cell, although those paths ran through swapped
cells, so the stage now gathers the pins of every FF hold path under 15 ps once per
round and leaves their cells alone, for setup and for slew. Five cells
were held back, and hold at FF ended at +0.3 ps. A first form of that
query, made inside the walk of the setup paths, stopped the stage on
signal 11 in ``PathExpanded``, on setup path objects found before the
hold query; the query now comes after the walk.

Sign-off
========

``make signoff`` took 40 minutes for the sign-off run (-j 4). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: drc,
   record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

drc failed only because nothing failed under its pending row: the deck
found no marker beyond the rules that stock blocks break in the 94 of 468
windows that it ran on, so run 14's V1.S.2 marker is gone there and the
row is removed. record failed on the figures that moved since run 14
(cell area, power, setup slack and wire length), and ``runs/signoff.csv``
is renewed with ``--record``.

.. table:: Sign-off of run 15 against run 14

   ========================  ===================  ===================
   Item                      Run 14               Run 15
   ========================  ===================  ===================
   Setup WNS, func SS        -92.5 ps             -164.8 ps
   Setup endpoints missing   24                   51
   Setup TNS, func SS        -0.71 ns             -2.39 ns
   Hold, SS / TT / FF        +33.6 / +18.0 /      +33.1 / +15.9 /
                             +5.0 ps              +0.3 ps
   Data slew pins, SS / TT   340 / 162 / 141      247 / 126 / 113
   / FF
   Worst data slew, SS       185.1 ps             206.8 ps
   Clock slew pins, TT       31, worst 85.1 ps    7, worst 95.5 ps
   Port register skew        met                  55.2 ps at SS
                                                  (limit 45.45)
   IR drop, VDD / VSS        2.36% / 2.95%        2.36% / 2.98%
   Power at SS               72.2 mW              73.6 mW
   RTL comparison            pass                 pass
   DRC markers judged        1 (V1.S.2)           0 in 94 windows
   Wire length               965,110 um           1,051,031 um
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   ========================  ===================  ===================

The flow's ECO reading and sign-off agree on setup (-164.8 and
-164.83 ps) and on hold at FF (+0.3 and +0.255 ps).

The port register skew is new. ``u_builder.previous_high[73]`` is clocked
through ``clkbuf_macro_3``, one of the buffers added for sinks across a
macro, whose input net is long and which took 80.4 ps at SS with 189 ps
of slew at its input (the second worst slew pin of the run). The worst
clock slew at TT is at ``u_builder.stage1_kind[0]``, on the 16-sink leaf
net of the clock gate clone ``u_builder.u_stage1_gate.u_icg_clone14``
(98.7 ps at SS, 28.0 ps of wire delay to the flop).

Setup
=====

Placement improved on run 14 (-58.7 against -119.2 ps), and the walk
position copies removed run 14's worst path. Setup after routing is worse
(-164.8 against -92.5 ps), and the loss is in the header window read paths
into the crossbar's coarse stage. From the ECO stage's report (ps)::

    316.7 ^ g_window[1].u_window.u_macro/rclk  (clock network delay)
    570.9 ^ .../rdata_out[37]                   (macro read, 254.2)
    754.1 v wire93762 to wire93755 (five buffers)
   1145.7 v wire92287 to wire92027 (eleven more, three OA21 between)
   1288.1 ^ u_builder.u_crossbar.coarse_stage[37]$_DFFE_PP_/D
   1123.2   data required time (capture clock 254.1)
   -164.8   slack (VIOLATED)

The late clock was meant to give these paths time, but in this run the
window macros are clocked later than the coarse stage: 316.7 ps at
``g_window[1]`` against 254.1 ps (early derate) at the coarse stage flop.
Each macro's clock comes from its own ``BUFx12f`` leaf buffer, fed from
the net above the nearest register leaf, and on placement parasitics that
buffer alone took 76.5 ps into the 50.6 fF of the two macro clock pins
(``clkbuf_sram_4``, ``g_window[0]``). An earlier macro clock is limited
by the macros' own input paths: on run 14 the read address into
``g_window[0]`` had 10 ps to spare. The path itself is about 17 wire
buffers, every cell already SLVT, so the ECO stage cannot shorten it.

The next groups are the contexts' reuse compare behind the early select
copies (-105.7 ps, ``g_window_unit[4].u_early_copy`` into
``contexts[*][153]``), and the stage 7 walk buffer copy into stage 8
(-60.9 ps, ``u_walk_buffer`` into ``g_stage[8].contents``), which was also
the worst placed path (-58.7 ps, 41 endpoints). Its select net runs through
about ten buffers, about 400 ps at placement.

The next fixes, by the paths above: a stronger and earlier clock for the
window macros' read side that still meets their write and address paths,
or a read-data register beside each macro; copies of the walk buffer bit
per group of walker result selects (made after this run as the eighth
change since freeze, not yet run through the flow); and the reuse compare
split further.

Clocks and project checks
=========================

.. table:: Project checks on run 15

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    333.7 ps worst (limit 350, target 280 missed)
   Clock slew at every clock pin         fail    254 of 22,477 pins over 45 ps at SS, worst 189.0 ps
   Trunk wire on M5 to M7                fail    88.26% of 10,756.5 um (at least 98%)
   SLVT share, utilization, pin edges    pass    12.51%, 51.21%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    39 of 39 agreement items
   ====================================  ======  ==================================================

The worst insertion delay moved from the coarse stage (301.0 ps in run 14)
to the registers of the first ingress buffer (333.7 ps); the mean over
every ``clk`` sink is 259.2 ps. The worst clock pin slews at SS are at the
input of ``clkbuf_macro_3`` (189.0 ps, the buffer behind the port skew
above) and at the inputs of four leaf buffers, ``clkbuf_leaf_237_clk`` to
``clkbuf_leaf_240_clk`` (173.9 to 187.6 ps). All five hang from one
net, ``clknet_5_5_0_clk``, the gate tree's level 5 net in the channels
between the south macros: its driver at (105.9, 19.7) um feeds six leaf
buffers and ``clkbuf_macro_3`` within a box of about 30 by 29 um, over
163.4 um of routed wire. One net of the tree thus gives the worst clock
slews and the port skew; splitting it, or keeping its loads out of the
macro channels, is the next fix. The trunk has 418 nets (390 in run 14), with 1,262.5 um
of its 10,756.5 um on M2 to M4.

The hand-off views were built from the final database and passed their
agreement check (39 of 39 items). The hand-off timing reports read
-164.8 ps of setup and +33.1 ps of hold at SS, and +155.0 ps of setup and
+0.3 ps of hold at FF, with the aged derates listed at their head
(1.113 late on cells, 1.05 on nets, 1.166 on the macros). The trunk-layer
report gives, per clock::

     clock  layer      length_um    share
     clk    M5 to M7      8952.9   87.89%
     clk    all          10186.0  100.00%   412 trunk nets
     pclk   M5 to M7       541.1   94.84%
     pclk   all            570.5  100.00%   6 trunk nets

Layout
======

.. image:: 15_route.png
   :width: 600

The picture shows the routed cells by unit: ``u_parser`` blue,
``u_descriptors`` green, ``u_ingress`` purple, ``u_builder`` orange,
``u_matcher`` olive, ``u_apb_regs`` brown, ``u_egress`` pink, ``u_trie``
teal, macros dark grey, buffers and fill light grey. The builder lies at
the south-east and along the south edge between the window and FIFO
pairs, and the ingress fills the west half.

Not done
========

The eighth change since freeze (copies of the stage 7 walk buffer bit) was
made after this run and has not been through the flow. The clock paths of
the window macros and the net ``clknet_5_5_0_clk`` were read on the final
database only as far as given above; no fix was tried. The
integration notes still give run 14's figures, since run 15's views were
not compared with them. The DRC deck ran on 94 of the 468 windows, and the
other 374 were not run. Hold at FF meets by 0.3 ps, with no margin.
