..
   ===========================================================================
   09_upright_root.rst : the upright trie root through the back end
   ===========================================================================

==========================
Run 9: Upright Trie Root
==========================

Run 9 took the RTL of commit 37b2370 (the frozen RTL with the egress reset
of ``m_axis_tkeep``, ``tlast`` and ``tuser``) through every stage with the
floorplan of commit fe7f59a, at 8 threads up to global routing and 14 in
detailed routing. Synthesis gave 96,620 cells (run 8: 97,376).

Floorplan
=========

Run 8 stopped in detailed routing because the trie root, on its side, has
pins that the router cannot reach. The router's own pin access
(``pin_access``) reproduces this on run 8's floorplan alone::

   [ERROR DRT-0073] No access point for u_trie.u_root.u_macro/rd_out[0] (fakeram7_2048x39).

The root now stands in R180 at the west edge, with its pins facing east,
and its 166.6 um height sets the core height at 618 rows. On run 9's
floorplan ``pin_access`` passed every macro pin (2,559 pins) and was
stopped by a 15-minute time-out while it worked through the standard-cell
patterns. At 52% the core is 247.54 x 166.86 um, 1.48 times as wide as it
is tall, so the east and west margins were widened to 3.02 um to give a die
of 253.58 x 169.02 um (aspect 1.500). The starting utilization is 51.99%.
The stream pins moved to M6 alone, which passes above the root's M1 to M4
obstruction.

Levels 1 to 5 stand along the north edge, level 1 across a 14 um channel
from the root's read data. Two rows of window and FIFO pairs were placed
side by side, each on 6 threads. Both global routes after placement
(``flow/trial_route.tcl``, 10 rounds) ended without overflow:

.. table:: Trial global route after placement, two rows of pairs

   ===============================  ==========  ===========  =========  ==========
   Pairs along the south edge       Overflow    Wire demand  Func WNS   Func TNS
   ===============================  ==========  ===========  =========  ==========
   West three quarters              0           1,524,015    -144.5 ps  -77.0 ns
   Root to the test pins (kept)     0           1,481,755    -278.4 ps  -103.8 ns
   ===============================  ==========  ===========  =========  ==========

Both placements have the same worst group, about 1,300 endpoints in the
parser's ICMP context registers behind the launch-slot select, and the
worst slack of that group moves by over 100 ps between placements. The
wider row was kept for its lower wire demand.

Placement
=========

Timing-driven placement took 25 minutes::

   func mode, worst setup slack (ps)        -278.4
   func mode, total negative slack (ps)     -103836.0
   placed cells                             123602
   utilization (%)                          58.1
   SLVT share of cells (%)                  6.2

.. image:: 09_place.png
   :width: 600

Clock tree, scan and repair
===========================

The tree stage cloned 123 clock gates into 910 and held the 22 SRAM clock
pins off the tree builder. Stitching made seven ``clk`` chains of 2,708
flops (the last 2,703) and one ``pclk`` chain of 92. The clock latency
report on placement parasitics gives 323.6 ps of insertion at the worst
sink (a payload FIFO's read clock), against 350 ps. Repair took 16
minutes::

   setup  -326.6 ps -> -149.5 ps (flow mode, 395 of 3,952 endpoints worked)
   hold   1,727 endpoints, -61.5 ps -> +10.0 ps (2,464 buffers)
   slew   1,034 nets repaired with 2,848 buffers

Global route
============

Five congestion rounds ended in 4 minutes with 85 overflowed edges, against
1,200 in run 8::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              868544        398541           45.89%             1 /  0 / 4
   M3             1229642        551465           44.85%             0 /  0 / 0
   M4              947096        367617           38.82%             4 /  0 / 21
   M5              986452        183159           18.57%             0 /  0 / 0
   M6              699180        203916           29.17%             2 /  0 / 60
   M7              765135         18479            2.42%             0 /  0 / 0
   Total          5496049       1723177           31.35%             7 /  0 / 85

On global-route parasitics the flow mode reads -206.5 ps of setup slack and
-30.7 ps of hold slack. No repair is made at this stage.

Detailed route
==============

Pin access passed every pin of the upright root and took about 23 minutes
before the first round. The router took 101 minutes on 14 threads, with a
peak of 41.8 GB, and ended with no violation after nine rounds::

   Round                   0       1      2      3     4    5    6    7    8
   Violations              45,891  9,739  8,192  370   32   6    1    1    0

Rounds 0 to 2 took 29, 25 and 20 minutes, most of their markers being M2
end-of-line keep-outs and shorts. From round 3 on only tiles with markers
were routed again, and the last six rounds took under 10 minutes together.
The route holds 1,007,048 um of wire and 1,441,057 vias. The antenna check
found no net or pin violation.

Fill and final views
====================

Fill placed 138,299 decap and filler cells. The flow's own reading on
extracted parasitics (``reports/6_final_summary.txt``, flow mode, SS for
setup and FF for hold) is +8.4 ps of setup slack and -4.7 ps of hold slack
(``rst_n`` to the first core reset synchronizer stage). Sign-off's timing
below is the one that counts.

.. image:: 09_route.png
   :width: 600

Sign-off
========

One full ``signoff run signoff/xlat_slice.toml --record`` was made on the
routed layout and its GDS, on 6 parallel checks, in 55 minutes. Its verdict
line::

   SIGNOFF FAIL xlat_slice (not signed off): 15 passed; failed: routing, power, lvs, corners, parasitics, sdc, constrained, exceptions; open: ir, drc, slack, clocks, electrical

The eight failed checks failed only on their pending rows, which dated from
run 8 and under which nothing failed any more. Those rows were removed, and
the open items below were written into ``signoff/pending``. A run of the
eight checks alone (``--only``) on the same layout then passed each of
them.

.. table:: Open sign-off items of run 9

   ==========  ==============================================================
   Check       Figure
   ==========  ==============================================================
   slack       setup -233.6 ps at SS (func), 2,106 of 40,012 endpoints,
               TNS -114.5 ns; hold -2.5 / -22.1 / -35.8 ps at SS / TT / FF
   electrical  3,987 data pins over 70 ps at SS, worst 230.6 ps
   clocks      142 of 19,052 clock pins over 45 ps at TT, worst 126.6 ps
   ir          6.42% on VDD, 7.80% on VSS at the third header window
   drc         1 marker (V1.S.2) in 94 of 468 windows
   ==========  ==============================================================

The worst setup path runs from ``u_builder.stage1_window`` through a tree
of five placement buffers (270 ps) into the crossbar's coarse stage, the
fan-out that the plan meant to break with registered select copies::

   0.2629 ^ u_builder.stage1_window$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3416 ^ u_builder.stage1_window$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.6107 ^ place77270/Y (BUFx3_ASAP7_75t_L)
   1.2923 ^ u_builder.u_crossbar.coarse_stage[81]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  -0.2336   slack (VIOLATED)

The flow's own reading at the end of ``flow/finish.tcl`` gave +8.4 ps of
setup slack on the same database. The cause of the 242 ps difference has
not been found, so the flow's final summary is not to be trusted until it
has.

Port skew passed at every corner (40.0 ps at SS against 45.5 ps), and the
power check read 135.9 mW at SS. The drop is highest at the macros, whose
power enters through their M4 supply pins and the vias of their macro
grids, while the average drop is 0.75% on VDD. Five mutants survived,
among them a new one in the egress reset values, which the bench did not
check. The bench now checks those values at each release of ``rst_n``
(commit 4aea392), and with it the same mutant draw leaves four survivors
(28 of 30 and 18 of 20 caught, ``make function``).

Project checks
==============

The project's checks ran on the final netlist and database:

.. table:: Project checks on run 9

   ====================================  ======  ==================================================
   Check                                 Result  Figure
   ====================================  ======  ==================================================
   Scan shift, every chain               pass    8 of 8 chains, 0 mismatches
   Four-state reset simulation           pass    no control output unknown after reset
   Insertion delay, every sink           pass    315.7 ps worst (limit 350, target 280 missed)
   Clock slew at every clock pin         fail    385 of 22,390 pins over 45 ps at SS, worst 153.0 ps
   Trunk wire on M5 to M7                fail    90.93% of 9,489 um (at least 98%)
   SLVT share, utilization, pin edges    pass    8.45%, 51.99%, 0 misplaced
   Derates at SS and FF                  pass    shown at both corners
   ====================================  ======  ==================================================

Not run on this layout: an ECO round for hold, slew and setup, which is the
next stage.
