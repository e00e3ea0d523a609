..
   ===========================================================================
   specification.rst : design, floorplan and timing plan of xlat_slice
   ===========================================================================

========================
xlat_slice Specification
========================

1. Design
=========

The slice translates packets between IPv4 and IPv6 without per-flow state
(SIIT and stateless NAT64, as in "IP/ICMP Translation Algorithm", RFC 7915)
for one 200GbE port. The gateway chip carries eight slices, one per port.
The slice is one flat block, ``xlat_slice``, on ASAP7. It is clocked at
1.1 GHz (909 ps) and signed off at SS (0.63 V, 100 C) with 5% OCV and a 6%
end-of-life aging derate, for a 15-year service life. Hold is also signed
off at FF. The block was planned at about 50,000 placed cells and holds
about 118,000 with its 14 SRAM macros (section 2.1).

Packets arrive on a 256-bit AXI4-Stream on the west edge and leave on a
256-bit AXI4-Stream on the east edge, one output packet for each input
packet, in order. A 32-bit APB slave on its own 100 MHz clock loads the
prefix table and the pool trie and reads the counters. The behaviour at the
ports and registers, including the translation rules, drop reasons and
resets, is given in "xlat_slice Interface and Function". The reference
model and the testbench are written from that document. This specification
describes how the slice is built, placed and timed.

An IPv6 packet is translated to IPv4 by matching both of its addresses
against a table of translation prefixes and extracting the embedded IPv4
addresses. The extracted addresses are then looked up in the pool trie, and
a domain that differs from the matched entry fails the packet. An IPv4
packet is translated to IPv6 by looking both addresses up in the pool trie,
which gives the domain whose prefix is embedded in each new address. In
both directions the header builder writes the new header, realigns the
payload and applies an incremental checksum update. An ICMP error has its
inner header translated as well, by a second pass through the builder.

2. Units
========

The slice is built from the units listed below. Each module is in its own
file. The cell counts are estimates made before synthesis and add up to the
planned 50,000 cells.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 24 48 10

   * - Unit
     - Modules
     - Function
     - Cells
   * - Parser
     - ``pkt_parser``
     - Ingress register and admission, header window and payload FIFO
       writes, IPv4 checks (version, IHL, TTL, header checksum, UDP zero
       checksum), IPv6 extension header walk
     - 6k
   * - Prefix matcher
     - ``prefix_matcher``
     - Flop-held prefix table with its shadow entry, match of both IPv6
       addresses against every entry in one cycle, priority select, IPv4
       extraction
     - 16k
   * - Pool trie
     - ``pool_trie``
     - Six-level lookup with one read per level per cycle, arbiter between
       lookups and APB accesses
     - 3k
   * - Header builder
     - ``header_builder``, ``byte_crossbar``
     - Opposite-family header, fragment field mapping, two-stage byte
       realignment of header and payload
     - 12k
   * - Checksum fixup
     - ``csum_fixup``
     - Incremental one's-complement update of the IPv4 header, TCP, UDP
       and ICMP checksums
     - 3k
   * - ICMP and fragment control
     - ``icmp_xlat``, ``frag_ctrl``
     - ICMP type and code mapping, inner header recirculation, fragment
       header insertion and removal
     - 5k
   * - Egress and APB
     - ``egress_ctrl``, ``apb_regs``, ``apb_cdc``
     - Egress register and skid buffer, ``tuser`` field, registers and
       counters, APB crossing
     - 5k
   * - Total
     -
     -
     - 50k

The number of prefix table entries, ``PREFIX_ENTRIES``, moves the size
most, because the matcher compares both addresses against each entry. It
is planned at 16 and may be set from 8 to 20 after the first synthesis, to
bring the placed cell count nearest 50,000. It is set to 8, the lowest
accepted count, because at 13 entries the slice placed about 129,000 cells
(run 8). The excess lies in other units as well. Throughput does not depend
on the entry count.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_1r1w_64x64``, ``sram_1r1w_128x64``, ``sram_1rw_2048x39``,
``sram_1rw_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. No
other module instantiates a kit cell.

2.1 Size
--------

The planned 50,000 cells of the table above were estimated per function
before the pipeline was frozen. With the frozen RTL and ``PREFIX_ENTRIES``
set to 8, run 10 synthesized 91,017 standard cells and placed 117,839, with
18,913 flip-flops, 118 clock gates and the 14 macros. The size of the slice
is therefore about 118,000 placed cells, and this figure replaces the
planned one. The entry count cannot bring it back towards 50,000, because 8
is the lowest accepted count and the matcher is already below its planned
share.

The cells of each unit were counted in a second synthesis of the same RTL
with the same settings and every module kept (``SYNTH_HIERARCHICAL`` set to
1, ``SYNTH_MINIMUM_KEEP_SIZE`` set to 0). Its counts are listed below beside
the plan. Admission and ingress fall in the plan's parser row, and both APB
units in its egress and APB row, as the Planned column shows. The area is
the Liberty area of the standard cells.

.. table:: Synthesized cells per unit, every module kept

   ===========================  ======================  =======  ========  ====================  ==========  =====  =========
   Unit                         Instance                Planned  Cells     Without buffers,      Flip-flops  Clock  Area
                                                                           inverters and ties                gates  (um2)
   ===========================  ======================  =======  ========  ====================  ==========  =====  =========
   Admission                    ``u_admission``         parser   1,373     1,117                 164         0      163.0
   Ingress and capture          ``u_ingress``           parser   14,748    9,755                 3,994       46     2,017.6
   Parser                       ``u_parser``            6k       48,795    37,701                5,884       11     5,821.8
   ICMP and fragment mapping    ``u_icmp``,             5k       624       430                   0           0      55.7
                                ``u_fragment``
   Prefix matcher               ``u_matcher``           16k      8,461     6,528                 1,188       10     1,130.7
   Pool trie                    ``u_trie``              3k       1,161     889                   197         0      148.9
   Descriptors                  ``u_descriptors``       no row   21,054    16,872                4,918       24     3,014.7
   Header builder and crossbar  ``u_builder``           12k      12,995    9,904                 1,752       4      1,544.8
   Checksum fixup               ``u_builder.u_fixup``   3k       1,133     959                   0           0      110.0
   Egress                       ``u_egress``            5k       3,610     2,440                 602         0      434.5
   APB crossing                 ``u_apb_cdc``           egress   603       470                   135         0      79.2
   APB registers                ``u_apb_regs``          egress   4,606     3,607                 806         23     580.3
   SRAM wrappers                ``g_window``,           no row   40        16                    0           0      3.0
                                ``g_fifo``
   Reset and top level          ``u_core_reset``        no row   15        4                     2           0      1.6
   Total, every module kept                             50k      119,218   90,692                19,642      118    15,106.0
   Run 10, flat                                                  91,017    72,350                18,913      118    12,222.7
   ===========================  ======================  =======  ========  ====================  ==========  =====  =========

The parser row excludes the ICMP and fragment modules (``u_parser.u_icmp``
and ``u_parser.u_fragment``), and the header builder row excludes the
checksum fixup. Within them, the two header walkers take 16,638 cells and
the byte crossbar 5,638.

The kept boundaries cost cells, so this synthesis is not the netlist of
run 10. Constants and unused bits are not removed across a kept boundary,
and a port that a module passes straight through becomes a buffer. The
result is 31% more cells and 24% more area than the flat synthesis of
run 10, and 729 more flip-flops. Its figures give the proportions of the
units, not their counts in the layout.

The placed cells of run 10 are divided among the units as listed below.
Flip-flops, clock gates, macros and the other cells that keep a synthesized
name are counted in the unit of their instance name. A cell without a name,
which is most of the logic and every repair buffer, is counted in the unit
of the nearest registers that its fanout reaches through logic (flip-flop
data inputs, clock gate enables and macro data pins), by majority. A cell
whose fanout reaches only an output port is counted in that port's
interface unit. This split is an estimate. It counts a read select in the
unit that reads it, so the select logic of the descriptor entries is
counted in the header builder and that of the capture buffers in the
parser. The synthesized column is run 10's flat netlist divided in the
same way.

.. table:: Placed cells per unit, run 10

   ===============================  ======================  ===========  =======  ==========  ======
   Unit                             Instance                Synthesized  Placed   Flip-flops  Other
   ===============================  ======================  ===========  =======  ==========  ======
   Admission                        ``u_admission``         1,123        1,264    139         1,125
   Ingress and capture              ``u_ingress``           8,947        11,558   3,992       7,566
   Parser                           ``u_parser``            39,173       45,057   5,418       39,639
   Prefix matcher                   ``u_matcher``           7,172        8,871    1,186       7,685
   Pool trie                        ``u_trie``              1,007        1,593    153         1,440
   Descriptors                      ``u_descriptors``       6,355        7,295    4,734       2,561
   Header builder                   ``u_builder``           18,907       21,351   1,746       19,605
   Egress                           ``u_egress``            3,517        4,056    602         3,454
   APB crossing                     ``u_apb_cdc``           549          760      135         625
   APB registers                    ``u_apb_regs``          4,198        4,787    806         3,981
   SRAM wrappers and macro inputs   ``g_window``,           56           1,052    0           1,052
                                    ``g_fifo``
   Reset and scan ports             ``u_core_reset``        11           14       2           12
   Scan enable buffers                                      0            3,002    0           3,002
   Tie cells                                                2            539      0           539
   Tap and end cells                                        0            6,640    0           6,640
   Total                                                    91,017       117,839  18,913      98,926
   ===============================  ======================  ===========  =======  ==========  ======

Macros are not counted. The clock tree, the hold buffers and the fill are
added after placement and are not counted either. Between synthesis and
placement the slice gains 26,822 cells. They are the 6,640 tap and end
cells, 537 tie cells (one for each load in place of one for each constant)
and 19,645 buffers and inverters of electrical repair, net of the
synthesized buffers that repair replaced. The 53,319 logic gates are
unchanged. Of the repair buffers, 3,002 drive ``scan_en`` to the 18,904
scan flip-flops and 118 clock gates.

2.1.1 Cause of the excess
~~~~~~~~~~~~~~~~~~~~~~~~~

The excess lies in flip-flops that hold header bytes, or fields copied from
them, at several points of the pipeline. They are listed below from the
register names of run 10's synthesized netlist.

.. table:: Header bytes held in flip-flops, run 10

   ===============================  =================  ======================================  ==========
   Structure                        Unit               Contents                                Flip-flops
   ===============================  =================  ======================================  ==========
   Capture buffers                  ``u_ingress``      Beats 1 to 3, two buffers of 96 bytes   1,536
   Launch view                      ``u_ingress``      First 48 bytes                          384
   Bytes past the window            ``u_ingress``      8 bytes for each buffer                 128
   Stage 0 view                     ``u_parser``       First 48 bytes                          384
   Match request                    ``u_parser``       Both IPv6 addresses                     256
   Stage registers 1 to 10          ``u_parser``       Header fields (of 2,609 flip-flops)     1,814
   Walker copies                    ``u_parser``       Upper-layer and fragment headers        308
   ICMP error contexts              ``u_parser``       Three inner headers of 40 bytes         960
                                                       (of 1,314 flip-flops)
   Descriptor entries               ``u_descriptors``  Seven generated headers, 442 bits each  3,094
   Inner records                    ``u_descriptors``  Three generated inner headers,          1,143
                                                       381 bits each
   Generated beats                  ``u_builder``      Stages 1 and 2, 32 bytes each           512
   Total                                                                                       10,519
   ===============================  =================  ======================================  ==========

These 10,519 flip-flops are 56% of the slice's 18,913 and hold about
1,300 bytes. Of them, 5,770 hold copies of received bytes that the header
window or the payload FIFO also holds, and 4,749 hold generated header
bytes until the builder sends them. The port registers, the egress skid
buffer and the builder's data beats are not counted in them. The planned
figures leave no room for such registers. The plan gives 6k to admission,
ingress and the parser, which hold 9,549 flip-flops, and it has no row for
the descriptors. In the frozen pipeline each parser stage carries its
fields forward in its own registers, each of the seven descriptors holds
its generated header until the builder releases it, and each of the three
ICMP error contexts holds its inner header.

Each of these flip-flops is a placed cell, and the cost does not end
there. Because the flip-flops have an inverted output only, 8,875 of the
slice's flip-flops drive an inverter. Every array of them also has selects.
The descriptor entries are read twice by index, the capture buffers are
read through the unit selects of the two header walkers, and the contexts
are loaded and read through selects of the parser. In the synthesis with
every module kept, the descriptors take 16,112 cells besides their
flip-flops and clock gates, for their write decode, their read selects and the inverters
on their outputs. The two header walkers take 16,638 cells and the byte
crossbar 5,638. The prefix matcher, planned as the largest unit at 16k for
16 entries, places 8,871 cells at 8 entries.

2.1.2 Starting utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was derived at the starting utilization of 52% from the netlist
of run 9 (section 8.1) and is fixed at a die of 253.58 x 169.02 um. Run 10's
netlist after the scan swap fills that outline to 50.37% (13,600.8 um2 of
cells and 7,202.5 um2 of macros in a core of 41,303.9 um2), as measured by
the floorplan stage. This figure is reported as it is, beside the 52% from
which the outline was derived, and the outline is not changed for it. After
placement, with taps, tie cells and repair buffers, the utilization is
56.4%.

3. Pipeline and Latency
=======================

The header latency is at most 20 cycles from the first beat in to the first
beat out, ICMP errors aside, because the buffering of the neighbouring MAC
and traffic manager is sized to it. The table below gives the planned cycle
of each step for a packet whose first four beats (or all of its beats, if
fewer) arrive without gaps. Cycles are counted from the cycle in which the
first beat is accepted.

.. table:: Cycle plan

   ========  ===============================================================
   Cycle     Step
   ========  ===============================================================
   0         First beat accepted into the ingress register
   1 to 2    Beats 0 and 1 parsed, IPv4 header sum, IPv6 addresses complete
   3         Prefix match of both IPv6 addresses, IPv4 checksum verdict
   3 to 8    Extension header walk, two headers per cycle, up to eleven
   4 to 11   Source and destination trie lookups, root then five levels
   12 to 13  Descriptor complete, translate or pass decided, checksum deltas
   14 to 15  Header window and payload reads, crossbar in two stages
   16        Checksum insertion
   17        Egress register, first beat valid on ``m_axis``
   ========  ===============================================================

The first beat leaves in cycle 17, 3 cycles inside the limit. The front
end (parser, matcher and trie) does not stall. Each of its steps starts once
the beat that holds its field has been accepted. A gap in the source stream
then delays the packet by the length of the gap, and no step reads a stale
beat. Two of these waits are bounded. An outer extension walk that ends at
byte 128 waits for beat 4 through the fourth cycle after its start and then
takes those bytes as missing. The byte count of a stream that ends in beat
4 is kept for the parser only when beat 4 comes within seven idle cycles
after beat 3. The back end (builder, crossbar, checksum and
egress) stalls on ``m_axis_tready``, which feeds a two-entry skid buffer,
and on an empty payload FIFO. Each header window slot keeps an end record
(ring index and byte count) written at ``tlast``, and the output packet ends
there.

Admission paces packet starts so that the back end never falls behind. The
spacing rule ``S = max(3, N_in, N_out)`` is stated in "xlat_slice Interface
and Function", section 2.4. Admission computes ``N_out`` at the ``tlast``
beat from the bytes received and the header size change that the first
beats imply. It also waits for a free header window slot, a free
descriptor entry, room for the packet's header beats in the payload FIFO,
and an ICMP error context that is free, or whose inner pass has reached
parser stage 6 and so frees it before the packet's launch four cycles
later. ``s_axis_tready`` is a register. Its next value is computed from
``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tkeep`` at the pins, which
holds the cycle after a one-beat packet.

Each packet makes two trie lookups, for its IPv4 source and destination.
They issue one cycle apart, and each reads the root and then one level per
cycle. An ICMP error sends its inner header through the walk, the fragment
mapping, the matcher, the trie and a second builder pass. Its inner lookups
take the spare trie slots, and the inner source reuses the outer
destination's result when the two addresses are equal. Admission is held
for a further ``S`` cycles while the error takes its second pass. The
packets behind it still meet 20 cycles from their first beat.

4. Throughput
=============

The slice sustains one minimum-size packet every three cycles in either
direction, which is 1.1 GHz / 3 = 366.7 Mpps. A 200GbE port carries at most
200 Gb/s / (84 bytes x 8) = 297.6 Mpps, since a minimum frame of 64 bytes
takes 84 bytes of line time with its preamble and inter-frame gap. The slice
therefore has 23% in hand at the minimum size.

The stream carries IP packets without their link header. An IP packet of
``L`` bytes takes ``L + 38`` bytes of line time (14 bytes of Ethernet
header, 4 of FCS, 8 of preamble and 12 of inter-frame gap), and at least
84. One byte takes 0.04 ns at 200 Gb/s, which is 0.044 cycles of
``clk``. Packets of ``L`` bytes therefore arrive no closer than
0.044 (L + 38) cycles apart. Admission spaces them by
``S = max(3, N_in, N_out)`` cycles, where the beat counts are
``ceil(bytes / 32)``. The table below compares the two for typical sizes.
The IPv4 packets take a fragment header (28 bytes of growth), which is the
larger case, and the IPv6 packets have no extension headers.

.. table:: Admission spacing against line rate

   ======  ========  =========  ====  =====  ===  =================
   Family  In bytes  Out bytes  N_in  N_out  S    Arrival (cycles)
   ======  ========  =========  ====  =====  ===  =================
   IPv4    28        56         1     2      3    3.70
   IPv4    46        74         2     3      3    3.70
   IPv4    64        92         2     3      3    4.49
   IPv4    80        108        3     4      4    5.19
   IPv4    1500      1528       47    48     48   67.67
   IPv4    9000      9028       282   283    283  397.67
   IPv6    48        28         2     1      3    3.78
   IPv6    64        44         2     2      3    4.49
   IPv6    1500      1480       47    47     47   67.67
   ======  ========  =========  ====  =====  ===  =================

Over all sizes from 20 to 9,600 bytes in both directions, the arrival
interval exceeds ``S`` by at least 0.70 cycles, with the smallest margin
at the minimum frame. Pacing by output beats therefore costs no line rate.

The trie serves two lookups per three cycles, which leaves each level SRAM
one free cycle in three. ICMP inner lookups take these cycles ahead of APB
accesses. An APB trie access that has waited for 16 packets holds admission
for one packet slot, which guarantees that it completes. A stream made only
of ICMP errors runs at half the packet rate, because each error takes two
builder passes. ICMP errors are rate-limited where they are generated, so
this is accepted. The testbench's sustained workload run prints the
cycles-per-packet figure, which must be 3.0 or less.

5. Memories
===========

The slice contains the 14 ASAP7 macros listed below, all clocked by
``clk``. The four header window macros, and likewise the four payload FIFO
macros, are addressed together as one 256-bit word.

.. table:: Memories

   ==================  ======================  =====  ==============  ========  ================================
   Memory              Macro                   Count  Size (um)       Area um2  Organisation
   ==================  ======================  =====  ==============  ========  ================================
   Header window       ``fakeregfile_64x64``   4      8.36 x 28.0     936.3     64 x 256 bits, 16 slots of 128 B
   Payload FIFO        ``fakeregfile_128x64``  4      8.36 x 33.6     1,123.6   Ring of 128 beats of 256 bits
   Trie root           ``fakeram7_2048x39``    1      20.33 x 166.6   3,387.0   4,096 entries of 19 bits
   Trie levels 1 to 5  ``fakeram7_256x32``     5      8.36 x 42.0     1,755.6   32 nodes of 16 entries each
   Total                                       14                     7,202.5
   ==================  ======================  =====  ==============  ========  ================================

The timing and power views of the macros are typical only. Any figure in
this document that rests on a macro's timing is therefore an estimate.

5.1 Header window and payload FIFO
----------------------------------

The header window and the payload FIFO are 1R1W. Ingress writes and the
builder reads. Each accepted beat is written to the payload FIFO, and the
first four beats of a packet (128 bytes) to its header window slot. A slot
and its FIFO beats are freed only after the builder's last read of them.
A read and a write therefore do not meet on one address. The builder reads
a FIFO beat only after it has been written, and stalls on an empty FIFO.

At one packet every three cycles and 20 cycles of latency, about seven
packets are in flight. The 16 slots leave room for back-pressure and ICMP
errors. The FIFO holds 128 beats (4 KB), more than six times the 20 beats
that can arrive during one header latency.

5.2 Pool trie
-------------

The trie is the fixed-stride multibit trie of "An FPGA-Based Soft
Multiprocessor System for IPv4 Packet Forwarding", section 2, with a 12-bit
root and five 4-bit strides and one SRAM for each level. The entry format,
the word packing (two entries per word) and the lookup rule are given in
"xlat_slice Interface and Function", section 5.3. Because each entry holds
both a leaf and a child pointer, and the leaf is taken before the pointer
is followed, a covering prefix such as 10.0.0.0/12 still applies under
10.0.16.0/20. With 32 nodes per level, twenty /24 pools in twenty separate
/12 blocks take 20 nodes in each of levels 1 to 3.

The trie memories are 1RW and are shared between lookups and APB accesses
through an address mux in front of each macro. They have no write mask, so
APB writes whole words through a staging register. The memories have no
reset and keep their contents through ``rst_n``.

5.3 Prefix table
----------------

The prefix table is held in flip-flops, ``PREFIX_ENTRIES`` entries of a
valid bit, a 3-bit length code and 96 prefix bits. A new entry is written
into a shadow register and committed to the table in one ``clk`` cycle, so
a packet sees the old entry or the new one and not a mix.

6. Clocks, Resets and Modes
===========================

The slice has two clocks, listed below. They are asynchronous to each
other.

.. table:: Clocks

   =====  ==========  ========  ==============================================
   Clock  Port        Period    Domain
   =====  ==========  ========  ==============================================
   clk    ``clk``     0.909 ns  Everything but the APB slave
   pclk   ``pclk``    10 ns     APB slave and its side of the crossing
   =====  ==========  ========  ==============================================

APB requests cross to ``clk`` as a held request word qualified by a
four-phase request and acknowledge pair through two-flop synchronizers.
Read data returns the same way, held until the request falls. A third
level, raised in the ``pclk`` edge that takes an access and lowered with
its answer, crosses through its own synchronizer. ``rst_n`` marks the
``clk`` side stale until the request and this level are both seen low two
edges after release. A request seen while stale is never served, and is
acknowledged with the response word as it stands, which holds the result
of a command that completed before the reset and an error otherwise. Each
crossing path has a ``set_max_delay -ignore_clock_latency`` of one ``clk``
period and a hold false path, each with its reason in the SDC.

Each domain has its own active-low reset, described in the table below.
Both are asserted asynchronously and released through a ``reset_sync``.
The behaviour seen at the ports is given in "xlat_slice Interface and
Function", sections 6.1 and 6.2.

.. table:: Resets

   ===========  ======  ===============================================  ==============================
   Reset        Domain  Cleared at once (asynchronous)                   Cleared on the next edges
   ===========  ======  ===============================================  ==============================
   ``rst_n``    clk     ``s_axis_tready``, ``m_axis_tvalid``, clk-side   Core registers with a reset
                        handshake flop of the crossing
   ``presetn``  pclk    ``apb_pready``, pclk-side handshake flop of the  APB side of the crossing
                        crossing
   ===========  ======  ===============================================  ==============================

Only these port handshake and crossing handshake flops have an asynchronous
clear, so that no port accepts a transfer while the logic behind it is in
reset. All other registers have a synchronous reset or none, since no ASAP7
scan flop has an asynchronous reset. The clear of ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` by their resets is the only arc from an
input port to an output port.

The slice has the two modes listed below.

.. table:: Modes

   =====  =========  =========  ===========  =============
   Mode   ``clk``    ``pclk``   ``scan_en``  ``test_mode``
   =====  =========  =========  ===========  =============
   func   0.909 ns   10 ns      0            0
   shift  10 ns      10 ns      1            1
   =====  =========  =========  ===========  =============

7. Scan and Test Mode
=====================

The slice uses full scan with eight chains, seven in ``clk`` and one in
``pclk``, so that no chain crosses a domain. After synthesis a script swaps
every flip-flop for ``SDFHx1``. The chains are stitched after the clock
tree is built. The ``clk`` flops are split into seven vertical stripes of
equal count, one chain each. Within a stripe, the flops of one clock leaf
follow each other, so that most shift paths see no clock skew and need no
hold buffer, and the leaves climb the stripe's west half and return down its
east half, so that both ends lie near the scan pins on the south edge. The
second stage of each synchronizer follows its first stage, so that the first
stage feeds nothing but its own second stage and no chain ends on it. No
chain begins or ends on a flop of a late or early clock (section 8),
because the flop beside a scan port is a port register, which sign-off
holds within 5% of the period of the mean clock arrival. On run 17 a late
coarse stage flop headed chain 4 and gave 57.9 ps of port register skew at
SS. Each scan port has its own buffer beside the pin. ``SDFHx1`` has only an inverted
output, so a chain inverts at every stage. The five flops
with an asynchronous clear (``s_axis_tready``, ``m_axis_tvalid``,
``apb_pready`` and the two crossing handshake flops) have no scan twin in
ASAP7 and are kept off the chains. Until stitching, the scan ports stand in
the RTL with ``scan_out`` tied low.

Clock gates are ``ICGx1`` behind ``clock_gate``, with ``SE`` driven by
``scan_en``. The prefix table entries, descriptor entries, APB registers
and the valid-qualified pipeline stages are gated. No register on a port
path is gated. Those use a D-input enable and sit on ungated leaves, so
that they stay near the mean clock arrival.

With ``test_mode`` at 1 all SRAM enables are held low and both reset
synchronizers are bypassed. Shift then corrupts no memory. The prefix table
and the registers must be reloaded after a scan test.

8. Floorplan and Clocking
=========================

8.1 Outline
-----------

The outline is derived from the cell and macro areas at the starting
utilization of 52%, as shown below for the netlist of run 9. The outline is
fixed at RTL freeze, as 4,584 sites by 618 rows.

.. table:: Outline derivation

   =====================================  ==================================
   Item                                   Value
   =====================================  ==================================
   Standard cells after scan swap         14,272.5 um2
   Macros                                 7,202.5 um2
   Core at 52% utilization                41,304 um2
   Core height (618 rows)                 166.86 um
   Core                                   247.54 x 166.86 um
   Margins, east and west                 3.02 um
   Margins, north and south               1.08 um
   Die                                    253.58 x 169.02 um
   Die aspect, long side east-west        1.500
   =====================================  ==================================

The trie root stands upright (section 8.2), so its 166.6 um height sets the
core height. The core at 52% is then 1.48 times as wide as it is tall, so
the east and west margins are widened until the die reaches an aspect of
1.5. The starting utilization was 51.99% on run 9's netlist. With 8 prefix
entries the netlist is smaller, and on the fixed outline the starting
utilization is 50.37% (run 10).

8.2 Macro placement
-------------------

The trie root stands upright at the west edge in orientation R180, with its
pins facing east. Its read data lie along the north 68 um of that face, its
write data in the middle, and its address, enable and clock pins within
26 um of the south end. On its side (R90) the root's pins cannot be reached
by the detailed router (finding L1 of "xlat_slice Design Review").

Levels 1 to 5 stand in a row along the north edge in chain order, level 1
facing the root's read data across a 14 um channel that holds the root read
logic. The levels are 30 um apart, pins facing west, with the trie logic in
the channels between them.

The header window and payload FIFO macros stand along the south edge in
four pairs, one for each 64-bit lane. The two macros of a pair face each
other across a 12 um channel that holds their pins. The pairs are spread
from the root to the test pins at the south-east, so that their 512
read-data bits rise north through four channels into the builder. A packed
row overflowed M4 and M6 to its east (run 6), and pairs spread over the
west two thirds overflowed where their read data met the builder at their
east end (run 8). Each macro is flush with the core edge or at least 14 um
from it, so that no short row is left without a tap cell.

Logic follows the data from west to east. The parser and ingress register
sit east of the root, the matcher west of centre, the builder and crossbar
east of centre, and the checksum and egress register at the east edge. The
APB slave sits at the south-west, near its pins.

8.3 Pins
--------

The pins are placed by interface on the edges listed below. Signals use M1
to M7, and M8 and M9 carry power.

.. table:: Pin edges

   ===============================  =====  ====  ========
   Interface                        Edge   Pins  Layers
   ===============================  =====  ====  ========
   Ingress AXI4-Stream              West   299   M6
   Egress AXI4-Stream               East   299   M6
   APB                              South  85    M5, M7
   Clocks and resets                South  4     M5, M7
   Scan and test                    South  18    M5, M7
   ===============================  =====  ====  ========

The ingress pins reach past the root on M6, above its M1 to M4 obstruction,
so both stream edges use M6 alone. The 299 pins of a stream edge share
about 160 um, about 0.54 um each, which M6 at a pitch of 64 nm holds with
ease. The clock pin is at the south centre.

8.4 Power grid
--------------

The grid uses M1 and M2 rails along the rows, M5 and M6 straps and an M8 and
M9 mesh, with the block's supply pins on M9. Macro grids connect the macros'
M4 supply stripes to the M5 straps that cross them. Vias between the straps are placed at the cut pitch that
the ASAP7 rules require.

Static IR drop is limited to 3% per rail (18.9 mV at 0.63 V) and is judged
at SS. Because the slice is one flat level, the whole limit is the block's
own. Each macro is counted at its specified power (3 mW per 1R1W macro, 2 mW
per 256x32 and 5 mW for the root, 39 mW in all), which sign-off adds to the
macro. The kit's macro Liberty already carries internal power on the clock
pins. To avoid counting it twice, the grade set-up (section 10) gives the
flow and sign-off run-time copies of the four macro Liberty files with
internal power removed and timing unchanged.

8.5 Clock tree
--------------

The clock enters at the south centre and is carried by a buffered trunk on
M5 to M7, under a double-width, double-spacing rule, to leaf buffers spread
over the core. Below the leaf buffers, nets take the signal layers, M2 to
M7, and run mostly on M2 to M4. The SRAM clock
pins are hung on the register tree rather than on a separate macro tree,
so that the macros and the registers that talk to them arrive close
together.

The tree builder gives every gated net a subtree of two levels or more and
then pads the other branches to match. With 128 clock gates this took the
aged insertion to 402 ps. Each clock gate is therefore cloned by placement
before the tree is built, so that one clone (``ICGx8DC``) drives at most 16
registers directly, and only the two root nets are given a tree. A clone is
then one sink of the tree. From run 20 on a clone's group is also split in
two while its registers span more than 40 um (width plus height). On run
19 one held-beat clone drove 16 registers over 63 um, 44 um of it north
to south, and its pins read 55.2 ps of clock slew at TT.

The SRAM macros obstruct M1 to M4, so a leaf net with sinks on both sides
of a macro routes round it. On run 12 the worst clock slews (196.5 ps at
SS) were on such nets. A clone's sinks are therefore never grouped across
a macro, and after the tree is built, the sinks of a last-level tree net
that lie across a macro from their buffer are moved to a buffer of the
same cell beside them, fed from the first buffer's input. From run 18 on
a leaf net is split again while its remaining sinks still span a macro.
On run 17 the leaf net ``clknet_leaf_231_clk_regs`` was split at
``g_fifo[1]`` and kept six walk position copies across ``g_window[1]``,
with 121.4 um of wire and 132.6 ps of clock slew at TT. The repeat split
three more leaf nets on run 18's placement. From run 19 on the nets of
the buffers that these splits add are split in turn. On run 18
``clkbuf_macro_43`` stood east of ``g_window[2]`` and drove leaf buffers on
both sides of it over 110.2 um of wire, and the four leaves west of the
macro had the worst clock slews of the run (119 to 122 ps at SS). On run
19's placement one such net was split. Repeating the split at every
level was tried on run 17 and dropped, since it made 104 splits, each a
load on the net above, and raised the mean insertion on the placement
estimate from 316.5 to 334.3 ps. From run 16 on
the same split is made on the nets of tree buffers, after the leaf nets,
and a tree net with more than eight buffer loads is cut in two along its
longer side, the half away from its driver getting a buffer of the same
cell at its centre: on run 15 the level 5 nets drove up to 17 leaf
buffers over up to 116 um, and 64 of the 247 pins over the data slew
limit at SS were tree buffer inputs on such nets. The built structure of
run 21 is listed below.

The crossbar's coarse stage is clocked late on purpose. Its 280 flops take
bytes from all four header window and all four payload FIFO macros along
the south edge, so some of their input paths cross most of the die, while
the paths that start at them are short. On run 13's final database at SS
the worst input path missed by 45.3 ps and the worst output path had
183.7 ps to spare. In run 14 the tree stage moved the coarse stage flops
of each leaf net to two buffers in series (``BUFx4`` then ``BUFx16f``,
SLVT) fed from that leaf net, about 40 ps at SS; its worst input path
still missed by 83.1 ps and its worst output path had 118.9 ps to spare.
From run 15 on the chain has three buffers (``BUFx4``, ``BUFx4``,
``BUFx16f``), about 20 ps more. From run 19 on the length of every late
chain is set against the insertion limit, as described below. Hold repair
covers the short paths into the late flops. On run 15 the window
macros' own clocks, each behind a ``BUFx12f`` leaf buffer fed from the net
above a register leaf, arrived later than the coarse stage (316.7 against
254.1 ps at SS on the worst path), so the late clock did not give these
paths the time intended, and the worst of them missed by 164.8 ps. That
miss came from the coarse select, a priority chain strung through every
candidate byte along the south edge; with the select as an AND-OR (ninth
change since freeze) no coarse stage path missed on run 16.

From run 18 on three more groups are clocked away from the mean in the
same way. Each was chosen on run 17's final database at SS, where the
paths on one side of the group missed setup and those on the other side
had time to spare. They are listed below.

.. table:: Skewed clocks from run 18 on (slacks from run 17's final database at SS, clocks as in run 18)

   ==============================  =====  ===========  ==========  ===========
   Flops                           Count  Clock        Worst in    Worst out
   ==============================  =====  ===========  ==========  ===========
   ``u_crossbar.coarse_stage``     280    late, three  (run 13)    (run 13)
                                          buffers      -45.3 ps    +183.7 ps
   Walk position copies of         30     late, three  -92.7 ps    +103.4 ps
   ``g_upper_slice[1]`` to                buffers
   ``[3]``, both walkers
   ``contexts[*][153]`` (runs 18   3      late, three  -122.3 ps   +322.8 ps
   and 19)                                buffers
   ``reuse_now`` (from run 20)     1      late, three  (run 19)    --
                                          buffers      -49.9 ps
   ``contexts[*][436]``            3      late, three  -35.0 ps    +565.5 ps
                                          buffers
   Reuse compare copies            6      early, from  +256.2 ps   -122.3 ps
   ``g_reuse_match[*]``                   two levels
                                          up
   ==============================  =====  ===========  ==========  ===========

The walk position copies of slice 0 keep their leaf, since on run 17 they
were clocked at 283.9 ps, later than the others, with 27.6 ps or more to
spare on their inputs. Those of ``g_walker[1]`` slices 1 and 2 passed on
run 17 only because their leaf net crossed ``g_window[1]``, which the
repeated leaf split ends. An early clock is one ``BUFx16f`` beside the
flops, fed from the net two tree levels above their leaf. On the placement
estimate the late chains add about 68 ps and the early clock takes 28 ps
off. None of these is a timing exception: every path is timed with the
propagated clocks, and hold repair covers the short paths.

On run 18 the late chains of ``g_walker[1]``'s copies hung on a leaf that
was already late, and 13 sinks arrived after the 350 ps limit (360.4 ps).
From run 19 on each late chain is timed on the placement estimate at SS
with aging once the tree is built. While its flops arrive after 342 ps,
the first buffer of the chain is taken out, down to one buffer. The chains
of groups that still missed setup on run 18 (the coarse stage,
``g_walker[0]``'s slice 1 copies and ``contexts[*][153]``) get one more
``BUFx4`` in front while it fits under 342 ps, up to six buffers. On run
18's tree the estimate read between 2.9 ps under and 16.6 ps over
sign-off's figure on 31 of the 32 chains; the last read 26.1 ps under, on
the leaf behind ``clkbuf_macro_43``, whose net is now split. On run 19's
tree the rule left 22 chains of three buffers, 7 of two, 3 of one and 2
of four.

From run 20 on a chain behind a macro split buffer (a ``clkbuf_macro``
buffer anywhere between its source and the root) stops at 322 ps instead
of 342 ps. The net into such a buffer goes round its macro, which the
placement estimate does not see. On run 19 the chain behind
``clkbuf_macro_27`` read 341.9 ps on the estimate and 365.0 ps in
sign-off. The reuse compare ends in the flop ``reuse_now`` from run 20 on
(eleventh change since freeze), and its late chain, which may grow in
the same way, replaces that of ``contexts[*][153]``, which run 19 clocked at 325.7 to 343.3 ps while
bit 153 still missed by 49.9 ps. On run 21's tree the rules left 23
chains of three buffers, 14 of two and one of one.

Three SRAMs take their clock one tree level higher than the others from
run 19 on. On run 18's final database at SS the clock pins of
``g_window[1]`` arrived at 308.0 ps, and its read data gave the worst path
of the run (-45.1 ps into the coarse stage), while its inputs had 174.8 ps
of setup slack. ``g_window[0]`` (read +9.1 ps, write +75.6 ps) and
``g_fifo[0]`` (read +27.7 ps, write +91.1 ps) stood the same way. On the
placement estimate of run 19's tree their clock pins arrive 49.1, 19.5 and
22.8 ps earlier than on run 18's. The reuse compare copies, whose inputs
had 219.8 ps to spare on run 18, are clocked from three levels above
their leaf instead of two.

A last-level tree buffer whose sinks' centre lies more than 15 um from it
is moved to that centre before legalization, so that the long wire is its
input net, with one load, rather than its output net. On run 14 the
``pclk`` buffer of the APB-side registers of ``u_apb_cdc`` stood 50.7 um
from them, across the corner of a macro, with 85.1 ps of clock slew at TT
at the registers; on run 14's placement the rule moves five buffers, four
of them on ``pclk``. On run 15's placement it moved seven, six of them on
``pclk``, and on run 16's placement seven as well. It moves leaf buffers
only, since a moved upper-level buffer puts a long branch on its parent's
net (run 17's first tree, with every tree buffer moved, read a mean
insertion of 331.8 ps against 316.5 ps on the placement estimate). A tree
buffer whose loads all lie across a macro from it is moved to their
centre, however far. On run 16 the level 5 buffer of
``clknet_5_5_0_clk`` stood west of the FIFO macro ``g_fifo[1]`` with all
seven of its loads east of it, and its leaves had the worst clock slews
and the worst port register skew (81.3 ps at SS). From run 17 on that
buffer is moved 30.0 um east, and the port register skew at SS fell to
57.9 ps.

.. table:: Clock trees as built (run 21)

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Clock gates, synthesized            112
   Clones added before the tree        973, with 115 sink groups split at
                                       a macro and 86 for their span
   ``clk`` register tree sinks         4,579 (clones and ungated registers)
   ``clk`` gate tree sinks             1,085 (gates and their clones), up
                                       to 4 to a leaf buffer
   ``pclk`` tree sinks                 97
   Sinks per leaf buffer               at most 20, within 40 um
   Tree nets split at a macro          33 last-level and 32 upper-level
                                       nets, one added buffer each
   Tree nets cut for their loads       13, one added buffer each
   Leaf buffers moved to their sinks   6
   Tree buffers moved across a macro   0
   Late clocks                         314 flops (coarse stage, walk
                                       position copies, ``reuse_now``,
                                       context bit 436) on 38 chains of
                                       one to three buffers
   Early clock                         6 reuse compare copies, one buffer
                                       fed three levels above their leaf
   Tree buffers                        ``BUFx4``, ``BUFx8``, ``BUFx12f``,
                                       ``BUFx16f`` (SLVT), root ``BUFx16f``
   Trunk rule                          ``CLOCK_TRUNK``, double width and
                                       spacing on M5 to M7, on the 523
                                       trunk nets
   SRAM clock pins                     one ``BUFx12f`` leaf buffer for each
                                       macro, beside its pins, fed from the
                                       net above the nearest register leaf
                                       (two levels above it for
                                       ``g_window[0]``, ``g_window[1]`` and
                                       ``g_fifo[0]``)
   ==================================  ==========================================

The insertion delay target is 280 ps at SS with aging, measured to every
sink including the macros, against the specified limit of 350 ps. The
70 ps between the two is kept for the growth of the tree between its first
build and routing. Clock nets are held to 45 ps of transition at all
corners. The port registers on the west and east edges are ungated and hang
from one trunk level, so that they arrive near the mean arrival. The trunk
is every clock net above the leaf buffers, which includes the nets into the
clones, and at least 98% of its wire must lie on M5 to M7.

9. Timing Budget
================

9.1 Derates and limits
----------------------

The same derates apply at SS and FF. They are listed below.

.. table:: Derates

   ===========  =======  =========================  =====
   Objects      Late     Late derate made of        Early
   ===========  =======  =========================  =====
   Cells        1.113    1.05 OCV x 1.06 aging      0.95
   Nets         1.05     1.05 OCV                   0.95
   Macros       1.166    1.10 typical-only x 1.06   0.90
   ===========  =======  =========================  =====

The other limits that timing closure works to are given below.

.. table:: Timing limits

   ==================================  ==========================================
   Limit                               Value
   ==================================  ==========================================
   Setup uncertainty                   27 ps
   Hold uncertainty                    8 ps
   Maximum transition, data nets       70 ps, all corners
   Maximum transition, clock nets      45 ps, all corners
   SLVT cells                          at most 32% of cells, LVT free
   Placed setup slack at SS            no worse than -45 ps before routing
   ==================================  ==========================================

9.2 Trie level read
-------------------

The chain of dependent trie reads is the known tight path. In each cycle
one level's read data selects the entry, decodes the child pointer and
forms the next level's address, which passes the address mux into the next
SRAM. The budget is shown below. The SRAM figures come from typical-only
views and make the total an estimate.

.. table:: Trie level read budget

   ==================================================  ========
   Step                                                ps
   ==================================================  ========
   SRAM clock to read data, 218 x 1.166                254
   Entry select, child decode and address mux          100
   Wire between levels, about 40 um                    60
   SRAM address setup, 50 x 1.166                      58
   Setup uncertainty                                   27
   Clock derate on unshared branches, about 100 ps     16
   Total                                               515
   Margin in the 909 ps period                         394
   ==================================================  ========

The clock derate row is the spread between the late and early cell derates
(0.163) on the clock branches that the two SRAMs do not share, taken as
about 100 ps of the tree.

9.3 Prefix match
----------------

The matcher compares both IPv6 addresses against each entry under its
length mask, selects the lowest matching index by a one-hot priority
select and extracts the IPv4 address by the entry's length code. This
comes to about 18 gate levels, estimated at 550 ps with the aging derate.
The budget is shown below.

.. table:: Prefix match budget

   ==================================================  ========
   Step                                                ps
   ==================================================  ========
   Flop clock to output, about 100 x 1.113             111
   Masked compare, priority select, extraction         550
   Flop setup                                          30
   Setup uncertainty                                   27
   Clock derate on unshared branches                   16
   Total                                               734
   Left for wire across the table region               175
   ==================================================  ========

The prefix table and the compare logic are placed as one region to keep
that wire short.

9.4 Other paths
---------------

Each step of the extension header walk selects a length byte in the window
and adds it to the offset, two steps in series per cycle. IPv6 extension
headers are a multiple of 8 bytes long and start after the 40-byte header,
so each select is a 16-way choice of 8-byte words and each add works in
8-byte units with an overflow flag. Two steps come to about the matcher's
depth.

The crossbar's shift select is registered in several copies, one for each
byte group, so that no select net fans out across all 256 bits.

The port budgets are measured from the mean clock arrival at the port
registers and are given in "xlat_slice Integration Notes", section 4. An
ingress input at 410 ps leaves 909 - 410 - 27 = 472 ps for the input
buffer, the wire and the setup of the ingress register, or of the
admission logic in front of ``s_axis_tready``. An egress output at 360 ps
leaves 522 ps for the clock to output of the egress register, the wire and
the output buffer.

9.5 Hold
--------

The macro views ask for 50 ps of hold on each input at all corners, to
which the 8 ps of hold uncertainty is added. Paths from SRAM to SRAM in the
trie have about 196 ps of early clock to output (218 x 0.90) and need no
repair. A flop at FF gives about 40 ps of clock to output, short of the
58 ps needed before any clock skew is counted. Inputs driven from flops
therefore need hold buffers near the macro pins, and the channels beside
the macros keep room for several buffers per input.

10. Long-Life Grade Set-Up
==========================

The long-life grade is set up by a script from the installed kit, and it
only tightens the kit. The script writes run-time copies, which are not
committed. It applies the items below.

- An aging derate of 6% late on every cell delay, clock and data, at both
  corners, on top of OCV (section 9.1)
- Transition limits of 70 ps on data nets and 45 ps on clock nets, in
  place of the library's
- Routing of every clock net above the leaf buffers on M5 to M7 only, under
  a non-default rule of double width and double spacing (``CLOCK_TRUNK``)
- Copies of the four macro Liberty files without internal power
  (section 8.4)

Two results of the grade are measured. The timing reports at both corners
show the derates in use, and a script shows that at least 98% of the
clock trunk wire length lies on M5 to M7.

11. Known Risks
===============

The main risks are listed below with the first measure taken against each.

.. list-table:: Known risks
   :header-rows: 1
   :widths: 45 55

   * - Risk
     - Measure
   * - Dependent trie reads with an address mux in each cycle
     - Levels in chain order within 40 um, decode kept to a few gates
       (section 9.2)
   * - One-cycle match of all entries for both addresses
     - Table and compare placed as one region, priority by one-hot select
       (section 9.3)
   * - Two walk steps in one cycle
     - 8-byte word select and 8-byte unit add (section 9.4)
   * - Crossbar select fan-out across 256 bits
     - Registered select copies per byte group
   * - Insertion delay, clock slew and trunk layers with aged cells across
       14 macros
     - Trunk on M5 to M7 with buffers sized for 45 ps, SRAMs on the
       register tree, 70 ps between target and limit
   * - Pin access of the root on its side
     - Trial route of the root's pins at the first placement
   * - Hold at the macro inputs
     - Room for hold buffers beside each macro (section 9.5)
   * - Header latency of 20 cycles
     - Cycle plan with 3 cycles in hand (section 3)
   * - Skew of the port registers to the mean arrival
     - Port registers ungated, on one trunk level
   * - Typical-only macro views
     - Macro derate of 1.166 late and 0.90 early, macro figures marked as
       estimates
