..
   ===========================================================================
   18_skewed_clocks.rst : run 18, skewed clocks for the setup groups
   ===========================================================================

===========================================
Run 18: Skewed Clocks for the Setup Groups
===========================================

Run 18 took the RTL of run 17 (commit edbb332) and its placed database, and
the flow of commits 62f8211, f03312b and a6c3280 from the tree stage to
GDS at 8 threads, with one full ``make signoff`` and the hand-off views.

Changes
=======

- **Skewed clocks.** The walk position copies of slices 1 to 3 (30 flops)
  and the context bits 153 and 436 (6 flops) are clocked late by a chain
  of three buffers beside them, as the coarse stage has been since run 14,
  and the six reuse compare copies are clocked early by one ``BUFx16f``
  fed from two tree levels above their leaf. Each group was chosen on run
  17's final database, where one side of it missed setup and the other
  had time to spare (specification, section 8).
- **Leaf split repeated.** A leaf net is split again while its remaining
  sinks span a macro (three more splits, among them run 17's
  ``clknet_leaf_231_clk_regs`` across ``g_window[1]``).
- **Chain ends.** No scan chain begins or ends on a late or early clocked
  flop (run 17: ``coarse_stage[13]`` headed chain 4, 57.9 ps of port
  register skew at SS).
- **ECO stage.** The slew repair skips ports (the first ECO stage of this
  run stopped on the ``pclk`` port), and the cells of the hold paths under
  0 ps at FF take the RVT flavor where their setup paths keep 30 ps.

Flow
====

.. table:: Run 18 by stage (func mode at SS unless named)

   ===============================  ==================  ===================  ==========
   Stage                            Figure              Run 18 (run 17)      Time
   ===============================  ==================  ===================  ==========
   Placement                        setup WNS / TNS     run 17's database    --
   Repair after the tree            setup WNS / TNS     -68.2 ps / -0.86 ns  307 s
                                                        (-68.2 / -1.84)
   Global route, first route        setup WNS, slew     -116.2 ps, 1,141
   Global route, third repair       setup WNS, slew     -37.1 ps, 214
                                                        (-125.0, 180)
   Global route, hold repair        hold before, added  -12.4 ps, 605
                                                        buffers (168)
   Global route, final              setup WNS / TNS     -69.1 ps / -1.66 ns  1,473 s
                                                        (-124.5 / -1.24)
   Detailed route                   violations          0 after 8 rounds     5,207 s
   ECO stage, before and after      setup WNS           -59.1 to -45.1 ps    316 s
                                                        (-161.5 to -122.3)
   ECO stage, before and after      setup TNS           -1.95 to -0.53 ns
   ECO stage, before and after      slew pins at SS     502 to 275
   ECO stage, before and after      hold at FF          -1.5 to +2.3 ps
   ===============================  ==================  ===================  ==========

Detailed routing went through 52,687, 12,498, 11,541, 753, 129, 44, 34,
34 and 0 violations and peaked at 41.2 GB. The hold repair at global
route added 605 buffers against run 17's 168, most of them on the short
paths into the late clocked flops, and it cost setup from -37.1 to
-69.1 ps. After routing two hold paths were under 0 ps at FF: a scan link
into a late walk position copy (-1.5 ps) and ``stage1_fifo`` into
``g_fifo[2]`` (-1.1 ps). Five RVT swaps in the ECO stage took hold at FF
to +2.3 ps, and setup stayed at -45.1 ps.

Sign-off
========

``make signoff`` ran the sign-off run (-j 4, 44 minutes). Its verdict::

   SIGNOFF FAIL xlat_slice (not signed off): 24 passed; failed: drc,
   clocks, record; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

drc and clocks failed only because their pending rows had nothing left
under them, and the rows are removed. record failed on the moved setup
figure (-122.27 to -45.07 ps). ``runs/signoff.csv`` was not renewed in
this run.

.. table:: Sign-off of run 18 against run 17

   ========================  ===================  ===================
   Item                      Run 17               Run 18
   ========================  ===================  ===================
   Setup WNS, func SS        -122.3 ps            -45.1 ps
   Setup endpoints missing   15                   31
   Hold, SS / TT / FF        +35.5 / +16.4 /      +32.5 / +16.9 /
                             +1.3 ps              +2.3 ps
   Data slew pins, SS / TT   226 / 120 / 105      263 / 153 / 127
   / FF
   Worst data slew, SS       226.0 ps             340.0 ps
   Clock slew, TT            9 pins, worst        0 pins, worst
                             132.6 ps             42.9 ps
   Port register skew, SS    57.9 ps              25.3 ps
                             (limit 45.45)        (limit 45.45)
   IR drop, VDD / VSS        2.39% / 2.98%        2.39% / 2.99%
   Power at SS               73.7 mW              74.1 mW
   DRC markers judged        1 (V1.S.2) in 94     0 in 94
   Mutants                   27 of 30, 18 of 20   27 of 30, 18 of 20
   Coverage, lines /         98.4% / 97.7%        98.4% / 97.7%
   branches
   ========================  ===================  ===================

The clocks check passes at every corner for the first time, and the DRC
deck found no marker in the 94 windows it ran on.

.. table:: Setup misses at SS in func mode (flow's ECO reading)

   =========  =============================================================
   Worst      From and to
   =========  =============================================================
   -45.1 ps   ``g_window[1]``'s read data to ``coarse_stage[90]``
   -33.7 ps   ``g_walker[0].upper_unit[0]`` to the walk position copies of
              ``g_upper_slice[1]`` (late clocked)
   -29.9 ps   ``u_ingress.in_ready`` to the request gate clone 33
   -28.9 ps   ``u_ingress.current_slot_valid`` to held-beat gate clones
   -24.1 ps   ``u_ingress.current_beats[8]`` to ``find`` and
              ``launch_error_unit``
   -21.2 ps   ``g_reuse_match[4]`` to ``contexts[*][153]`` (both skewed)
   =========  =============================================================

Project checks
==============

.. table:: Project checks on run 18

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           fail    360.4 ps worst, 13 of 19,046 clk sinks over
                                                 350 ps, mean 267.7 ps (run 17: 335.5 ps)
   Clock slew at every clock pin         fail    129 of 22,660 pins over 45 ps at SS, worst
                                                 121.9 ps (run 17: 129, 134.4 ps)
   Trunk wire on M5 to M7                fail    86.72% of 11,381.8 um (run 17: 88.16%)
   SLVT share, utilization, pin edges    pass    11.18%, 51.56%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   Hand-off views                        pass    built from the final database
   ====================================  ======  ==================================================

The 13 sinks over the insertion limit are the late clocked walk position
copies of ``g_walker[1]`` slices 1 and 2. Their late chain is fed from the
buffer that the repeated leaf split placed across ``g_window[1]``, so the
chain adds its 68 ps on top of a branch that was already late. Their
late clock was given for the setup of ``g_walker[0]``'s copies, and on run
17 those of ``g_walker[1]`` had 12.4 to 22.9 ps to spare, so a chain of
two buffers there, or none, is the next step.

The data slew grew at the scan enable nets. On run 17's global-route
database, routed again with the test inputs free, ``repair_design`` took
the scan enable and test mode pins over the limit from 85 to 0, so these
pins open after detailed routing, round the south macro row. A split of
those nets at the macros before repair (184 splits, 94 moved buffers) was
tried on the same database: it left 77 such pins before repair, and its
repaired figure was not read, because the trial stopped with EST-0104. It
is not in the flow.

Layout
======

.. image:: 18_route.png
   :width: 600

The picture shows the routed cells by unit in the colours of run 16:
``u_parser`` blue, ``u_descriptors`` green, ``u_ingress`` purple,
``u_builder`` orange, ``u_matcher`` olive, ``u_apb_regs`` brown,
``u_egress`` pink, ``u_trie`` teal, macros dark grey, buffers and fill
light grey.

Not done
========

``runs/signoff.csv`` was not renewed. The hand-off views were built but
their figures were not read into the integration notes, which stay at run
17. The DRC deck ran on 94 of the 468 windows, and the other 374 were not
run. Placement still misses its -45 ps goal (-89.7 ps, run 17's database).
