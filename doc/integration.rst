..
   ===========================================================================
   integration.rst : what chip integration needs from xlat_slice
   ===========================================================================

=============================
xlat_slice Integration Notes
=============================

1. Block
========

``xlat_slice`` is delivered as one hard block, one instance for each 200GbE
port of the gateway chip. The core is planned at about 210 x 130 um, with
the long side east-west. The outline is set from the first synthesis and
fixed at RTL freeze, and the LEF gives the exact die. The block contains 14
ASAP7 SRAM macros and about 50,000 standard cells, and it has no pads.

Inside the block, signals use M1 to M7, which the block obstructs over its
whole area. M8 and M9 are reserved for power. The block's M8 and M9 mesh is
continued by the chip grid, and no chip signal crosses the block.

The function of every port and register is given in "xlat_slice Interface
and Function". How the block is built and timed is given in "xlat_slice
Specification".

2. Ports and Edges
==================

The ports are grouped by interface, and each group sits on one edge, as
listed below.

.. list-table:: Port edges
   :header-rows: 1
   :widths: 16 52 8 8 10

   * - Interface
     - Ports
     - Edge
     - Pins
     - Layers
   * - Ingress
     - ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``, ``s_axis_tlast``,
       ``s_axis_tuser[7:0]``, ``s_axis_tvalid``, ``s_axis_tready``
     - West
     - 299
     - M4, M6
   * - Egress
     - ``m_axis_tdata[255:0]``, ``m_axis_tkeep[31:0]``, ``m_axis_tlast``,
       ``m_axis_tuser[7:0]``, ``m_axis_tvalid``, ``m_axis_tready``
     - East
     - 299
     - M4, M6
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - South
     - 85
     - M5, M7
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - South
     - 4
     - M5, M7
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - 18
     - M5, M7

The clock pin sits at the south centre. Ingress inputs go straight to the
ingress register at the west edge, and egress outputs come straight from
the egress register at the east edge. The only logic between a stream pin
and its register is the admission logic that computes ``s_axis_tready``
from ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tkeep``. Apart from
the asynchronous clears of section 3, no path runs from an input port to an
output port.

3. Clocks and Resets
====================

The block takes the two clocks listed below. They are asynchronous to each
other, and the block synchronizes every crossing between them.

.. table:: Clocks

   ========  =========  ======================================================
   Port      Frequency  Use
   ========  =========  ======================================================
   ``clk``   1.1 GHz    Core and both streams
   ``pclk``  100 MHz    APB slave
   ========  =========  ======================================================

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-flop synchronizer. The table below
gives what the chip sees. The full rules are in "xlat_slice Interface and
Function", sections 6.1 and 6.2.

.. list-table:: Reset behaviour
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, and the rest of
       the core clears on the next ``clk`` edges. Packets in the block are
       lost. APB accesses complete with ``apb_pslverr``.
     - ``s_axis_tready`` rises a few cycles later. The first packet
       accepted leaves unchanged with drop reason code 1. The prefix table,
       registers and counters are cleared, and the trie keeps its contents.
   * - ``presetn``
     - ``apb_pready`` falls at once. The core keeps translating with its
       current configuration.
     - The first access, even in the first ``pclk`` cycle, completes
       normally.

Because most core registers are cleared on ``clk`` edges, ``clk`` must run
while ``rst_n`` is asserted. Either reset may be asserted alone, in
mid-traffic. With ``test_mode`` at 1 both synchronizers are bypassed.

4. Port Timing
==============

The port budgets are listed below. Each is the share of the period taken
outside the block, measured from the mean clock arrival at the block's
registers. The block's insertion delay is therefore not charged to the chip.
The minimum delay is 0 on all ports.

.. table:: Port budgets

   =================================================  =====  =======  =======  =====
   Ports                                              Mode   Input    Output   Clock
   =================================================  =====  =======  =======  =====
   ``s_axis_*`` inputs                                func   410 ps   --       clk
   ``s_axis_tready``                                  func   --       360 ps   clk
   ``m_axis_*`` outputs                               func   --       360 ps   clk
   ``m_axis_tready``                                  func   410 ps   --       clk
   ``apb_*``                                          func   4.5 ns   4.5 ns   pclk
   Every other port                                   func   409 ps   409 ps   clk
   Every port                                         shift  4.5 ns   4.5 ns   both
   =================================================  =====  =======  =======  =====

The stream budgets apply by interface. ``s_axis_tready`` therefore takes the
360 ps output budget of its group and ``m_axis_tready`` the 410 ps input
budget of its group. Every other port takes 45% of the period. The budgets
assume that each input is driven by a ``BUFx4_ASAP7_75t_L`` and that
each output drives 5 fF. A chip wire longer than that load needs a buffer
near the pin.

``rst_n`` and ``presetn`` are asynchronous. Their assertion acts at once
and their release is synchronized inside the block, so the chip needs no
timing between them and a clock edge.

5. Clock Insertion Delay
========================

The insertion delay of ``clk`` inside the block, from the ``clk`` pin to
every sink including the SRAMs, has a target of 280 ps and a limit of
350 ps at SS with aging. The MAC on the west and the traffic manager on the
east must balance their clocks to the block's mean arrival, which the
block's Liberty view gives once it is built. Until then the target of
280 ps is the figure to balance with. The port registers are ungated and
hang from one trunk level, and lie close to the mean arrival.

6. Power
========

The block's supply pins, ``VDD`` and ``VSS``, are on M9. Static IR drop
inside the block is limited to 3% per rail at SS, measured from these pins.
The drop of the chip grid up to the pins adds to it and must be budgeted at
chip level. The 14 macros are counted at their specified power, 39 mW in
all. The full sign-off run on run 9 gives 135.9 mW at SS on the
minimum-size workload, and a static drop of 6.42% on VDD and 7.80% on VSS
at a header window macro, which exceeds the limit and is still open.

7. Scan and Test
================

The block uses full scan with eight chains, seven in ``clk`` and one in
``pclk``, on ``scan_in[7:0]`` and ``scan_out[7:0]``. The modes are listed
below.

.. table:: Modes

   =====  =========  =========  ===========  =============
   Mode   ``clk``    ``pclk``   ``scan_en``  ``test_mode``
   =====  =========  =========  ===========  =============
   func   0.909 ns   10 ns      0            0
   shift  10 ns      10 ns      1            1
   =====  =========  =========  ===========  =============

In functional mode the chip must hold ``scan_en`` and ``test_mode`` at 0.
With ``test_mode`` at 1 every SRAM enable is held low, so shift leaves the
trie contents intact. The prefix table and the registers must be reloaded
after a scan test.

The chains are stitched after the clock tree, and their lengths in the
layout of run 9 are listed below. ``SDFHx1`` has only an inverted output,
so every stage inverts. The tester applies each chain's length and its
parity, which the scan shift simulation reports for the final netlist.

.. table:: Scan chains (run 9)

   =====  =====  ======
   Chain  Clock  Flops
   =====  =====  ======
   0      clk    2,708
   1      clk    2,708
   2      clk    2,708
   3      clk    2,708
   4      clk    2,708
   5      clk    2,708
   6      clk    2,703
   7      pclk   92
   =====  =====  ======

The nine flip-flops with an asynchronous clear (``s_axis_tready``,
``m_axis_tvalid``, ``apb_pready``, the two crossing handshake flops and the
two stages of each reset synchronizer) are on no chain.

7.1 Scan and Reset Simulations
------------------------------

Two simulations of the final netlist are part of ``make signoff``. The scan
shift simulation traces every chain from ``scan_in[k]`` to ``scan_out[k]``
and then shifts a pseudo-random pattern, longer than the longest chain,
through all eight chains at once in the shift mode with both resets held
high. ``scan_out[k]`` must return the pattern after exactly the chain's
length, inverted when the chain holds an odd number of inversions, and every
SRAM enable must stay low throughout the shift. The reset simulation starts
with every flip-flop unknown, holds ``rst_n`` for 48 ``clk`` cycles and
``presetn`` for 5 ``pclk`` cycles with all inputs idle, and requires every
stream and APB handshake and sideband output to be known from 4 ``clk`` and
3 ``pclk`` cycles after release. ``m_axis_tdata`` is exempt, because it
has no defined value while ``m_axis_tvalid`` is low.

8. Configuration Sequence
=========================

After ``rst_n`` is released, software configures the block through APB in
the order below, using the registers of "xlat_slice Interface and
Function", section 5.

1. Read ID, which returns 0x584C4154.
2. Write every prefix entry in use. For each one, write PFX_DATA0 to
   PFX_DATA2 and then PFX_COMMIT with its index, length code and valid bit.
   Prefix bits beyond the entry's length must be written as 0.
3. Write the trie. At power-up the trie memories hold no defined contents,
   so every root word (2,048) and every level word that a root entry can
   reach must be written before traffic starts. TRIE_WDATA0 and TRIE_WDATA1
   keep their values, and a run of equal words needs one TRIE_CMD write
   per word.
4. Start traffic.

The prefix table is written before the trie, so that a domain is valid by
the time a trie entry first names it. A lookup that finds a domain whose
prefix entry is not valid fails the packet with code 9. To remove a domain,
the order is reversed.

A subtree is changed while traffic runs by writing the new child nodes
first, deepest level first, and then the parent word that points to them.
An old node is reused only with a later access. An APB access takes about
six ``pclk`` periods and two ``clk`` periods, about 62 ns. Writing the
2,048 root words takes about 0.13 ms. A trie access may also wait for a
free cycle of its level, for at most 16 packets.

After ``rst_n`` alone, the trie keeps its contents and only the prefix
table and registers are written again. After ``presetn`` alone, nothing is
lost.

9. Hand-Off Views
=================

``make`` builds the hand-off views listed below from a clean checkout. None
has been built yet.

.. table:: Hand-off views

   ========  ==============================================================  ===============
   View      Content                                                         Status
   ========  ==============================================================  ===============
   GDS       Routed block layout                                             Not yet built
   LEF       Abstract with outline, pins and obstructions                    Not yet built
   Liberty   Timing model at SS and FF, with the clock insertion delay       Not yet built
   Netlist   Final Verilog netlist with scan stitched                        Not yet built
   SPEF      Parasitics extracted from the routed layout                     Not yet built
   SDC       Block constraints for the func and shift modes                  Not yet built
   ========  ==============================================================  ===============

The ASAP7 SRAM macros have no layout in the kit, so the block's GDS holds
them as empty cells. The chip must supply their layout, or treat them as
abstracts, at its own merge.
