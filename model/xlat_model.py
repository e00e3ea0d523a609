#!/usr/bin/env python3
# ===========================================================================
# xlat_model.py : reference model of the xlat_slice packet function
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass, field

PREFIX_ENTRIES = 8
PREFIX_LENGTHS = (32, 40, 48, 56, 64, 96)
ID_VALUE = 0x584C4154

# RFC 6052 byte positions of the IPv4 address for each prefix length
EMBED_BYTES = {
    32: (4, 5, 6, 7),
    40: (5, 6, 7, 9),
    48: (6, 7, 9, 10),
    56: (7, 9, 10, 11),
    64: (9, 10, 11, 12),
    96: (12, 13, 14, 15),
}

EXTENSION_SKIPPED = (0, 43, 60)
EXTENSION_FRAGMENT = 44
WINDOW_BYTES = 128
WALK_HEADERS = 11

# Drop reason codes
NONE = 0
RESET = 1
UPSTREAM = 2
NOT_IP = 3
V4_HEADER = 4
V4_OPTIONS = 5
HOP_LIMIT = 6
EXT_CHAIN = 7
NO_PREFIX = 8
NO_DOMAIN = 9
DOMAIN_MISMATCH = 10
UDP_ZERO = 11
ICMP_TYPE = 12
ICMP_FRAGMENT = 13
LENGTH = 14

CODE_NAMES = {
    NONE: "none", RESET: "reset", UPSTREAM: "upstream", NOT_IP: "not_ip", V4_HEADER: "v4_header",
    V4_OPTIONS: "v4_options", HOP_LIMIT: "hop_limit", EXT_CHAIN: "ext_chain", NO_PREFIX: "no_prefix",
    NO_DOMAIN: "no_domain", DOMAIN_MISMATCH: "domain_mismatch", UDP_ZERO: "udp_zero",
    ICMP_TYPE: "icmp_type", ICMP_FRAGMENT: "icmp_fragment", LENGTH: "length",
}

# Register addresses
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_PFX_DATA0 = 0x0010
REG_PFX_DATA1 = 0x0014
REG_PFX_DATA2 = 0x0018
REG_PFX_COMMIT = 0x001C
REG_TRIE_WDATA0 = 0x0020
REG_TRIE_WDATA1 = 0x0024
REG_TRIE_CMD = 0x0028
REG_TRIE_RDATA0 = 0x002C
REG_TRIE_RDATA1 = 0x0030
REG_COUNT_IN = 0x0040
REG_COUNT_OUT = 0x0044
REG_COUNT_DROP1 = 0x0048


# ---------------------------------------------------------------------------
# One's complement arithmetic
# ---------------------------------------------------------------------------

def ones_add(a, b):
    total = a + b
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ones_sum(data):
    total = 0
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    for index in range(0, len(data), 2):
        total = ones_add(total, (data[index] << 8) | data[index + 1])
    return total


def header_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def checksum_update(old, removed, added):
    # Incremental update as HC' = ~(~HC + ~m + m'), with m and m' given as sums
    total = ones_add(~old & 0xFFFF, ~removed & 0xFFFF)
    total = ones_add(total, added)
    return ~total & 0xFFFF


def rewrite_icmp(body, icmp, removed, added, inner_new, inner_old_length, inner_change):
    """New ICMP header and inner header, with the checksum updated by every word that changed."""
    new_type, new_code, new_rest = icmp
    removed = ones_add(removed, ones_sum(body[0:2] + body[4:8]))
    removed = ones_add(removed, inner_change[0])
    added = ones_add(added, ones_sum(bytes([new_type, new_code]) + new_rest))
    added = ones_add(added, inner_change[1])
    updated = checksum_update(be16(body, 2), removed, added)
    body[0] = new_type
    body[1] = new_code
    put16(body, 2, updated)
    body[4:8] = new_rest
    if inner_old_length:
        body = body[:8] + inner_new + body[8 + inner_old_length:]
    return body


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put16(buffer, offset, value):
    buffer[offset] = (value >> 8) & 0xFF
    buffer[offset + 1] = value & 0xFF


# ---------------------------------------------------------------------------
# Configuration state
# ---------------------------------------------------------------------------

@dataclass
class PrefixEntry:
    valid: bool = False
    code: int = 0
    bits: int = 0  # address bits 127..32

    def length(self):
        return PREFIX_LENGTHS[self.code] if self.code < len(PREFIX_LENGTHS) else None

    def usable(self):
        return self.valid and self.length() is not None


@dataclass
class PacketResult:
    data: bytes
    port: int
    code: int
    translated: bool
    icmp_error: bool = False
    notes: list = field(default_factory=list)
    allowed: frozenset = frozenset()


class Missing(Exception):
    """A byte the translator reads lies beyond the received stream."""


class Unchanged(Exception):
    """A check that sends the packet unchanged has failed."""


# ---------------------------------------------------------------------------
# Checks that may be undecided
# ---------------------------------------------------------------------------

# Outcomes are True (fails), False (passes) or None (reads a byte that was not received)

def known(value, test):
    return None if value is None else bool(test(value))


def both(*outcomes):
    if any(outcome is False for outcome in outcomes):
        return False
    if any(outcome is None for outcome in outcomes):
        return None
    return True


def negate(outcome):
    return None if outcome is None else not outcome


class Decisions:
    def __init__(self):
        self.failed = set()
        self.undecided = set()

    def decide(self, code, outcome):
        if outcome is None:
            self.undecided.add(code)
        elif outcome:
            self.failed.add(code)


@dataclass
class Walk:
    overrun: object = None
    upper: object = None
    extension_length: object = None
    first: object = True
    real_fragment: object = False


class Slice:
    def __init__(self):
        self.root = [0] * 2048
        self.levels = [[0] * 256 for _ in range(5)]
        self.reads = set()
        self.core_reset()

    # -----------------------------------------------------------------------
    # Resets and registers
    # -----------------------------------------------------------------------

    def core_reset(self):
        self.prefixes = [PrefixEntry() for _ in range(PREFIX_ENTRIES)]
        self.pfx_data = [0, 0, 0]
        self.trie_wdata = [0, 0]
        self.trie_rdata = [0, 0]
        self.count_in = 0
        self.count_out = 0
        self.count_drop = [0] * 16
        self.after_reset = True

    def apb_write(self, address, data):
        """Returns True when the access completes with pslverr."""
        data &= 0xFFFFFFFF
        if address in (REG_PFX_DATA0, REG_PFX_DATA1, REG_PFX_DATA2):
            self.pfx_data[(address - REG_PFX_DATA0) // 4] = data
            return False
        if address == REG_PFX_COMMIT:
            index = data & 0x1F
            if index >= PREFIX_ENTRIES:
                return True
            bits = (self.pfx_data[0] << 64) | (self.pfx_data[1] << 32) | self.pfx_data[2]
            self.prefixes[index] = PrefixEntry(bool((data >> 16) & 1), (data >> 8) & 7, bits)
            return False
        if address == REG_TRIE_WDATA0:
            self.trie_wdata[0] = data
            return False
        if address == REG_TRIE_WDATA1:
            self.trie_wdata[1] = data & 0x7F
            return False
        if address == REG_TRIE_CMD:
            word = data & 0x7FF
            level = (data >> 12) & 7
            if level > 5 or (level > 0 and word > 255):
                return True
            if (data >> 16) & 1:
                if level == 0:
                    self.root[word] = (self.trie_wdata[1] << 32) | self.trie_wdata[0]
                else:
                    self.levels[level - 1][word] = self.trie_wdata[0]
            else:
                value = self.root[word] if level == 0 else self.levels[level - 1][word]
                self.trie_rdata = [value & 0xFFFFFFFF, value >> 32]
            return False
        if address in (REG_ID, REG_STATUS, REG_TRIE_RDATA0, REG_TRIE_RDATA1, REG_COUNT_IN, REG_COUNT_OUT):
            return False
        if REG_COUNT_DROP1 <= address <= REG_COUNT_DROP1 + 4 * 14 and address % 4 == 0:
            return False
        return True

    def apb_read(self, address):
        """Returns (data, pslverr) for an idle slice."""
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_STATUS:
            return 0, False
        if address in (REG_PFX_DATA0, REG_PFX_DATA1, REG_PFX_DATA2):
            return self.pfx_data[(address - REG_PFX_DATA0) // 4], False
        if address in (REG_PFX_COMMIT, REG_TRIE_CMD):
            return 0, False
        if address == REG_TRIE_WDATA0:
            return self.trie_wdata[0], False
        if address == REG_TRIE_WDATA1:
            return self.trie_wdata[1], False
        if address == REG_TRIE_RDATA0:
            return self.trie_rdata[0], False
        if address == REG_TRIE_RDATA1:
            return self.trie_rdata[1], False
        if address == REG_COUNT_IN:
            return self.count_in & 0xFFFFFFFF, False
        if address == REG_COUNT_OUT:
            return self.count_out & 0xFFFFFFFF, False
        if REG_COUNT_DROP1 <= address <= REG_COUNT_DROP1 + 4 * 14 and address % 4 == 0:
            return self.count_drop[(address - REG_COUNT_DROP1) // 4 + 1] & 0xFFFFFFFF, False
        return 0, True

    # -----------------------------------------------------------------------
    # Pool trie
    # -----------------------------------------------------------------------

    def root_entry(self, number):
        self.reads.add((0, number >> 1))
        word = self.root[number >> 1]
        return (word >> (19 * (number & 1))) & 0x7FFFF

    def level_entry(self, level, number):
        self.reads.add((level, number >> 1))
        word = self.levels[level - 1][number >> 1]
        return (word >> (16 * (number & 1))) & 0xFFFF

    def lookup(self, address):
        domain = None
        entry = self.root_entry(address >> 20)
        for level in range(6):
            if level > 0:
                nibble = (address >> (20 - 4 * level)) & 0xF
                entry = self.level_entry(level, node * 16 + nibble)
            if entry & 0x20:
                domain = entry & 0x1F
            if level == 5 or not entry & 0x800:
                break
            node = (entry >> 6) & 0x1F
        return domain

    # -----------------------------------------------------------------------
    # Prefix table
    # -----------------------------------------------------------------------

    def match(self, address6):
        value = int.from_bytes(address6, "big")
        for index, entry in enumerate(self.prefixes):
            if not entry.usable():
                continue
            length = entry.length()
            if value >> (128 - length) == (entry.bits << 32) >> (128 - length):
                return index
        return None

    def domain_of(self, address4):
        """Domain whose prefix entry can embed the address, or None (check 9)."""
        domain = self.lookup(int.from_bytes(address4, "big"))
        if domain is None or domain >= PREFIX_ENTRIES or not self.prefixes[domain].usable():
            return None
        return domain

    def embed(self, domain, address4):
        entry = self.prefixes[domain]
        address = bytearray(entry.bits.to_bytes(12, "big") + bytes(4))
        for position, value in zip(EMBED_BYTES[entry.length()], address4):
            address[position] = value
        return bytes(address)

    def extract(self, index, address6):
        return bytes(address6[position] for position in EMBED_BYTES[self.prefixes[index].length()])

    def check_ipv6_address(self, address6, fails):
        """Checks 8, 9 and 10 on one IPv6 address; returns the IPv4 address or None."""
        index = self.match(address6)
        if index is None:
            fails.add(NO_PREFIX)
            return None
        address4 = self.extract(index, address6)
        domain = self.lookup(int.from_bytes(address4, "big"))
        if domain is None or domain >= PREFIX_ENTRIES or not self.prefixes[domain].usable():
            fails.add(NO_DOMAIN)
            return None
        if domain != index:
            fails.add(DOMAIN_MISMATCH)
            return None
        return address4

    def check_ipv4_address(self, address4, fails):
        """Check 9 on one IPv4 address; returns the IPv6 address or None."""
        domain = self.domain_of(address4)
        if domain is None:
            fails.add(NO_DOMAIN)
            return None
        return self.embed(domain, address4)

    # -----------------------------------------------------------------------
    # Packets
    # -----------------------------------------------------------------------

    def packet(self, data, first_user=0, last_user=0):
        """Translates one packet as the slice does and updates the counters."""
        data = bytes(data)
        port = first_user & 0xF
        upstream = bool((last_user >> 4) & 1)
        self.count_in += 1
        if self.after_reset:
            self.after_reset = False
            result = PacketResult(data, port, RESET, False, notes=["first packet after reset"])
        else:
            result = self.translate(data, port, upstream)
        self.count_out += 1
        self.count_drop[result.code] += 1
        return result

    def translate(self, data, port=0, upstream=False):
        """Translates one packet; allowed holds every code that its received bytes permit."""
        fails = set()
        undecided = set()
        unchanged = False
        output = None
        icmp_error = False
        notes = []
        try:
            version = data[0] >> 4
            if version == 4:
                output, icmp_error = self._from_ipv4(data, fails, undecided, notes)
            elif version == 6:
                output, icmp_error = self._from_ipv6(data, fails, undecided, notes)
            else:
                fails.add(NOT_IP)
                raise Unchanged()
        except Missing:
            fails, undecided = self.cut_checks(data)
            unchanged = True
            notes.append("stream ends before a byte the translator reads")
        except Unchanged:
            unchanged = True
        if upstream:
            fails.add(UPSTREAM)
        code = min(fails) if fails else NONE
        allowed = frozenset({code} | {other for other in undecided if other < code})
        if unchanged:
            return PacketResult(data, port, code, False, icmp_error, notes, allowed)
        return PacketResult(output, port, code, True, icmp_error, notes, allowed)

    # -----------------------------------------------------------------------
    # Checks on a cut packet
    # -----------------------------------------------------------------------

    def cut_checks(self, data):
        """Checks of a packet cut before a byte that the translator reads.

        Returns the codes that fail on the received bytes and those that read a byte not received.
        """
        checks = Decisions()
        view = Received(data)
        if data[0] >> 4 == 4:
            self._cut_ipv4(view, checks)
        else:
            self._cut_ipv6(view, checks)
        checks.decide(LENGTH, True)
        return checks.failed, checks.undecided

    def _cut_ipv4(self, view, checks):
        ihl = view[0] & 0xF
        checks.decide(V4_HEADER, ihl < 5)
        checks.decide(V4_HEADER, known(view.get16(2), lambda total: total < 20))
        if ihl >= 5:
            checks.decide(V4_HEADER, known(view.part(0, 4 * ihl), lambda header: header_checksum(header) != 0))
        checks.decide(V4_OPTIONS, ihl > 5)
        checks.decide(HOP_LIMIT, known(view.get(8), lambda ttl: ttl <= 1))
        if ihl != 5:
            return
        for start in (12, 16):
            checks.decide(NO_DOMAIN, known(view.part(start, start + 4), lambda address: self.domain_of(address) is None))

        # Transport and ICMP checks
        flags = view.get16(6)
        first = known(flags, lambda value: value & 0x1FFF == 0)
        whole = known(flags, lambda value: value & 0x3FFF == 0)
        protocol = view.get(9)
        icmp = known(protocol, lambda value: value == 1)
        udp = known(protocol, lambda value: value == 17)
        checks.decide(UDP_ZERO, both(udp, first, known(view.get16(26), lambda value: value == 0)))
        checks.decide(ICMP_FRAGMENT, both(icmp, negate(whole)))
        icmp_type = view.get(20)
        unmapped = self._cut_unmapped(icmp_type, view.get(21), self._icmp4_mapping, (0, 3, 8, 11))
        checks.decide(ICMP_TYPE, both(icmp, first, unmapped))
        error = known(icmp_type, lambda value: value in (3, 11))
        inner_due = both(icmp, whole, negate(unmapped), error)
        if inner_due is False:
            return

        # Inner IPv4 header
        inner_bad = known(view.get(28), lambda value: value != 0x45)
        checks.decide(ICMP_TYPE, both(inner_due, inner_bad))
        if inner_bad:
            for code in (NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH):
                checks.decide(code, both(inner_due, None))
            return
        if view.part(28, 48) is None:
            checks.decide(ICMP_TYPE, both(inner_due, None))
        for start in (40, 44):
            address = view.part(start, start + 4)
            if address is not None:
                checks.decide(NO_DOMAIN, both(inner_due, self.domain_of(address) is None))

    def _cut_ipv6(self, view, checks):
        checks.decide(HOP_LIMIT, known(view.get(7), lambda hop_limit: hop_limit <= 1))
        for start in (8, 24):
            self._cut_address6(view, start, checks, True, True)
        walk = self._cut_walk(view, 0)
        checks.decide(EXT_CHAIN, walk.overrun)
        if walk.overrun:
            return

        # ICMPv6 checks
        icmp = known(walk.upper, lambda value: value == 58)
        checks.decide(ICMP_FRAGMENT, both(icmp, walk.real_fragment))
        transport = None if walk.overrun is None else 40 + walk.extension_length
        if transport is None:
            checks.decide(ICMP_TYPE, both(icmp, None))
            return
        icmp_type = view.get(transport)
        unmapped = self._cut_unmapped(icmp_type, view.get(transport + 1), self._icmp6_mapping, (1, 2, 3, 4, 128, 129))
        checks.decide(ICMP_TYPE, both(icmp, walk.first, unmapped))
        error = known(icmp_type, lambda value: 1 <= value <= 4)
        inner_due = both(icmp, negate(walk.real_fragment), negate(unmapped), error)
        if inner_due is False:
            return

        # Inner IPv6 header, which must end inside the header window
        start = transport + 8
        inner_bad = known(view.get(start), lambda value: value >> 4 != 6)
        if walk.extension_length > 40:
            inner_bad = True
        inner_walk = None
        if inner_bad is False:
            inner_walk = self._cut_walk(view, start)
            if inner_walk.overrun:
                checks.decide(EXT_CHAIN, both(inner_due, None))
                inner_bad = True
        checks.decide(ICMP_TYPE, both(inner_due, inner_bad))
        if inner_bad:
            for code in (NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH):
                checks.decide(code, both(inner_due, None))
            return
        end = None if inner_walk is None or inner_walk.overrun is None else start + 40 + inner_walk.extension_length
        if end is None or view.part(start, end) is None:
            checks.decide(ICMP_TYPE, both(inner_due, None))
        for address_start in (start + 8, start + 24):
            self._cut_address6(view, address_start, checks, inner_due, False)

    def _cut_address6(self, view, start, checks, condition, cut_undecided):
        """Checks 8, 9 and 10 on one IPv6 address; a cut inner address decides nothing."""
        address = view.part(start, start + 16)
        if address is None:
            if cut_undecided:
                for code in (NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH):
                    checks.decide(code, both(condition, None))
            return
        fails = set()
        self.check_ipv6_address(address, fails)
        for code in (NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH):
            checks.decide(code, both(condition, code in fails))

    @staticmethod
    def _cut_unmapped(icmp_type, icmp_code, mapping, mapped_types):
        if icmp_type is None:
            return None
        if icmp_type not in mapped_types:
            return True
        if icmp_code is None:
            return None
        return mapping(icmp_type, icmp_code, bytes(4)) is None

    @staticmethod
    def _cut_walk(view, start):
        """Extension header walk on the received bytes; overrun is None when a byte it reads is missing."""
        walk = Walk()
        next_header = view.get(start + 6)
        offset = start + 40
        count = 0
        while next_header is not None and next_header in EXTENSION_SKIPPED + (EXTENSION_FRAGMENT,):
            count += 1
            if count > WALK_HEADERS or offset + 8 > WINDOW_BYTES:
                walk.overrun = True
                return walk
            if next_header == EXTENSION_FRAGMENT:
                length = 8
                field_value = view.get16(offset + 2)
                walk.first = known(field_value, lambda value: value >> 3 == 0)
                walk.real_fragment = known(field_value, lambda value: value & 0xFFF9 != 0)
            else:
                size = view.get(offset + 1)
                if size is None:
                    break
                length = 8 * size + 8
                if offset + length > WINDOW_BYTES:
                    walk.overrun = True
                    return walk
            next_header = view.get(offset)
            offset += length
        if next_header is None or next_header in EXTENSION_SKIPPED + (EXTENSION_FRAGMENT,):
            walk.first = None
            walk.real_fragment = None
            return walk
        walk.overrun = False
        walk.upper = next_header
        walk.extension_length = offset - start - 40
        return walk

    # -----------------------------------------------------------------------
    # IPv4 to IPv6
    # -----------------------------------------------------------------------

    def _from_ipv4(self, data, fails, undecided, notes):
        view = Received(data)
        ihl = view[0] & 0xF
        if ihl < 5:
            fails.add(V4_HEADER)
        total = view.u16(2)
        if total < 20:
            fails.add(V4_HEADER)
        if ihl >= 5 and header_checksum(view.span(0, 4 * ihl)) != 0:
            fails.add(V4_HEADER)
        if ihl > 5:
            fails.add(V4_OPTIONS)
        if fails:
            raise Unchanged()
        if view[8] <= 1:
            fails.add(HOP_LIMIT)

        source6 = self.check_ipv4_address(view.span(12, 16), fails)
        destination6 = self.check_ipv4_address(view.span(16, 20), fails)

        tos = view[1]
        ident = view.u16(4)
        flags = view.u16(6)
        dont_fragment = (flags >> 14) & 1
        more = (flags >> 13) & 1
        offset = flags & 0x1FFF
        ttl = view[8]
        protocol = view[9]
        fragment = bool(more or offset)
        add_fragment = fragment or (not dont_fragment and total > 1260)
        mapped = 58 if protocol == 1 else protocol

        # Upper-layer checks and the bytes they read
        needed = 20
        icmp = None
        icmp_error = False
        if offset == 0:
            if protocol == 6:
                needed = 20 + 18
                view.span(20, needed)
            elif protocol == 17:
                needed = 20 + 8
                if view.u16(26) == 0:
                    fails.add(UDP_ZERO)
                view.span(20, needed)
            elif protocol == 1:
                needed = 20 + 8
                icmp_type = view[20]
                icmp_error = icmp_type in (3, 11)
                if fragment:
                    fails.add(ICMP_FRAGMENT)
                icmp = self._icmp4_header(view, 20, fails, notes)
                if icmp is not None and icmp_error:
                    needed = 20 + 8 + 20
        elif protocol == 1:
            fails.add(ICMP_FRAGMENT)
        inner = None
        if icmp is not None and icmp_error and not fragment:
            inner = self._inner_from_ipv4(view, 28, fails, undecided)
        view.span(0, needed)
        if total < needed:
            fails.add(LENGTH)
            notes.append("IP length %d is below the %d bytes read" % (total, needed))
            raise Unchanged()
        if fails:
            raise Unchanged()
        inner_new, inner_old_length, inner_change = inner if inner else (b"", 0, (0, 0))

        if len(data) != total:
            fails.add(LENGTH)
            notes.append("stream length %d, IP length %d" % (len(data), total))

        growth = len(inner_new) - inner_old_length
        payload_length = (total - 20 + (8 if add_fragment else 0) + growth) & 0xFFFF
        header = bytearray(40)
        header[0] = 0x60 | (tos >> 4)
        header[1] = (tos & 0xF) << 4
        put16(header, 4, payload_length)
        header[6] = EXTENSION_FRAGMENT if add_fragment else mapped
        header[7] = ttl - 1
        header[8:24] = source6
        header[24:40] = destination6
        if add_fragment:
            fragment_header = bytearray(8)
            fragment_header[0] = mapped
            put16(fragment_header, 2, (offset << 3) | more)
            put16(fragment_header, 6, ident)
            header += fragment_header

        body = bytearray(data[20:])
        old_pseudo = ones_sum(data[12:20])
        new_pseudo = ones_sum(source6 + destination6)
        if offset == 0 and protocol in (6, 17):
            position = 16 if protocol == 6 else 6
            updated = checksum_update(be16(body, position), old_pseudo, new_pseudo)
            if protocol == 17 and updated == 0:
                updated = 0xFFFF
            put16(body, position, updated)
        if icmp is not None:
            upper_length = (total - 20 + growth) & 0xFFFF
            removed = 0
            added = ones_add(new_pseudo, upper_length)
            added = ones_add(added, 58)
            body = rewrite_icmp(body, icmp, removed, added, inner_new, inner_old_length, inner_change)
        return bytes(header + body), icmp_error

    def _icmp4_header(self, view, start, fails, notes):
        icmp_type = view[start]
        icmp_code = view[start + 1]
        mapped = self._icmp4_mapping(icmp_type, icmp_code, bytes(view.data[start + 4:start + 8]).ljust(4, b"\0"))
        if mapped is None:
            fails.add(ICMP_TYPE)
            notes.append("ICMP %d/%d not mapped" % (icmp_type, icmp_code))
            return None
        view.span(start, start + 8)
        return mapped

    @staticmethod
    def _icmp4_mapping(icmp_type, icmp_code, rest):
        zero = bytes(4)
        if (icmp_type, icmp_code) == (8, 0):
            return 128, 0, rest
        if (icmp_type, icmp_code) == (0, 0):
            return 129, 0, rest
        if icmp_type == 3:
            if icmp_code in (0, 1, 5, 6, 7, 8, 11, 12):
                return 1, 0, zero
            if icmp_code in (9, 10, 13, 15):
                return 1, 1, zero
            if icmp_code == 3:
                return 1, 4, zero
            if icmp_code == 2:
                return 4, 1, bytes([0, 0, 0, 6])
            if icmp_code == 4:
                mtu = be16(rest, 2) + 20
                return 2, 0, mtu.to_bytes(4, "big")
        if icmp_type == 11 and icmp_code in (0, 1):
            return 3, icmp_code, zero
        return None

    def _inner_from_ipv4(self, view, start, fails, undecided):
        """Inner IPv4 header of an ICMP error; returns (new header, old length, (old sum, new sum))."""
        if view[start] >> 4 != 4 or view[start] & 0xF != 5:
            fails.add(ICMP_TYPE)
            undecided.update((NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH))
            return None
        old = bytes(view.span(start, start + 20))
        source6 = self.check_ipv4_address(old[12:16], fails)
        destination6 = self.check_ipv4_address(old[16:20], fails)
        if source6 is None or destination6 is None:
            return None
        total = be16(old, 2)
        flags = be16(old, 6)
        dont_fragment = (flags >> 14) & 1
        more = (flags >> 13) & 1
        offset = flags & 0x1FFF
        add_fragment = bool(more or offset) or (not dont_fragment and total > 1260)
        protocol = old[9]
        mapped = 58 if protocol == 1 else protocol
        header = bytearray(40)
        header[0] = 0x60 | (old[1] >> 4)
        header[1] = (old[1] & 0xF) << 4
        put16(header, 4, (total - 20 + (8 if add_fragment else 0)) & 0xFFFF)
        header[6] = EXTENSION_FRAGMENT if add_fragment else mapped
        header[7] = old[8]
        header[8:24] = source6
        header[24:40] = destination6
        if add_fragment:
            fragment_header = bytearray(8)
            fragment_header[0] = mapped
            put16(fragment_header, 2, (offset << 3) | more)
            put16(fragment_header, 6, be16(old, 4))
            header += fragment_header
        return bytes(header), 20, (ones_sum(old), ones_sum(header))

    # -----------------------------------------------------------------------
    # IPv6 to IPv4
    # -----------------------------------------------------------------------

    def _walk(self, view, start, fails):
        """Extension header walk from the next header field at byte start + 6.

        Returns (upper-layer protocol, extension length E, fragment fields or None).
        Raises Unchanged on check 7 and Missing when a byte it reads was not received.
        """
        next_header = view[start + 6]
        offset = start + 40
        count = 0
        fragment = None
        while next_header in EXTENSION_SKIPPED or next_header == EXTENSION_FRAGMENT:
            count += 1
            if count > WALK_HEADERS or offset + 8 > WINDOW_BYTES:
                fails.add(EXT_CHAIN)
                raise Unchanged()
            if next_header == EXTENSION_FRAGMENT:
                length = 8
                view.span(offset, offset + 8)
                field_value = view.u16(offset + 2)
                fragment = (field_value >> 3, field_value & 1, (view.u16(offset + 4) << 16) | view.u16(offset + 6))
            else:
                length = 8 * view[offset + 1] + 8
                if offset + length > WINDOW_BYTES:
                    fails.add(EXT_CHAIN)
                    raise Unchanged()
            next_header = view[offset]
            view.span(offset, offset + length)
            offset += length
        return next_header, offset - start - 40, fragment

    def _from_ipv6(self, data, fails, undecided, notes):
        view = Received(data)
        view.span(0, 40)
        if view[7] <= 1:
            fails.add(HOP_LIMIT)
        source4 = self.check_ipv6_address(view.span(8, 24), fails)
        destination4 = self.check_ipv6_address(view.span(24, 40), fails)
        payload_length = view.u16(4)
        upper, extension_length, fragment = self._walk(view, 0, fails)

        transport = 40 + extension_length
        offset = fragment[0] if fragment else 0
        more = fragment[1] if fragment else 0
        real_fragment = bool(more or offset)
        needed = transport
        icmp = None
        icmp_error = False
        if offset == 0:
            if upper == 6:
                needed = transport + 18
                view.span(transport, needed)
            elif upper == 17:
                needed = transport + 8
                view.span(transport, needed)
            elif upper == 58:
                needed = transport + 8
                icmp_type = view[transport]
                icmp_error = 1 <= icmp_type <= 4
                if real_fragment:
                    fails.add(ICMP_FRAGMENT)
                icmp = self._icmp6_header(view, transport, fails, notes)
        elif upper == 58:
            fails.add(ICMP_FRAGMENT)
        view.span(0, needed)

        # An inner header behind more than 40 bytes of extension headers ends past the window
        inner = None
        if icmp is not None and icmp_error and not real_fragment and extension_length > 40:
            fails.add(ICMP_TYPE)
            undecided.update((NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH))
            notes.append("inner header ends past the header window")
        elif icmp is not None and icmp_error and not real_fragment:
            inner = self._inner_from_ipv6(view, transport + 8, fails, undecided)
            if inner:
                needed = transport + 8 + inner[1]
        if payload_length + 40 < needed:
            fails.add(LENGTH)
            notes.append("IP length %d is below the %d bytes read" % (payload_length + 40, needed))
            raise Unchanged()
        if fails:
            raise Unchanged()
        inner_new, inner_old_length, inner_change = inner if inner else (b"", 0, (0, 0))

        if len(data) != payload_length + 40:
            fails.add(LENGTH)
            notes.append("stream length %d, IP length %d" % (len(data), payload_length + 40))

        growth = len(inner_new) - inner_old_length
        total = (payload_length - extension_length + 20 + growth) & 0xFFFF
        tos = ((view[0] & 0xF) << 4) | (view[1] >> 4)
        header = bytearray(20)
        header[0] = 0x45
        header[1] = tos
        put16(header, 2, total)
        if fragment:
            put16(header, 4, fragment[2] & 0xFFFF)
            put16(header, 6, (more << 13) | offset)
        else:
            put16(header, 6, 0x4000)
        header[8] = view[7] - 1
        header[9] = 1 if upper == 58 else upper
        header[12:16] = source4
        header[16:20] = destination4
        put16(header, 10, header_checksum(header))

        body = bytearray(data[transport:])
        old_pseudo = ones_sum(data[8:40])
        new_pseudo = ones_sum(source4 + destination4)
        if offset == 0 and upper in (6, 17):
            position = 16 if upper == 6 else 6
            updated = checksum_update(be16(body, position), old_pseudo, new_pseudo)
            if upper == 17 and updated == 0:
                updated = 0xFFFF
            put16(body, position, updated)
        if icmp is not None:
            upper_length = (payload_length - extension_length) & 0xFFFF
            removed = ones_add(old_pseudo, upper_length)
            removed = ones_add(removed, 58)
            body = rewrite_icmp(body, icmp, removed, 0, inner_new, inner_old_length, inner_change)
        return bytes(header + body), icmp_error

    def _icmp6_header(self, view, start, fails, notes):
        icmp_type = view[start]
        icmp_code = view[start + 1]
        mapped = self._icmp6_mapping(icmp_type, icmp_code, bytes(view.data[start + 4:start + 8]).ljust(4, b"\0"))
        if mapped is None:
            fails.add(ICMP_TYPE)
            notes.append("ICMPv6 %d/%d not mapped" % (icmp_type, icmp_code))
            return None
        view.span(start, start + 8)
        return mapped

    @staticmethod
    def _icmp6_mapping(icmp_type, icmp_code, rest):
        zero = bytes(4)
        if (icmp_type, icmp_code) == (128, 0):
            return 8, 0, rest
        if (icmp_type, icmp_code) == (129, 0):
            return 0, 0, rest
        if icmp_type == 1:
            if icmp_code in (0, 2, 3):
                return 3, 1, zero
            if icmp_code == 1:
                return 3, 10, zero
            if icmp_code == 4:
                return 3, 3, zero
        if (icmp_type, icmp_code) == (4, 1):
            return 3, 2, zero
        if (icmp_type, icmp_code) == (2, 0):
            mtu = int.from_bytes(rest, "big") - 20
            mtu = max(0, min(mtu, 0xFFFF))
            return 3, 4, bytes(2) + mtu.to_bytes(2, "big")
        if icmp_type == 3 and icmp_code in (0, 1):
            return 11, icmp_code, zero
        return None

    def _inner_from_ipv6(self, view, start, fails, undecided):
        """Inner IPv6 header of an ICMPv6 error; returns (new header, old length, (old sum, new sum))."""
        if view[start] >> 4 != 6:
            fails.add(ICMP_TYPE)
            undecided.update((NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH))
            return None
        old_base = bytes(view.span(start, start + 40))

        # An inner walk past the window or the header count fails 12, and 7 may show too
        try:
            upper, extension_length, fragment = self._walk(view, start, set())
        except Unchanged:
            fails.add(ICMP_TYPE)
            undecided.update((EXT_CHAIN, NO_PREFIX, NO_DOMAIN, DOMAIN_MISMATCH))
            return None
        source4 = self.check_ipv6_address(old_base[8:24], fails)
        destination4 = self.check_ipv6_address(old_base[24:40], fails)
        if source4 is None or destination4 is None:
            return None
        old = bytes(view.span(start, start + 40 + extension_length))
        payload_length = be16(old, 4)
        header = bytearray(20)
        header[0] = 0x45
        header[1] = ((old[0] & 0xF) << 4) | (old[1] >> 4)
        put16(header, 2, (payload_length - extension_length + 20) & 0xFFFF)
        if fragment:
            put16(header, 4, fragment[2] & 0xFFFF)
            put16(header, 6, (fragment[1] << 13) | fragment[0])
        else:
            put16(header, 6, 0x4000)
        header[8] = old[7]
        header[9] = 1 if upper == 58 else upper
        header[12:16] = source4
        header[16:20] = destination4
        put16(header, 10, header_checksum(header))
        return bytes(header), len(old), (ones_sum(old), ones_sum(header))


def is_icmp_error(data):
    """True for an ICMP or ICMPv6 error type in a first or only fragment, whatever its checks give."""
    try:
        view = Received(data)
        if view[0] >> 4 == 4:
            offset = view.u16(6) & 0x1FFF
            start = 4 * (view[0] & 0xF)
            return view[9] == 1 and offset == 0 and view[start] in (3, 11)
        if view[0] >> 4 == 6:
            upper, extension_length, fragment = Slice._walk(None, view, 0, set())
            if fragment and fragment[0]:
                return False
            return upper == 58 and 1 <= view[40 + extension_length] <= 4
    except (Missing, Unchanged):
        pass
    return False


class Received:
    """Byte access limited to the received stream."""

    def __init__(self, data):
        self.data = data

    def __getitem__(self, index):
        if index >= len(self.data):
            raise Missing()
        return self.data[index]

    def u16(self, offset):
        return (self[offset] << 8) | self[offset + 1]

    def span(self, start, end):
        if end > len(self.data):
            raise Missing()
        return self.data[start:end]

    def get(self, index):
        return self.data[index] if index < len(self.data) else None

    def get16(self, offset):
        return be16(self.data, offset) if offset + 2 <= len(self.data) else None

    def part(self, start, end):
        return self.data[start:end] if end <= len(self.data) else None


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def load_config(slice_model, path):
    """Applies 'apbw ADDR DATA ...' lines of a case file or of a plain list of writes."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "apbw":
                slice_model.apb_write(int(words[1], 16), int(words[2], 16))


def replay(path):
    """Recomputes every expected packet of a case file and counts differences."""
    slice_model = Slice()
    records = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    index = 0
    differences = 0
    packets = 0
    skip_next = True
    while index < len(records):
        words = records[index]
        index += 1
        if words[0] == "apbw":
            slice_model.apb_write(int(words[1], 16), int(words[2], 16))
        elif words[0] == "rst" and words[1] == "0":
            slice_model.core_reset()
            slice_model.after_reset = False
            skip_next = True
        elif words[0] == "pkt":
            beats, variants = int(words[1]), int(words[3])
            data = bytearray()
            first_user = last_user = 0
            for number in range(beats):
                fields = records[index + number]
                user, keep, value = int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)
                first_user = user if number == 0 else first_user
                last_user = user
                raw = value.to_bytes(32, "little")
                data += raw if number < beats - 1 else raw[:bin(keep).count("1")]
            index += beats
            expected = []
            for _ in range(variants):
                out_beats, port, code = int(records[index][1]), int(records[index][2], 16), int(records[index][3], 16)
                index += 1
                payload = bytearray()
                for number in range(out_beats):
                    keep, value = int(records[index][1], 16), int(records[index][2], 16)
                    payload += value.to_bytes(32, "little")[:bin(keep).count("1")]
                    index += 1
                expected.append((bytes(payload), port, code))
            packets += 1
            if skip_next:
                skip_next = False
                continue
            result = slice_model.translate(bytes(data), first_user & 0xF, bool((last_user >> 4) & 1))
            if (result.data, result.port, result.code) not in expected:
                differences += 1
                print("packet %d differs: model code %d, file codes %s" % (packets - 1, result.code,
                                                                           [item[2] for item in expected]))
    print("%d packets, %d differences" % (packets, differences))
    return 1 if differences else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of the xlat_slice packet function (SIIT and stateless NAT64).")
    commands = parser.add_subparsers(dest="command", required=True)
    packet_command = commands.add_parser("packet", help="translate one packet given in hex")
    packet_command.add_argument("hex", help="packet bytes in hex, IP header first")
    packet_command.add_argument("--config", help="file of 'apbw ADDR DATA' lines (a case file will do)")
    packet_command.add_argument("--user", type=lambda text: int(text, 0), default=0,
                                help="ingress tuser (port in bits 3..0, upstream drop flag in bit 4)")
    replay_command = commands.add_parser("replay", help="recompute the expected packets of a case file")
    replay_command.add_argument("case", help="case file in tests/cases")
    arguments = parser.parse_args(argv)

    if arguments.command == "replay":
        return replay(arguments.case)
    slice_model = Slice()
    slice_model.after_reset = False
    if arguments.config:
        load_config(slice_model, arguments.config)
    result = slice_model.translate(bytes.fromhex(arguments.hex), arguments.user & 0xF,
                                   bool((arguments.user >> 4) & 1))
    print("code      %d (%s)" % (result.code, CODE_NAMES[result.code]))
    print("port      %d" % result.port)
    print("length    %d" % len(result.data))
    print("data      %s" % result.data.hex())
    for note in result.notes:
        print("note      %s" % note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
