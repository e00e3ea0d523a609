..
   ===========================================================================
   08_frozen_rtl.rst : the frozen RTL through the back end
   ===========================================================================

=============================
Run 8: Frozen RTL to Layout
=============================

The RTL of commit ab6dc47 (the RTL freeze) was taken through every stage of
``make gds``, at 8 threads to the clock tree repair and 14 threads after it.
Synthesis gave 97,376 cells (19,052 flops), under the sign-off size ceiling
of 100,050. The floorplan held 52.00% at a core of 264.3 x 164.7 um (aspect
1.60), with the south macro pairs spread over two thirds of the edge.

Placement
=========

Timing-driven placement took 33 minutes, most of it in 19 routability
rounds whose congestion stayed near 1.05. The summary of
``flow/place.tcl``::

   func mode, worst setup slack (ps)        -276.4
   func mode, total negative slack (ps)     -191269.0
   placed cells                             129195
   utilization (%)                          59.4
   SLVT share of cells (%)                  7.4

   u_parser           1443   -276.4  u_parser.contexts[1][153]/D
   u_matcher           140   -193.3  u_matcher.embed_src_ipv6[55]/D
   u_admission           8   -157.1  u_admission.s_axis_tready/D
   u_ingress           312   -112.0  u_ingress.launch_view[12]/D
   u_descriptors         7     -7.4  u_descriptors.ready[3]/D
   u_builder             1     -1.1  u_builder.stage1_generated[50]/D

The RTL changes removed the four paths of run 6 (-785.5 ps at the matcher,
-683.2 ps at ``s_axis_tready``). The worst path now runs from
``u_ingress.launch_slot[0]`` into the ICMP context registers of the parser:
of its 1,134 ps, about 480 ps are twelve placement buffers, because one
launch-slot flop selects header fields for every context across the
parser's region. A copy of the launch slot beside each context, or a
registered select, is the RTL fix. Placed timing is not within 5% of the
period.

.. image:: 08_place.png
   :width: 600

Clock tree
==========

With the gate clones of run 7 as ``ICGx3``, the clock check
(``scripts/check_clock_tree.py``, SS, placement parasitics) found 11,274 of
22,261 clock pins over the 45 ps limit. Nearly all were registers on a
clone. Swapping the 910 clones on the same tree gave the counts below, so
the clones are ``ICGx8DC``, and leaf clusters went from 24 sinks within
50 um to 20 within 40 um.

.. table:: Clock pins over 45 ps at SS, by the cell that drives them

   ==============  ============  ============  ==============
   Driver          ICGx3 clone   ICGx5 clone   ICGx8DC clone
   ==============  ============  ============  ==============
   Clock gate      10,029        1,548         35
   Leaf buffer     217           217           223
   ==============  ============  ============  ==============

The same check also found two payload FIFO clock pins on the ``pclk`` tree,
because the SRAM pins were hung on the nearest leaf of any clock. The
leaves are now followed from the ``clk`` port, and the check reports 22 of
22 SRAM clock pins on the ``clk`` tree.

After stitching (seven ``clk`` chains of 2,708 flops and 2,703, one
``pclk`` chain of 92), repair took 18 minutes::

   setup  -376.1 ps -> -223.9 ps (flow mode, 404 of 4,049 endpoints worked)
   hold   1,865 endpoints, -74.5 ps -> +9.3 ps
   slew   1,587 nets repaired with 4,165 buffers

Global route
============

The first global route ran 30 congestion rounds in about an hour, then
began 30 more with the non-default rules of the clock nets dropped
(GRT-0273), and was stopped. With five rounds (``flow/global_route.tcl``)
it ended in 12 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880244        499612           56.76%             4 /  1 / 168
   M3             1244865        691413           55.54%             1 /  1 / 12
   M4              956052        485467           50.78%             3 /  0 / 378
   M5             1000231        316595           31.65%             2 /  2 / 36
   M6              704116        247015           35.08%             3 /  0 / 591
   M7              773037         43315            5.60%             1 /  1 / 15
   Total          5558545       2283417           41.08%            14 /  5 / 1200

About 60% of the overflow lies at x 120 to 140 um, y 0 to 80 um, beside
the third payload FIFO and the fourth pair, where the read data of the two
east pairs meet the builder's registers and their gate clones
(``u_builder.previous_clock_clone*``). Spreading the pairs moved the hot
spot of run 6 east but did not remove it. M7 carries 5.6% of its capacity,
so the builder's horizontal traffic has room one layer up if the read data
enters the builder from the north. Repair on global-route parasitics, in
incremental mode, had not ended after 20 minutes and was dropped from the
stage.

Detailed route
==============

The detailed router stopped during pin access, before its first round::

   [WARNING DRT-0418] Term u_trie.u_root.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0073] No access point for u_trie.u_root.u_macro/rd_out[0] (fakeram7_2048x39).

All 92 pins that the router warned about, every one on the trie root, were off the M4 grid, because the
floorplan put the rotated root's pins on M5 tracks only. With the root moved
down by 16 nm by hand on this database, which put every pin on both grids,
the warning went away but the error stayed. Two more trials, vias allowed
inside M4 and M5 pins, and the M4 tracks moved to the M5 pitch, failed the
same way.

The cause is the macro's abstract. Each pin is a 24 nm square on M4 at the
macro's edge, and the macro's M4 obstruction covers the whole macro, pins
included. Upright, a pin is reached by an M4 wire in the preferred
direction from outside the edge. On its side the pins face south in a row
at 48 nm, and the only ways in are an M4 stub against the preferred
direction or a via whose M4 enclosure (46 nm along the row) reaches the
neighbouring pins and the obstruction. The trial global route of runs 5 and
6 reached every pin, but global routing does not check pin access.

The root must therefore stand upright, with its pins facing the logic. Its
height of 166.6 um then sets the core height at 618 rows (166.9 um), and 52%
of the frozen netlist's area gives a core of 260.9 x 166.9 um (aspect 1.56),
inside the required 1.5 to 1.8. The floorplan now puts a macro on its side on both grids, which any
rotated macro needs. No layout beyond global route, no GDS and no extracted
timing exist for run 8.

Derates
=======

``scripts/report_derate.tcl`` read the clock-tree database at SS and at FF,
each in a session of its own, on placement parasitics. Both reports give the
derates of the specification, as the timer writes them back (SS shown)::

   set_timing_derate -early 0.9500
   set_timing_derate -cell_delay -late 1.1130
   set_timing_derate -net_delay -late 1.0500
   set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   set_timing_derate -cell_delay -late 1.1660 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   report_derate: SS derates as specified
   report_derate: FF derates as specified

Sign-off run
============

A full ``signoff run`` (``-D layout=build/flow/5_1_grt.odb -j 8 --record``)
judged the global-route database, the furthest layout of this run, in about
20 minutes::

   PASS  placement    4 of 4    PASS  bench       16 of 16   PASS  crossings  6 of 6
   PASS  size         2 of 2    PASS  coverage     3 of 3    PASS  equiv      6 of 6
   PASS  design      14 of 14   PASS  macros      19 of 19   PASS  mutants    2 of 2
   PASS  grid         7 of 7    PASS  structure    7 of 7    PASS  gatesim   24 of 24
   PASS  rtl          7 of 7    PASS  goals        1 of 1
   FAIL  routing      4 of 6    opens: 133072 of 133078 signal nets open
   ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
         corners, power, ir   extraction found no routed net
   ERROR drc, lvs             there is no file build/flow/results/final.gds
   SIGNOFF FAIL xlat_slice (not signed off): 14 passed

Every failure follows from the missing detailed route and is listed in
``signoff/pending``. The figures went to ``runs/signoff.csv``.

The scan check (``scripts/scan_shift.py``) traced the eight chains of the
netlist written from the clock-tree database::

   chain  clock   length  links  parity
       0  clk       2708    429    even
       1  clk       2708   1097    even
       2  clk       2708    940    even
       3  clk       2708    426    even
       4  clk       2708    319    even
       5  clk       2708    492    even
       6  clk       2703    313     odd
       7  pclk        92     73    even

It then shifted 5,480 cycles through all eight chains at once in Icarus
with every SRAM enable held low, with no mismatch and no unknown bit
(``scan_shift: PASS``, 578 s). The final netlist has not been checked,
because run 8 has none.
