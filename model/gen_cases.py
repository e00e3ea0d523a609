#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : generator of the testbench case files
# ===========================================================================
#
# Case file format
#
# Every file in tests/cases/ is written by this script with fixed seeds. The
# testbench reads it line by line, and each line starts with a keyword. Lines
# starting with '#' are skipped. Numbers marked h are hex, d decimal.
#
#   check  FLAGSh                  run checks: bit 0 exact admission spacing,
#                                  bit 1 latency, bit 2 workload figures,
#                                  bit 3 ICMP error rate figure, bit 4 exact
#                                  admission after a packet with gaps
#   ready  PERCENTd SEEDh HOLDd    m_axis_tready high with this probability,
#                                  each choice held for 1 to HOLD cycles
#   pkt    BEATSd FLAGSh VARIANTSd input packet, followed by its beats and
#                                  its expected outputs; flags bit 0 ICMP error
#                                  type, bit 1 translated ICMP error, bit 2
#                                  packet counted in the run figure, bit 3
#                                  code equal to the packet before, bit 16+c
#                                  code c also accepted
#   in     GAPd USERh KEEPh DATAh  input beat offered after GAP idle cycles
#   out    BEATSd PORTh CODEh      expected output variant, followed by its beats
#   ob     KEEPh DATAh             expected output beat (tlast on the last one)
#   apbw   ADDRh DATAh ERRd        APB write, ERR 0 or 1 for pslverr, 2 either
#   apbr   ADDRh D0h D1h MASKh ERRd APB read, data under MASK equal to D0 or D1
#   counters                       reads every counter and compares it with the
#                                  packets counted at the ports
#   wait_pkt Nd                    waits until packet N (from 0) is offered
#   wait_apb                       waits until the last queued APB access is in
#                                  its access phase or done
#   sync_apb                       waits until every queued APB access is done
#   drain                          waits until every packet has left and the APB
#                                  queue is empty
#   idle   CYCLESd                 waits for clk cycles
#   rst    LEVELd DELAYd           drives rst_n DELAY ps after the next clk edge
#   prst   LEVELd DELAYd           drives presetn DELAY ps after the next pclk edge
#   end                            last line
#
# Packets and APB accesses are queued as their lines are read, so traffic and
# configuration run side by side until a wait line holds the reader. When
# rst_n asserts, the testbench drops the packets queued but not yet started
# and finishes only the cut one after release. It checks the first packet
# accepted after each release as unchanged with code 1, whatever its file
# entry says.

import argparse
import copy
import ipaddress
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk
import xlat_model as xm
from xlat_model import Slice

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
BEAT = 32

CHECK_SPACING = 1
CHECK_LATENCY = 2
CHECK_WORKLOAD = 4
CHECK_ICMP_RATE = 8
CHECK_GAP_SPACING = 16

FLAG_ICMP_ERROR = 1
FLAG_ICMP_TRANSLATED = 2
FLAG_MEASURED = 4
FLAG_SAME_CODE = 8
ALSO_CODE_BIT = 16


# ---------------------------------------------------------------------------
# RFC 6052 addresses, computed apart from the model
# ---------------------------------------------------------------------------

def rfc6052(prefix_text, length, address4):
    prefix = int(ipaddress.IPv6Address(prefix_text))
    value = int.from_bytes(address4, "big")
    if length == 96:
        return (prefix | value).to_bytes(16, "big")
    if length == 64:
        return (prefix | (value << 24)).to_bytes(16, "big")
    before = 64 - length
    high = value >> (32 - before)
    low = value & ((1 << (32 - before)) - 1)
    return (prefix | (high << 64) | (low << (56 - (32 - before)))).to_bytes(16, "big")


# ---------------------------------------------------------------------------
# Prefix table and pools of the base configuration
# ---------------------------------------------------------------------------

# index: (prefix, length code, valid), one entry for each of the eight table entries. Entries 1 to 4
# lie inside entry 5, so that the lowest matching index wins; entry 6 holds a length code that never
# matches and entry 7 is not valid.
PREFIXES = {
    0: ("64:ff9b::", 5, True),
    1: ("2001:db8:100::", 1, True),
    2: ("2001:db8:200::", 2, True),
    3: ("2001:db8:300::", 3, True),
    4: ("2001:db8:400::", 4, True),
    5: ("2001:db8::", 0, True),
    6: ("3fff:6::", 6, True),
    7: ("3fff:7::", 2, False),
}

# (prefix, length, domain); domain 8 is the first index beyond the table, 20 lies further out
ROUTES = [
    ("192.0.2.0", 24, 0),
    ("198.51.100.0", 24, 1),
    ("198.51.100.128", 25, 8),
    ("203.0.113.0", 24, 2),
    ("10.0.0.0", 12, 3),
    ("10.0.16.0", 20, 4),
    ("100.64.0.0", 10, 5),
    ("172.16.0.0", 16, 6),
    ("192.0.0.8", 29, 7),
    ("192.0.0.64", 26, 20),
    ("198.18.0.0", 15, 5),
    ("192.168.1.0", 24, 1),
    ("1.2.3.4", 32, 4),
]

USABLE_DOMAINS = (0, 1, 2, 3, 4, 5)
ENTRIES_IN_USE = (0, 1, 2, 3, 4, 5, 6, 7, 8, 15)
LENGTH_OF_CODE = (32, 40, 48, 56, 64, 96)


def pool_address(domain, rng):
    """A random IPv4 address whose lookup gives the domain."""
    if domain == 0:
        text = "192.0.2.%d" % rng.randrange(1, 255)
    elif domain == 1 and rng.random() < 0.25:
        text = "192.168.1.%d" % rng.randrange(0, 256)
    elif domain == 1:
        text = "198.51.100.%d" % rng.randrange(0, 128)
    elif domain == 8:
        text = "198.51.100.%d" % rng.randrange(128, 256)
    elif domain == 2:
        text = "203.0.113.%d" % rng.randrange(1, 255)
    elif domain == 3:
        while True:
            second, third = rng.randrange(0, 16), rng.randrange(0, 256)
            if not (second == 0 and 16 <= third < 32):
                break
        text = "10.%d.%d.%d" % (second, third, rng.randrange(0, 256))
    elif domain == 4 and rng.random() < 0.25:
        text = "1.2.3.4"
    elif domain == 4:
        text = "10.0.%d.%d" % (rng.randrange(16, 32), rng.randrange(0, 256))
    elif domain == 5 and rng.random() < 0.5:
        text = "198.%d.%d.%d" % (rng.choice((18, 19)), rng.randrange(0, 256), rng.randrange(0, 256))
    elif domain == 5:
        text = "100.%d.%d.%d" % (rng.randrange(64, 128), rng.randrange(0, 256), rng.randrange(0, 256))
    elif domain == 6:
        text = "172.16.%d.%d" % (rng.randrange(0, 256), rng.randrange(0, 256))
    elif domain == 7:
        text = "192.0.0.%d" % rng.randrange(8, 16)
    elif domain == 20:
        text = "192.0.0.%d" % rng.randrange(64, 128)
    else:
        raise ValueError(domain)
    return pk.ip4(text)


def embedded(domain, address4, prefixes=PREFIXES):
    prefix, code, _ = prefixes[domain]
    return rfc6052(prefix, LENGTH_OF_CODE[code], address4)


# ---------------------------------------------------------------------------
# Trie image, as software builds it
# ---------------------------------------------------------------------------

class TrieImage:
    def __init__(self):
        self.entries = [[0] * 4096] + [[0] * 512 for _ in range(5)]
        self.used = [set() for _ in range(6)]
        self.order = [0] * 6

    def allocate(self, level):
        while True:
            node = (7 * self.order[level] + 3) % 32
            self.order[level] += 1
            if node not in self.used[level]:
                self.used[level].add(node)
                return node
            if self.order[level] > 64:
                raise RuntimeError("level %d has no free node" % level)

    def child(self, level, index, fresh):
        """Child node of an entry, made or copied when needed."""
        entry = self.entries[level][index]
        if entry & 0x800 and not fresh:
            return (entry >> 6) & 0x1F
        node = self.allocate(level + 1)
        if entry & 0x800:
            old = (entry >> 6) & 0x1F
            self.entries[level + 1][node * 16:node * 16 + 16] = self.entries[level + 1][old * 16:old * 16 + 16]
        self.entries[level][index] = (entry & 0x3F) | 0x800 | (node << 6)
        return node

    def add(self, prefix_text, length, domain, fresh=False):
        prefix = int(ipaddress.IPv4Address(prefix_text))
        target = 0 if length <= 12 else (length - 12 + 3) // 4
        boundary = 12 + 4 * target
        count = 1 << (boundary - length)
        if target == 0:
            first = (prefix >> 20) & ~(count - 1)
            for index in range(first, first + count):
                self.entries[0][index] = (self.entries[0][index] & 0xFC0) | 0x20 | domain
            return
        node = self.child(0, prefix >> 20, fresh)
        for level in range(1, target + 1):
            nibble = (prefix >> (20 - 4 * level)) & 0xF
            if level == target:
                first = nibble & ~(count - 1)
                for index in range(node * 16 + first, node * 16 + first + count):
                    self.entries[level][index] = (self.entries[level][index] & 0xFC0) | 0x20 | domain
            else:
                node = self.child(level, node * 16 + nibble, fresh)

    def words(self):
        result = {}
        for number in range(2048):
            value = self.entries[0][2 * number] | (self.entries[0][2 * number + 1] << 19)
            result[(0, number)] = value
        for level in range(1, 6):
            for number in range(256):
                value = self.entries[level][2 * number] | (self.entries[level][2 * number + 1] << 16)
                result[(level, number)] = value
        return result


# ---------------------------------------------------------------------------
# Case writer
# ---------------------------------------------------------------------------

class CaseWriter:
    def __init__(self, name, checks, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Slice()
        self.lines = []
        self.head = ["check %x" % checks]
        self.packets = 0
        self.written = set()
        self.unwritten_reads = set()
        self.image = TrieImage()
        self.image_words = self.image.words()
        self.prefixes = dict(PREFIXES)

    # -----------------------------------------------------------------------
    # Records
    # -----------------------------------------------------------------------

    def ready(self, percent, seed=1, hold=1):
        self.lines.append("ready %d %x %d" % (percent, seed, hold))

    def apbw(self, address, data, err=None, model=True):
        error = self.model.apb_write(address, data) if model else False
        self.lines.append("apbw %04x %08x %d" % (address, data & 0xFFFFFFFF, error if err is None else err))

    def apbr(self, address, data=None, other=None, mask=0xFFFFFFFF, err=None):
        value, error = self.model.apb_read(address)
        value = value if data is None else data
        other = value if other is None else other
        self.lines.append("apbr %04x %08x %08x %08x %d" % (address, value, other, mask, error if err is None else err))

    def wait_pkt(self, number):
        self.lines.append("wait_pkt %d" % number)

    def wait_apb(self):
        self.lines.append("wait_apb")

    def sync_apb(self):
        self.lines.append("sync_apb")

    def drain(self):
        self.lines.append("drain")

    def idle(self, cycles):
        self.lines.append("idle %d" % cycles)

    def counters(self):
        self.lines.append("counters")
        self.lines.append("sync_apb")

    def rst(self, level, delay):
        self.lines.append("rst %d %d" % (level, delay))

    def prst(self, level, delay):
        self.lines.append("prst %d %d" % (level, delay))

    # -----------------------------------------------------------------------
    # Configuration
    # -----------------------------------------------------------------------

    def set_prefix(self, index, prefix_text, code, valid, commit_only=False):
        value = int(ipaddress.IPv6Address(prefix_text)) >> 32
        if not commit_only:
            self.apbw(xm.REG_PFX_DATA0, (value >> 64) & 0xFFFFFFFF)
            self.apbw(xm.REG_PFX_DATA1, (value >> 32) & 0xFFFFFFFF)
            self.apbw(xm.REG_PFX_DATA2, value & 0xFFFFFFFF)
        self.apbw(xm.REG_PFX_COMMIT, index | (code << 8) | (int(valid) << 16))
        self.prefixes[index] = (prefix_text, code, valid)

    def load_prefixes(self, table=PREFIXES):
        for index, (prefix_text, code, valid) in sorted(table.items()):
            self.set_prefix(index, prefix_text, code, valid)

    def write_word(self, level, number, value):
        if level == 0 and (value >> 32) != self.model.trie_wdata[1]:
            self.apbw(xm.REG_TRIE_WDATA1, value >> 32)
        if value & 0xFFFFFFFF != self.model.trie_wdata[0]:
            self.apbw(xm.REG_TRIE_WDATA0, value & 0xFFFFFFFF)
        self.apbw(xm.REG_TRIE_CMD, number | (level << 12) | (1 << 16))
        self.written.add((level, number))

    def read_word(self, level, number):
        """Reads back a word that this case has written; memories start with any content."""
        assert (level, number) in self.written
        self.apbw(xm.REG_TRIE_CMD, number | (level << 12))
        self.apbr(xm.REG_TRIE_RDATA0)
        if level == 0:
            self.apbr(xm.REG_TRIE_RDATA1, mask=0x3F)

    def trie_update(self, image, parent=None):
        """Writes the words that changed, deepest level first; the parent word goes last."""
        new_words = image.words()
        changed = [key for key, value in new_words.items() if value != self.image_words[key]]
        changed.sort(key=lambda key: (-key[0], key[1]))
        if parent is not None:
            changed = [key for key in changed if key != parent] + ([parent] if parent in changed else [])
        for level, number in changed:
            self.write_word(level, number, new_words[(level, number)])
        self.image = image
        self.image_words = new_words
        return changed

    def base_config(self, routes=ROUTES, table=PREFIXES):
        self.apbr(xm.REG_ID)
        self.load_prefixes(table)
        image = copy.deepcopy(self.image)
        for prefix_text, length, domain in sorted(routes, key=lambda route: route[1]):
            image.add(prefix_text, length, domain)
        self.trie_update(image)

    # -----------------------------------------------------------------------
    # Packets
    # -----------------------------------------------------------------------

    def collect_reads(self, model):
        for key in model.reads:
            if key not in self.written:
                self.unwritten_reads.add(key)
        model.reads.clear()

    def packet(self, data, port=None, upstream=False, gaps=None, noise=False, models=None, measure=False, fill=None,
               same_code=False):
        data = bytes(data)
        rng = self.rng
        port = rng.randrange(16) if port is None else port
        beats = (len(data) + BEAT - 1) // BEAT
        gaps = gaps or [0] * beats
        assert len(gaps) == beats
        users = []
        for number in range(beats):
            user = port
            if noise:
                user = (rng.randrange(8) << 5) | (rng.randrange(2) << 4 if number < beats - 1 else 0)
                user |= port if number == 0 else rng.randrange(16)
            if number == beats - 1:
                user = (user & ~0x10) | (int(upstream) << 4)
            users.append(user)

        if self.model.after_reset:
            results = [self.model.packet(data, users[0], users[-1])]
        else:
            results = []
            for model in models or [self.model]:
                result = model.translate(data, port, upstream)
                if all(result.data != other.data or result.code != other.code for other in results):
                    results.append(result)
            self.model.count_in += 1
        for model in models or [self.model]:
            self.collect_reads(model)

        flags = 0
        icmp_error = xm.is_icmp_error(data)
        if icmp_error:
            flags |= FLAG_ICMP_ERROR
        if icmp_error and any(result.translated for result in results):
            flags |= FLAG_ICMP_TRANSLATED
        if measure:
            flags |= FLAG_MEASURED
        if same_code:
            flags |= FLAG_SAME_CODE

        # Other codes the interface allows, from checks that read bytes not received
        for code in set().union(*(result.allowed - {result.code} for result in results)):
            flags |= 1 << (ALSO_CODE_BIT + code)
        self.lines.append("pkt %d %x %d" % (beats, flags, len(results)))
        for number in range(beats):
            chunk = data[number * BEAT:(number + 1) * BEAT]
            if number == beats - 1:
                keep = (1 << len(chunk)) - 1
            else:
                keep = rng.getrandbits(32) if noise else 0xFFFFFFFF
            raw = bytearray(chunk) + bytes(rng.getrandbits(8) for _ in range(BEAT - len(chunk)))
            if fill is not None and number == beats - 1:
                raw = bytearray(chunk) + bytes(fill[len(chunk):BEAT])
            self.lines.append("in %d %02x %08x %064x" % (gaps[number], users[number], keep,
                                                         int.from_bytes(raw, "little")))
        for result in results:
            out_beats = (len(result.data) + BEAT - 1) // BEAT
            self.lines.append("out %d %x %x" % (out_beats, port, result.code))
            for number in range(out_beats):
                chunk = result.data[number * BEAT:(number + 1) * BEAT]
                keep = (1 << len(chunk)) - 1
                self.lines.append("ob %08x %064x" % (keep, int.from_bytes(chunk.ljust(BEAT, b"\0"), "little")))
        self.packets += 1
        return results

    def finish(self):
        # Trie words that traffic reads before any write get zeros first, because the memories
        # are not reset and start with any content.
        zero_writes = ["apbw %04x %08x 0" % (xm.REG_TRIE_WDATA1, 0), "apbw %04x %08x 0" % (xm.REG_TRIE_WDATA0, 0)]
        for level, number in sorted(self.unwritten_reads):
            zero_writes.append("apbw %04x %08x 0" % (xm.REG_TRIE_CMD, number | (level << 12) | (1 << 16)))
        path = os.path.join(CASE_FOLDER, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("# generated by model/gen_cases.py from the reference model, do not edit\n")
            for line in self.head + zero_writes + self.lines + ["end"]:
                handle.write(line + "\n")
        return path


# ---------------------------------------------------------------------------
# Packet makers
# ---------------------------------------------------------------------------

def payload(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


def v4_packet(rng, source, destination, protocol, length, ttl=None, tos=None, ident=None, dont_fragment=True,
              more=False, offset=0, total=None, udp_zero=False, body=None, checksum_error=False, options=b"",
              ihl=None):
    """IPv4 packet of the given total length with a TCP, UDP, ICMP echo or opaque upper layer."""
    ttl = rng.randrange(2, 256) if ttl is None else ttl
    tos = rng.randrange(256) if tos is None else tos
    ident = rng.randrange(65536) if ident is None else ident
    header_length = 20 + len(options)
    upper_length = length - header_length
    if body is not None:
        upper = body
    elif offset:
        upper = payload(rng, upper_length)
    elif protocol == 6:
        upper = pk.tcp(rng.randrange(1024, 65536), rng.choice((80, 443, 8080)), payload(rng, upper_length - 20),
                       lambda size: pk.pseudo4(source, destination, 6, size))
    elif protocol == 17:
        upper = pk.udp(rng.randrange(1024, 65536), rng.choice((53, 123, 4500)), payload(rng, upper_length - 8),
                       lambda size: pk.pseudo4(source, destination, 17, size), zero_checksum=udp_zero)
    elif protocol == 1:
        upper = pk.icmp4(8, 0, rng.getrandbits(32).to_bytes(4, "big"), payload(rng, upper_length - 8))
    else:
        upper = payload(rng, upper_length)
    header = pk.ipv4_header(source, destination, protocol, len(upper), ttl=ttl, tos=tos, ident=ident,
                            dont_fragment=dont_fragment, more=more, offset=offset, total=total, options=options,
                            checksum_error=checksum_error, ihl=ihl)
    return header + upper


def v6_packet(rng, source, destination, upper_protocol, length, hop_limit=None, traffic_class=None, headers=(),
              payload_length=None, body=None, upper_length=None):
    """IPv6 packet of the given length with extension headers and an upper layer."""
    hop_limit = rng.randrange(2, 256) if hop_limit is None else hop_limit
    traffic_class = rng.randrange(256) if traffic_class is None else traffic_class
    extension, next_header = pk.chain(list(headers), upper_protocol)
    size = length - 40 - len(extension)
    fragment = [argument for kind, argument in headers if kind == 44]
    later = fragment and fragment[0][0] != 0
    if body is not None:
        upper = body
    elif later:
        upper = payload(rng, size)
    elif upper_protocol == 6:
        upper = pk.tcp(rng.randrange(1024, 65536), rng.choice((80, 443)), payload(rng, size - 20),
                       lambda count: pk.pseudo6(source, destination, 6, upper_length or count))
    elif upper_protocol == 17:
        upper = pk.udp(rng.randrange(1024, 65536), rng.choice((53, 123)), payload(rng, size - 8),
                       lambda count: pk.pseudo6(source, destination, 17, upper_length or count))
    elif upper_protocol == 58:
        upper = pk.icmp6(128, 0, rng.getrandbits(32).to_bytes(4, "big"), payload(rng, size - 8), source,
                         destination)
    else:
        upper = payload(rng, size)
    plen = len(extension) + len(upper) if payload_length is None else payload_length
    header = pk.ipv6_header(source, destination, next_header, plen, hop_limit=hop_limit,
                            traffic_class=traffic_class, flow=rng.getrandbits(20))
    return header + extension + upper


def pair4(rng, domains=USABLE_DOMAINS):
    return pool_address(rng.choice(domains), rng), pool_address(rng.choice(domains), rng)


def pair6(rng, domains=USABLE_DOMAINS):
    source_domain, destination_domain = rng.choice(domains), rng.choice(domains)
    return (embedded(source_domain, pool_address(source_domain, rng)),
            embedded(destination_domain, pool_address(destination_domain, rng)))


def tidy(writer, make, limit=50):
    """Remakes a packet until no TCP or ICMP checksum of the result lands on zero or 0xFFFF.

    Both values stand for zero in one's complement, so an incremental update may give either.
    """
    for _ in range(limit):
        data = make()
        result = writer.model.translate(data)
        writer.model.reads.clear()
        if not result.translated or not ambiguous_checksum(result.data):
            return data
    raise RuntimeError("no packet without an ambiguous checksum")


def ambiguous_checksum(data):
    version = data[0] >> 4
    if version == 4:
        start = 20
        protocol = data[9]
        offset = ((data[6] << 8) | data[7]) & 0x1FFF
    else:
        start = 40
        protocol = data[6]
        offset = 0
        while protocol in (0, 43, 60, 44):
            if protocol == 44:
                offset = ((data[start + 2] << 8) | data[start + 3]) >> 3
                size = 8
            else:
                size = 8 * data[start + 1] + 8
            protocol = data[start]
            start += size
    if offset:
        return False
    position = {6: 16, 1: 2, 58: 2}.get(protocol)
    if position is None or start + position + 2 > len(data):
        return False
    value = (data[start + position] << 8) | data[start + position + 1]
    return value in (0, 0xFFFF)


def any_packet(writer, rng, version=None, length=None, protocols=(6, 17)):
    version = version or rng.choice((4, 6))
    protocol = rng.choice(protocols)
    if version == 4:
        length = length or rng.randrange(48, 1400)

        def make():
            source, destination = pair4(rng)
            return v4_packet(rng, source, destination, protocol, length)
    else:
        length = length or rng.randrange(68, 1400)

        def make():
            source, destination = pair6(rng)
            return v6_packet(rng, source, destination, protocol, length)
    return tidy(writer, make)


# ---------------------------------------------------------------------------
# ICMP error makers
# ---------------------------------------------------------------------------

def icmp4_error(rng, icmp_type, code, rest=None, inner=None, outer_source=None, outer_destination=None,
                ttl=None, quote=None, dont_fragment=True):
    """ICMP error from a router back to the sender of the quoted packet."""
    if inner is None:
        sender, receiver = pair4(rng)
        inner = v4_packet(rng, sender, receiver, 17, 120)
    quote = len(inner) if quote is None else quote
    quoted = inner[:quote]
    source = outer_source or pool_address(rng.choice(USABLE_DOMAINS), rng)
    destination = outer_destination or inner[12:16]
    rest = bytes(4) if rest is None else rest
    message = pk.icmp4(icmp_type, code, rest, quoted)
    return v4_packet(rng, source, destination, 1, 20 + len(message), body=message, ttl=ttl,
                     dont_fragment=dont_fragment)


def icmp6_error(rng, icmp_type, code, rest=None, inner=None, outer_source=None, outer_destination=None,
                hop_limit=None, quote=None, headers=()):
    if inner is None:
        sender, receiver = pair6(rng)
        inner = v6_packet(rng, sender, receiver, 17, 120)
    quote = len(inner) if quote is None else quote
    quoted = inner[:quote]
    source = outer_source or pair6(rng)[0]
    destination = outer_destination or inner[8:24]
    rest = bytes(4) if rest is None else rest
    message = pk.icmp6(icmp_type, code, rest, quoted, source, destination)
    extension, _ = pk.chain(list(headers), 58)
    return v6_packet(rng, source, destination, 58, 40 + len(extension) + len(message), body=message,
                     hop_limit=hop_limit, headers=headers)


# ---------------------------------------------------------------------------
# Cut ICMP errors, later fragments and cut packets
# ---------------------------------------------------------------------------

def cut_error(writer, rng):
    """ICMP error cut inside its inner IP header; 12 stands for the untranslatable inner header."""
    kind = rng.randrange(3)
    if kind == 0:
        data = icmp4_error(rng, 3, 3)[:rng.randrange(29, 48)]
    elif kind == 1:
        data = icmp6_error(rng, 1, 4)[:rng.randrange(49, 88)]
    else:
        data = icmp6_error(rng, 1, 4, headers=[(60, 0)])[:rng.randrange(57, 96)]
    writer.packet(data)


def cut_error_stream(writer, rng):
    for _ in range(80):
        cut_error(writer, rng)
    for _ in range(4):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))


def errors_behind_cut_errors(writer, rng):
    for number in range(12):
        for _ in range(3):
            cut_error(writer, rng)
        if number % 2:
            writer.packet(tidy(writer, lambda: icmp4_error(rng, 3, 3)))
        else:
            writer.packet(tidy(writer, lambda: icmp6_error(rng, 1, 4)))
    for _ in range(4):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))


def packets_behind_short_errors(writer, rng):
    """One-beat errors cut after the type byte, and ICMPv6 errors whose type byte is in the tlast beat."""
    for size in range(21, 28):
        writer.packet(icmp4_error(rng, 3, 3)[:size])
        for number in range(5):
            writer.packet(any_packet(writer, rng, 4 + 2 * (number % 2), 28 + 20 * (number % 2)))
    for size in range(41, 48):
        writer.packet(icmp6_error(rng, 1, 4)[:size])
        for number in range(5):
            writer.packet(any_packet(writer, rng, 6 - 2 * (number % 2), 48 - 20 * (number % 2)))


def later_fragments_like_errors(writer, rng):
    """Later fragments whose data starts as an ICMP error, each followed by six packets at once."""
    for number in range(12):
        if number % 3 == 2:
            message = icmp4_error(rng, rng.choice((3, 11)), rng.choice((0, 1)))[20:]
            if number % 2:
                message = message[:8] + icmp4_error(rng, 3, 3, inner=v4_packet(rng, pk.ip4("8.8.8.8"),
                                                                               pool_address(0, rng), 17, 60))[28:]
            source, destination = pair4(rng)
            data = v4_packet(rng, source, destination, 1, 20 + len(message), dont_fragment=False,
                             more=number % 4 == 0, offset=rng.randrange(1, 8192), body=message)
        else:
            source, destination = pair6(rng)
            inner = None
            if number % 4 == 1:
                inner = v6_packet(rng, pk.ip6("2001:db9::1"), pair6(rng)[1], 17, 120)
            message = icmp6_error(rng, rng.randrange(1, 5), 0, inner=inner)[40:]
            headers = [(44, (rng.randrange(1, 8192), number % 2, rng.getrandbits(32)))]
            if number % 3 == 1:
                headers = [(60, 0)] + headers
            extension, _ = pk.chain(list(headers), 58)
            data = v6_packet(rng, source, destination, 58, 40 + len(extension) + len(message), headers=headers,
                             body=message)
        writer.packet(data)
        for _ in range(6):
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))


def unusable_domains(writer, rng):
    """Extracted addresses whose domain has no valid entry get 9, not 10."""
    for domain in (6, 7, 8, 20):
        for prefix, code in (("2001:db8:200::", 2), ("64:ff9b::", 5), ("2001:db8:100::", 1)):
            address = rfc6052(prefix, LENGTH_OF_CODE[code], pool_address(domain, rng))
            writer.packet(v6_packet(rng, address, pair6(rng)[1], 17, 100))
            writer.packet(v6_packet(rng, pair6(rng)[0], address, 6, 100))
    inner = v6_packet(rng, rfc6052("2001:db8:200::", 48, pool_address(6, rng)), pair6(rng)[1], 17, 100)
    writer.packet(icmp6_error(rng, 1, 4, inner=inner))


def cut_packets_refilled(writer, rng):
    """A cut packet sent three times with other bytes past tlast keeps its code.

    The other codes accepted are those of checks whose bytes did not arrive.
    """
    def three_fills(data, size):
        beat = (size - 1) // BEAT * BEAT
        fills = (data[beat:beat + BEAT].ljust(BEAT, b"\0"), bytes(BEAT), bytes([0xFF]) * BEAT)
        for number, fill in enumerate(fills):
            writer.packet(data[:size], fill=fill, same_code=number > 0)

    for size in (1, 2, 3):
        three_fills(any_packet(writer, rng, 4, 64), size)
    for size in range(4, 9):
        three_fills(any_packet(writer, rng, 4, 64), size)
    for size in range(20, 27):
        three_fills(any_packet(writer, rng, 4, 64, (17,)), size)
    for size in range(1, 8):
        three_fills(any_packet(writer, rng, 6, 100), size)
    three_fills(tidy(writer, lambda: v4_packet(rng, *pair4(rng), 1, 64)), 20)
    three_fills(tidy(writer, lambda: icmp4_error(rng, 3, 3)), 20)
    three_fills(tidy(writer, lambda: v6_packet(rng, *pair6(rng), 58, 100)), 40)
    three_fills(tidy(writer, lambda: icmp6_error(rng, 1, 4, headers=[(60, 0)])), 48)


def cut_icmp_fragments(writer, rng):
    """ICMP fragments cut inside the IPv4 header get 13, or 4 and 9 whose bytes did not arrive."""
    for size in range(10, 20):
        more = size % 3 == 0
        data = v4_packet(rng, *pair4(rng), 1, 200, dont_fragment=False, more=more,
                         offset=0 if more and size % 2 else rng.randrange(1, 8192))
        writer.packet(data[:size])


def cut_headers_checked(writer, rng):
    """Cut packets whose received bytes fail check 5, 6 or 12 give that code, not 14."""
    for size in (9, 14, 19):
        writer.packet(v4_packet(rng, *pair4(rng), 17, 64, ttl=size % 2)[:size])
    for ihl, size in ((6, 1), (6, 10), (6, 23), (15, 21), (15, 59)):
        options = bytes(rng.getrandbits(8) for _ in range(4 * (ihl - 5)))
        writer.packet(v4_packet(rng, *pair4(rng), 17, 100, options=options)[:size])
    for size in (8, 23, 39):
        writer.packet(v6_packet(rng, *pair6(rng), 17, 100, hop_limit=size % 2)[:size])
    for icmp_type, code in ((13, 0), (5, 1), (8, 1)):
        body = pk.icmp4(icmp_type, code, bytes(4), payload(rng, 36))
        writer.packet(v4_packet(rng, *pair4(rng), 1, 64, body=body)[:rng.randrange(22, 28)])
    for icmp_type, code in ((130, 0), (128, 1), (135, 0)):
        body = icmp6_plain(rng, icmp_type, code, 32)
        writer.packet(v6_packet(rng, *pair6(rng), 58, 80, body=body)[:rng.randrange(42, 48)])


def transport_cut_past_window(writer, rng):
    """Streams that end inside a transport header starting at byte 112 to 128 leave unchanged with 14."""
    for count, protocol, needed in ((9, 6, 130), (10, 6, 138), (11, 17, 136), (11, 6, 146)):
        headers = [(rng.choice((0, 43, 60)) if number else 0, 0) for number in range(count)]
        data = tidy(writer, lambda: v6_packet(rng, *pair6(rng), protocol, 300, headers=headers))
        for size in range(129, needed):
            writer.packet(data[:size])


def expect_codes(results, codes):
    if results[0].allowed != codes:
        raise RuntimeError("packet allows codes %s, not %s" % (sorted(results[0].allowed), sorted(codes)))


def cut_addresses_checked(writer, rng):
    """Headers cut after a source that fails check 8 or 9; a cut IPv4 checksum leaves 4 open."""
    for size in range(24, 40):
        text = ("2001:db9::1", "3fff:6:0:c000:200:100::", "3fff:7:0:c000:200::", "fe80::1")[size % 4]
        data = v6_packet(rng, pk.ip6(text), pair6(rng)[1], rng.choice((6, 17, 58)), 100)
        expect_codes(writer.packet(data[:size]), {8})
    for size in range(16, 20):
        for text in ("8.8.8.8", "192.0.0.9", "192.0.0.100", "198.51.100.200", "172.16.0.1"):
            data = v4_packet(rng, pk.ip4(text), pool_address(2, rng), rng.choice((1, 6, 17)), 80)
            expect_codes(writer.packet(data[:size]), {4, 9})


def errors_past_window(writer, rng):
    """ICMPv6 errors whose inner header or inner walk ends past the header window fail 12, or 7 for the walk."""
    kinds = ((1, 4, None), (3, 0, None), (1, 0, None), (2, 0, (1400).to_bytes(4, "big")))

    def error(number, outer=(), inner=()):
        icmp_type, code, rest = kinds[number % len(kinds)]
        quoted = v6_packet(rng, *pair6(rng), rng.choice((6, 17)), 200, headers=inner)
        return tidy(writer, lambda: icmp6_error(rng, icmp_type, code, rest, inner=quoted, headers=outer))

    # Outer extension headers of 40 bytes, then more
    for number, outer in enumerate(([(60, 4)], [(0, 2), (60, 1)], [(60, 5)], [(0, 0), (43, 0)] + [(60, 0)] * 4,
                                    [(0, 8)], [(0, 0), (44, (0, 0, 0xCAFE0005)), (60, 3)])):
        expect_codes(writer.packet(error(number, outer=outer)), {0} if number < 2 else {8, 9, 10, 12})

    # Inner walks ending at byte 128, then past it
    walks = (((), [(60, 0)] * 5), ([(60, 0)], [(60, 0)] * 4), ((), [(60, 0)] * 6), ((), [(0, 5)]),
             ([(60, 0)], [(60, 0)] * 5), ((), [(44, (0, 1, 0xCAFE0006))] + [(60, 0)] * 5))
    for number, (outer, inner) in enumerate(walks):
        expect_codes(writer.packet(error(number, outer, inner)), {0} if number < 2 else {7, 8, 9, 10, 12})


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def start_case(name, checks, seed, version=4, length=64):
    """Writer with the base configuration loaded and the packet that meets the reset code sent."""
    writer = CaseWriter(name, checks, seed)
    writer.ready(100)
    writer.base_config()
    writer.sync_apb()
    writer.packet(any_packet(writer, writer.rng, version, length))
    return writer, writer.rng


def end_case(writer, status=False):
    writer.drain()
    writer.counters()
    if status:
        writer.apbr(xm.REG_STATUS)
    writer.sync_apb()
    return writer.finish()


def case_workload():
    writer, rng = start_case("workload", CHECK_SPACING | CHECK_LATENCY | CHECK_WORKLOAD, 0x5EED0001)
    for number in range(1200):
        data = any_packet(writer, rng, rng.choice((4, 6)), 64)
        writer.packet(data, measure=number >= 2)
    return end_case(writer, status=True)


def case_mixed():
    writer, rng = start_case("mixed", CHECK_SPACING | CHECK_LATENCY, 0x5EED0002, 6, 200)

    sizes = [28, 32, 33, 40, 48, 60, 63, 64, 65, 80, 96, 127, 128, 129, 160, 256, 300, 512, 576, 1000, 1280,
             1400, 1500]
    for number in range(160):
        version = rng.choice((4, 6))
        protocol = rng.choice((6, 17, 17, 1, 50))
        size = rng.choice(sizes)
        if version == 6:
            size = max(size, 68)
        if protocol == 6:
            size = max(size, 40 if version == 4 else 60)
        data = mixed_packet(writer, rng, version, protocol, size)
        writer.packet(data, noise=number % 5 == 3)

    # Back-to-back 80-byte IPv4 packets grow to four beats
    for _ in range(40):
        writer.packet(any_packet(writer, rng, 4, 80))

    # Every input beat count from 1 to 24, both ways, with the last beat filled to varied depths
    for beats in range(1, 25):
        for version in (4, 6):
            size = 32 * beats - rng.randrange(32)
            if version == 6 and size < 60:
                continue
            writer.packet(any_packet(writer, rng, version, max(size, 28), protocols=(17,) if size < 40 else (6, 17)))

    # IPv4 carrying protocol 58, which is no ICMP message
    for size in (60, 100, 333):
        writer.packet(tidy(writer, lambda: v4_packet(rng, *pair4(rng), 58, size,
                                                     body=bytes([200]) + payload(rng, size - 21))))

    # One-beat packets back to back
    for _ in range(24):
        writer.packet(tidy(writer, lambda: v4_packet(rng, *pair4(rng), rng.choice((17, 1)), rng.choice((28, 32)))))

    # Long packets, beyond the payload FIFO
    for version, size in ((4, 4000), (6, 4100), (4, 9000), (6, 9000), (4, 64), (6, 64)):
        writer.packet(any_packet(writer, rng, version, size))
    for number in range(60):
        writer.packet(mixed_packet(writer, rng, rng.choice((4, 6)), rng.choice((6, 17, 1)),
                                   rng.choice(sizes[5:])), noise=number % 4 == 1)
    return end_case(writer)


def mixed_packet(writer, rng, version, protocol, size):
    def make():
        if version == 4:
            source, destination = pair4(rng)
            return v4_packet(rng, source, destination, protocol, size, dont_fragment=rng.random() < 0.8)
        source, destination = pair6(rng)
        upper = 58 if protocol == 1 else protocol
        return v6_packet(rng, source, destination, upper, size)
    return tidy(writer, make)


def case_ext_headers():
    writer, rng = start_case("ext_headers", CHECK_SPACING | CHECK_LATENCY, 0x5EED0003)

    def chained(headers, upper=17, length=None, hop_limit=None):
        extension_length = sum(8 if kind == 44 else 8 * argument + 8 for kind, argument in headers)
        length = length or 40 + extension_length + rng.randrange(28, 200)

        def make():
            source, destination = pair6(rng)
            return v6_packet(rng, source, destination, upper, length, headers=headers, hop_limit=hop_limit)
        return tidy(writer, make)

    kinds = (0, 43, 60)
    for count in range(1, 12):
        headers = [(rng.choice(kinds), 0) for _ in range(count)]
        writer.packet(chained(headers, rng.choice((6, 17, 58))))
        writer.packet(any_packet(writer, rng, 4, 64))

    # Eleven headers end exactly at byte 128; twelve fail
    writer.packet(chained([(rng.choice(kinds), 0) for _ in range(11)], 6, 200))
    writer.packet(chained([(0, 0)] + [(60, 0)] * 10, 17, 140))
    writer.packet(chained([(rng.choice(kinds), 0) for _ in range(12)], 17, 200))
    writer.packet(chained([(60, 0)] * 11 + [(44, (0, 0, 0x1234))], 17, 200))
    writer.packet(chained([(43, 0)] * 10 + [(44, (0, 1, 0x00ABCDEF))], 17, 200))
    writer.packet(chained([(0, 0)] * 13, 6, 220))

    # Longer headers
    writer.packet(chained([(0, 3), (43, 2), (60, 1)], 17))
    writer.packet(chained([(0, 10)], 6))
    writer.packet(chained([(0, 9), (60, 0)], 17, 160))
    writer.packet(chained([(60, 10)], 17, 160))
    writer.packet(chained([(43, 5), (60, 5)], 17, 200))
    writer.packet(chained([(43, 5), (60, 5), (0, 0)], 17, 200))
    writer.packet(chained([(60, 11)], 6, 200))
    writer.packet(chained([(0, 1), (43, 7)], 58, 200))

    # Length bytes of 16 and more reach past the window
    for headers in ([(0, 16)], [(60, 17)], [(43, 31)], [(0, 32)], [(60, 0), (0, 16)], [(43, 1), (60, 20)],
                    [(0, 0), (43, 0), (60, 48)]):
        writer.packet(chained(headers, 17))
        writer.packet(any_packet(writer, rng, 6, 64))
    for units in (64, 128, 255):
        writer.packet(chained([(0, units)], 6)[:300])

    # Fragment headers within chains
    writer.packet(chained([(0, 0), (44, (0, 1, 0x11223344))], 17, 300))
    writer.packet(chained([(0, 0), (44, (185, 1, 0x11223344))], 17, 300))
    writer.packet(chained([(60, 1), (44, (370, 0, 0x11223344))], 17, 150))
    writer.packet(chained([(44, (0, 0, 0x00000042))], 6, 120))
    writer.packet(chained([(43, 1), (60, 0), (44, (0, 1, 0xFFFF0001))], 6, 400))
    writer.packet(chained([(0, 2), (44, (0, 0, 7)), (60, 0)], 17, 150))

    for _ in range(60):
        count = rng.randrange(0, 9)
        headers = [(rng.choice(kinds), rng.randrange(0, 3)) for _ in range(count)]
        size = sum(8 * argument + 8 for _, argument in headers)
        if 40 + size > 128:
            headers = headers[:2]
        if rng.random() < 0.3:
            headers.insert(rng.randrange(len(headers) + 1), (44, (0, rng.randrange(2), rng.getrandbits(32))))
        writer.packet(chained(headers, rng.choice((6, 17, 58, 59))))
        if rng.random() < 0.5:
            writer.packet(any_packet(writer, rng))
    return end_case(writer)


def case_fragments():
    writer, rng = start_case("fragments", CHECK_SPACING | CHECK_LATENCY, 0x5EED0004)

    def four(length, protocol=17, **fields):
        def make():
            source, destination = pair4(rng)
            return v4_packet(rng, source, destination, protocol, length, **fields)
        return tidy(writer, make)

    def first_fragment4(protocol, length, whole):
        """First fragment of a larger datagram, whose transport checksum covers the whole."""
        def make():
            source, destination = pair4(rng)
            datagram = v4_packet(rng, source, destination, protocol, whole, dont_fragment=False)
            upper = datagram[20:20 + length - 20]
            return pk.ipv4_header(source, destination, protocol, len(upper), ident=xm.be16(datagram, 4),
                                  dont_fragment=False, more=True, tos=datagram[1], ttl=datagram[8]) + upper
        return tidy(writer, make)

    # IPv4 fragments both kinds of transport
    for protocol in (6, 17):
        writer.packet(first_fragment4(protocol, 1276, 3000))
        writer.packet(four(1276, protocol, dont_fragment=False, more=True, offset=157))
        writer.packet(four(500, protocol, dont_fragment=False, more=False, offset=314))
        writer.packet(four(68, protocol, dont_fragment=True, more=True, offset=0x1FFF))
    writer.packet(four(100, 50, dont_fragment=False, more=True, offset=0))

    # The 1260-byte rule
    for total, dont_fragment in ((1260, False), (1261, False), (1262, True), (1300, False), (1500, True),
                                 (1500, False), (1259, False), (64, False)):
        writer.packet(four(total, rng.choice((6, 17)), dont_fragment=dont_fragment))
    writer.packet(four(1400, 1, dont_fragment=False))

    # UDP zero checksum in a first fragment and in a later one
    writer.packet(four(200, 17, udp_zero=True, dont_fragment=False, more=True, body=udp_zero_body(rng, 180)))
    writer.packet(four(200, 17, dont_fragment=False, more=True, offset=100,
                       body=bytes(6) + bytes(2) + payload(rng, 172)))

    # IPv6 fragments
    def six(length, protocol, headers):
        def make():
            source, destination = pair6(rng)
            return v6_packet(rng, source, destination, protocol, length, headers=headers)
        return tidy(writer, make)

    for protocol in (6, 17):
        writer.packet(six(1280, protocol, [(44, (0, 1, rng.getrandbits(32)))]))
        writer.packet(six(1280, protocol, [(44, (154, 1, rng.getrandbits(32)))]))
        writer.packet(six(300, protocol, [(44, (308, 0, rng.getrandbits(32)))]))
        writer.packet(six(90, protocol, [(44, (0, 0, 0xDEAD0000 | rng.getrandbits(16)))]))
    writer.packet(six(200, 59, [(44, (0, 1, 5))]))
    writer.packet(six(200, 17, [(0, 0), (44, (8191, 0, 0xFFFFFFFF))]))

    # ICMP fragments fail
    writer.packet(four(300, 1, dont_fragment=False, more=True))
    writer.packet(four(300, 1, dont_fragment=False, more=False, offset=35))
    writer.packet(six(300, 58, [(44, (0, 1, 77))]))
    writer.packet(six(300, 58, [(44, (35, 0, 78))]))
    writer.packet(six(120, 58, [(44, (0, 0, 79))]))

    for _ in range(60):
        if rng.random() < 0.5:
            more = rng.random() < 0.6
            offset = rng.randrange(0, 2000) if rng.random() < 0.6 else 0
            length = rng.randrange(60, 1500)
            if offset == 0 and more:
                writer.packet(first_fragment4(rng.choice((6, 17)), length, length + rng.randrange(8, 3000)))
            else:
                writer.packet(four(length, rng.choice((6, 17, 50)), dont_fragment=False, more=more, offset=offset))
        else:
            offset = rng.randrange(0, 2000) if rng.random() < 0.6 else 0
            writer.packet(six(rng.randrange(90, 1500), rng.choice((6, 17)),
                              [(44, (offset, rng.randrange(2), rng.getrandbits(32)))]))

    later_fragments_like_errors(writer, rng)
    return end_case(writer)


def udp_zero_body(rng, length):
    segment = bytearray(pk.udp(5000, 53, payload(rng, length - 8), lambda size: b"", zero_checksum=True))
    return bytes(segment)


def case_icmp():
    writer, rng = start_case("icmp", CHECK_SPACING | CHECK_LATENCY | CHECK_ICMP_RATE, 0x5EED0005)

    def send(make, measure=False):
        writer.packet(tidy(writer, make), measure=measure)

    def filler():
        writer.packet(any_packet(writer, rng))

    # Echo both ways
    for size in (28, 64, 84, 200, 1000):
        send(lambda: v4_packet(rng, *pair4(rng), 1, size))
        send(lambda: v4_packet(rng, *pair4(rng), 1, size,
                               body=pk.icmp4(0, 0, rng.getrandbits(32).to_bytes(4, "big"),
                                             payload(rng, size - 28))))
    for size in (48, 64, 104, 200, 1000):
        def echo6(kind, size=size):
            source, destination = pair6(rng)
            message = pk.icmp6(kind, 0, rng.getrandbits(32).to_bytes(4, "big"), payload(rng, size - 48), source,
                               destination)
            return v6_packet(rng, source, destination, 58, size, body=message)
        send(lambda: echo6(128))
        send(lambda: echo6(129))

    # Every mapped ICMP error, with packets in between
    for code in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15):
        rest = rng.getrandbits(32).to_bytes(4, "big")
        if code == 4:
            rest = bytes(2) + (1400).to_bytes(2, "big")
        send(lambda: icmp4_error(rng, 3, code, rest))
        filler()
    for code in (0, 1):
        send(lambda: icmp4_error(rng, 11, code))
        filler()
    for icmp_type, code in ((1, 0), (1, 1), (1, 2), (1, 3), (1, 4), (3, 0), (3, 1), (4, 1)):
        rest = rng.getrandbits(32).to_bytes(4, "big")
        send(lambda: icmp6_error(rng, icmp_type, code, rest))
        filler()
    for mtu in (1280, 1500, 20, 19, 0, 65555, 65556, 0x12345678):
        send(lambda: icmp6_error(rng, 2, 0, mtu.to_bytes(4, "big")))
        filler()
    for mtu in (0, 68, 1480, 65535):
        send(lambda: icmp4_error(rng, 3, 4, rng.getrandbits(16).to_bytes(2, "big") + mtu.to_bytes(2, "big")))
        filler()

    # Errors quoting fragments, extension headers and other upper layers
    def inner4(**fields):
        sender, receiver = pair4(rng)
        return v4_packet(rng, sender, receiver, fields.pop("protocol", 17), fields.pop("length", 200), **fields)

    def inner6(headers=(), protocol=17, length=200):
        sender, receiver = pair6(rng)
        return v6_packet(rng, sender, receiver, protocol, length, headers=headers)

    send(lambda: icmp4_error(rng, 3, 3, inner=inner4(dont_fragment=False, more=True), quote=120))
    send(lambda: icmp4_error(rng, 3, 3, inner=inner4(dont_fragment=False, more=False, offset=100), quote=60))
    send(lambda: icmp4_error(rng, 11, 0, inner=inner4(protocol=6, length=1400, dont_fragment=False), quote=548))
    send(lambda: icmp4_error(rng, 3, 1, inner=inner4(protocol=1, length=100), quote=100))
    send(lambda: icmp4_error(rng, 3, 0, inner=inner4(protocol=6, length=400), quote=28))
    send(lambda: icmp4_error(rng, 3, 13, inner=inner4(protocol=50, length=300), quote=20))
    send(lambda: icmp6_error(rng, 1, 4, inner=inner6([(44, (0, 1, 0xCAFE0001))]), quote=120))
    send(lambda: icmp6_error(rng, 1, 4, inner=inner6([(44, (100, 0, 0xCAFE0002))]), quote=100))
    send(lambda: icmp6_error(rng, 3, 0, inner=inner6([(0, 0), (60, 1)], 6, 300), quote=150))
    send(lambda: icmp6_error(rng, 1, 0, inner=inner6([(0, 0), (44, (0, 1, 0xCAFE0003))], 17, 300), quote=100))
    send(lambda: icmp6_error(rng, 2, 0, (1500).to_bytes(4, "big"), inner=inner6((), 58, 1500), quote=1232))
    send(lambda: icmp6_error(rng, 4, 1, inner=inner6((), 6, 200), quote=40))
    send(lambda: icmp6_error(rng, 1, 3, inner=inner6((), 17, 200), headers=[(0, 0)], quote=64))

    # Long errors with DF clear get an outer fragment header, so the inner header moves to byte 56
    for quote, inner_fields in ((1260, {}), (1300, {"dont_fragment": False, "more": True}),
                                (1400, {"protocol": 6}), (1262, {"protocol": 1})):
        send(lambda: icmp4_error(rng, 3, 4, bytes(2) + (1400).to_bytes(2, "big"),
                                 inner=inner4(length=1480, **inner_fields), quote=quote, dont_fragment=False))
        filler()

    # Errors found after several outer extension headers
    for headers, inner_headers in (([(0, 0), (60, 0)], ()), ([(0, 0), (43, 0), (60, 0)], ()),
                                   ([(60, 1)], [(0, 0)]), ([(0, 0), (60, 0)], [(44, (0, 1, 0xCAFE0004))])):
        send(lambda: icmp6_error(rng, 1, 4, inner=inner6(inner_headers, 17, 200), headers=headers, quote=72))
        filler()
    for _ in range(6):
        filler()

    # Errors that fail
    send(lambda: icmp4_error(rng, 3, 14))
    send(lambda: icmp4_error(rng, 5, 1))
    send(lambda: icmp4_error(rng, 12, 0))
    send(lambda: v4_packet(rng, *pair4(rng), 1, 64, body=pk.icmp4(8, 1, bytes(4), payload(rng, 36))))
    send(lambda: v4_packet(rng, *pair4(rng), 1, 64, body=pk.icmp4(13, 0, bytes(4), payload(rng, 36))))
    send(lambda: icmp6_error(rng, 1, 5))
    send(lambda: icmp6_error(rng, 4, 0))
    send(lambda: icmp6_error(rng, 4, 2))
    send(lambda: icmp6_error(rng, 2, 1))
    send(lambda: icmp6_error(rng, 3, 2))
    send(lambda: v6_packet(rng, *pair6(rng), 58, 80, body=icmp6_plain(rng, 130, 0, 32)))
    send(lambda: v6_packet(rng, *pair6(rng), 58, 80, body=icmp6_plain(rng, 128, 1, 32)))
    send(lambda: icmp4_error(rng, 3, 3, inner=inner6()[:100], outer_destination=pool_address(0, rng)))
    send(lambda: icmp6_error(rng, 1, 4, inner=inner4(), outer_destination=pair6(rng)[0]))
    send(lambda: icmp4_error(rng, 3, 3, inner=v4_packet(rng, *pair4(rng), 17, 120, options=bytes(4))))
    send(lambda: icmp4_error(rng, 11, 0, inner=v4_packet(rng, pool_address(1, rng), pk.ip4("8.8.8.8"), 17, 100)))
    send(lambda: icmp6_error(rng, 1, 0, inner=v6_packet(rng, pair6(rng)[0], pk.ip6("2001:db9::1"), 17, 100)))
    send(lambda: icmp6_error(rng, 3, 0, inner=v6_packet(rng, pair6(rng)[0],
                                                       pk.ip6("2001:db8:c633:6405::"), 17, 100)))
    for _ in range(4):
        filler()

    # Errors of every shape back to back, so that several are in flight together
    shapes = (
        lambda: icmp6_error(rng, 1, 4, inner=inner6([(44, (0, 1, 0xBEEF0001))], 17, 300), quote=120),
        lambda: icmp4_error(rng, 11, 0, inner=inner4(length=300, dont_fragment=False, more=True), quote=76),
        lambda: icmp6_error(rng, 3, 0, inner=inner6([(0, 0), (60, 1)], 6, 300), headers=[(60, 0)], quote=104),
        lambda: icmp4_error(rng, 3, 3, inner=inner4(length=200, protocol=6), quote=48),
        lambda: icmp6_error(rng, 1, 0, inner=inner6((), 58, 120), headers=[(0, 0), (43, 0)], quote=64),
        lambda: icmp4_error(rng, 3, 13, inner=inner4(length=1400, dont_fragment=False), quote=100),
        lambda: icmp6_error(rng, 2, 0, (1500).to_bytes(4, "big"), inner=inner6([(43, 0)], 17, 600), quote=200),
        lambda: icmp4_error(rng, 3, 2, inner=inner4(length=90, protocol=1), quote=28),
    )
    for number in range(24):
        send(shapes[(number * 5) % len(shapes)])
    for _ in range(6):
        filler()

    # Trie reads that must wait behind the inner lookups of back-to-back errors
    start = writer.packets
    for number in range(16):
        if number == 4:
            writer.wait_pkt(start)
            for _ in range(4):
                writer.read_word(*min(key for key in writer.written if key[0] == 2))
        send(shapes[(number * 3) % len(shapes)])
    writer.sync_apb()
    for _ in range(6):
        filler()

    # Back-to-back errors whose inner headers carry extension headers of different sizes
    for number in range(12):
        inner_headers = ([(0, 0)], [(60, 2), (43, 0)], [(44, (0, 1, 0xBEEF0002))], [(0, 1), (60, 0), (44, (0, 1, 9))])
        chosen = inner_headers[number % len(inner_headers)]
        send(lambda: icmp6_error(rng, 1, rng.choice((0, 3, 4)), inner=inner6(chosen, rng.choice((6, 17)), 300),
                                 quote=40 + sum(8 if kind == 44 else 8 * size + 8 for kind, size in chosen) + 8))
    for _ in range(4):
        filler()

    # Errors that quote only the inner IP header, as short as errors get
    for number in range(20):
        if number % 2:
            send(lambda: icmp4_error(rng, 3, 1, inner=inner4(length=60), quote=20))
        else:
            send(lambda: icmp6_error(rng, 1, 4, inner=inner6(length=100), quote=40))
    for _ in range(4):
        filler()

    # A stream made only of ICMP errors
    for number in range(24):
        if number % 2:
            send(lambda: icmp4_error(rng, 3, rng.choice((0, 1, 3, 13)), inner=inner4(length=60), quote=36),
                 measure=True)
        else:
            send(lambda: icmp6_error(rng, 1, rng.choice((0, 4)), inner=inner6(length=100), quote=56),
                 measure=True)
    for _ in range(20):
        filler()

    # Errors whose last beat ends at the byte where the outer growth needs one more beat
    for total in (76, 77, 78, 108, 109, 110, 141):
        send(lambda: icmp4_error(rng, 3, 1, inner=inner4(length=200), quote=total - 28))
        filler()
    for quote in (1256, 1257, 1258):
        send(lambda: icmp4_error(rng, 3, 4, bytes(2) + (1400).to_bytes(2, "big"), inner=inner4(length=1480),
                                 quote=quote, dont_fragment=False))
        filler()

    # ICMPv6 errors behind extension headers back to back, so that every context meets both walkers
    for number in range(16):
        outer = ([(0, 0)], [(60, 0), (43, 0)], [(43, 1)], [(0, 0), (60, 1)])[number % 4]
        send(lambda: icmp6_error(rng, 1, rng.choice((0, 3, 4)), inner=inner6(length=200), headers=outer,
                                 quote=rng.choice((40, 48, 56))))
    for _ in range(4):
        filler()

    errors_behind_cut_errors(writer, rng)
    packets_behind_short_errors(writer, rng)
    return end_case(writer)


def icmp6_plain(rng, icmp_type, code, length):
    return bytes([icmp_type, code]) + payload(rng, length - 2)


def case_errors():
    writer, rng = start_case("errors", CHECK_SPACING | CHECK_LATENCY, 0x5EED0006)

    def send(make, **options):
        return writer.packet(tidy(writer, make), **options)

    def good4(length=100, protocol=17, **fields):
        return lambda: v4_packet(rng, *pair4(rng), protocol, length, **fields)

    def good6(length=100, protocol=17, **fields):
        return lambda: v6_packet(rng, *pair6(rng), protocol, length, **fields)

    # 2: upstream drop flag
    send(good4(), upstream=True)
    send(good6(300), upstream=True)
    send(good4(64), noise=True)
    send(lambda: v6_packet(rng, pk.ip6("2001:db9::1"), pair6(rng)[1], 17, 100), upstream=True)
    send(lambda: with_version(v4_packet(rng, *pair4(rng), 17, 64), 5), upstream=True)

    # 3: not IP
    for version in (0, 5, 7, 15):
        send(lambda: with_version(v4_packet(rng, *pair4(rng), 17, 64), version))
    send(lambda: with_version(v6_packet(rng, *pair6(rng), 17, 100), 4 + 8))

    # 4: IPv4 header
    send(good4(checksum_error=True))
    send(good4(total=19))
    send(good4(ihl=4))
    send(good4(ihl=0))
    send(good4(options=bytes(4), checksum_error=True))

    # 5: options
    send(good4(options=bytes([1, 1, 1, 0])))
    send(good4(200, options=bytes([7, 7, 4]) + bytes(33)))
    send(good4(options=bytes(4), ttl=0))

    # Every header length with options, their checksum right and wrong
    for ihl in range(6, 16):
        options = bytes(rng.getrandbits(8) for _ in range(4 * (ihl - 5)))
        send(good4(100 + len(options), options=options))
        send(lambda: with_byte_flipped(v4_packet(rng, *pair4(rng), 17, 100 + len(options), options=options),
                                       20 + len(options) - 1))

    # 6: hop limit
    for ttl in (0, 1):
        send(good4(ttl=ttl))
        send(good6(hop_limit=ttl))
    send(good4(ttl=2))
    send(good6(hop_limit=2))
    send(lambda: v4_packet(rng, pk.ip4("8.8.8.8"), pool_address(0, rng), 17, 64, ttl=1))
    send(lambda: v6_packet(rng, pk.ip6("2001:db9::1"), pair6(rng)[1], 17, 100, hop_limit=1))

    # 7: extension chain
    send(good6(220, headers=[(0, 0)] * 12))
    send(good6(220, headers=[(0, 11)]))
    send(good6(220, headers=[(0, 5), (60, 5)]))
    send(lambda: v6_packet(rng, pk.ip6("3fff:6::1"), pair6(rng)[1], 17, 220, headers=[(60, 0)] * 12))

    # 8: no prefix
    for text in ("2001:db9::1", "3fff:6:0:c000:200:100::", "3fff:7:0:c000:200::", "::1", "fe80::1"):
        send(lambda: v6_packet(rng, pk.ip6(text), pair6(rng)[1], 17, 100))
        send(lambda: v6_packet(rng, pair6(rng)[0], pk.ip6(text), 6, 100))

    # 9: no domain
    for text in ("8.8.8.8", "192.0.0.1", "192.0.0.9", "192.0.0.100", "198.51.100.200", "203.0.114.1",
                 "10.16.0.1"):
        send(lambda: v4_packet(rng, pk.ip4(text), pool_address(2, rng), 17, 80))
        send(lambda: v4_packet(rng, pool_address(5, rng), pk.ip4(text), 6, 80))
    send(lambda: v6_packet(rng, pk.ip6("64:ff9b::808:808"), pair6(rng)[1], 17, 100))
    send(lambda: v6_packet(rng, pair6(rng)[0], rfc6052("2001:db8::", 32, pk.ip4("9.9.9.9")), 17, 100))

    # 10: domain differs from the matching entry
    send(lambda: v6_packet(rng, pk.ip6("2001:db8:c633:6405::"), pair6(rng)[1], 17, 100))
    send(lambda: v6_packet(rng, pair6(rng)[0], rfc6052("2001:db8:300::", 56, pk.ip4("10.0.17.5")), 17, 100))
    send(lambda: v6_packet(rng, rfc6052("2001:db8::", 32, pk.ip4("192.0.2.7")), pair6(rng)[1], 6, 100))
    send(lambda: v6_packet(rng, rfc6052("2001:db8:400::", 64, pk.ip4("10.1.2.3")), pair6(rng)[1], 6, 100))

    # Priority of the lowest matching entry
    send(lambda: v6_packet(rng, rfc6052("2001:db8:100::", 40, pool_address(1, rng)), pair6(rng)[1], 17, 100))
    send(lambda: v6_packet(rng, rfc6052("2001:db8::", 32, pool_address(5, rng)), pair6(rng)[1], 17, 100))

    # 11: UDP zero checksum, and a computed zero sent as 0xFFFF
    send(good4(100, 17, udp_zero=True))
    send(good4(64, 17, udp_zero=True, dont_fragment=False, more=True))
    writer.packet(zero_sum_udp(writer, rng, 4))
    writer.packet(zero_sum_udp(writer, rng, 6))

    # 12: ICMP types
    send(lambda: icmp4_error(rng, 3, 14))
    send(lambda: icmp6_error(rng, 4, 0))
    send(lambda: icmp4_error(rng, 3, 3, inner=with_version(v4_packet(rng, *pair4(rng), 17, 60), 6)))
    send(lambda: icmp6_error(rng, 1, 0, inner=with_version(v6_packet(rng, *pair6(rng), 17, 80), 4)))

    # 13: ICMP fragments
    send(good4(300, 1, dont_fragment=False, more=True))
    send(good4(300, 1, dont_fragment=False, offset=50))
    send(good6(300, 58, headers=[(44, (0, 1, 5))]))
    send(good6(300, 58, headers=[(44, (10, 0, 5))]))

    # Lowest code first
    send(good4(options=bytes(4), checksum_error=True, ttl=0))
    send(lambda: v4_packet(rng, pk.ip4("8.8.8.8"), pool_address(0, rng), 17, 64, udp_zero=True))
    send(lambda: v6_packet(rng, pk.ip6("2001:db9::1"), pair6(rng)[1], 17, 220, headers=[(0, 0)] * 12))
    send(lambda: v6_packet(rng, pk.ip6("2001:db9::1"), pk.ip6("2001:db8:c633:6405::"), 17, 100))

    # 14: stream and length fields
    send(lambda: v4_packet(rng, *pair4(rng), 6, 60)[:30])
    send(lambda: v4_packet(rng, *pair4(rng), 6, 60)[:20])
    send(lambda: v6_packet(rng, *pair6(rng), 17, 100)[:44])
    send(lambda: v6_packet(rng, *pair6(rng), 58, 100)[:44])
    send(lambda: v6_packet(rng, *pair6(rng), 58, 100, headers=[(60, 0)])[:55])
    send(lambda: v6_packet(rng, *pair6(rng), 6, 100)[:57])
    send(lambda: v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 2), (60, 1)])[:70])
    send(good4(60, 6, total=24))
    send(good6(100, 17, payload_length=4))
    send(good6(200, 17, headers=[(0, 3)], payload_length=20))
    send(lambda: icmp4_error(rng, 3, 3)[:40])
    send(lambda: icmp6_error(rng, 1, 4)[:80])
    send(lambda: icmp6_error(rng, 1, 4, inner=v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 1), (60, 0)]))[:98])
    send(lambda: with_length(icmp4_error(rng, 3, 3), 40))
    send(lambda: with_length(icmp6_error(rng, 1, 4), 40))
    send(lambda: v4_packet(rng, *pair4(rng), 6, 1500)[:640])
    send(lambda: v6_packet(rng, *pair6(rng), 17, 1500)[:700])
    send(lambda: v4_packet(rng, *pair4(rng), 17, 60) + payload(rng, 6))
    send(lambda: v6_packet(rng, *pair6(rng), 6, 100) + payload(rng, 40))
    send(lambda: v4_packet(rng, *pair4(rng), 6, 1500), upstream=True)
    send(lambda: v4_packet(rng, *pair4(rng), 6, 1500)[:640], upstream=True)

    # A packet ending before the header it points to must not hang the slice
    send(lambda: v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 0), (60, 0)])[:48])
    send(lambda: v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 0), (43, 4)])[:52])
    send(lambda: v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 0)])[:40])
    writer.packet(any_packet(writer, rng, 4, 64))

    # A false total length of 65535; the next packet keeps the three-cycle spacing
    send(good4(64, 6, total=65535))
    send(good4(64, 17))
    send(good4(64, 6, total=65535))
    send(good6(64, 6))
    send(good6(64, 17, payload_length=65535))
    send(good4(64, 17))
    writer.drain()
    writer.counters()

    # Registers outside the map
    for address in (0x0008, 0x000C, 0x0034, 0x003C, 0x0084, 0x0100, 0x1000, 0xFFFC):
        writer.apbr(address, 0, 0, 0, 1)
        writer.apbw(address, 0x5A5A5A5A, 1)
    writer.apbr(xm.REG_ID)
    writer.apbr(xm.REG_PFX_COMMIT)
    writer.apbr(xm.REG_TRIE_CMD)
    writer.sync_apb()

    # Every drop counter past 255, so that each carries into its second byte. Code 1 is left out,
    # because only the first packet after a core reset gets it and that reset clears the counters.
    carry_packets = {
        2: good4(28),
        3: lambda: with_version(v4_packet(rng, *pair4(rng), 17, 28), 5),
        4: good4(28, checksum_error=True),
        5: good4(32, options=bytes([1, 1, 1, 0])),
        6: good4(28, ttl=1),
        7: good6(140, headers=[(0, 0)] * 12),
        8: lambda: v6_packet(rng, pk.ip6("2001:db9::1"), pair6(rng)[1], 17, 64),
        9: lambda: v4_packet(rng, pk.ip4("8.8.8.8"), pool_address(2, rng), 17, 28),
        10: lambda: v6_packet(rng, pk.ip6("2001:db8:c633:6405::"), pair6(rng)[1], 17, 64),
        11: good4(28, 17, udp_zero=True),
        12: lambda: v4_packet(rng, *pair4(rng), 1, 28, body=pk.icmp4(13, 0, bytes(4), b"")),
        13: good4(28, 1, dont_fragment=False, more=True),
        14: lambda: v4_packet(rng, *pair4(rng), 6, 60)[:30],
    }
    for code, make in carry_packets.items():
        for _ in range(256):
            results = send(make, upstream=code == 2)
            if results[0].code != code:
                raise RuntimeError("counter carry packet gives code %d, not %d" % (results[0].code, code))
    writer.drain()
    writer.counters()

    unusable_domains(writer, rng)
    cut_packets_refilled(writer, rng)
    cut_icmp_fragments(writer, rng)
    cut_headers_checked(writer, rng)
    transport_cut_past_window(writer, rng)
    cut_addresses_checked(writer, rng)
    errors_past_window(writer, rng)
    writer.drain()
    writer.counters()
    return writer.finish()


def with_version(data, version):
    data = bytearray(data)
    data[0] = (version << 4) | (data[0] & 0xF)
    return bytes(data)


def with_byte_flipped(data, position):
    data = bytearray(data)
    data[position] ^= 0x5A
    return bytes(data)


def with_length(data, length):
    """Sets the IP length field (total length, or payload length) without touching the stream."""
    data = bytearray(data)
    if data[0] >> 4 == 4:
        xm.put16(data, 2, length)
        xm.put16(data, 10, 0)
        xm.put16(data, 10, xm.header_checksum(data[:20]))
    else:
        xm.put16(data, 4, length)
    return bytes(data)


def zero_sum_udp(writer, rng, version):
    """UDP packet whose translated checksum is zero, so it leaves as 0xFFFF."""
    for _ in range(100):
        if version == 4:
            source, destination = pair4(rng)
            data = bytearray(v4_packet(rng, source, destination, 17, 100))
            start, new_start = 20, 40
        else:
            source, destination = pair6(rng)
            data = bytearray(v6_packet(rng, source, destination, 17, 120))
            start, new_start = 40, 20
        result = writer.model.translate(bytes(data))
        writer.model.reads.clear()
        target = xm.be16(result.data, new_start + 6)

        # Adding the translated checksum to a payload word takes that checksum to zero
        word = xm.ones_add(xm.be16(data, start + 8), target)
        xm.put16(data, start + 8, word)
        segment = bytearray(data[start:])
        segment[6:8] = b"\0\0"
        pseudo = (pk.pseudo4(source, destination, 17, len(segment)) if version == 4
                  else pk.pseudo6(source, destination, 17, len(segment)))
        value = pk.transport_checksum(pseudo, segment)
        xm.put16(data, start + 6, value if value else 0xFFFF)
        result = writer.model.translate(bytes(data))
        writer.model.reads.clear()
        if result.code == 0 and xm.be16(result.data, new_start + 6) == 0xFFFF:
            return bytes(data)
    raise RuntimeError("no UDP packet with a zero translated checksum")


def case_gaps():
    writer, rng = start_case("gaps", CHECK_SPACING | CHECK_LATENCY | CHECK_GAP_SPACING, 0x5EED0007)

    def beats_of(data):
        return (len(data) + BEAT - 1) // BEAT

    # A gap after each of the first four beats
    for position in (1, 2, 3):
        for gap in (1, 2, 5):
            for version in (4, 6):
                data = any_packet(writer, rng, version, rng.choice((130, 200, 400)))
                gaps = [0] * beats_of(data)
                gaps[position] = gap
                writer.packet(data, gaps=gaps)
                writer.packet(any_packet(writer, rng, 6, 64))

    # IPv6 held after its first beat, behind packets that differ from it
    for _ in range(8):
        writer.packet(any_packet(writer, rng, 6, 100))
        data = any_packet(writer, rng, 6, 100)
        writer.packet(data, gaps=[0, 7, 0, 0])

    # Gaps before packets and spread through long packets
    for _ in range(20):
        data = any_packet(writer, rng, rng.choice((4, 6)), rng.randrange(600, 1500))
        gaps = [rng.choice((0, 0, 0, 1, 3, 9)) for _ in range(beats_of(data))]
        gaps[0] = rng.choice((0, 4))
        writer.packet(data, gaps=gaps)
    data = any_packet(writer, rng, 4, 1500)
    gaps = [0] * beats_of(data)
    gaps[20] = 60
    gaps[40] = 30
    writer.packet(data, gaps=gaps)
    writer.packet(any_packet(writer, rng, 6, 64))

    # Gaps after several of the first four beats in one packet
    for _ in range(30):
        data = any_packet(writer, rng, rng.choice((4, 6)), rng.choice((100, 128, 129, 300)))
        gaps = [0] + [rng.randrange(4) for _ in range(beats_of(data) - 1)]
        writer.packet(data, gaps=gaps)

    # Extension headers that arrive after a gap, some with length bytes past the window
    for headers in ([(0, 1), (60, 0)], [(0, 16)], [(43, 3), (60, 1)], [(60, 0), (0, 17)], [(0, 2), (43, 20)],
                    [(0, 0), (60, 0), (43, 0), (0, 0), (60, 0)], [(0, 6), (60, 31)], [(60, 5)]):
        for position in (1, 2, 3):
            def make(headers=headers):
                source, destination = pair6(rng)
                return v6_packet(rng, source, destination, 17, 200, headers=headers)
            data = tidy(writer, make)
            gaps = [0] * beats_of(data)
            gaps[position] = rng.choice((1, 2, 4))
            writer.packet(data, gaps=gaps)

    # Long chains and ICMP errors with gaps inside their first four beats
    for count in (6, 8, 10, 11):
        for _ in range(3):
            headers = [(rng.choice((0, 43, 60)), 0) for _ in range(count)]

            def make(headers=headers):
                source, destination = pair6(rng)
                return v6_packet(rng, source, destination, rng.choice((6, 17)), 220, headers=headers)
            data = tidy(writer, make)
            gaps = [0] * beats_of(data)
            for position in rng.sample((1, 2, 3), 2):
                gaps[position] = rng.randrange(1, 7)
            writer.packet(data, gaps=gaps)
    for make in (lambda: icmp6_error(rng, 1, 4, inner=v6_packet(rng, *pair6(rng), 17, 200, headers=[(0, 0)]),
                                     quote=80, headers=[(60, 0)]),
                 lambda: icmp4_error(rng, 3, 3, inner=v4_packet(rng, *pair4(rng), 6, 300), quote=100),
                 lambda: icmp6_error(rng, 3, 0, inner=v6_packet(rng, *pair6(rng), 6, 300), quote=88)):
        for position in (1, 2, 3):
            data = tidy(writer, make)
            gaps = [0] * beats_of(data)
            gaps[position] = rng.randrange(1, 6)
            writer.packet(data, gaps=gaps)
            writer.packet(any_packet(writer, rng, 4, 64))

    # One-beat packets back to back
    for _ in range(40):
        choice = rng.randrange(3)
        if choice == 0:
            data = tidy(writer, lambda: v4_packet(rng, *pair4(rng), 17, rng.choice((28, 29, 31, 32))))
        elif choice == 1:
            data = tidy(writer, lambda: v4_packet(rng, *pair4(rng), 1, rng.choice((28, 32))))
        else:
            data = tidy(writer, lambda: v4_packet(rng, *pair4(rng), 50, rng.choice((20, 24, 32))))
        writer.packet(data)
    for _ in range(10):
        writer.packet(tidy(writer, lambda: v4_packet(rng, *pair4(rng), 17, 28)), gaps=[rng.choice((0, 1, 2))])

    # Packets that grow by a beat, with one to four gap cycles, each followed by a packet offered at once
    def fragment4(size):
        return tidy(writer, lambda: v4_packet(rng, *pair4(rng), 17, size, dont_fragment=False, more=True,
                                              offset=rng.randrange(1, 100)))

    for make in (lambda: any_packet(writer, rng, 4, 60), lambda: any_packet(writer, rng, 4, 120),
                 lambda: any_packet(writer, rng, 4, 180), lambda: any_packet(writer, rng, 4, 400),
                 lambda: fragment4(110), lambda: fragment4(250)):
        for spread in ({1: 1}, {1: 2}, {1: 3}, {1: 4}, {1: 1, 2: 1}, {2: 2}, {3: 1, 5: 3}):
            data = make()
            gaps = [0] * beats_of(data)
            if max(spread) >= len(gaps):
                continue
            for position, gap in spread.items():
                gaps[position] = gap
            writer.packet(data, gaps=gaps)
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))

    # Packets with gaps that need no more beats, each followed by a packet offered one or two cycles late
    for size in (100, 140, 200):
        for spread in ({1: 1}, {1: 2}, {2: 3}):
            data = any_packet(writer, rng, rng.choice((4, 6)), size)
            gaps = [0] * beats_of(data)
            for position, gap in spread.items():
                gaps[position] = gap
            writer.packet(data, gaps=gaps)
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64), gaps=[rng.choice((1, 2)), 0])

    # ICMP errors of four and five beats with gaps, each followed by a packet offered at once
    for make in (lambda: icmp4_error(rng, 3, 3, inner=v4_packet(rng, *pair4(rng), 17, 200), quote=88),
                 lambda: icmp4_error(rng, 11, 0, inner=v4_packet(rng, *pair4(rng), 6, 300), quote=120),
                 lambda: icmp6_error(rng, 1, 4, inner=v6_packet(rng, *pair6(rng), 17, 200), quote=72)):
        for spread in ({1: 1}, {2: 1}, {3: 2}, {1: 1, 3: 1}, {2: 4}, {1: 6}):
            data = tidy(writer, make)
            gaps = [0] * beats_of(data)
            for position, gap in spread.items():
                gaps[position] = gap
            writer.packet(data, gaps=gaps)
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))
    gap_after_first_beat(writer, random.Random(0x5EED0102))
    gap_before_window_end(writer, random.Random(0x5EED0103))
    return end_case(writer)


def gap_after_first_beat(writer, rng):
    """Two-beat packets whose tlast beat follows one idle cycle, each behind a packet that differs from it."""
    def v6_upper(protocol, low):
        return tidy(writer, lambda: v6_packet(rng, *pair6(rng), protocol, rng.randrange(low, 65)))

    def v4_options():
        ihl = rng.randrange(9, 16)
        options = bytes(rng.getrandbits(8) for _ in range(4 * (ihl - 5)))
        size = rng.randrange(max(33, 4 * ihl), 65)
        return v4_packet(rng, *pair4(rng), 50, size, options=options)

    makes = (lambda: v6_upper(17, 41), lambda: v6_upper(6, 60), lambda: v6_upper(58, 48), v4_options)
    for trial in range(40):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 120))))
        writer.packet(makes[trial % len(makes)](), gaps=[0, 1])


def gap_before_window_end(writer, rng):
    """Extension chains that end at byte 128, with one or two idle cycles before beat 4."""
    chains = ([(0, 3), (60, 4), (43, 1)], [(0, 10)], [(60, 2), (60, 7)], [(43, 1), (60, 8)], [(60, 10)])
    for trial in range(20):
        headers = chains[trial % len(chains)]
        protocol = (58, 58, 17, 6)[trial % 4]
        size = rng.randrange(160, 230)

        def make(headers=headers, protocol=protocol, size=size):
            return v6_packet(rng, *pair6(rng), protocol, size, headers=headers)
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 200))))
        data = tidy(writer, make)
        gaps = [0] * ((len(data) + BEAT - 1) // BEAT)
        gaps[4] = rng.choice((1, 2))
        writer.packet(data, gaps=gaps)


def case_backpressure():
    writer, rng = start_case("backpressure", 0, 0x5EED0008)
    writer.ready(50, 0x1234, 6)
    for _ in range(120):
        writer.packet(mixed_packet(writer, rng, rng.choice((4, 6)), rng.choice((6, 17, 1)),
                                   rng.choice((64, 80, 100, 200, 600, 1500))))
    writer.packet(any_packet(writer, rng, 4, 9000))
    writer.ready(10, 0x777, 20)
    for _ in range(30):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))
    for _ in range(6):
        writer.packet(tidy(writer, lambda: icmp4_error(rng, 3, 3)))
        writer.packet(tidy(writer, lambda: icmp6_error(rng, 1, 4)))
    writer.idle(600)
    writer.ready(90, 0x4321, 2)
    for _ in range(80):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((28, 64, 300))))
    writer.drain()

    # Two ICMP errors waiting together for their inner pass, behind a stalled egress and then without stalls
    for stall, errors, count in ((400, 3, 1), (300, 3, 4), (0, 0, 1), (0, 0, 4)):
        if stall:
            writer.drain()
            writer.ready(0)
        error_pair(writer, rng, errors, [(60, 0)] * count, 4)
        if stall:
            writer.idle(stall)
            writer.ready(100)
    held_last_beat_checksum(writer, random.Random(0x5EED0104))
    writer.drain()
    writer.ready(100)
    writer.counters()
    writer.sync_apb()
    return writer.finish()


def held_last_beat_checksum(writer, rng):
    """Egress held while a packet with its checksum in its last beat waits, with ten packets queued behind it."""
    def v6_udp():
        return v6_packet(rng, *pair6(rng), 17, rng.randrange(41, 53))

    def v4_udp():
        return v4_packet(rng, *pair4(rng), 17, rng.randrange(28, 45))

    def v6_tcp():
        return v6_packet(rng, *pair6(rng), 6, rng.randrange(60, 85))

    makes = (v6_udp, v6_udp, v4_udp, v6_tcp)
    for trial in range(24):
        writer.drain()
        first = writer.packets
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 100))))
        writer.packet(tidy(writer, makes[trial % len(makes)]))
        for _ in range(10):
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 64, 100, 200))))
        writer.wait_pkt(first)
        writer.idle(rng.randrange(0, 31))
        writer.ready(0)
        writer.idle(rng.randrange(100, 401))
        writer.ready(100)


def error_pair(writer, rng, before, outer_headers, second, plain=3):
    """ICMPv6 error whose inner header follows extension headers, at once followed by another error.

    Behind four or more headers the walk finds the inner header of the first late, so the two can wait
    for their inner pass together.
    """
    def inner4():
        return v4_packet(rng, *pair4(rng), 17, 60)

    def inner6():
        return v6_packet(rng, *pair6(rng), 17, 100)

    for _ in range(before):
        writer.packet(tidy(writer, lambda: icmp4_error(rng, 3, 1, inner=inner4(), quote=28)))
    writer.packet(tidy(writer, lambda: icmp6_error(rng, 1, 4, inner=inner6(), headers=outer_headers, quote=40)))
    if second == 4:
        writer.packet(tidy(writer, lambda: icmp4_error(rng, 3, 1, inner=inner4(), quote=28)))
    else:
        writer.packet(tidy(writer, lambda: icmp6_error(rng, 1, 4, inner=inner6(), quote=40)))
    for _ in range(plain):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))


def any_error(writer, rng):
    """ICMP error of a random shape, quoting 20 to 100 bytes."""
    def inner4():
        return v4_packet(rng, *pair4(rng), rng.choice((6, 17)), 120)

    def inner6(headers):
        return v6_packet(rng, *pair6(rng), rng.choice((6, 17)), 200, headers=headers)

    kind = rng.randrange(4)
    if kind == 0:
        quote = rng.choice((20, 28, 48, 100))
        return tidy(writer, lambda: icmp4_error(rng, rng.choice((3, 11)), rng.choice((0, 1)), inner=inner4(),
                                                quote=quote))
    if kind == 1:
        quote = rng.choice((40, 48, 64, 100))
        return tidy(writer, lambda: icmp6_error(rng, 1, rng.choice((0, 4)), inner=inner6(()), quote=quote))
    outer = [(rng.choice((0, 43, 60)), rng.choice((0, 0, 1))) for _ in range(rng.randrange(1, 3))]
    inner = [(rng.choice((0, 60)), 0) for _ in range(rng.randrange(0, 2))]
    quote = 40 + 8 * len(inner) + rng.choice((0, 8, 24))
    return tidy(writer, lambda: icmp6_error(rng, 1, rng.choice((0, 4)), inner=inner6(inner), headers=outer,
                                            quote=quote))


def case_error_pairs():
    writer, rng = start_case("error_pairs", CHECK_SPACING | CHECK_LATENCY, 0x5EED000C)

    # Packets behind the pair keep the 20-cycle latency
    for outer_headers in ([(60, 0)] * 4, [(0, 0)] + [(60, 0)] * 4, [(0, 0)], [(60, 0)], [(43, 0)]):
        for second in (4, 6):
            for plain in (1, 3):
                error_pair(writer, rng, 0, outer_headers, second, plain)

    # Errors before the pair
    for before in (1, 2):
        for count in (4, 5):
            error_pair(writer, rng, before, [(60, 0)] * count, 4)

    # Errors of every shape back to back, with plain packets among them
    for _ in range(80):
        if rng.random() < 0.2:
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((28, 64, 100))))
        else:
            writer.packet(any_error(writer, rng))

    # The pair behind a stalled egress, twice
    for stall, before in ((400, 3), (150, 2)):
        writer.drain()
        writer.ready(0)
        error_pair(writer, rng, before, [(60, 0)] * 4, 4)
        writer.idle(stall)
        writer.ready(100)
    for _ in range(10):
        writer.packet(any_packet(writer, rng))

    cut_error_stream(writer, rng)
    return end_case(writer)


def case_config():
    writer = CaseWriter("config", CHECK_LATENCY, 0x5EED0009)
    rng = writer.rng
    writer.ready(100)
    writer.base_config()

    # Entries 6 and 7 made usable, commits beyond the table refused; twenty /24 pools in twenty /12 blocks
    extra = dict(PREFIXES)
    extra[6] = ("3fff:6::", 3, True)
    extra[7] = ("3fff:7::", 1, True)
    extra[8] = ("3fff:8::", 2, True)
    extra[15] = ("3fff:f::", 0, True)
    for index in (6, 7, 8, 15):
        writer.set_prefix(index, *extra[index])
    pools = []
    image = copy.deepcopy(writer.image)
    domains = (6, 7, 8, 15, 0, 1, 2, 3, 4, 5)
    for number in range(20):
        block = 0x140 + number
        text = str(ipaddress.IPv4Address((block << 20) | (rng.randrange(16) << 16) | (rng.randrange(256) << 8)))
        domain = domains[number % len(domains)]
        image.add(text, 24, domain)
        pools.append((text, domain))
    writer.trie_update(image)
    writer.sync_apb()
    writer.prefixes = extra

    def pool_pair(index):
        text, domain = pools[index]
        base = int(ipaddress.IPv4Address(text))
        return (base | rng.randrange(256)).to_bytes(4, "big"), domain

    writer.packet(any_packet(writer, rng, 4, 64))
    for number in range(40):
        address, domain = pool_pair(number % 20)
        other = pool_address(rng.choice(USABLE_DOMAINS), rng)
        if number % 2:
            writer.packet(tidy(writer, lambda: v4_packet(rng, address, other, 17, 100)))
        else:
            writer.packet(tidy(writer, lambda: v6_packet(rng, embedded(domain, address, extra), embedded(2, pool_address(2, rng)), 6, 120)))

    # Trie words read back, and the root word's upper bits
    writer.write_word(0, 0x7F0, (0x2A << 32) | 0x89ABCDEF)
    writer.apbw(xm.REG_TRIE_CMD, 0x7F0)
    writer.apbr(xm.REG_TRIE_RDATA0)
    writer.apbr(xm.REG_TRIE_RDATA1, mask=0x3F)
    writer.apbr(xm.REG_TRIE_WDATA0)
    writer.apbr(xm.REG_TRIE_WDATA1, mask=0x3F)
    writer.write_word(0, 0x7F0, 0)
    writer.read_word(*min(key for key in writer.written if key[0] == 1))
    for level, number in ((1, 0), (5, 0xFF), (0, 1)):
        writer.write_word(level, number, writer.image_words[(level, number)])
    writer.sync_apb()

    # Accesses that fail and change nothing
    writer.apbw(xm.REG_PFX_DATA0, 0xDEADBEEF)
    writer.apbw(xm.REG_PFX_COMMIT, 16 | (5 << 8) | (1 << 16), err=1, model=False)
    writer.apbw(xm.REG_PFX_COMMIT, 0x1F | (5 << 8) | (1 << 16), err=1, model=False)
    writer.apbw(xm.REG_TRIE_WDATA0, 0xFFFFFFFF)
    writer.apbw(xm.REG_TRIE_CMD, 0x6000 | 0x10000 | 1, err=1, model=False)
    writer.apbw(xm.REG_TRIE_CMD, 0x7000 | 0x10000 | 1, err=1, model=False)
    writer.apbw(xm.REG_TRIE_CMD, 0x1000 | 0x10000 | 0x100, err=1, model=False)
    writer.apbw(xm.REG_TRIE_CMD, 0x5000 | 0x10000 | 0x7FF, err=1, model=False)
    writer.apbw(xm.REG_TRIE_CMD, 0x1000 | 0x100, err=1, model=False)
    writer.apbr(xm.REG_PFX_DATA0)
    for level, number in ((1, 0), (5, 0xFF), (0, 1)):
        writer.read_word(level, number)
    writer.sync_apb()
    for number in range(20):
        address, domain = pool_pair(number)
        writer.packet(tidy(writer, lambda: v4_packet(rng, pool_address(0, rng), address, 6, 90)))

    # Every entry under other length codes, with prefixes that are 0 beyond 32 bits
    def address_in(domain):
        if domain in (6, 7, 8, 15):
            return pool_pair([number for number, (_, owner) in enumerate(pools) if owner == domain][0])[0]
        return pool_address(domain, rng)

    original = dict(extra)
    for shift in (1, 3, 5):
        for index in ENTRIES_IN_USE:
            writer.set_prefix(index, "3fff:%x::" % (0x100 + index), (original[index][1] + shift) % 6, True)
        writer.sync_apb()
        for index in ENTRIES_IN_USE:
            writer.packet(tidy(writer, lambda: v6_packet(rng, embedded(index, address_in(index), writer.prefixes),
                                                          embedded(index, address_in(index), writer.prefixes),
                                                          17, 100)))
            writer.packet(tidy(writer, lambda: v4_packet(rng, address_in(index), address_in(index), 6, 80)))
        writer.drain()
    for index in ENTRIES_IN_USE:
        writer.set_prefix(index, *original[index])
    writer.sync_apb()

    # Trie reads while lookups run at the full packet rate
    start = writer.packets
    for _ in range(90):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 64))
    writer.wait_pkt(start + 4)
    for key in sorted(writer.written)[::7][:16]:
        writer.read_word(*key)
    writer.sync_apb()
    for _ in range(12):
        writer.packet(any_packet(writer, rng))
        writer.packet(tidy(writer, lambda: v6_packet(rng, embedded(0, pool_address(0, rng)),
                                                      embedded(1, pool_address(1, rng)), 17, 100)))

    def window(update, make_packets, before=10, after=40):
        """Sends packets around one update; each packet may see the old or the new state."""
        old = copy.deepcopy(writer.model)
        new = copy.deepcopy(writer.model)
        update(new, writer_side=False)
        trigger = writer.packets + before
        for number in range(before + after):
            writer.packet(make_packets(number), models=[old, new])
        writer.wait_pkt(trigger)
        update(writer.model, writer_side=True)
        writer.sync_apb()
        writer.model.reads.clear()

    # Prefix entry 2 moves; IPv6 packets of the old prefix fall to entry 5
    def move_prefix(model, writer_side):
        if writer_side:
            writer.apbw(xm.REG_PFX_DATA0, 0x20010DB8)
            writer.apbw(xm.REG_PFX_DATA1, 0x2B000000)
            writer.apbw(xm.REG_PFX_DATA2, 0)
            writer.sync_apb()
            writer.set_prefix(2, "2001:db8:2b00::", 2, True, commit_only=True)
        else:
            model.pfx_data = [0x20010DB8, 0x2B000000, 0]
            model.apb_write(xm.REG_PFX_COMMIT, 2 | (2 << 8) | (1 << 16))

    def around_prefix(number):
        if number % 2:
            return tidy(writer, lambda: v4_packet(rng, pool_address(2, rng), pool_address(0, rng), 17, 64))
        return tidy(writer, lambda: v6_packet(rng, rfc6052("2001:db8:200::", 48, pool_address(2, rng)),
                                              embedded(0, pool_address(0, rng)), 6, 100))
    window(move_prefix, around_prefix)
    writer.set_prefix(2, *PREFIXES[2])
    writer.sync_apb()

    # Prefix entry 5 is made invalid
    def drop_prefix(model, writer_side):
        if writer_side:
            writer.set_prefix(5, "2001:db8::", 0, False)
        else:
            model.pfx_data = [0x20010DB8, 0, 0]
            model.apb_write(xm.REG_PFX_COMMIT, 5)

    def around_drop(number):
        if number % 2:
            return tidy(writer, lambda: v4_packet(rng, pool_address(1, rng), pool_address(5, rng), 6, 80))
        return tidy(writer, lambda: v6_packet(rng, embedded(5, pool_address(5, rng)),
                                              embedded(1, pool_address(1, rng)), 17, 90))
    window(drop_prefix, around_drop)
    writer.set_prefix(5, *PREFIXES[5])
    writer.sync_apb()

    # Nested prefix 10.0.32.0/20 added under 10.0.0.0/12 by one level 2 word
    nested = copy.deepcopy(writer.image)
    nested.add("10.0.32.0", 20, 2)
    nested_words = nested.words()
    changed = [key for key, value in nested_words.items() if value != writer.image_words[key]]
    assert len(changed) == 1, changed

    def add_nested(model, writer_side):
        level, number = changed[0]
        if writer_side:
            writer.trie_update(nested)
        else:
            model.levels[level - 1][number] = nested_words[changed[0]]

    def around_nested(number):
        address = pk.ip4("10.0.%d.%d" % (rng.randrange(32, 48), rng.randrange(256)))
        if number % 2:
            return tidy(writer, lambda: v4_packet(rng, address, pool_address(0, rng), 17, 64))
        return tidy(writer, lambda: v6_packet(rng, embedded(1, pool_address(1, rng)), embedded(3, address), 17, 90))
    window(add_nested, around_nested)

    # Pool 203.0.113.0/24 moves to domain 4 through new nodes, then its root word
    moved = copy.deepcopy(writer.image)
    moved.add("203.0.113.0", 24, 4, fresh=True)
    root_key = (0, int(ipaddress.IPv4Address("203.0.113.0")) >> 21)
    moved_words = moved.words()
    below = [key for key, value in moved_words.items() if value != writer.image_words[key] and key != root_key]
    for level, number in sorted(below, key=lambda key: (-key[0], key[1])):
        writer.write_word(level, number, moved_words[(level, number)])
    writer.sync_apb()

    def move_pool(model, writer_side):
        if writer_side:
            writer.trie_update(moved, parent=root_key)
        else:
            for level, number in below + [root_key]:
                if level == 0:
                    model.root[number] = moved_words[(level, number)]
                else:
                    model.levels[level - 1][number] = moved_words[(level, number)]

    def around_pool(number):
        address = pk.ip4("203.0.113.%d" % rng.randrange(1, 255))
        if number % 2:
            return tidy(writer, lambda: v4_packet(rng, pool_address(1, rng), address, 6, 100))
        return tidy(writer, lambda: v6_packet(rng, embedded(2, address, writer.prefixes),
                                              embedded(0, pool_address(0, rng)), 17, 90))
    window(move_pool, around_pool)

    # Both entries of one root word change in one write
    pair_image = copy.deepcopy(writer.image)
    pair_image.entries[0][0x140] = 0x20 | 3
    pair_image.entries[0][0x141] = 0x20 | 5
    pair_words = pair_image.words()
    pair_key = (0, 0x140 >> 1)

    def swap_pair(model, writer_side):
        if writer_side:
            writer.trie_update(pair_image)
        else:
            model.root[pair_key[1]] = pair_words[pair_key]

    def around_pair(number):
        block = 0x140 + (number % 2)
        address = ((block << 20) | rng.getrandbits(20)).to_bytes(4, "big")
        return tidy(writer, lambda: v4_packet(rng, address, pool_address(0, rng), 17, 64))
    window(swap_pair, around_pair)

    for _ in range(20):
        writer.packet(any_packet(writer, rng))
    return end_case(writer, status=True)


def case_core_reset():
    writer = CaseWriter("core_reset", CHECK_SPACING | CHECK_LATENCY, 0x5EED000A)
    rng = writer.rng
    writer.ready(100)
    writer.base_config()
    writer.apbw(xm.REG_PFX_DATA0, 0x11111111)
    writer.apbw(xm.REG_TRIE_WDATA0, 0x22222222)
    writer.apbw(xm.REG_TRIE_WDATA1, 0x33)
    writer.sync_apb()

    def traffic(count):
        for _ in range(count):
            writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 100, 300, 700))))

    def after_reset(delay):
        """Release, an access in the first cycle, registers read back as cleared."""
        writer.rst(1, delay)
        writer.apbr(xm.REG_PFX_DATA0, 0, 0, err=2)
        writer.apbr(xm.REG_ID, err=2, mask=0xFFFFFFFF)
        writer.sync_apb()
        writer.model.core_reset()
        writer.model.after_reset = False
        for address in (xm.REG_PFX_DATA1, xm.REG_PFX_DATA2, xm.REG_TRIE_WDATA0, xm.REG_TRIE_WDATA1):
            writer.apbr(address)
        writer.apbr(xm.REG_ID)

    # Reset in mid-traffic
    writer.packet(any_packet(writer, rng, 4, 64))
    traffic(40)
    writer.wait_pkt(30)
    writer.idle(2)
    writer.rst(0, 300)
    writer.idle(12)
    writer.apbw(xm.REG_PFX_DATA0, 0x5A5A0001, err=1, model=False)
    writer.apbr(xm.REG_COUNT_IN, 0, 0, 0, 1)
    writer.sync_apb()
    after_reset(200)
    writer.drain()
    writer.counters()

    # Packets before the prefix table is reloaded find no prefix
    for _ in range(6):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), 100))
    writer.drain()
    writer.counters()
    writer.load_prefixes()
    writer.sync_apb()
    traffic(30)
    writer.drain()
    writer.counters()

    # Reset in mid-access to the trie, with traffic
    writer.write_word(0, 0x7F1, 0)
    writer.sync_apb()
    traffic(60)
    writer.wait_pkt(writer.packets - 40)
    writer.apbw(xm.REG_TRIE_WDATA0, 0x0BADF00D)
    writer.apbw(xm.REG_TRIE_CMD, 0x7F1 | (1 << 16), err=2)
    writer.wait_apb()
    writer.rst(0, 450)
    writer.sync_apb()
    writer.idle(5)
    after_reset(100)
    writer.apbw(xm.REG_TRIE_CMD, 0x7F1)
    writer.apbr(xm.REG_TRIE_RDATA0, 0, 0x0BADF00D)
    writer.apbr(xm.REG_TRIE_RDATA0, 0, 0x0BADF00D)
    writer.write_word(0, 0x7F1, 0)
    writer.model.root[0x7F1] = 0
    writer.load_prefixes()
    writer.sync_apb()
    traffic(40)
    writer.drain()
    writer.counters()

    # Reset while the egress is busy with a long packet
    writer.packet(any_packet(writer, rng, 4, 3000))
    writer.packet(any_packet(writer, rng, 6, 1400))
    traffic(4)
    writer.wait_pkt(writer.packets - 5)
    writer.idle(60)
    writer.rst(0, 700)
    writer.idle(8)
    after_reset(20)
    writer.load_prefixes()
    writer.sync_apb()
    traffic(30)
    reset_in_access(writer, random.Random(0x5EED0101))
    return end_case(writer)


def reset_in_access(writer, rng):
    """Short rst_n pulses a few pclk cycles into a trie write or a prefix commit.

    The access either takes effect with the staged words or not at all, so a read-back gives the old or the
    written word, and the entry is cleared or as committed.
    """
    def pulse():
        writer.wait_apb()
        writer.rst(0, rng.randrange(0, 50000))
        writer.idle(rng.randrange(4, 20))
        writer.rst(1, rng.randrange(50, 800))
        writer.sync_apb()
        writer.model.core_reset()

    # Trie words
    words = ((0, 0x7F2), (5, 255), (0, 0x7F5), (4, 250))
    for trial in range(16):
        level, number = words[trial % len(words)]
        old = rng.getrandbits(39 if level == 0 else 32) | 1
        new_high = rng.getrandbits(7) if level == 0 else 0
        writer.drain()
        writer.write_word(level, number, old)
        if level == 0:
            writer.apbw(xm.REG_TRIE_WDATA1, new_high)
        writer.apbw(xm.REG_TRIE_WDATA0, 0x12345678)
        writer.apbw(xm.REG_TRIE_CMD, number | (level << 12) | (1 << 16), err=2, model=False)
        pulse()
        writer.apbw(xm.REG_TRIE_CMD, number | (level << 12), model=False)
        writer.apbr(xm.REG_TRIE_RDATA0, old & 0xFFFFFFFF, 0x12345678)
        if level == 0:
            writer.apbr(xm.REG_TRIE_RDATA1, old >> 32, new_high, mask=0x7F)
        writer.write_word(level, number, old)
        writer.sync_apb()

    # Prefix commits, seen through traffic of the entry's domain
    index = 3
    prefix_text, code, _ = PREFIXES[index]
    value = int(ipaddress.IPv6Address(prefix_text)) >> 32
    for _ in range(24):
        writer.drain()
        writer.apbw(xm.REG_PFX_DATA0, (value >> 64) & 0xFFFFFFFF)
        writer.apbw(xm.REG_PFX_DATA1, (value >> 32) & 0xFFFFFFFF)
        writer.apbw(xm.REG_PFX_DATA2, value & 0xFFFFFFFF)
        writer.apbw(xm.REG_PFX_COMMIT, index | (code << 8) | (1 << 16), err=2, model=False)
        pulse()
        writer.packet(any_packet(writer, rng, 4, 64))
        committed = copy.deepcopy(writer.model)
        committed.prefixes[index] = xm.PrefixEntry(True, code, value)
        for version in (4, 6):
            for _ in range(50):
                if version == 4:
                    data = v4_packet(rng, pool_address(index, rng), pool_address(index, rng), 17, 60)
                else:
                    data = v6_packet(rng, embedded(index, pool_address(index, rng)),
                                     embedded(index, pool_address(index, rng)), 17, 80)
                if not ambiguous_checksum(committed.translate(data).data):
                    break
            else:
                raise RuntimeError("no packet without an ambiguous checksum")
            committed.reads.clear()
            writer.packet(data, models=[committed, writer.model])
    writer.drain()
    writer.load_prefixes()
    writer.sync_apb()


def case_apb_reset():
    writer = CaseWriter("apb_reset", CHECK_SPACING | CHECK_LATENCY, 0x5EED000B)
    rng = writer.rng
    writer.ready(100)
    writer.base_config()
    writer.apbw(xm.REG_PFX_DATA1, 0x01020304)
    writer.apbw(xm.REG_TRIE_WDATA0, 0x0A0B0C0D)
    writer.sync_apb()
    writer.packet(any_packet(writer, rng, 4, 64))
    for _ in range(150):
        writer.packet(any_packet(writer, rng, rng.choice((4, 6)), rng.choice((64, 100, 300))))

    # Reset in mid-write
    writer.wait_pkt(20)
    writer.apbw(xm.REG_PFX_DATA0, 0xCAFEF00D, model=False)
    writer.wait_apb()
    writer.prst(0, 3000)
    writer.idle(40)
    writer.prst(1, 500)
    writer.apbr(xm.REG_ID)
    writer.apbw(xm.REG_PFX_DATA2, 0x77665544)
    writer.apbr(xm.REG_PFX_DATA2)
    writer.apbr(xm.REG_PFX_DATA0, None, 0xCAFEF00D)
    writer.apbr(xm.REG_PFX_DATA1)
    writer.apbr(xm.REG_TRIE_WDATA0)
    writer.sync_apb()

    # Reset in mid-read
    writer.wait_pkt(100)
    writer.apbr(xm.REG_COUNT_IN, 0, 0, 0, 2)
    writer.wait_apb()
    writer.prst(0, 7000)
    writer.idle(30)
    writer.prst(1, 9900)
    writer.apbw(xm.REG_TRIE_WDATA0, 0x13572468)
    writer.apbr(xm.REG_TRIE_WDATA0)
    writer.sync_apb()
    for _ in range(40):
        writer.packet(any_packet(writer, rng))
    writer.drain()
    writer.counters()
    writer.apbr(xm.REG_PFX_DATA1)
    writer.sync_apb()
    return writer.finish()


CASES = {
    "workload": case_workload,
    "mixed": case_mixed,
    "ext_headers": case_ext_headers,
    "fragments": case_fragments,
    "icmp": case_icmp,
    "errors": case_errors,
    "gaps": case_gaps,
    "backpressure": case_backpressure,
    "config": case_config,
    "core_reset": case_core_reset,
    "apb_reset": case_apb_reset,
    "error_pairs": case_error_pairs,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the testbench case files into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(CASES)
    os.makedirs(CASE_FOLDER, exist_ok=True)
    for name in names:
        path = CASES[name]()
        print("wrote %s" % os.path.relpath(path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
