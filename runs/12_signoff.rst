..
   ===========================================================================
   12_signoff.rst : run 12 to sign-off with hold repair at global route
   ===========================================================================

====================================
Run 12: Sign-off with Hold Repair
====================================

Run 12 took the RTL of runs 10 and 11 (commit 6bd3e6d) and the flow of
commit 21f2431 with hold repair at global routing (a3bc030) through every
stage to GDS, at 8 threads, and made full sign-off runs on it. Its
placement, tree and global route repeat run 11 exactly up to the hold
repair.

Flow
====

.. table:: Run 12 by stage

   ==============================  ==============  =========  ==========
   Stage                           Figure          Value      Time
   ==============================  ==============  =========  ==========
   Placement                       setup WNS func  -78.2 ps   759 s
   Repair after the tree           hold, flow      +14.5 ps   300 s
   Global route, before repair     hold, flow      -21.2 ps
   Global route, after repair      hold, flow      +10.0 ps   352 s
   Global route                    overflow        0
   Detailed route                  violations      0          4,440 s
   ECO stage, Vt swap              setup WNS func  -81.6 ps
   ==============================  ==============  =========  ==========

The hold repair at global routing added 118 buffers and routed their nets
in the router's incremental mode. Detailed routing at 8 threads went
through 46,785, 9,762, 8,429, 396, 7, 1, 1 and 0 violations and peaked at
39.1 GB. The ECO stage swapped 4,600 cells to SLVT (share 7.0% to 10.5%):

.. table:: ECO stage of run 12, extracted parasitics

   ===============================  ==========  ==========
   Figure                           Before      After
   ===============================  ==========  ==========
   Setup WNS at SS, func            -251.0 ps   -81.6 ps
   Setup TNS at SS, func            -29.99 ns   -0.39 ns
   Hold WNS at FF, func             +0.3 ps     +0.3 ps
   Pins over the slew limit, SS     2,611       2,524
   ===============================  ==========  ==========

Hold held its margin from global routing to the end: the flow's final
reading at FF is +0.3 ps, where run 10 read -113.7 ps.

Sign-off
========

The first sign-off run (run 12a) judged every check but mutants, rtl,
levels, goals, faults and record, and was then stopped. Its timing agreed
with the flow's (-81.558 ps against -81.6 ps). It failed routing and drc
with 23,881 M2 minimum-area markers, 18,787 corner-spacing markers and
27,140 V1 enclosure markers that run 9 did not have. Sign-off's own note
named the cause::

   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The ECO stage wrote its database after extracting parasitics, so the
router's patches were lost. The stage now writes its swaps to a list, and
``flow/eco_apply.tcl`` makes them on the routed database as the router
left it. Run 12b is the full sign-off run after that fix.

Run 12b took 41 minutes on 4 parallel checks. Its verdict line::

   SIGNOFF FAIL xlat_slice (not signed off): 23 passed; failed: ir, record;
   open: drc, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The ir check failed only on its pending row, which is removed, and record
failed on the figures that moved since run 9 (``runs/signoff.csv`` is
renewed with ``--record``). Routing and LVS pass again with the router's
patches kept, and the 18 short M2 wires that run 12a's LVS found missing
from the GDS are no longer reported.

.. table:: Sign-off of run 12b against run 9

   ========================  ===================  ===================
   Item                      Run 9                Run 12b
   ========================  ===================  ===================
   Setup WNS, func SS        -233.6 ps            -81.6 ps
   Setup endpoints missing   2,106                18
   Setup TNS, func SS        -114.5 ns            -0.39 ns
   Hold, SS / TT / FF        -2.5 / -22.1 /       +29.5 / +9.9 /
                             -35.8 ps             +0.3 ps
   Data slew pins, SS        3,987                2,486
   Clock slew pins, TT       142                  30
   IR drop, VDD / VSS        6.42% / 7.80%        2.34% / 2.91%
   Power at SS               135.9 mW             70.9 mW
   DRC markers judged        1 (V1.S.2)           1 (V1.S.2)
   Synthesized cells         96,606               91,017
   Mutants                   27 of 30, 18 of 20   28 of 30, 18 of 20
   ========================  ===================  ===================

The one V1.S.2 marker lies at (199.80, 67.33) um in the 94 windows that
the deck ran on, where run 9's lay at (196.30, 69.49) um. Its cause was
not traced. The 47,473 markers in the 15 rules that stock blocks break
are not judged.

Setup
=====

Setup misses at SS only, by 81.6 ps on 18 of 39,624 endpoints (TNS
-0.39 ns); TT reads +97.2 ps. The worst path, from sign-off's
``timing/func/SS/setup.rpt`` (ns)::

   0.2756 ^ u_builder.low_window[1][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3564 v u_builder.low_window[1][2]$_DFF_P_/QN
   0.6298 v place67136/Y (BUFx3_ASAP7_75t_SL)   after 8 more buffers
   1.1365 ^ u_builder.u_crossbar.coarse_stage[44]$_DFFE_PP_/D
   1.0549   data required time
  -0.0816   slack (VIOLATED)

The select spends 274 ps in a tree of nine buffers before the crossbar's
logic.

Only 18 endpoints miss setup, all in the builder's crossbar. The worst
path starts at ``u_builder.low_window[1][2]``, which drives every coarse
stage of the crossbar. Synthesis merges the eight ``low_window`` copies of
commit b415932 back into one flop (run 12's netlist holds one), because
``read_slang`` drops a ``keep`` attribute on an ``always_ff`` block. A
test of Yosys with ``read_slang`` on two copies of a flop showed the same
merge with ``keep`` on the signal declaration and with a
``keep_hierarchy`` attribute in the source. The copies stayed two flops
when each sat in a module of its own, read with ``--keep-hierarchy`` as
the flow's synthesis reads the RTL, and ``setattr -mod -set
keep_hierarchy 1`` named those modules in the synthesis script (the
reader gives each instance its own module name, so the name takes a
wildcard). That is the fix for the next run. The flow's ``SYNTH_KEEP_MODULES``
selects each module by its exact name, so every per-instance name must be
given there.

Hold passes at SS, TT and FF in both modes.

Slew and clocks
===============

Data slew misses on 2,486 pins at SS, 1,384 at TT and 1,124 at FF (run
12a). The worst are placement buffers and logic inputs behind long nets,
and the enable nets of gate clones, one net per gate across all its
clones. Clock slew misses at TT on 30 of 18,913 pins (run 12a, down from
142 in run 9), worst 190.3 ps at ``u_ingress.g_buffer[0].g_beat[2].g_held.data[228]``.
That flop hangs on ``u_icg_clone13`` of its gate, whose net has 16 sinks
over 28 by 19 um and 153 um of wire, 120 um of it on M2 to M4. The other
misses are the ``pclk`` leaf net ``clknet_3_3_0_pclk``, which reaches the
two ``u_apb_cdc.u_preset_sync`` flops 95 um away from its other 18 sinks.

Two repairs of data slew after the tree were tried on run 12's databases:

.. table:: Slew repair trials on run 12

   ========================================  ================  ================
   Trial                                     Result            Why not kept
   ========================================  ================  ================
   ``flow/eco_repair.tcl`` on the routed     1,317 violations  detailed route
   database (``repair_design`` with 10%      found; 903        killed at 40 GB
   margins, hold at 10 ps, reroute of the    buffers, 393      within a fifth of
   2,692 changed nets)                       resized, 132      round 0 at 8
                                             hold buffers      threads, and at
                                                               4 threads as well
   ``repair_design`` with 10% margins on     2,042 to 142      setup in func
   global-route parasitics, then             pins over; 99 s   from -241.8 to
   incremental route                                           -401.1 ps
   ========================================  ================  ================

The setup loss of the second trial was read on its worst path, the same
crossbar path as above. The repair had strung chains of ``BUFx2`` and
``BUFx3`` repeaters, each driving 2 to 5 fF, along three of its nets: 14
repeaters at about 33 ps each, about 470 ps of the path's 1,172 ps from
clock to data pin. A third trial kept ``BUFx2`` and ``BUFx3`` out of the repair and gave it
a 60 um buffering wire length. It ended the same way (127 pins over,
setup -403.0 ps, 320 s), with chains of ``BUFx4f`` repeaters at 26 to
32 ps each on the same path. The spacing of the repeaters, and not the
buffer size, costs the time, so the chains follow from the 70 ps limit
with a 10% margin on these nets' wires. Putting the long nets on the
upper layers before this repair is the next thing to try.

Power grid and IR drop
======================

The static drop now passes: 2.34% on VDD and 2.91% on VSS, both at the
third header window macro (144.5, 15.0 um), against 3% (run 12a). Run 9
read 6.42% and 7.80% there. The change since is the macros' Liberty
without internal power (a22059d), with which sign-off no longer counts
the macros' internal power on top of their specified power. Why VSS reads
worse than VDD at every macro was not traced in this run. The drop maps below are made by ``scripts/drop_map.py``
from sign-off's ``ir/NET.voltage.csv`` (full red at 3%):

.. table:: Worst macros, static drop at SS (run 12a)

   ===============================  ======  ======
   Macro                            VDD     VSS
   ===============================  ======  ======
   ``g_window[2].u_window``         2.34%   2.91%
   ``g_window[0].u_window``         2.15%   2.61%
   ``g_fifo[2].u_fifo``             1.85%   2.43%
   ``g_fifo[0].u_fifo``             1.91%   2.42%
   ``g_window[3].u_window``         1.96%   2.41%
   ===============================  ======  ======

.. image:: 12_ir_vss.png

.. image:: 12_ir_vdd.png

Project checks
==============

.. table:: Project checks on run 12

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains, 0 mismatches
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    343.1 ps worst (limit 350, target 280 missed)
   Clock slew at every clock pin         fail    155 of 22,008 pins over 45 ps at SS, worst 196.5 ps
   Trunk wire on M5 to M7                fail    90.15% of 9,817.6 um (at least 98%)
   SLVT share, utilization, pin edges    pass    11.04%, 50.37%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   ====================================  ======  ==================================================

The trunk by layer, from ``scripts/check_clock_tree.py``::

   trunk nets                   333
   trunk wire on M2              92.3 um
   trunk wire on M3             350.5 um
   trunk wire on M4             524.6 um
   trunk wire on M5            4398.8 um
   trunk wire on M6            4342.7 um
   trunk wire on M7             108.7 um
   FAIL  trunk wire on M5 to M7   90.15% of 9817.6 um (at least 98%)

The hand-off trunk-layer report (``build/handoff/trunk_layers.txt``) gives
the same total by clock::

   clock  layer      length_um    share
   clk    M5 to M7      8534.1   89.87%
   clk    all           9496.5  100.00%   327 trunk nets
   pclk   M5 to M7       316.0   98.45%
   pclk   all            321.0  100.00%   6 trunk nets
   total  M5 to M7      8850.2   90.15%

The hand-off views built from the final database passed their agreement
check (39 of 39 items), and the hand-off timing reports read -81.6 ps of
setup and +29.5 ps of hold at SS, and +151.0 ps and +0.3 ps at FF.

The derates in use at SS, from ``scripts/report_derate.tcl``::

   Derates in use: SS, func mode, clocks propagated
   set_timing_derate -early 0.9500
   set_timing_derate -cell_delay -late 1.1130
   set_timing_derate -net_delay -late 1.0500
   set_timing_derate -cell_delay -late 1.1660 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]

Layout
======

.. image:: 12_route.png
   :width: 600

The picture shows the routed cells by unit: ``u_parser`` blue,
``u_descriptors`` green, ``u_ingress`` purple, ``u_builder`` orange,
``u_matcher`` olive, ``u_apb_regs`` brown, ``u_egress`` pink, ``u_trie``
teal, macros dark grey, buffers and fill light grey. The trie root stands
at the west edge, levels 1 to 5 along the north edge and the header window
and payload FIFO macros along the south edge.

Not done
========

The repair of hold, slew and load on the routed database (``make
repair``) is not in the chain, since its detailed route ran out of memory
twice. The low_window copies, the clone leaf nets and the data slew are
the next changes, and none of them was made in this run. The V1.S.2
marker was not traced. The hand-off views were built from run 12's final
database by ``make signoff``; the integration notes take their power, IR
drop, open items and worst insertion from run 12, and their pin, port
timing, Liberty and scan tables are still those of run 9.
