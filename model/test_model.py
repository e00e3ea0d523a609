# ===========================================================================
# test_model.py : hand-written packets for the reference model
# ===========================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets as pk
import xlat_model as xm

WELL_KNOWN_1 = "0064ff9b 00000000 00000000 c0000201"
WELL_KNOWN_2 = "0064ff9b 00000000 00000000 c0000202"


def hexbytes(text):
    return bytes.fromhex(text.replace(" ", ""))


def full_checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum((data[index] << 8) | data[index + 1] for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def write_prefix(model, index, prefix_words, code, valid=True):
    for offset, word in enumerate(prefix_words):
        model.apb_write(xm.REG_PFX_DATA0 + 4 * offset, word)
    model.apb_write(xm.REG_PFX_COMMIT, index | (code << 8) | (int(valid) << 16))


def write_word(model, level, word, value):
    model.apb_write(xm.REG_TRIE_WDATA1, value >> 32)
    model.apb_write(xm.REG_TRIE_WDATA0, value & 0xFFFFFFFF)
    model.apb_write(xm.REG_TRIE_CMD, word | (level << 12) | (1 << 16))


def well_known_slice():
    """64:ff9b::/96 in entry 0, and 192.0.0.0/12 in domain 0 at the root."""
    model = xm.Slice()
    model.after_reset = False
    write_prefix(model, 0, (0x0064FF9B, 0, 0), 5)
    write_word(model, 0, 0xC00 >> 1, 0x20)
    return model


class Translation(unittest.TestCase):
    def test_udp_to_ipv6(self):
        # The well-known prefix is checksum neutral, so the UDP checksum is kept
        model = well_known_slice()
        packet = hexbytes("45 00 00 24 00 01 40 00 40 11 b6 c4 c0 00 02 01 c0 00 02 02"
                          "30 39 00 35 00 10 b9 c6 61 62 63 64 65 66 67 68")
        expected = hexbytes("60 00 00 00 00 10 11 3f" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                            "30 39 00 35 00 10 b9 c6 61 62 63 64 65 66 67 68")
        result = model.translate(packet)
        self.assertEqual(result.code, 0)
        self.assertEqual(result.data, expected)

    def test_tcp_to_ipv4(self):
        model = well_known_slice()
        packet = hexbytes("6b 80 00 00 00 18 06 40" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                          "c3 50 01 bb 00 00 00 01 00 00 00 00 50 18 20 00 6c d7 00 00 78 6c 61 74")
        expected = hexbytes("45 b8 00 2c 00 00 40 00 3f 06 b7 10 c0 00 02 01 c0 00 02 02"
                            "c3 50 01 bb 00 00 00 01 00 00 00 00 50 18 20 00 6c d7 00 00 78 6c 61 74")
        result = model.translate(packet)
        self.assertEqual(result.code, 0)
        self.assertEqual(result.data, expected)

    def test_echo_to_icmpv6(self):
        model = well_known_slice()
        packet = hexbytes("45 00 00 20 ab cd 00 00 05 01 86 0c c0 00 02 01 c0 00 02 02"
                          "08 00 06 f4 12 34 00 07 70 69 6e 67")
        expected = hexbytes("60 00 00 00 00 0c 3a 04" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                            "80 00 0a a9 12 34 00 07 70 69 6e 67")
        result = model.translate(packet)
        self.assertEqual(result.code, 0)
        self.assertEqual(result.data, expected)
        pseudo = result.data[8:40] + hexbytes("0000000c 0000003a")
        self.assertEqual(full_checksum(pseudo + result.data[40:]), 0)

    def test_fragment_to_ipv6(self):
        model = well_known_slice()
        packet = hexbytes("45 00 00 1c 43 21 20 64 40 11 93 48 c0 00 02 01 c0 00 02 02"
                          "01 02 03 04 05 06 07 08")
        expected = hexbytes("60 00 00 00 00 10 2c 3f" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                            "11 00 03 21 00 00 43 21 01 02 03 04 05 06 07 08")
        self.assertEqual(model.translate(packet).data, expected)

    def test_fragment_to_ipv4(self):
        model = well_known_slice()
        packet = hexbytes("60 00 00 00 00 10 2c 40" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                          "11 00 03 21 89 ab 43 21 01 02 03 04 05 06 07 08")
        expected = hexbytes("45 00 00 1c 43 21 20 64 3f 11 94 48 c0 00 02 01 c0 00 02 02"
                            "01 02 03 04 05 06 07 08")
        self.assertEqual(model.translate(packet).data, expected)

    def test_packet_too_big(self):
        model = well_known_slice()
        inner = "60 00 00 00 00 10 11 40" + WELL_KNOWN_2 + WELL_KNOWN_1 + "00 35 30 39 00 10 ab cd"
        packet = hexbytes("60 00 00 00 00 38 3a 40" + WELL_KNOWN_1 + WELL_KNOWN_2 +
                          "02 00 a2 0c 00 00 05 dc" + inner)
        expected = hexbytes("45 00 00 38 00 00 40 00 3f 01 b7 c1 c0 00 02 01 c0 00 02 02"
                            "03 04 1a e8 00 00 05 c8"
                            "45 00 00 24 00 00 40 00 40 11 b6 c5 c0 00 02 02 c0 00 02 01"
                            "00 35 30 39 00 10 ab cd")
        result = model.translate(packet)
        self.assertEqual(result.code, 0)
        self.assertEqual(result.data, expected)


class Addresses(unittest.TestCase):
    # Examples of "IPv6 Addressing of IPv4/IPv6 Translators", section 2.4, for 192.0.2.33
    EXAMPLES = (
        (0, (0x20010DB8, 0, 0), "2001:db8:c000:221::"),
        (1, (0x20010DB8, 0x01000000, 0), "2001:db8:1c0:2:21::"),
        (2, (0x20010DB8, 0x01220000, 0), "2001:db8:122:c000:2:2100::"),
        (3, (0x20010DB8, 0x01220300, 0), "2001:db8:122:3c0:0:221::"),
        (4, (0x20010DB8, 0x01220344, 0), "2001:db8:122:344:c0:2:2100:0"),
        (5, (0x20010DB8, 0x01220344, 0), "2001:db8:122:344::c000:221"),
    )

    def test_embed_and_extract(self):
        import ipaddress
        for code, words, text in self.EXAMPLES:
            model = xm.Slice()
            write_prefix(model, 0, words, code)
            address6 = ipaddress.IPv6Address(text).packed
            self.assertEqual(model.embed(0, bytes([192, 0, 2, 33])), address6, text)
            self.assertEqual(model.match(address6), 0)
            self.assertEqual(model.extract(0, address6), bytes([192, 0, 2, 33]))

    def test_lowest_index_wins(self):
        model = xm.Slice()
        write_prefix(model, 3, (0x20010DB8, 0, 0), 0)
        write_prefix(model, 7, (0x20010DB8, 0x01000000, 0), 1)
        self.assertEqual(model.match(hexbytes("20010db8 01c00002 00210000 00000000")), 3)
        write_prefix(model, 3, (0x20010DB8, 0, 0), 6)
        self.assertEqual(model.match(hexbytes("20010db8 01c00002 00210000 00000000")), 7)

    def test_nested_pools(self):
        # 10.0.0.0/12 at the root in domain 3, 10.0.16.0/20 at level 2 in domain 4
        model = xm.Slice()
        write_word(model, 0, 0x0A0 >> 1, 0x20 | 3 | 0x800 | (5 << 6))
        write_word(model, 1, (5 * 16) >> 1, 0x800 | (9 << 6))
        write_word(model, 2, (9 * 16) >> 1, (0x20 | 4) << 16)
        self.assertEqual(model.lookup(0x0A001005), 4)
        self.assertEqual(model.lookup(0x0A002005), 3)
        self.assertEqual(model.lookup(0x0A0F0000), 3)
        self.assertIsNone(model.lookup(0x0A100000))


class Drops(unittest.TestCase):
    def test_hop_limit(self):
        model = well_known_slice()
        packet = hexbytes("45 00 00 1c 00 01 40 00 01 11 f5 cc c0 00 02 01 c0 00 02 02"
                          "30 39 00 35 00 08 00 00")
        result = model.translate(packet)
        self.assertEqual((result.code, result.data), (6, packet))

    def test_not_ip_with_upstream_flag(self):
        model = well_known_slice()
        packet = hexbytes("55 00 00 1c 00 01 40 00 40 11 f5 cc c0 00 02 01 c0 00 02 02")
        self.assertEqual(model.translate(packet).code, 3)
        self.assertEqual(model.translate(packet, upstream=True).code, 2)

    def test_udp_zero_checksum(self):
        model = well_known_slice()
        packet = hexbytes("45 00 00 1c 00 01 40 00 40 11 b6 cc c0 00 02 01 c0 00 02 02"
                          "30 39 00 35 00 08 00 00")
        self.assertEqual(model.translate(packet).code, 11)

    def test_icmp_fragment_cut_in_header(self):
        # Offset 185 and protocol 1 arrived, the checksum and addresses did not
        model = well_known_slice()
        packet = hexbytes("45 00 00 c8 00 01 00 b9 40 01 00 00 c0 00")
        result = model.translate(packet)
        self.assertEqual((result.code, result.data), (13, packet))
        self.assertEqual(model.translate(packet[:9]).code, 14)

    def test_checks_on_cut_headers(self):
        # TTL 1, an IHL of 6 and an unmapped ICMP type fail on the bytes that arrived
        model = well_known_slice()
        hop = hexbytes("45 00 00 1c 00 01 40 00 01 11 f5 cc c0 00 02 01 c0 00 02 02")
        self.assertEqual(model.translate(hop[:15]).code, 6)
        self.assertEqual(model.translate(hop[:8]).code, 14)
        self.assertEqual(model.translate(hexbytes("46 00 00 40")).code, 5)
        timestamp = hexbytes("45 00 00 28 00 01 40 00 40 01 b6 d0 c0 00 02 01 c0 00 02 02 0d 00 00 00")
        self.assertEqual(model.translate(timestamp).code, 12)
        echo = hexbytes("45 00 00 28 00 01 40 00 40 01 b6 d0 c0 00 02 01 c0 00 02 02 08 00 00 00")
        self.assertEqual(model.translate(echo).code, 14)

    def test_first_packet_after_reset(self):
        model = well_known_slice()
        model.after_reset = True
        packet = hexbytes("45 00 00 24 00 01 40 00 40 11 b6 c4 c0 00 02 01 c0 00 02 02"
                          "30 39 00 35 00 10 b9 c6 61 62 63 64 65 66 67 68")
        result = model.packet(packet)
        self.assertEqual((result.code, result.data), (1, packet))
        self.assertEqual(model.packet(packet).code, 0)


def udp4(source, destination, length=48):
    segment = pk.udp(1024, 53, bytes(length - 28), lambda size: pk.pseudo4(source, destination, 17, size))
    return pk.ipv4_header(source, destination, 17, len(segment)) + segment


def udp6(source, destination, length=88, headers=()):
    extension, next_header = pk.chain(list(headers), 17)
    size = length - 40 - len(extension)
    segment = pk.udp(1024, 53, bytes(size - 8), lambda count: pk.pseudo6(source, destination, 17, count))
    return pk.ipv6_header(source, destination, next_header, len(extension) + size) + extension + segment


def error6(source, destination, inner, headers=()):
    message = pk.icmp6(1, 4, bytes(4), inner, source, destination)
    extension, next_header = pk.chain(list(headers), 58)
    return pk.ipv6_header(source, destination, next_header, len(extension) + len(message)) + extension + message


class CutPackets(unittest.TestCase):
    HOST_1 = hexbytes(WELL_KNOWN_1)
    HOST_2 = hexbytes(WELL_KNOWN_2)

    def test_ipv6_source_without_prefix(self):
        model = well_known_slice()
        packet = udp6(pk.ip6("2001:db8::1"), self.HOST_2)
        for size in range(24, 40):
            result = model.translate(packet[:size])
            self.assertEqual((result.code, result.allowed, result.data), (8, {8}, packet[:size]))

        # A source not yet whole leaves checks 8 to 10 open
        self.assertEqual(model.translate(packet[:23]).allowed, {8, 9, 10, 14})

    def test_ipv4_source_without_domain(self):
        model = well_known_slice()
        packet = udp4(pk.ip4("10.0.0.1"), pk.ip4("192.0.2.2"))
        for size in range(16, 20):
            result = model.translate(packet[:size])
            self.assertEqual((result.code, result.allowed), (9, {4, 9}))
        self.assertEqual(model.translate(packet[:15]).allowed, {4, 9, 11, 14})

    def test_error_cut_in_inner_header(self):
        model = well_known_slice()
        inner = udp4(pk.ip4("192.0.2.2"), pk.ip4("192.0.2.1"))
        message = pk.icmp4(3, 3, bytes(4), inner)
        packet = pk.ipv4_header(pk.ip4("192.0.2.9"), pk.ip4("192.0.2.2"), 1, len(message)) + message
        self.assertEqual(model.translate(packet).code, 0)
        for size in range(29, 48):
            result = model.translate(packet[:size])
            self.assertEqual((result.code, result.allowed), (14, {12, 14}))

    def test_cut_walk(self):
        # The walk stops at a header that did not arrive, so checks 7, 12 and 13 stay open
        model = well_known_slice()
        packet = udp6(self.HOST_1, self.HOST_2, headers=[(60, 0), (0, 0)])
        self.assertEqual(model.translate(packet[:49]).allowed, {7, 12, 13, 14})
        self.assertEqual(model.translate(packet[:50]).allowed, {14})


class InnerHeaderWindow(unittest.TestCase):
    HOST_1 = hexbytes(WELL_KNOWN_1)
    HOST_2 = hexbytes(WELL_KNOWN_2)

    def test_outer_extension_headers(self):
        model = well_known_slice()
        inner = udp6(self.HOST_2, self.HOST_1)
        packet = error6(self.HOST_1, self.HOST_2, inner, headers=[(60, 4)])
        self.assertEqual(model.translate(packet).code, 0)
        packet = error6(self.HOST_1, self.HOST_2, inner, headers=[(60, 5)])
        result = model.translate(packet)
        self.assertEqual((result.code, result.data), (12, packet))
        self.assertEqual(result.allowed, {8, 9, 10, 12})

    def test_inner_walk_past_window(self):
        model = well_known_slice()
        inner = udp6(self.HOST_2, self.HOST_1, length=160, headers=[(60, 0)] * 5)
        self.assertEqual(model.translate(error6(self.HOST_1, self.HOST_2, inner)).code, 0)
        inner = udp6(self.HOST_2, self.HOST_1, length=160, headers=[(60, 0)] * 6)
        packet = error6(self.HOST_1, self.HOST_2, inner)
        result = model.translate(packet)
        self.assertEqual((result.code, result.data), (12, packet))
        self.assertEqual(result.allowed, {7, 8, 9, 10, 12})


class GeneratedCases(unittest.TestCase):
    """Every whole, unfragmented packet that leaves with code 0 carries valid checksums."""

    NAMES = ("mixed", "icmp", "ext_headers", "fragments", "errors")

    def outputs(self, name):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name + ".txt")
        if not os.path.exists(path):
            self.fail("%s is missing; run model/gen_cases.py" % path)
        with open(path) as handle:
            records = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        for index, words in enumerate(records):
            if words[0] == "out" and int(words[3], 16) == 0:
                data = bytearray()
                for beat in records[index + 1:index + 1 + int(words[1])]:
                    keep = int(beat[1], 16)
                    data += int(beat[2], 16).to_bytes(32, "little")[:bin(keep).count("1")]
                yield bytes(data)

    def test_checksums(self):
        checked = 0
        for name in self.NAMES:
            for data in self.outputs(name):
                if data[0] >> 4 == 4:
                    self.assertEqual(full_checksum(data[:20]), 0)
                    if (data[6] << 8 | data[7]) & 0x3FFF or (data[2] << 8 | data[3]) != len(data):
                        continue
                    protocol, upper = data[9], data[20:]
                    pseudo = data[12:20] + bytes([0, protocol]) + len(upper).to_bytes(2, "big")
                else:
                    if (data[4] << 8 | data[5]) + 40 != len(data):
                        continue
                    protocol, start = data[6], 40
                    while protocol in (0, 43, 60, 44):
                        if protocol == 44 and (data[start + 2] << 8 | data[start + 3]) & 0xFFF9:
                            break
                        size = 8 if protocol == 44 else 8 * data[start + 1] + 8
                        protocol, start = data[start], start + size
                    if protocol in (0, 43, 60, 44):
                        continue
                    upper = data[start:]
                    pseudo = data[8:40] + len(upper).to_bytes(4, "big") + bytes([0, 0, 0, protocol])
                if protocol == 58 and upper[0] not in (1, 2, 3, 4, 128, 129):
                    continue
                if protocol in (6, 17, 58):
                    self.assertEqual(full_checksum(pseudo + upper), 0, data.hex())
                    checked += 1
                elif protocol == 1:
                    self.assertEqual(full_checksum(upper), 0, data.hex())
                    checked += 1
                    if upper[0] in (3, 11):
                        self.assertEqual(full_checksum(upper[8:28]), 0, data.hex())
        self.assertGreater(checked, 300)

    def test_cut_checks_on_whole_packets(self):
        # On a packet whose bytes all arrived, the checks for cut packets decide what the translator does
        checked = 0
        for name in self.NAMES:
            model = xm.Slice()
            model.after_reset = False
            for data in self.inputs(name, model):
                if data[0] >> 4 not in (4, 6):
                    continue
                result = model.translate(data)
                failed, undecided = model.cut_checks(data)
                if result.translated:
                    self.assertEqual((min(failed), undecided), (14, set()), data.hex())
                else:
                    self.assertEqual(min(failed), result.code, data.hex())
                checked += 1
        self.assertGreater(checked, 3000)

    def inputs(self, name, model):
        """Input packets of a case file, with its APB writes applied to the model on the way."""
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name + ".txt")
        with open(path) as handle:
            records = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        for index, words in enumerate(records):
            if words[0] == "apbw":
                model.apb_write(int(words[1], 16), int(words[2], 16))
            elif words[0] == "pkt":
                beats = records[index + 1:index + 1 + int(words[1])]
                data = bytearray()
                for number, beat in enumerate(beats):
                    raw = int(beat[4], 16).to_bytes(32, "little")
                    data += raw if number < len(beats) - 1 else raw[:bin(int(beat[3], 16)).count("1")]
                yield bytes(data)


if __name__ == "__main__":
    unittest.main()
