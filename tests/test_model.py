import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import HOSTS, Flow, hpr  # noqa: E402


def host_block():
    block = hpr.Block(gen_cases.BLOCK_ID)
    for s, host in enumerate(HOSTS):
        base = hpr.REG_HOST + 0x20 * s
        block.write(base + hpr.HOST_MAC_LO, host.mac & 0xFFFFFFFF)
        block.write(base + hpr.HOST_MAC_HI, (host.mac >> 32) | (1 << 31))
        block.write(base + hpr.HOST_IPV4, host.ipv4)
        for k in range(4):
            block.write(base + hpr.HOST_IPV6 + 4 * k, (host.ipv6 >> (32 * k)) & 0xFFFFFFFF)
    return block


def learn(block, flow, rng):
    window, length = flow.frame(rng)
    result = block.ingress(flow.slice, window, length)
    assert result.request is not None, result.reason
    return block.allocate(result.request)


class Checksums(unittest.TestCase):
    def test_ones_add_folds_the_carry(self):
        self.assertEqual(hpr.ones_add(0xFFFF, 0x0001), 0x0001)
        self.assertEqual(hpr.ones_add(0xFFFF, 0xFFFF), 0xFFFF)
        self.assertEqual(hpr.ones_add(0, 0), 0)

    def test_carried_sum(self):
        self.assertEqual(hpr.carried_sum(bytes(range(1, 10))), 0x1914)

    def test_incremental_update_equals_recompute(self):
        rng = random.Random(7)
        for _ in range(2000):
            header = bytearray(rng.randrange(256) for _ in range(20))
            header[0] = 0x45
            hpr.put_word(header, 10, hpr.ipv4_checksum(header))
            changed = bytearray(header)
            for offset in rng.sample((1, 2, 3, 4, 5, 8), 3):
                changed[offset] = rng.randrange(256)
            checksum = hpr.word_at(header, 10)
            for i in range(10):
                if i != 5 and hpr.word_at(header, 2 * i) != hpr.word_at(changed, 2 * i):
                    checksum = hpr.rfc1624_update(checksum, hpr.word_at(header, 2 * i),
                                                  hpr.word_at(changed, 2 * i))
            self.assertEqual(checksum, hpr.ipv4_checksum(changed))


class Parsing(unittest.TestCase):
    def test_every_format(self):
        rng = random.Random(1)
        for code in range(8):
            flow = Flow(rng, 0, code)
            window, length = flow.frame(rng, length=300)
            parsed = hpr.parse(window, length)
            self.assertTrue(parsed.supported)
            self.assertEqual(parsed.format, min(code, 6))
            self.assertEqual(parsed.header_bytes, hpr.HEADER_BYTES[min(code, 6)])
            self.assertEqual(parsed.vid, flow.vid)
            self.assertEqual(parsed.dst_ip, flow.dst_ip)

    def test_unsupported(self):
        rng = random.Random(2)
        flow = Flow(rng, 0, 4)
        for changes in ({"flags_offset": 0x2000}, {"flags_offset": 0x0001}, {"ihl": 6},
                        {"ethertype": 0x0806}, {"version": 6},
                        {"ethertype": 0x8100, "inner_ethertype": 0x0800}):
            window, length = flow.frame(rng, length=200, **changes)
            self.assertFalse(hpr.parse(window, length).supported, changes)

    def test_key_and_set(self):
        rng = random.Random(3)
        flow = Flow(rng, 2, 6)
        window, length = flow.frame(rng, length=200)
        key = hpr.make_key(2, hpr.parse(window, length))
        self.assertEqual(key >> 189, 2)
        self.assertEqual((key >> 129) & 0xFFF, flow.vid)
        self.assertEqual((key >> 128) & 1, 1)
        folded = 0
        for i in range(24):
            folded ^= (key >> (8 * i)) & 0xFF
        self.assertEqual(hpr.set_of(key), folded)
        flow.move_to_set(0x5A)
        self.assertEqual(flow.set(), 0x5A)


class Compression(unittest.TestCase):
    def test_round_trip_every_format(self):
        rng = random.Random(4)
        block = host_block()
        for code in range(8):
            for s in range(4):
                flow = Flow(rng, s, code)
                index = learn(block, flow, rng)
                self.assertIsNotNone(index)
                for length in (flow.header_bytes, 63, 64, 65, 1500):
                    length = max(length, flow.header_bytes)
                    window, length = flow.frame(rng, length=length)
                    result = block.ingress(s, window, length)
                    self.assertEqual(result.kind, hpr.KIND_COMPRESSED, result.reason)
                    out = result.output
                    self.assertEqual(out.length, length - result.parsed.header_bytes + 16)
                    spliced = out.window[:out.bytes] + bytes(window[out.consumed:64]) + bytes(64)
                    back = block.egress((s + 1) % 4, spliced[:64], out.length)
                    self.assertEqual(back.action, "restored")
                    self.assertEqual(back.output.length, length)
                    end = min(length, 64)
                    self.assertEqual(back.output.bytes, end)
                    self.assertEqual(back.output.window[:end], bytes(window[:end]))

    def test_sequence_and_checksum(self):
        rng = random.Random(5)
        block = host_block()
        flow = Flow(rng, 1, 1)
        learn(block, flow, rng)
        running = 0
        for sequence in range(1, 20):
            window, length = flow.frame(rng)
            result = block.ingress(1, window, length)
            running = hpr.ones_add(running, hpr.carried_sum(result.carried))
            header = result.output.window
            self.assertEqual(hpr.word_at(header, 3), sequence)
            self.assertEqual(hpr.word_at(header, 5), running)

    def test_raw_cases(self):
        rng = random.Random(6)
        block = host_block()
        flow = Flow(rng, 0, 1)
        learn(block, flow, rng)
        cases = [flow.frame(rng, length=60, total_length=36, udp_length=16),
                 flow.frame(rng, length=100, bad_checksum=True),
                 flow.frame(rng, length=100, src_mac=HOSTS[1].mac),
                 flow.frame(rng, length=100, dst_mac=0x02AB00000001),
                 flow.frame(rng, length=30)]
        for window, length in cases:
            result = block.ingress(0, window, length)
            self.assertEqual(result.kind, hpr.KIND_RAW)
            self.assertIsNone(result.request)
            self.assertEqual(result.output.bytes, 16 + min(length, 48))
            back = block.egress(0, result.output.window, result.output.length)
            self.assertEqual(back.action, "stripped")
            self.assertEqual(back.output.window[:back.output.bytes], bytes(window[:min(length, 48)]))
        result = block.ingress(0, bytes(64), 9)
        self.assertTrue(result.output.error)
        self.assertEqual(result.output.bytes, 25)

    def test_static_mismatch(self):
        rng = random.Random(8)
        block = host_block()
        flow = Flow(rng, 0, 1)
        learn(block, flow, rng)
        other = Flow(rng, 0, 1, dst_mac=flow.dst_mac, dst_ip=flow.dst_ip, vid=0,
                     udp_destination=9)
        result = block.ingress(0, *other.frame(rng))
        self.assertEqual(result.kind, hpr.KIND_RAW)
        self.assertTrue(result.static_mismatch)
        self.assertIsNone(result.request)
        self.assertEqual(block.counters[0][hpr.COUNT_STATIC_MISMATCH], 1)


class Allocation(unittest.TestCase):
    def test_duplicate_full_and_release(self):
        rng = random.Random(9)
        block = host_block()
        flows = [Flow(rng, 0, 0), Flow(rng, 1, 0), Flow(rng, 2, 0)]
        for flow in flows:
            flow.move_to_set(0x33)
        requests = [block.ingress(f.slice, *f.frame(rng)).request for f in flows]
        self.assertEqual(block.allocate(requests[0]), 0x033)
        self.assertIsNone(block.allocate(requests[0]))
        self.assertEqual(block.learn_dup, 1)
        self.assertEqual(block.allocate(requests[1]), 0x133)
        self.assertIsNone(block.allocate(requests[2]))
        self.assertEqual(block.learn_full, 1)
        self.assertTrue(block.ingress(2, *flows[2].frame(rng)).lookup.full)

        block.write(hpr.REG_KEY_CMD, (hpr.OP_RELEASE << 16) | 0x033)
        self.assertTrue(block.entries[0x033].reserved)
        block.write(hpr.REG_KEY_CMD, (hpr.OP_INVALIDATE << 16) | 0x033)
        self.assertEqual(block.ingress(0, *flows[0].frame(rng)).reason, "full")
        block.write(hpr.REG_KEY_CMD, (hpr.OP_RELEASE << 16) | 0x033)
        request = block.ingress(2, *flows[2].frame(rng)).request
        self.assertEqual(block.allocate(request), 0x033)
        block.write(hpr.REG_KEY_CMD, (hpr.OP_READ << 16) | 0x033)
        self.assertEqual(block.read(hpr.REG_KEY_DATA + 28)[1] >> 11, 3)


    def test_host_write_ends_the_slice_contexts(self):
        rng = random.Random(10)
        block = host_block()
        own = Flow(rng, 1, 0)
        other = Flow(rng, 2, 0)
        own_index = learn(block, own, rng)
        other_index = learn(block, other, rng)
        block.write(hpr.REG_HOST + 0x20 + hpr.HOST_IPV6 + 8, 0x12345678)
        self.assertFalse(block.entries[own_index].valid)
        self.assertTrue(block.entries[own_index].reserved)
        self.assertTrue(block.entries[other_index].valid)
        self.assertEqual(block.ingress(1, *own.frame(rng)).lookup.key_match, False)
        self.assertEqual(block.ingress(2, *other.frame(rng)).kind, hpr.KIND_COMPRESSED)
        block.write(hpr.REG_HOST + 0x40 + hpr.HOST_IPV4, 0x01020304, size=1)
        self.assertTrue(block.entries[other_index].valid)


class Registers(unittest.TestCase):
    def test_errors(self):
        block = hpr.Block()
        self.assertEqual(block.read(hpr.REG_ID), (hpr.RESP_OKAY, hpr.ID_VALUE))
        self.assertEqual(block.read(hpr.REG_ID, size=1)[0], hpr.RESP_ERROR)
        self.assertEqual(block.read(0x05C)[0], hpr.RESP_ERROR)
        self.assertEqual(block.read(0x042)[0], hpr.RESP_ERROR)
        self.assertEqual(block.write(hpr.REG_LEARNED, 1), hpr.RESP_ERROR)
        self.assertEqual(block.write(hpr.REG_HOST + 0x78, 5), hpr.RESP_OKAY)
        self.assertEqual(block.read(hpr.REG_HOST + 0x78), (hpr.RESP_OKAY, 5))


if __name__ == "__main__":
    unittest.main()
