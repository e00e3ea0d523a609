..
   ===========================================================================
   07_trial_back_end.rst : clock tree and scan trials on run 6's placement
   ===========================================================================

=========================================
Run 7: Clock Tree and Scan Trials (Run 6)
=========================================

The new back-end stages were first run on the placed database of run 6
(RTL 2681654, 163,074 cells), to find the structure of the clock tree and
the scan order before the frozen netlist was placed. Insertion was read in
the ``func`` mode at SS with the aged derates, on placement parasitics with
M5's resistance for clock wires.

The first tree was the tool's own, with every gated net given its own
subtree and the branches balanced by level. Its insertion reached 402 ps
against the 350 ps limit. A typical path passed ten buffers, four of them
delay buffers that padded the ungated branches to the depth of the gated
ones::

   clk (in)                                33.3
   clkbuf_0_clk  clkbuf_1_1_0_clk  delaybuf_28_clk  clkbuf_2_2_0_clk
   delaybuf_26_clk  delaybuf_27_clk  clkbuf_leaf_26_clk  delaybuf_20_clk
   u_descriptors.g_entry[0].u_delta_gate.u_icg/GCLK
   clkbuf_0_u_descriptors.g_entry[0].delta_clock
   clkbuf_1_0__f_u_descriptors.g_entry[0].delta_clock
   u_descriptors.g_entry[0].delta_value[7]/CLK   at 278.3 ps after the port

The tree builder gives every gated net a subtree of at least two levels,
however few its registers. The fix is ``flow/clock_gates.tcl``: each of the
128 clock gates is cloned by placement into gates (``ICGx3``) that drive at
most 16 registers directly, and only the root nets ``clk`` and ``pclk`` are
given a tree. The table compares the three trees on the same placement.

.. table:: Insertion at SS with aging, 19,897 clk registers

   ===========================================  ========  ========  ========
   Tree                                         Min (ps)  Mean      Max
   ===========================================  ========  ========  ========
   Stock, balanced levels, clusters of 16       158       351       402
   No level balance, clusters of 24 (50 um)     297       343       416
   976 gate clones, root nets only              242       284       344
   ===========================================  ========  ========  ========

Scan chains were first stitched by location before the tree (stripes of
2,846 flops, up the west half and down the east half). Hold repair after the
tree then found 10,258 endpoints, almost all on ``SI`` pins (worst -85.1 ps,
``u_parser.g_stage[3].contents[530]/SI``), because neighbours in a chain sat
on different leaves. Stitching was moved after the tree, with the flops of
one clock leaf kept together (``flow/scan_stitch.tcl``). Hold repair then
found 2,224 endpoints (worst -68.7 ps) and closed them to +9.8 ps.

Global route of this placement was stopped after ten of 100 congestion
iterations in 20 minutes, because the netlist was replaced by run 8. It was
not judged, and no detailed route was made on it.
