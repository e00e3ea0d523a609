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
