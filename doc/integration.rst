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
port of the gateway chip. It is one flat level that contains 14 ASAP7 SRAM
macros and the standard cells around them, and it has no pads. The outline
was fixed at RTL freeze and is listed below as the LEF of run 19 gives it.
The origin is the south-west corner.

.. table:: Outline (run 19)

   ===============================  ==========================================
   Item                             Value
   ===============================  ==========================================
   Die                              253.584 x 169.020 um
   Aspect, long side east-west      1.500
   Area                             42,860.8 um2
   M1 to M7                         Obstructed over the whole outline
   M8                               Block power straps, obstructed (16 shapes)
   M9                               Supply pins only, no obstruction
   ===============================  ==========================================

Signals inside the block use M1 to M7, and M8 and M9 carry power. No chip
signal crosses the block. The chip grid lands on the block's M9 supply
straps (section 6.4).

The function of every port and register is given in "xlat_slice Interface
and Function". How the block is built and timed is given in "xlat_slice
Specification".

2. Pins
=======

The ports are grouped by interface, and each group sits on one edge. The
table below gives the pins of run 19's LEF. A span is measured between pin
centres from the south-west corner, along y on the west and east edges and
along x on the south edge. The north edge carries no pin.

.. table:: Pins (run 19)

   =================  ====================================  =====  ====  ==============  ================
   Interface          Ports                                 Edge   Pins  Layer           Span (um)
   =================  ====================================  =====  ====  ==============  ================
   Ingress            ``s_axis_*``                          West   299   M6              65.42 to 103.57
   Egress             ``m_axis_*``                          East   299   M6              65.42 to 103.57
   APB                ``apb_*``                             South  85    M5              25.36 to 33.42
   Clocks and resets  ``clk``, ``pclk``, ``rst_n``,         South  4     M5 (``clk``),   123.85 to 126.86
                      ``presetn``                                        M7 (others)
   Scan and test      ``scan_en``, ``test_mode``,           South  18    M5              222.64 to 224.27
                      ``scan_in[7:0]``, ``scan_out[7:0]``
   =================  ====================================  =====  ====  ==============  ================

The closest pin pitch is 0.128 um on M6 and M7 and 0.096 um on M5. The
clock pins sit at the south centre. Each port has its own buffer beside its
pin. Ingress inputs go to the ingress register at the west edge, and egress
outputs come from the egress register at the east edge. The only logic
between a stream pin and its register is the admission logic that computes
``s_axis_tready`` from ``s_axis_tvalid``, ``s_axis_tlast`` and
``s_axis_tkeep``. Apart from the asynchronous clears of section 3.2, no
path runs from an input port to an output port.

3. Clocks and Resets
====================

3.1 Clocks
----------

The block takes the two clocks listed below. They are asynchronous to each
other, and the block synchronizes every crossing between them. The pin
capacitance is that of run 19's Liberty models.

.. table:: Clocks (run 19)

   ========  ================  ================  ======================
   Port      Functional        Scan shift        Pin capacitance SS, FF
   ========  ================  ================  ======================
   ``clk``   1.1 GHz (909 ps)  100 MHz (10 ns)   18.17 fF, 19.16 fF
   ``pclk``  100 MHz (10 ns)   100 MHz (10 ns)   18.93 fF, 19.43 fF
   ========  ================  ================  ======================

``pclk`` may stop while no APB access is in progress. The core translates
on without it.

3.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block through a two-flop synchronizer. The table below
gives what the chip sees. The full rules are in "xlat_slice Interface and
Function", sections 6.1 and 6.2.

.. table:: Resets

   ===========  ======  ==================================================  ======================================
   Reset        Domain  While asserted                                      Contents after release
   ===========  ======  ==================================================  ======================================
   ``rst_n``    clk     ``s_axis_tready`` and ``m_axis_tvalid`` fall at     The trie is kept. The prefix table,
                        once, and the rest of the core clears on the next   RW registers and counters are cleared.
                        ``clk`` edges. Packets in the block are lost. APB
                        accesses complete with ``apb_pslverr``.
   ``presetn``  pclk    ``apb_pready`` falls at once. The core keeps        Everything in the core is kept.
                        translating with its current configuration.
   ===========  ======  ==================================================  ======================================

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running, because most core registers are cleared on ``clk`` edges. Either
reset may be asserted alone, in mid-traffic. With ``test_mode`` at 1 both
synchronizers are bypassed. The Liberty model carries setup and hold arcs
from ``rst_n`` and ``presetn`` to their synchronizers. A miss there moves
the release by one cycle and does no other harm, since the release is
synchronized.

An APB access in flight when ``rst_n`` asserts is never run after the
release. It completes with its result if its command finished before the
reset, and otherwise with ``apb_pslverr``. That
``apb_pslverr`` does not show that the command had no effect. A core reset
that lies wholly inside the setup phase of an access is not seen by the APB
side, and the access runs after it with the registers that the reset
cleared.

3.3 First access after each reset
---------------------------------

The first transfer that each interface accepts after a reset ends is given
below. The testbench makes an access right after each reset ends and checks
these outcomes.

.. table:: First access after a reset

   ===========  ==========  ==================================================================
   Reset        Interface   First access after release
   ===========  ==========  ==================================================================
   ``rst_n``    Ingress     The first beat is taken when ``s_axis_tready`` rises, a few
                            ``clk`` cycles after ``rst_n`` rises. The first packet accepted
                            leaves unchanged with drop reason code 1.
   ``rst_n``    Egress      ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` are 0
                            and ``m_axis_tvalid`` stays low until a packet is ready.
   ``rst_n``    APB         An access that starts while the release is still crossing to
                            ``pclk`` (two to three ``pclk`` cycles) may complete with
                            ``apb_pslverr`` and no effect, and software repeats it. Later
                            accesses complete normally.
   ``presetn``  APB         The first access, even in the first ``pclk`` cycle, completes
                            normally.
   ``presetn``  Streams     Not affected.
   ===========  ==========  ==================================================================

3.4 Configuration sequence
--------------------------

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
   keep their values until ``rst_n``, so a run of equal words needs one
   TRIE_CMD write per word.
4. Start traffic.

An access that fails because of ``rst_n`` is repeated only after its staging
registers (TRIE_WDATA0 and TRIE_WDATA1, or PFX_DATA0 to PFX_DATA2) have been
written again, because the reset clears them.

The prefix table is written before the trie, so that a domain is valid by
the time a trie entry first names it. A lookup that finds a domain whose
prefix entry is not valid fails the packet with code 9. To remove a domain,
the order is reversed. A subtree is changed while traffic runs by writing
the new child nodes first, deepest level first, and then the parent word
that points to them. An old node is reused only with a later access.

An APB access takes about 63 ns (six ``pclk`` and three ``clk`` periods),
so writing the 2,048 root words takes about 0.13 ms. A trie access may also
wait for a free cycle of its level, for at most 16 packets. After ``rst_n``
alone the trie keeps its contents, and only the prefix table and registers
are written again. After ``presetn`` alone nothing is lost.

4. Port Timing
==============

4.1 Budgets
-----------

Each port budget is the share of the period taken outside the block,
measured from the mean clock arrival at the block's registers. The block's
insertion delay is therefore not charged to the chip, provided that the
neighbors clock their port registers at that mean arrival (section 5).
The budgets below are those of the block constraints and the sign-off
limits. The minimum delay is 0 on every port. Each input is taken to be
driven by a ``BUFx4_ASAP7_75t_L`` and each output to drive 5 fF.

.. table:: Port budgets

   ===============================================  =====  ==========  ========  ========
   Ports                                            Mode   Clock       Input     Output
   ===============================================  =====  ==========  ========  ========
   ``s_axis_*`` (``s_axis_tready`` is the output)   func   clk         410 ps    360 ps
   ``m_axis_*`` (``m_axis_tready`` is the input)    func   clk         410 ps    360 ps
   ``apb_*``                                        func   pclk        4.5 ns    4.5 ns
   ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``   func   clk         409 ps    409 ps
   ``presetn``, ``scan_in[7]``, ``scan_out[7]``     func   pclk        409 ps    409 ps
   Every port                                       shift  clk, pclk   4.5 ns    4.5 ns
   ===============================================  =====  ==========  ========  ========

The stream budgets apply by interface, so ``s_axis_tready`` takes the
360 ps output budget and ``m_axis_tready`` the 410 ps input budget. Every
other port takes 409 ps each way, 45% of the ``clk`` period, on either
clock. In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
are not timed. A chip wire longer than the 5 fF load needs a buffer near
the pin.

4.2 Resolved budgets
--------------------

The hand-off constraints resolve the mean arrival to a reference register,
the one nearest the mean at SS and FF, and give every port delay against
its clock pin (``-reference_pin``). The references of run 19 are listed
below.

.. table:: Reference registers (run 19)

   =====  =====  ====================================================  ========  ========
   Clock  Mode   Reference clock pin                                   SS        FF
   =====  =====  ====================================================  ========  ========
   clk    func   ``u_ingress.g_slot[6].last_byte[14]$_DFF_P_``         241.3 ps  162.0 ps
   pclk   func   ``u_apb_cdc.core_wdata[9]$_DFFE_PP_``                 144.3 ps  99.4 ps
   clk    shift  ``u_parser.source_lookup_addr[26]$_DFF_P_``           242.6 ps  164.9 ps
   pclk   shift  ``u_apb_cdc.core_wdata[9]$_DFFE_PP_``                 144.3 ps  99.4 ps
   =====  =====  ====================================================  ========  ========

Counted from the clock edge at the block's own clock pin, the functional
budgets then come to the times below. An input must reach its pin by the
mean arrival plus its budget. An output must be at its pin by the next
edge's mean arrival less its budget. The 27 ps setup uncertainty is taken
inside the block on top of these.

.. table:: Resolved port times in func mode (run 19)

   ==============================================  =====  ===================  ==========  ==========
   Ports                                           Clock  Time at the pin      SS          FF
   ==============================================  =====  ===================  ==========  ==========
   ``s_axis_*`` inputs, ``m_axis_tready``          clk    Latest input         651.3 ps    572.0 ps
   ``m_axis_*`` outputs, ``s_axis_tready``         clk    Output valid by      790.3 ps    711.0 ps
   ``rst_n``, ``scan_in[6:0]``                     clk    Latest input         650.3 ps    571.0 ps
   ``scan_out[6:0]``                               clk    Output valid by      741.3 ps    662.0 ps
   ``apb_*`` inputs                                pclk   Latest input         4,644.3 ps  4,599.4 ps
   ``apb_*`` outputs                               pclk   Output valid by      5,644.3 ps  5,599.4 ps
   ``presetn``, ``scan_in[7]``                     pclk   Latest input         553.3 ps    508.4 ps
   ``scan_out[7]``                                 pclk   Output valid by      9,735.3 ps  9,690.4 ps
   ==============================================  =====  ===================  ==========  ==========

4.3 Block side in the timing model
----------------------------------

The Liberty models give the block's own side of every port, against the
clock edge at the block's clock pin. The worst input constraints of run 19
are listed below.

.. table:: Input setup and hold, worst per group (run 19)

   =========================================  =====  =========  =========  =========  =========
   Inputs                                     Clock  Setup SS   Hold SS    Setup FF   Hold FF
   =========================================  =====  =========  =========  =========  =========
   ``s_axis_*`` (295 with arcs)               clk    180.9 ps   125.2 ps   79.3 ps    116.0 ps
   ``m_axis_tready``                          clk    214.8 ps   115.9 ps   114.0 ps   111.8 ps
   ``apb_*`` (50 with arcs)                   pclk   335.4 ps   45.8 ps    151.3 ps   58.0 ps
   ``rst_n``                                  clk    -29.2 ps   111.6 ps   -33.3 ps   87.7 ps
   ``presetn``                                pclk   -13.4 ps   58.8 ps    -32.4 ps   60.3 ps
   ``scan_in[6:0]``                           clk    105.8 ps   139.7 ps   38.6 ps    113.7 ps
   ``scan_in[7]``                             pclk   203.3 ps   -111.8 ps  101.0 ps   -40.9 ps
   =========================================  =====  =========  =========  =========  =========

The clock-to-output times of run 19 at the 5 fF load, read from the
models' arc tables, are listed below as the range over each group. They hold
with propagated clocks, which the chip must also use with these models:
with ideal clocks the timer takes the block's insertion delay off each arc
(180.9 ps in place of 454.8 ps on ``m_axis_tdata[82]`` at SS in run 14).

.. table:: Clock to output at 5 fF (run 19)

   ===================================  =====  =====================  =====================
   Outputs                              Clock  SS                     FF
   ===================================  =====  =====================  =====================
   ``m_axis_*``                         clk    389.1 to 471.1 ps      244.4 to 287.9 ps
   ``s_axis_tready``                    clk    600.0 to 606.9 ps      364.3 to 365.6 ps
   ``apb_*``                            pclk   259.0 to 319.8 ps      164.9 to 196.1 ps
   ``scan_out[6:0]``                    clk    392.0 to 409.9 ps      242.9 to 252.5 ps
   ``scan_out[7]``                      pclk   847.0 to 874.0 ps      481.4 to 486.3 ps
   ===================================  =====  =====================  =====================

``apb_penable`` and ``s_axis_tuser[7:5]`` are not read by the block and
have no arcs. In run 19 every clock-to-output time lies within the output
time of section 4.2 at both corners, ``scan_out[0]`` included.

5. Clock Insertion Delay
========================

The MAC on the west and the traffic manager on the east balance their clock
against the block's mean arrival, which is also the reference of every port
budget. The insertion delay of ``clk`` from the ``clk`` pin to every sink,
the SRAMs included, has a limit of 350 ps and a target of 280 ps at SS with
aging. The figures of run 19 are listed below, from sign-off's clock
figures, the hand-off Liberty models and the project's clock tree check.

.. table:: Clock insertion (run 19)

   ==============================================================  =================  =================
   Figure                                                          SS                 FF
   ==============================================================  =================  =================
   ``clk`` mean arrival at the registers, to be balanced against   241.3 ps           162.0 ps
   ``clk`` clock tree path in the Liberty model, min rise, fall    146.7, 158.7 ps    110.0, 118.0 ps
   ``clk`` clock tree path in the Liberty model, max rise, fall    336.4, 363.4 ps    241.6, 261.0 ps
   ``clk`` insertion to the worst sink, late derates               365.0 ps           not measured
   Port registers, worst distance from the mean (limit 45.5 ps)    34.8 ps            30.6 ps
   ``pclk`` mean arrival at the registers                          144.3 ps           99.4 ps
   ``pclk`` clock tree path in the Liberty model, max rise, fall   135.8, 146.4 ps    103.0, 112.6 ps
   ==============================================================  =================  =================

The mean arrival over every ``clk`` sink, gates and SRAMs included, is
265.9 ps at SS (project check). The worst sinks are the walk position
copies of the second walker (``u_parser.g_walker[1]``), which are clocked
late through a chain of two buffers behind a macro split buffer ("Run
19: Late Chains Timed Against the Limit", section "Project checks"). Six of the 19,046 ``clk`` sinks
exceed the limit, and the worst misses it by 15.0 ps and the target by
85.0 ps. The project's clock tree check measures the insertion at SS only,
so the worst sink at FF is not measured. The port registers are ungated,
and at SS, TT and FF each of them lies within the limit of the mean
arrival. The worst at SS is ``u_apb_cdc.u_request_sync.stage1``, clocked
at 276.1 ps, 34.8 ps after the mean.

6. Power
========

6.1 Power at SS
---------------

The power of run 19 was taken by sign-off at SS on the testbench's sustained
workload of minimum-size packets, 13,770.9 ns at the functional periods
(1,020.2 nJ), with extracted parasitics. The activity comes from a
simulation without cell delays, so glitch power is left out. The split is
listed below.

.. table:: Power at SS on the workload (run 19)

   ==============================  ===========
   Group                           Power
   ==============================  ===========
   Clock network                   16.7 mW
   Sequential cells                7.8 mW
   Combinational cells             8.7 mW
   SRAM macros                     40.9 mW
   Total                           74.1 mW
   ==============================  ===========

By kind, the power is 19.6 mW internal, 10.5 mW switching and 5.0 mW
leakage, and the 39.0 mW of specified macro power (section 6.2) comes on
top of these.

6.2 SRAM power
--------------

Sign-off adds the power that the sign-off limits give each macro
(``power.macro_mw``) to whatever the macro's Liberty gives. The flow gives
sign-off a copy of each macro's Liberty without internal power, so each
macro is counted at its specified power, as the table below shows. The
1.9 mW by which the macro group of section 6.1 exceeds the specified
39.0 mW comes from the macros' own Liberty.

.. table:: SRAM power in the run 19 total

   ========================================  =====  ==================
   Macro                                     Count  Specified, each
   ========================================  =====  ==================
   ``fakeregfile_64x64`` (header window)     4      3.0 mW
   ``fakeregfile_128x64`` (payload FIFO)     4      3.0 mW
   ``fakeram7_2048x39`` (trie root)          1      5.0 mW
   ``fakeram7_256x32`` (trie levels)         5      2.0 mW
   All macros                                14     39.0 mW in all
   ========================================  =====  ==================

These figures rest on the typical-only SRAM models (section 8.1) and are
estimates.

6.3 IR drop
-----------

Static IR drop inside the block is limited to 3% per rail (18.9 mV at
0.63 V), judged at SS from the block's M9 supply pins. The block is one
flat level, so the whole 3% is its own. The chip's drop from the bumps to
the block's M9 pins comes on top and must be budgeted at chip level. The
drop of run 19 is listed below. It was taken at the power of section 6.1,
with each net fed ideally over its 12 M9 pin shapes.

.. table:: Static IR drop at SS (run 19)

   ====  ================  ==================  ==========================================
   Rail  Limit             Drop                Worst place
   ====  ================  ==================  ==========================================
   VDD   3% (18.9 mV)      2.39% (15.1 mV)     Third header window macro, (144.5, 15.0) um
   VSS   3% (18.9 mV)      2.98% (18.8 mV)     Third header window macro, (144.5, 15.0) um
   ====  ================  ==================  ==========================================

The drop meets the limit on both rails. It is highest at the macros,
whose power enters through their M4 supply pins and the vias of their
macro grids.

6.4 Supply pins
---------------

The block's supply pins are vertical straps on M9, which the power grid
script (``flow/pdn.tcl``) draws at 1.6 um width, 1.0 um spacing and
21.6 um pitch. Each VDD strap lies 2.6 um east of a VSS strap, centre to
centre. The straps of run 19's LEF are listed below.

.. table:: Supply pins on M9 (run 19)

   ====  ======  ======  =======  =======================  =======================
   Net   Straps  Width   Pitch    Centres along x          Extent along y
   ====  ======  ======  =======  =======================  =======================
   VDD   12      1.6 um  21.6 um  9.624 to 247.224 um      1.071 to 167.949 um
   VSS   12      1.6 um  21.6 um  7.024 to 244.624 um      1.071 to 167.949 um
   ====  ======  ======  =======  =======================  =======================

Below M9 the block has its own horizontal M8 straps at the same pitch,
which the LEF obstructs. The IR drop of section 6.3 assumes that the chip
feeds every M9 strap.

7. Scan and Test
================

The block uses full scan with eight chains, seven in ``clk`` and one in
``pclk``, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Scan shift runs both
clocks at 100 MHz. The modes are listed below.

.. table:: Modes

   =====  =========  =========  ===========  =============
   Mode   ``clk``    ``pclk``   ``scan_en``  ``test_mode``
   =====  =========  =========  ===========  =============
   func   909 ps     10 ns      0            0
   shift  10 ns      10 ns      1            1
   =====  =========  =========  ===========  =============

In functional mode the chip must hold ``scan_en`` and ``test_mode`` at 0.
With ``test_mode`` at 1 every SRAM enable is held low, so shift leaves the
trie contents intact. The prefix table and the registers must be reloaded
after a scan test. The timing models cover the functional mode only, so
the chip times scan shift on the block's netlist, its SPEF and the shift
constraints (section 9).

The chains are stitched after the clock tree. Their lengths in run 19 are
listed below. ``SDFHx1`` has only an inverted output, so every stage
inverts, and the tester applies each chain's length and its parity.

.. table:: Scan chains (run 19)

   =====  =====  ======  ======
   Chain  Clock  Flops   Parity
   =====  =====  ======  ======
   0      clk    2,704   even
   1      clk    2,704   even
   2      clk    2,704   even
   3      clk    2,704   even
   4      clk    2,704   even
   5      clk    2,704   even
   6      clk    2,699   odd
   7      pclk   92      even
   =====  =====  ======  ======

The nine flip-flops with an asynchronous clear (``s_axis_tready``,
``m_axis_tvalid``, ``apb_pready``, the two crossing handshake flops and the
two stages of each reset synchronizer) are on no chain. In run 19, shift
setup has 4,542.7 ps of slack at SS, and shift hold is met with 34.1 ps of
slack at SS and 0.2 ps at FF, on the same paths as in functional mode.

7.1 Scan and reset simulations
------------------------------

Two simulations of the final netlist are part of ``make signoff``, and
both passed on run 19. The scan shift simulation traces every chain from
``scan_in[k]`` to ``scan_out[k]`` and then shifts a pseudo-random pattern,
longer than the longest chain, through all eight chains at once in the
shift mode with both resets held high. ``scan_out[k]`` must return the
pattern after exactly the chain's length, inverted when the chain holds an
odd number of inversions, and every SRAM enable must stay low throughout
the shift. The reset simulation starts with every flip-flop unknown, holds
``rst_n`` for 48 ``clk`` cycles and ``presetn`` for 5 ``pclk`` cycles with
all inputs idle, and requires every stream and APB handshake and sideband
output to be known from 4 ``clk`` and 3 ``pclk`` cycles after release.
``m_axis_tdata`` is exempt, because it has no defined value while
``m_axis_tvalid`` is low.

8. Known Limits
===============

8.1 SRAM models
---------------

The kit's SRAM models (``fakeregfile`` and ``fakeram7``) are typical only,
at 0.7 V and 25 C, and have no layout. They are timed at SS and FF with a
10% OCV derate and the aging derate on top (1.166 late, 0.90 early), and
their power is what their Liberty and the specified figures give. Every
figure that rests on them is an estimate. These are the timing of paths
through the SRAMs, the power of section 6, the IR drop and the insertion
delay to the SRAM clock pins. The block's GDS holds the macros as empty
cells, so the chip must supply their layout, or treat them as abstracts, at
its own merge.

8.2 Throughput and latency
--------------------------

The slice sustains one minimum-size packet every three cycles in either
direction. An ICMP error needs two passes through the header builder, and
admission of the next packet is held for a second spacing interval after
a translated one, so a stream made only of ICMP errors runs at half the
packet rate. The
header latency is at most 20 cycles from the first input beat to the first
output beat, ICMP errors aside. A gap of ``G`` cycles from the source within
the first four beats of the packet, or of a packet ahead of it that is still
in the block, adds at most ``G`` cycles. The figures of the testbench on
commit 3a82506, from the sign-off of run 19, are listed below.

.. table:: Throughput and latency (testbench on commit 3a82506)

   ==============================================  =======================  ==========
   Figure                                          Specified                Measured
   ==============================================  =======================  ==========
   Cycles per minimum-size packet, sustained       at most 3.0              3.00
   Cycles per packet, stream of ICMP errors        half the packet rate     7.04
   Header latency, first beat in to first out      at most 20 cycles        19 cycles
   ==============================================  =======================  ==========

The rules behind these figures, and the count of ``clk`` edges in which the
latency is given, are in "xlat_slice Interface and Function", section 2.4.

8.3 Open sign-off items
-----------------------

Run 19 is not signed off. Its full sign-off run ended with the items below
open, and the Liberty models, which hold only the port arcs, do not show
the internal misses. The runs behind them are in "xlat_slice Flow Runs"
and "Run 19: Late Chains Timed Against the Limit".

.. table:: Open items (run 19)

   ==============================  ==========================================================
   Item                            Figure
   ==============================  ==========================================================
   Setup, func, SS                 -49.9 ps, 12 of 39,912 endpoints, TNS -0.20 ns
   Data slew over 70 ps            259 pins at SS, 121 at TT, 106 at FF, worst 244.6 ps
   Clock slew over 45 ps           5 of 19,024 pins at TT (sign-off), worst 55.2 ps;
                                   127 of 22,652 pins at SS (project check), worst 138.7 ps
   Clock trunk on M5 to M7         87.12% of 11,531.2 um, against at least 98%
   Insertion delay                 365.0 ps, 6 of 19,046 sinks over the 350 ps limit,
                                   against a 280 ps target
   DRC                             two V1.S.2 markers in the 94 of 468 windows run
   ==============================  ==========================================================

9. Hand-Off Views
=================

``make handoff`` builds the hand-off views from the final database into
``build/handoff/``, and ``make signoff`` runs it as one of the project's
checks. The views are listed below. Those of run 19 have been built from
its final database, and their agreement check passed all 39 of its items.

.. table:: Hand-off views

   =====================  ==================================================  ============================================
   View                   Files                                               Content
   =====================  ==================================================  ============================================
   GDS                    ``xlat_slice.gds``                                  Routed layout, SRAM macros as empty cells
   LEF                    ``xlat_slice.lef``                                  Outline, pins and obstructions
   Liberty                ``xlat_slice_SS.lib``, ``xlat_slice_FF.lib``        Timing models, func mode, derates in the arcs
   Netlist                ``xlat_slice.v``, ``xlat_slice_pg.v``               Final netlist with scan, and with supplies
   SPEF                   ``xlat_slice_SS.spef``, ``xlat_slice_FF.spef``      Parasitics of the routed layout
   SDC                    ``xlat_slice_func.sdc``, ``xlat_slice_shift.sdc``   Block constraints of each mode, resolved
   Timing reports         ``timing_SS.rpt``, ``timing_FF.rpt``                Worst paths with the hand-off constraints
   Trunk layers           ``trunk_layers.txt``                                Clock trunk wire by layer
   Agreement check        ``check_views.txt``                                 Ports, edges, layers and corners compared
   =====================  ==================================================  ============================================

The Liberty models carry the aging derate and the OCV derate in their
arcs. The model writer (``write_timing_model``) sets the constraints'
derates aside, so every cell and wire arc is annotated with its derated
delay before the model is written, and the model's comment line says so. The chip must therefore
not derate the ``xlat_slice`` model again, and must exempt its instances
from any chip-wide derate. The models cover the functional mode only.
``scan_en`` and ``test_mode`` have no arcs, and the models are written with
both held at 0. The SS model is at 0.63 V and 100 C, and the FF model at
0.77 V and 0 C.

The SDC views are for timing the block's netlist with its SPEF. They carry
the block's own derates, clocks and port budgets, with each port delay
against the reference register of section 4.2. The kit's extraction rules
define one corner, so the SS and FF SPEF files hold the same extraction.

The timing and trunk-layer reports of run 19 give the figures below.

.. table:: Report figures (run 19)

   ======================  ===========================================================
   Report                  Figure
   ======================  ===========================================================
   ``timing_SS.rpt``       Worst setup slack -49.9 ps, worst hold slack 34.1 ps
   ``timing_FF.rpt``       Worst setup slack 185.9 ps, worst hold slack 0.2 ps
   ``trunk_layers.txt``    87.12% of 11,531.2 um of trunk wire on M5 to M7 (``clk``
                           86.49%, ``pclk`` 98.82%)
   ======================  ===========================================================
