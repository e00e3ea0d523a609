..
   ===========================================================================
   13_kept_copies.rst : run 13, kept select copies and repair at global route
   ===========================================================================

=========================================================
Run 13: Kept Select Copies and Repair at Global Route
=========================================================

Run 13 took the RTL of commit 11a9b59 (the select copies kept through
synthesis) and the flow of commit 0e9c202 (clock leaves kept off both
sides of a macro, slew repair after timing repair, slew, load and setup
repair on global-route parasitics) through every stage to GDS, at 8
threads, and made one full ``make signoff`` on it.

Changes
=======

- **Kept copies.** Run 12's worst path started at the one ``low_window``
  flop that synthesis had left of eight copies. Each copy of the builder's
  window select, the crossbar's coarse and fine selects, the parser's
  match request and the walker buffer bit is now an instance of
  ``rtl/keep_reg.sv``, whose module carries ``keep_hierarchy``. Synthesis
  keeps it until technology mapping, and the Makefile flattens the mapped
  netlist with Yosys (no pass that merges registers runs there). The
  netlist holds 8 ``low_window``, 9 coarse, 8 fine issue and 8 fine select
  copies. Run 12's record says that a ``keep_hierarchy`` attribute in the
  source did not hold the copies; on the declaration of a module that
  holds only the copy register, it does. Bench, mutants and coverage pass
  on the change (``make function``, 261 s).
- **Clock leaves and macros.** The macros obstruct M1 to M4. A gate
  clone's sink group is split at any macro that its sinks surround (68
  splits, 836 clones against 805 in run 12), and after the tree is built,
  the sinks of a last-level tree net across a macro from their buffer are
  moved to a new buffer of the same cell (25 nets).
- **Slew after timing repair.** ``flow/cts_repair.tcl`` repairs slew and
  load once more after setup and hold repair.
- **Repair at global route.** ``flow/global_route.tcl`` repairs slew and
  load (10% margins) and then setup in func mode on global-route
  parasitics, legalizes, routes again from the start and then repairs
  hold as before.

Two trials on run 12's databases decided the last two changes:

.. table:: Trials on run 12's databases

   ==========================================  ====================  ================
   Trial                                       Result                Kept
   ==========================================  ====================  ================
   Repair after the tree on a wire model       27 pins over after    no: setup in
   with 1.5 times the platform's resistance    the repair, 121 with  flow mode -190.5
   and 1.1 times its capacitance               the heavier model     to -261.6 ps,
                                                                     and the global
                                                                     route crowded
   ``repair_design`` then ``repair_timing``    slew 2,042 to 844     yes
   on global-route parasitics, full reroute    pins; func setup
                                               -231.5 to -196.5 ps,
                                               TNS -23.5 to -3.4 ns
   ==========================================  ====================  ================

Flow
====

.. table:: Run 13 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 13 (run 12)      Time
   ===============================  ==================  ===================  ==========
   Synthesis and flattening         cells               92,026 (91,031)      108 + 10 s
   Placement                        setup WNS / TNS     -81.0 ps / -3.43 ns  877 s
                                                        (-78.2 / -7.06)
   Repair after the tree            setup WNS / TNS     -22.3 ps / -0.21 ns  518 s
                                                        (-71.8 / -0.93)
   Repair after the tree            slew pins over      26 (210)
   Global route, first route        setup WNS / TNS     -165.9 ps /
                                                        -20.05 ns
                                                        (-231.5 / -23.5)
   Global route, after repair       setup WNS / TNS     -87.1 ps / -2.30 ns  1,513 s
   Global route, after repair       slew pins, hold     797, +10.3 ps
                                                        (2,042, +10.0)
   Detailed route                   violations          0                    4,651 s
   ECO stage, before Vt swap        setup WNS / TNS     -105.9 ps /          232 s
                                                        -3.81 ns
   ECO stage, after Vt swap         setup WNS / TNS     -45.3 ps / -0.25 ns
                                                        (-81.6 / -0.39)
   ECO stage, after Vt swap         hold at FF          +4.4 ps (+0.3)
   ===============================  ==================  ===================  ==========

Global routing had no overflow in either route. Detailed routing went
through 47,243, 9,618, 8,667, 480, 26, 4, 4 and 0 violations and peaked at
39.0 GB. The ECO stage swapped 1,456 cells to SLVT (share 9.0% to 10.1%),
against 4,600 in run 12.

Sign-off
========

``make signoff`` took 37 minutes for the sign-off run (-j 4). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 23 passed; failed: rtl, drc,
   record; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

drc failed only because its pending row had nothing left to hold: the one
V1.S.2 marker of runs 9 and 12 is gone from the 94 of 468 windows that the
deck ran on, and the row is removed. record failed on the setup slack and
wire length that moved since run 12 (``runs/signoff.csv`` is renewed with
``--record``). rtl is taken up below.

.. table:: Sign-off of run 13 against run 12b

   ========================  ===================  ===================
   Item                      Run 12b              Run 13
   ========================  ===================  ===================
   Setup WNS, func SS        -81.6 ps             -45.3 ps
   Setup endpoints missing   18                   13
   Setup TNS, func SS        -0.39 ns             -0.25 ns
   Hold, SS / TT / FF        +29.5 / +9.9 /       +35.6 / +19.7 /
                             +0.3 ps              +4.4 ps
   Data slew pins, SS / TT   2,486 / 1,384 /      931 / 476 / 371
   / FF                      1,124
   Worst data slew, SS       307.2 ps             185.8 ps
   Clock slew pins, TT       30, worst 190.3 ps   14, worst 80.9 ps
   IR drop, VDD / VSS        2.34% / 2.91%        2.35% / 2.94%
   Power at SS               70.9 mW              71.7 mW
   DRC markers judged        1 (V1.S.2)           0 in 94 windows
   Wire length               1,007,000 um         952,980 um
   Mutants                   28 of 30, 18 of 20   27 of 30 (2 more
                                                  proved equivalent),
                                                  18 of 20
   ========================  ===================  ===================

The flow's ECO reading and sign-off agree on setup to 0.1 ps (-45.3 and
-45.289 ps) and on hold at FF (+4.4 and +4.426 ps).

Setup
=====

Setup misses at SS only, on 13 endpoints: 6 of the crossbar's coarse
stage behind the header window macros' read data, 1 behind a
``low_window`` copy, 4 parser context registers behind ``early_slot`` and
``late_buffer``, and 2 clock gate enables. The worst path, from the ECO
stage's report (ps)::

    270.2 ^ g_window[0].u_window.u_macro/rclk (fakeregfile_64x64)
    524.4 ^ g_window[0].u_window.u_macro/rdata_out[32]
    612.4 ...  place60864, place60863, wire88618, wire88617  (four buffers)
    783.8 ...  place58536, wire88305, wire88304              (three buffers)
   1012.2 ...  wire88271 to wire88267                         (five buffers)
   1117.4 ^ u_builder.u_crossbar.coarse_stage[32]$_DFFE_PP_/D
   1072.1   data required time
    -45.3   slack (VIOLATED)

The macro's read takes 254 ps (typical view with the 1.166 derate), and
twelve buffers carry the data from the south-west corner, where
``g_window[0]`` stands, to the builder in the south-east (picture below).
The ``low_window`` copies no longer drive a buffer tree: the worst copy
path is -4.3 ps. The window macros stand along the whole south edge,
while their reader sits at its east end; placing them nearer the builder,
or registering their read data beside each macro, is the next fix.

rtl
===

The rtl check proved every compare point but 32 (the fine select and
fine issue copies, undecided), and its random runs found 280 registers of
the crossbar's coarse stage differing from the RTL in cycle 2. The check
reads the RTL with its own Yosys script, which clears ``keep_hierarchy``
and flattens, so that the RTL side merges each group of copies into one
register. Its random runs, as the command's source reads, tie each RTL
register to one netlist register only: the other copies of a group start
from other random values. The copies load on every ``advance``, with the
coarse stage, and have no reset, so in the first cycles the netlist's
copies disagree with each other, as they also do in the RTL as written,
and the coarse stage loads other values than the merged RTL model gives.
The item is listed in ``signoff/pending`` with a reason starting
``tool:``. What stands for it on this run is sign-off's own: the final
netlist is proved equal to the synthesized one (equiv), and every bench
run passes on both from three random starts and from all ones (gatesim).
No project check of its own compares the netlist with the RTL yet.

Slew and clocks
===============

Data slew fell from 2,486 to 931 pins at SS (worst 185.8 ps). The repair
at global route ran on the nets as the router laid them; what remains is
the difference between global and detailed routing round the south
macros, and the nets that the last hold repair and the reroute changed.
No repair is made after detailed routing.

Sign-off's clock slew at TT fell from 30 to 14 pins and from 190.3 to
80.9 ps. The project's check at SS reads worse in count (206 of 22,193
pins against 155) and better in the worst pin (133.6 against 196.5 ps):
four of its five worst pins are the inputs of the buffers added for sinks
across a macro. Those hang on the net above, which grew to reach them,
and that net routes on M5 to M7. The trunk share fell from 90.15% to
88.17%, with 954 gate tree sinks against 923. Insertion fell from 343.1
to 323.4 ps.

The CTS log shows where the gate clones' leaf clusters come from: the
tree builder treats gates and clones as macro sinks and groups them four
to a buffer within a diameter of 333 um. With
``-macro_clustering_max_diameter 40`` on run 13's placed database (tree
stage only, after the sign-off run), the builder made the same number of
clusters (239) and 23 last-level nets still needed a split at a macro,
against 25: the diameter is not what puts those sinks across a macro, and
the setting was not kept.

Project checks
==============

.. table:: Project checks on run 13

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    323.4 ps worst (limit 350, target 280 missed)
   Clock slew at every clock pin         fail    206 of 22,193 pins over 45 ps at SS, worst 133.6 ps
   Trunk wire on M5 to M7                fail    88.17% of 9,929.7 um (at least 98%)
   SLVT share, utilization, pin edges    pass    10.66%, 50.63%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   ====================================  ======  ==================================================

The trunk by layer, from ``scripts/check_clock_tree.py``::

   trunk wire on M2              119.0 um
   trunk wire on M3              398.1 um
   trunk wire on M4              657.7 um
   trunk wire on M5             4459.5 um
   trunk wire on M6             4213.9 um
   trunk wire on M7               81.4 um
   FAIL  trunk wire on M5 to M7   88.17% of 9929.7 um (at least 98%)

The hand-off trunk-layer report (``build/handoff/trunk_layers.txt``) gives
the share by clock::

   clock  layer      length_um    share
   clk    M5 to M7      8279.2   88.10%
   pclk   M5 to M7       475.6   89.46%
   total  M5 to M7      8754.8   88.17%   352 trunk nets

The ``pclk`` share fell from 98.45% (run 12): five of its leaf nets were
split at a macro, and the nets above them now reach the new buffers.

The hand-off views built from the final database passed their agreement
check (39 of 39 items). The hand-off timing reports read -45.3 ps of setup
and +35.6 ps of hold at SS, and +204.1 ps and +4.4 ps at FF.

Layout
======

.. image:: 13_route.png
   :width: 600

The picture shows the routed cells by unit: ``u_parser`` blue,
``u_descriptors`` green, ``u_ingress`` purple, ``u_builder`` orange,
``u_matcher`` olive, ``u_apb_regs`` brown, ``u_egress`` pink, ``u_trie``
teal, macros dark grey, buffers and fill light grey. The trie root stands
at the west edge, levels 1 to 5 along the north edge and the header window
and payload FIFO macros along the south edge; the builder lies at the
south-east.

Not done
========

The repair on the routed database (``make repair``) is still out of the
chain. The window macros were not moved, and no project check compares the
netlist with the RTL. The IR drop maps of run 12 were not redrawn. The
integration notes' pin, port timing, Liberty and scan tables are still
those of run 9.
