..
   ===========================================================================
   interface.rst : ports, registers and packet function of xlat_slice
   ===========================================================================

=====================================
xlat_slice Interface and Function
=====================================

The slice translates IPv4 packets to IPv6 and IPv6 packets to IPv4 without
per-flow state (SIIT and stateless NAT64). This document gives everything
that is seen at the ports and registers, in enough detail to predict every
output bit from the inputs. The reference model implements exactly these
rules. Where two requests can meet on one address or resource, the outcome,
or the freedom left to the design, is stated.

1. Ports
========

All ports are listed in the table below. Inputs on the AXI4-Stream and APB
interfaces are sampled on the rising edge of their clock. Directions are
seen from the slice.

.. table:: Ports

   =====================  ===  =====  =====  ==============================================
   Port                   Dir  Width  Clock  Function
   =====================  ===  =====  =====  ==============================================
   clk                    in   1      --     Core clock, 1.1 GHz
   rst_n                  in   1      --     Core reset, active low, asynchronous assert
   pclk                   in   1      --     APB clock, 100 MHz, asynchronous to clk
   presetn                in   1      --     APB reset, active low, asynchronous assert
   s_axis_tdata           in   256    clk    Ingress data, byte k in bits 8k+7..8k
   s_axis_tkeep           in   32     clk    Ingress byte enables
   s_axis_tlast           in   1      clk    Last beat of a packet
   s_axis_tuser           in   8      clk    Port number and upstream drop flag
   s_axis_tvalid          in   1      clk    Ingress beat valid
   s_axis_tready          out  1      clk    Ingress beat accepted when high with tvalid
   m_axis_tdata           out  256    clk    Egress data, byte k in bits 8k+7..8k
   m_axis_tkeep           out  32     clk    Egress byte enables
   m_axis_tlast           out  1      clk    Last beat of a packet
   m_axis_tuser           out  8      clk    Port number and drop reason
   m_axis_tvalid          out  1      clk    Egress beat valid
   m_axis_tready          in   1      clk    Egress beat taken when high with tvalid
   apb_psel               in   1      pclk   APB select
   apb_penable            in   1      pclk   APB enable (access phase)
   apb_pwrite             in   1      pclk   APB write
   apb_paddr              in   16     pclk   APB byte address
   apb_pwdata             in   32     pclk   APB write data
   apb_prdata             out  32     pclk   APB read data
   apb_pready             out  1      pclk   APB access complete
   apb_pslverr            out  1      pclk   APB access failed, valid with pready
   scan_en                in   1      --     Scan shift enable, 0 in functional mode
   test_mode              in   1      --     Test mode, 0 in functional mode
   scan_in                in   8      --     Scan chain inputs
   scan_out               out  8      --     Scan chain outputs, 0 before stitching
   =====================  ===  =====  =====  ==============================================

2. Packet Stream
================

2.1 Beats and bytes
-------------------

Each stream carries IP packets without a link header. Byte 0 of the first
beat is the first byte of the IP header. Byte k of a beat is carried in
``tdata[8k+7:8k]``, so that bytes are in network order from the least
significant end. Every beat but the last of a packet is full. The last beat
holds 1 to 32 bytes, with ``tkeep`` set from bit 0 upwards. The slice reads
``s_axis_tkeep`` only on the ``tlast`` beat and takes every other beat as full.
On the egress, bytes whose ``tkeep`` bit is low have no defined value, and
neither has ``m_axis_tdata`` while ``m_axis_tvalid`` is low.

2.2 User field
--------------

The ``tuser`` field is laid out as shown below.

.. table:: tuser bits

   ======  ======================  ==================================================
   Bits    Ingress                 Egress
   ======  ======================  ==================================================
   3..0    Port number             Port number of the packet's first input beat
   4       Upstream drop flag      Drop reason code bit 0, on the ``tlast`` beat
   7..5    Ignored                 Drop reason code bits 3..1, on the ``tlast`` beat
   ======  ======================  ==================================================

The ingress port number is taken from the first beat of a packet and is
repeated on every output beat of that packet. The upstream drop flag is read
on the ``tlast`` beat only. On the egress, ``tuser[7:4]`` is 0 on every beat
but the ``tlast`` beat, which carries the drop reason code of section 4. A
code other than 0 tells the next stage to drop the packet.

2.3 Packet order and length
---------------------------

Every input packet gives exactly one output packet, in arrival order. A
packet is the beats up to and including a ``tlast`` beat. The output packet
ends where the input packet ended: its bytes after the rewritten headers are
the input's bytes up to the input's last byte, whatever the IP length field
says. A translated packet is therefore ``D`` bytes longer than its input,
where ``D`` is the header size change of section 3 (negative for IPv6 to
IPv4). A packet passed unchanged has the input's bytes and length.

2.4 Flow control and pacing
---------------------------

``s_axis_tready`` is a register. Back-pressure on the ingress acts only
through it. The egress holds each beat until it is taken, and follows
``m_axis_tready`` with a two-entry skid buffer. No combinational path runs
from an input port to an output port, apart from the asynchronous clear of
``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` by their resets. The
slice holds 7 descriptors for its 16 header window slots, and admission waits
for a free one.

A packet's first beat is admitted no sooner than ``S`` cycles after the
first beat of the packet before it, with ``S = max(3, N_in, N_out)``. ``N_in``
is the previous packet's input beat count. ``N_out`` is its output beat count
as if translated, computed from the bytes actually received once its
``tlast`` beat has been accepted and from the growth that its first beat
implies: 20 bytes, or 28 with a fragment header, for an IPv4 packet with an
IHL of 5, and none for any other packet. A length field that claims more bytes than arrive does not delay
the next packet. Admission also waits for a free header window slot, a free
descriptor, room in the payload FIFO, and one of the three ICMP error
contexts to be free by the time the packet's header is parsed, so that an
ICMP error always finds a context.

When the source offers beats without gaps and ``m_axis_tready`` stays high,
and neither the packet nor the one before it is an ICMP error, admission
meets the spacing ``S`` exactly, and the header latency is at most 20
cycles. The latency is counted in ``clk`` edges, from the edge that takes
the packet's first input beat to the first edge at which ``m_axis_tvalid``
is high for its first output beat. A gap of ``G`` cycles in the source
stream within the packet's first four beats, or before its ``tlast`` beat
if it is shorter, adds at most ``G`` cycles to this latency. Source gaps
within the first four beats of a packet that is still in the slice add in
the same way to the latency bound of each packet admitted behind it. With
minimum-size packets in either direction the slice sustains one packet
every three cycles.

For these rules a packet is an ICMP error when it is a first or only
fragment whose received bytes hold an ICMP error type of section 3.6,
whether it is translated or not. A later fragment is not an ICMP error, and
neither is an ICMP packet that is cut before its type byte.

An ICMP error message needs two builder passes. Admission of the next packet
is held for a further ``S`` cycles after an ICMP error that is translated,
so a stream made only of ICMP errors runs at half the packet rate. After an
ICMP error that leaves unchanged, the next packet may be admitted after
``S`` or ``2S`` cycles. When the source has gaps, the hold may end one cycle
later after an error that is seen only in its ``tlast`` beat: a one-beat
IPv4 error, or an ICMPv6 error whose ICMPv6 header follows an extension
header in the ``tlast`` beat. Packets behind an ICMP error still meet the
20-cycle latency from their own first beat.

2.5 Header window and payload FIFO
----------------------------------

Every accepted beat is written to the payload FIFO (128 beats), and the
first four beats of each packet to a header window slot (16 slots). Ingress
writes and the builder reads. A slot and its FIFO beats are freed after the
builder's last read of them, so a read and a write never meet on one
address. The builder never reads a FIFO beat before it is written and stalls
on an empty FIFO. These memories are not visible at the ports except through
the admission rule of section 2.4.

3. Translation
==============

3.1 Checks on every packet
--------------------------

The version field (the top four bits of byte 0) selects the direction: 4
gives IPv4 to IPv6, 6 gives IPv6 to IPv4. Each check of section 4 is made on
the received bytes, and a check that reads a byte that was not received may
fail or not. The code given still depends only on the received bytes.
Checks 8, 9 and 10 are made for each address alone, so a source address
that fails counts once its bytes are received, even when the destination
address is cut. Check 12 on an ICMP message that is not an ICMP error
(section 2.4) reads only its type and code, and check 13 on an IPv4 packet
reads bytes 6 to 9, so each counts once those bytes are received. An
ICMP error that is cut inside its inner header, and fails no check below 12
on its received bytes, leaves with code 12 or 14. A packet that fails any
check marked *unchanged* in section 4 leaves with the input's bytes and the
lowest failing code. All other packets are translated by the rules below.
Multi-byte fields are in network byte order. All sums are 16-bit one's
complement sums. New length fields (total length and payload length) are
computed modulo 2^16.

3.2 IPv4 to IPv6
----------------

Only an IPv4 header of 20 bytes (IHL of 5) is translated. The new header is
40 bytes, or 48 with a fragment header, so ``D`` is 20 or 28.

.. table:: IPv6 header from IPv4

   ===================  ========================================================
   IPv6 field           Value
   ===================  ========================================================
   Version              6
   Traffic class        IPv4 type of service
   Flow label           0
   Payload length       IPv4 total length - 20, plus 8 with a fragment header
   Next header          44 with a fragment header, else the mapped protocol
   Hop limit            IPv4 TTL - 1
   Source address       IPv4 source embedded in the prefix of its domain
   Destination address  IPv4 destination embedded in the prefix of its domain
   ===================  ========================================================

The mapped protocol is 58 for protocol 1 (ICMP) and the protocol number
otherwise. A fragment header is added when the IPv4 packet is a fragment
(MF set or fragment offset not zero), or when DF is clear and the total
length is more than 1260. Its fields are: next header (the mapped
protocol), reserved (0), fragment offset and M (the IPv4 offset and MF),
and identification (0 in the upper 16 bits, the IPv4 identification in the
lower 16).

Each IPv4 address is looked up in the pool trie (section 6) to find its
domain ``d``. The IPv6 address is formed as in "IPv6 Addressing of
IPv4/IPv6 Translators" (RFC 6052), section 2.2, from prefix entry ``d`` of
the prefix table and the IPv4 address. For lengths 32 to 64 the IPv4
address is split around bits 64 to 71, which are 0. Bits after the IPv4
address are 0. Prefix bits beyond the entry's length are taken as stored,
so software must write them as 0. A prefix entry is usable when its valid
bit is set and its length code is 0 to 5, and a domain of
``PREFIX_ENTRIES`` or above names no entry. A lookup that finds no domain,
or a domain without a usable prefix entry, fails check 9.

3.3 IPv6 to IPv4
----------------

The walk of extension headers starts at the next header field of the IPv6
header. Next header values 0 (hop-by-hop options), 43 (routing) and 60
(destination options) are skipped by their length field (8 times the
length byte, plus 8). Value 44 is the fragment header (8 bytes), which is
read and removed. When the chain holds more than one fragment header, every
one is removed and the last is mapped. Any other value ends the walk and is
the upper-layer protocol. The walk may cover at most 11 extension headers
and must end within the first 128 bytes. The IPv4 header is 20 bytes, so
``D`` is ``20 - 40 - E``, where ``E`` is the total length of the extension
headers.

.. table:: IPv4 header from IPv6

   ===================  ========================================================
   IPv4 field           Value
   ===================  ========================================================
   Version, IHL         4, 5
   Type of service      IPv6 traffic class
   Total length         IPv6 payload length - E + 20
   Identification       Lower 16 bits of the fragment identification, else 0
   Flags                DF = 0 and MF = M with a fragment header, else DF = 1
   Fragment offset      Fragment offset of the fragment header, else 0
   TTL                  IPv6 hop limit - 1
   Protocol             1 for upper-layer value 58, else the upper-layer value
   Header checksum      Computed over the new header
   Source address       Extracted from the IPv6 source
   Destination address  Extracted from the IPv6 destination
   ===================  ========================================================

Without a fragment header DF is always set, which departs from "IP/ICMP
Translation Algorithm" (RFC 7915), section 5.1, where DF is set only above
1260 bytes. The slice keeps no identification state, so it never lets an
unidentified packet be fragmented.

Each IPv6 address is compared with every valid prefix entry. Entry ``i``
matches when the address's top ``L_i`` bits equal the entry's. When several
match, the lowest index wins. The IPv4 address is extracted from the
matching entry as in RFC 6052, section 2.2. Bits 64 to 71 and the suffix are
not checked. The extracted address is then looked up in the pool trie. A
lookup that finds no domain, or a domain without a usable prefix entry
(section 3.2), fails check 9, and a domain other than the index of the
matching entry fails check 10.

3.4 Transport checksums
-----------------------

Only the first fragment or an unfragmented packet carries a transport
header. For TCP (6) and UDP (17) its checksum is updated by the change of
the pseudo-header, that is, plus the sum of the new addresses and minus the
sum of the old. Length and protocol in the pseudo-header are equal in both
families. An IPv4 UDP checksum of 0 cannot be updated and fails check 11.
A computed UDP checksum of 0 is sent as 0xFFFF. Other protocols are not
changed.

ICMP to ICMPv6 adds the pseudo-header of the new IPv6 packet (both
addresses, the upper-layer length and 58) and the change of every rewritten
16-bit word of the ICMP message. ICMPv6 to ICMP subtracts the pseudo-header
of the original IPv6 packet and adds the same word changes. The upper-layer
length is the IPv6 payload length less the extension headers, taken from the
header fields of the IPv6 packet (the new one, or the original one). Because the update needs the
whole message length, an ICMP or ICMPv6 message that is a real fragment
(MF or M set, or offset not zero) fails check 13.

3.5 ICMP type mapping
---------------------

ICMP messages are mapped as in the table below. Every type and code not
listed fails check 12. The echo identifier, sequence number and data are
copied.

.. table:: ICMP and ICMPv6 types

   ====================================  ====================================  ======================
   ICMP (type/code)                      ICMPv6 (type/code)                    Bytes 4 to 7
   ====================================  ====================================  ======================
   8/0 echo request                      128/0                                 Copied
   0/0 echo reply                        129/0                                 Copied
   3/0, 3/1, 3/5 to 3/8, 3/11, 3/12      1/0 (from 1/0, 1/2, 1/3 to 3/1)       0
   3/9, 3/10, 3/13, 3/15                 1/1 (from 1/1 to 3/10)                0
   3/3 port unreachable                  1/4                                   0
   3/2 protocol unreachable              4/1, pointer 6 (from 4/1 to 3/2)      Pointer 6, or 0
   3/4 fragmentation needed              2/0 packet too big                    MTU, see below
   11/0, 11/1 time exceeded              3/0, 3/1                              0
   ====================================  ====================================  ======================

The rows read in both directions with these exceptions: ICMPv6 1/0, 1/2 and
1/3 become ICMP 3/1, and ICMPv6 1/1 becomes 3/10. For packet too big the
ICMPv6 MTU is the ICMP next-hop MTU (bytes 6 and 7) plus 20, and the ICMP
next-hop MTU is the ICMPv6 MTU less 20, limited to the range 0 to 0xFFFF,
with bytes 4 and 5 set to 0.

3.6 ICMP errors and their inner header
--------------------------------------

ICMP types 3 and 11 and ICMPv6 types 1 to 4 are errors and carry the start
of the packet that caused them. Its IP header (the inner header) follows
the 8-byte ICMP header and is translated by the rules of sections 3.2 and
3.3, with these differences: the inner TTL or hop limit is copied without a
check or decrement; the inner IPv4 header checksum is not checked, and is
computed anew for an inner IPv4 header; the inner addresses are looked up
by the same rules, as source and destination of the inner header; inner
extension headers are walked and an inner fragment header is mapped; the
inner transport header and the data after it are copied unchanged. The
inner version must be the outer one and an inner IPv4 header must have an
IHL of 5, else check 12 fails. Checks 8, 9 and 10 apply to the inner
addresses too, and when the inner header fails check 12 they may fail or
not. An inner extension walk that does not end within the first 128 bytes
or within 11 headers fails check 12, and may also fail check 7. An ICMPv6
error behind more than 40 bytes of outer extension headers, whose inner
header would end past the 128-byte header window, is not translated and
fails check 12. The outer length fields grow or shrink by the inner header
size change, which adds to ``D``. The ICMPv6 or ICMP checksum is updated by
the rules of section 3.4 with the inner header's change included.

4. Drop Reasons
===============

The drop reason code is a 4-bit field on the egress ``tlast`` beat. When
more than one check fails, the lowest code is given. A check marked
*unchanged* sends the packet unchanged; the others flag a packet that is
otherwise translated. Each code has a counter (section 5).

.. table:: Drop reason codes

   ====  =================  =========  ===================================================================
   Code  Name               Packet     Check that fails
   ====  =================  =========  ===================================================================
   0     none               --         No check failed
   1     reset              unchanged  First packet accepted after ``rst_n`` is released
   2     upstream           --         Upstream drop flag on the input ``tlast`` beat
   3     not_ip             unchanged  Version is neither 4 nor 6
   4     v4_header          unchanged  IHL below 5, total length below 20, or header checksum wrong
   5     v4_options         unchanged  IHL above 5
   6     hop_limit          unchanged  TTL or hop limit of 0 or 1
   7     ext_chain          unchanged  Extension header walk not ended in 128 bytes or in 11 headers
   8     no_prefix          unchanged  An IPv6 address matches no valid prefix entry
   9     no_domain          unchanged  An IPv4 address has no domain with a usable prefix entry
   10    domain_mismatch    unchanged  Domain of an extracted IPv4 address differs from its entry
   11    udp_zero           unchanged  IPv4 UDP checksum of 0 in a first or only fragment
   12    icmp_type          unchanged  ICMP type or code not mapped, or inner header not translatable
   13    icmp_fragment      unchanged  ICMP or ICMPv6 message that is a real fragment
   14    length             see text   Stream length differs from the IP length
   15    --                 --         Not used
   ====  =================  =========  ===================================================================

Code 2 leaves the packet as the other checks decide. Code 14 has two
cases. When the stream ends before the last byte that the translator reads,
the packet leaves unchanged. These bytes are the IP header, the extension
headers, the first 8 bytes of a UDP or ICMP header and the first 18 bytes of
a TCP header in a first or only fragment, and, for an ICMP error, the inner
IP header and its extension headers. A length field smaller than these bytes
counts in the same way. When the stream holds all of them but its length
still differs from the IP length (total length, or payload length plus 40),
the packet is translated and flagged. A step that waits for a byte never
waits past the ``tlast`` beat, so a short packet cannot stall the slice.

5. Registers
============

5.1 Access
----------

The registers are reached through the APB port, with 32-bit words at
word-aligned byte addresses. The table below gives the map. Reads of write-
only registers return 0. A write to a read-only register completes without
``apb_pslverr`` and has no effect. An access to an address not in the map
completes with ``apb_pslverr``, and a write there has no effect. While
``rst_n`` is asserted, every access completes with ``apb_pslverr`` and has
no effect. An access takes about three ``clk`` periods and four ``pclk``
periods beyond the APB minimum, because each request and its response cross
between the clocks.

.. table:: Register map

   =======  ============  ====  ==========  ====================================================================
   Address  Name          Type  Reset       Function
   =======  ============  ====  ==========  ====================================================================
   0x0000   ID            RO    0x584C4154  Identification ("XLAT")
   0x0004   STATUS        RO    0           Bit 0 trie access waiting, bits 12..8 descriptors in use, others 0
   0x0010   PFX_DATA0     RW    0           Shadow prefix bits 127..96
   0x0014   PFX_DATA1     RW    0           Shadow prefix bits 95..64
   0x0018   PFX_DATA2     RW    0           Shadow prefix bits 63..32
   0x001C   PFX_COMMIT    WO    --          Bits 4..0 index, 10..8 length code, 16 valid, others ignored
   0x0020   TRIE_WDATA0   RW    0           Staged word bits 31..0
   0x0024   TRIE_WDATA1   RW    0           Staged word bits 38..32 (root only) in bits 6..0, bits 31..7 read 0
   0x0028   TRIE_CMD      WO    --          Bits 10..0 word, 14..12 level, 16 write, others ignored
   0x002C   TRIE_RDATA0   RO    0           Word read by the last read command, bits 31..0
   0x0030   TRIE_RDATA1   RO    0           Bits 38..32 of that word, 0 after a read of levels 1 to 5
   0x0040   COUNT_IN      RO    0           Packets accepted
   0x0044   COUNT_OUT     RO    0           Packets sent
   0x0048   COUNT_DROP1   RO    0           Packets sent with code 1, then one word per code to 15
   =======  ============  ====  ==========  ====================================================================

Counters count packets whose ``tlast`` beat has crossed the port. They wrap
at 2^32 and are cleared by ``rst_n``. A counter read returns a value that the
counter held between the access's setup phase and its completion. Registers
RW are cleared by ``rst_n``. ``presetn`` resets only the APB side of the
crossing.

5.2 Prefix table
----------------

The prefix table holds ``PREFIX_ENTRIES`` entries (8 in this design), each
with a valid bit, a length code and prefix bits 127 to 32. The length codes
0 to 5 stand for 32, 40, 48, 56, 64 and 96 bits. Codes 6 and 7 are stored
but make the entry never match and never embed, since it is not usable
(section 3.2). A write of PFX_COMMIT copies the three
shadow words, its length code and its valid bit into the entry named by its
index, in one ``clk`` cycle. An index at or above ``PREFIX_ENTRIES``
completes with ``apb_pslverr`` and changes nothing. ``rst_n`` clears every
valid bit.

Each header is matched and embedded against the table as it stands in one
cycle, so it sees either the old or the new entry, never a mix of the two.
The inner header of an ICMP error is matched and embedded in its second
pass, several cycles after the outer header, and may see a newer entry
than the outer header. Which entry a header near the commit sees is free.

5.3 Pool trie
-------------

The trie maps an IPv4 address to a domain, which is a prefix table index. It
is the fixed-stride multibit trie of "An FPGA-Based Soft Multiprocessor
System for IPv4 Packet Forwarding", section 2, with strides of 12, 4, 4, 4,
4 and 4 bits. Level 0 (the root) has 4,096 entries, indexed by address bits
31 to 20. Levels 1 to 5 each have 32 nodes of 16 entries, indexed by node
and by address bits 19 to 16, 15 to 12, 11 to 8, 7 to 4 and 3 to 0.

Every entry has the 12-bit layout below. Root entries are 19 bits wide with
bits 18 to 12 written as 0; level entries are 16 bits wide with bits 15 to
12 written as 0.

.. table:: Trie entry

   ======  ==============================================
   Bits    Field
   ======  ==============================================
   4..0    Domain
   5       Leaf valid
   10..6   Child node in the next level
   11      Child valid
   ======  ==============================================

A lookup reads the root entry, then follows child pointers down the levels.
At each entry it first takes the entry's domain as the best result if the
leaf is valid, and then follows the child if the child is valid. The lookup
ends at an entry without a valid child, or after level 5, with the last
domain taken. A lookup that takes no domain finds no domain. A child pointer
at level 5 is ignored.

Two entries share a word. Root entry ``n`` is in word ``n / 2``, bits 18..0
for even ``n`` and bits 37..19 for odd ``n``. Root word bit 38 is stored and
read back, and lookups ignore it. Entry ``e`` of node ``k`` at a level is
entry ``16k + e`` of that level, in word
``(16k + e) / 2``, bits 15..0 for even and 31..16 for odd entries.

A write of TRIE_CMD with bit 16 set writes TRIE_WDATA1 and TRIE_WDATA0 as one
word into the level and word given; with bit 16 clear it reads the word into
TRIE_RDATA0 and TRIE_RDATA1. The APB access completes once the memory has
been written or read. Words hold two entries and the memories have no write
mask, so software writes both entries of a word. A level number above 5, or
a word address above 255 for levels 1 to 5, completes with ``apb_pslverr``.

Lookups and TRIE_CMD accesses share the memories. An access waits for a
cycle in which no lookup reads that level, and one that has waited for 16
packets holds admission for one packet slot, so it always completes. A word
is written whole, and each lookup reads each level once, so a lookup sees a
word either before or after a write. To change a subtree, software writes
the new child nodes first, deepest level first, then the parent word that
points to them, and reuses the old nodes only with a later access. A lookup
then finds either the old or the new result. A packet's prefix matches and
trie lookups are made between its first input beat and its last output
beat, so the free choice of old or new result, here and in section 5.2,
applies to writes in that span.

6. Resets and Test Inputs
=========================

6.1 Core reset
--------------

``rst_n`` clears ``s_axis_tready`` and ``m_axis_tvalid`` at once, and the rest
of the core on the next ``clk`` edges; ``m_axis_tkeep``, ``m_axis_tlast`` and
``m_axis_tuser`` are then 0, and ``m_axis_tdata`` has no defined value. It must be held low for at least four
``clk`` cycles with ``clk`` running. It is released through a two-flop
synchronizer, and ``s_axis_tready`` rises within four ``clk`` cycles after
``rst_n`` rises.
Packets in the slice are lost. A packet cut on the egress is left without
its ``tlast`` beat, and a packet cut on the ingress may be finished by the
source after release. The first packet accepted after release therefore
leaves unchanged with code 1, so that the next stage drops a cut packet on
either stream whole. The prefix table's valid bits, the RW registers and the
counters are cleared; the trie memories keep their contents. At power-up the
trie memories hold no defined value, so software writes every root word and
every level word that a child pointer can reach before traffic starts.

While ``rst_n`` is asserted, APB accesses complete with ``apb_pslverr``. An
access taken before ``rst_n`` is released is never executed after the
release. It completes with its result if its command finished before
``rst_n`` asserted, and otherwise with ``apb_pslverr``. Such an
``apb_pslverr`` does not guarantee that the command had no effect. After an
access that failed because of ``rst_n``, TRIE_WDATA0, TRIE_WDATA1 and
PFX_DATA0 to PFX_DATA2 are cleared, and they must be written again before
the command is repeated. A core reset that lies wholly inside the setup
phase of an access, before the slave takes the access, is not seen by the
APB side. The access then runs after the reset with the cleared
registers.

6.2 APB reset
-------------

``presetn`` clears ``apb_pready`` at once and the APB side of the crossing.
The core keeps translating with its current configuration, and its
registers keep their values. An access in flight when ``presetn`` asserts is
abandoned by the master; its write may or may not take effect. The first
access after release, even in the first ``pclk`` cycle, completes normally.

6.3 Test inputs
---------------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode``
at 1 every SRAM enable is held low and both reset synchronizers are
bypassed, so scan shift corrupts no memory. The prefix table and registers
must be reloaded after a scan test.
