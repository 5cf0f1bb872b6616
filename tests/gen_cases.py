#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import hpr_model as hpr  # noqa: E402

# the block numbers of a run: seed 2 runs take the complements of seed 1's, so
# that every bit of the slice's block number is seen both ways (hpr_tb does the
# same); set for each run by main()
SEED_BLOCK_IDS = {1: (0x9, 0x3), 2: (0x6, 0xC)}
BLOCK_ID, FOREIGN_BLOCK_ID = SEED_BLOCK_IDS[1]
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
RUNS = (("workload", 1), ("formats", 1), ("formats", 2), ("learning", 1), ("learning", 2),
        ("contention", 1), ("contention", 2), ("ahb", 1), ("resets", 1), ("resets", 2))

# frame record fields, most significant first, as hpr_tb declares them
FRAME_FIELDS = (
    ("compressed_header", 128), ("raw_header", 128), ("length", 14),
    ("raw_length", 14), ("raw_bytes", 7), ("raw_consumed", 7), ("raw_error", 1),
    ("compressed_length", 14), ("compressed_bytes", 7), ("compressed_consumed", 7),
    ("header_bytes", 7), ("restored_bytes", 7), ("restored_consumed", 7),
    ("stripped_bytes", 7), ("stripped_consumed", 7),
    ("slice", 2), ("egress_slice", 2), ("gap", 8),
    ("allow_raw", 1), ("allow_compressed", 1), ("sequence_relative", 1), ("group", 8),
    ("key_id", 10),
)
INJECT_FIELDS = (
    ("window", 512), ("expected_window", 512), ("length", 14), ("expected_length", 14),
    ("expected_bytes", 7), ("expected_consumed", 7), ("expected_error", 1), ("action", 2),
    ("slice", 2),
)

# commands: opcode in bits 255:248, then seven 32-bit arguments from bit 247 down
OP_END = 1
OP_NOTE = 2
OP_AHB = 3
OP_POLL = 4
OP_PHASE = 5
OP_PHASE_WAIT = 6
OP_WAIT = 7
OP_WAIT_LEARN = 8
OP_STALL = 9
OP_RESET = 10
OP_AHB_RESET = 11
OP_COUNTER = 12
OP_MEASURE = 13
OP_GARBAGE = 14
OP_FIGURES = 15
OP_AHB_CUT = 16

EXPECT_OKAY = 0
EXPECT_ERROR = 1
EXPECT_EITHER = 2

COUNTER_EXACT = 0
COUNTER_OBSERVED = 1
COUNTER_AT_LEAST = 2

ACTION_RESTORED = 0
ACTION_STRIPPED = 1
ACTION_ERROR = 2

LINK_BUF_TX = 0
LINK_PORT_TX = 1

DOMAIN_CORE = 1
DOMAIN_FABRIC = 2

RESET_PS = 20000
RESET_PULSE = 0
RESET_ASSERT = 1
RESET_RELEASE = 2
TRANS_IDLE = 0
TRANS_BUSY = 1
TRANS_NONSEQ = 2
MASTER_AT_ONCE = 0
MASTER_SYNCHRONIZED = 1



def pack(fields, values):
    result = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        result = (result << width) | value
    return result


def hex_word(value, width):
    return format(value, "0{}x".format((width + 3) // 4))


def width_of(fields):
    return sum(width for _, width in fields)


def little(data):
    return int.from_bytes(bytes(data), "little")


def build_frame(rng, wire_format, length, src_mac, dst_mac, src_ip, dst_ip, vid=0, pcp=0, dei=0,
                tos=0, ident=0, flags_offset=0x4000, ttl=64, protocol=None, traffic_class=0,
                flow_label=0, hop_limit=64, udp_source=1000, udp_destination=4791,
                udp_checksum=0, ethertype=None, inner_ethertype=None, version=None, ihl=5,
                total_length=None, payload_length=None, udp_length=None, bad_checksum=False):
    vlan = bool(wire_format & 4)
    ipv6 = bool(wire_format & 2)
    udp = bool(wire_format & 1)
    frame = bytearray(dst_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big"))
    if vlan:
        frame += hpr.ETHERTYPE_VLAN.to_bytes(2, "big")
        frame += ((pcp << 13) | (dei << 12) | vid).to_bytes(2, "big")
    if ethertype is None:
        ethertype = hpr.ETHERTYPE_IPV6 if ipv6 else hpr.ETHERTYPE_IPV4
    frame += ethertype.to_bytes(2, "big")
    if inner_ethertype is not None:
        frame += bytes([0x20, 0x05]) + inner_ethertype.to_bytes(2, "big")
    l2 = len(frame)
    if protocol is None:
        protocol = hpr.PROTOCOL_UDP if udp else 6

    if ipv6:
        if version is None:
            version = 6
        if payload_length is None:
            payload_length = length - l2 - 40
        word = (version << 28) | (traffic_class << 20) | flow_label
        frame += word.to_bytes(4, "big")
        frame += (payload_length & 0xFFFF).to_bytes(2, "big")
        frame += bytes([protocol, hop_limit])
        frame += src_ip.to_bytes(16, "big") + dst_ip.to_bytes(16, "big")
    else:
        if version is None:
            version = 4
        if total_length is None:
            total_length = length - l2
        header = bytearray([(version << 4) | ihl, tos])
        header += (total_length & 0xFFFF).to_bytes(2, "big") + ident.to_bytes(2, "big")
        header += flags_offset.to_bytes(2, "big") + bytes([ttl, protocol, 0, 0])
        header += src_ip.to_bytes(4, "big") + dst_ip.to_bytes(4, "big")
        header += bytes(4 * max(ihl - 5, 0))
        checksum = hpr.ipv4_checksum(header[:20])
        if bad_checksum:
            checksum ^= 1 << rng.randrange(16)
        hpr.put_word(header, 10, checksum)
        frame += header
    l4 = len(frame)
    if udp:
        if udp_length is None:
            udp_length = length - l4
        frame += udp_source.to_bytes(2, "big") + udp_destination.to_bytes(2, "big")
        frame += (udp_length & 0xFFFF).to_bytes(2, "big") + udp_checksum.to_bytes(2, "big")

    frame += bytes(rng.randrange(256) for _ in range(max(0, 64 - len(frame))))
    window = bytearray(frame[:64])
    for i in range(min(length, 64), 64):
        window[i] = rng.randrange(256)
    return bytes(window)


class Host:
    def __init__(self, slice_number):
        self.slice = slice_number
        self.mac = 0x02005E100000 | (slice_number << 8) | 0x11
        self.ipv4 = 0x0A400001 | (slice_number << 8)
        self.ipv6 = (0xFD00 << 112) | (0x4B48 << 96) | (slice_number << 16) | 1


HOSTS = [Host(s) for s in range(4)]


class Flow:
    def __init__(self, rng, slice_number, wire_format, destination=None, dst_ip=None, vid=None,
                 dst_mac=None, **fields):
        self.slice = slice_number
        self.wire_format = wire_format
        self.ipv6 = bool(wire_format & 2)
        if destination is None:
            destination = (slice_number + 1 + rng.randrange(3)) % 4
        self.dst_mac = HOSTS[destination].mac if dst_mac is None else dst_mac
        if dst_ip is None:
            dst_ip = rng.getrandbits(128) if self.ipv6 else rng.getrandbits(32)
        self.dst_ip = dst_ip
        if vid is None:
            vid = rng.randrange(1, 4095) if wire_format & 4 else 0
        self.vid = vid
        self.fields = dict(fields)
        self.fields.setdefault("dei", 0)
        self.fields.setdefault("udp_destination", 4791)
        self.fields.setdefault("flags_offset", 0x4000)
        self.fields.setdefault("protocol", None)
        self.header_bytes = hpr.HEADER_BYTES[min(wire_format, 6)]
        if wire_format == 7:
            self.header_bytes = 66

    def key(self):
        window, length = self.frame(random.Random(0), 200)
        return hpr.make_key(self.slice, hpr.parse(window, length))

    def set(self):
        return hpr.set_of(self.key())

    def move_to_set(self, target):
        # flip one byte of the destination address, which the set hash folds in
        self.dst_ip ^= self.set() ^ target
        assert self.set() == target

    def frame(self, rng, length=None, **changes):
        if length is None:
            length = rng.choice((self.header_bytes, 60, 64, 65, 100, 128, 256, 512, 1024, 1500,
                                 rng.randrange(self.header_bytes, 1519)))
            length = max(length, self.header_bytes)
        host = HOSTS[self.slice]
        fields = dict(
            src_mac=host.mac, dst_mac=self.dst_mac,
            src_ip=host.ipv6 if self.ipv6 else host.ipv4, dst_ip=self.dst_ip, vid=self.vid,
            pcp=rng.randrange(8), tos=rng.randrange(256), ident=rng.randrange(65536),
            ttl=rng.randrange(1, 256), traffic_class=rng.randrange(256),
            flow_label=rng.randrange(1 << 20), hop_limit=rng.randrange(1, 256),
            udp_source=rng.randrange(65536), udp_checksum=rng.randrange(65536))
        fields.update(self.fields)
        fields.update(changes)
        return build_frame(rng, self.wire_format, length, **fields), length


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random("{}-{}".format(name, seed))
        self.block = hpr.Block(BLOCK_ID)
        self.frames = []
        self.records = []
        self.injections = []
        self.commands = []
        self.next_key_id = 1
        self.key_of_index = {}
        self.claimed_sets = set()
        self.uncertain_keys = set()
        self.uncertain_counters = set()
        self.next_group = 1
        self.requests = 0
        self.full_drops = 0
        self.dup_unknown = False
        self.duplicate_bursts = 0
        self.sweep_pending = False

    # commands

    def command(self, opcode, *arguments, text=None):
        value = opcode << 248
        if text is not None:
            raw = text.encode("ascii")[:30]
            value |= int.from_bytes(raw.ljust(30, b" "), "big")
        for i, argument in enumerate(arguments):
            value |= (argument & 0xFFFFFFFF) << (216 - 32 * i)
        self.commands.append(value)

    def note(self, text):
        self.command(OP_NOTE, text=text)

    def ahb(self, address, data=0, write=False, size=2, expect=EXPECT_OKAY, expected=0, mask=0,
            zero_wait=False, at_least=False, trans=TRANS_NONSEQ):
        flags = (trans << 12) | (int(write) << 11) | (size << 8) | (expect << 6)
        flags |= (int(zero_wait) << 5) | (int(at_least) << 4)
        self.command(OP_AHB, flags, address, data, expected, mask)

    def write(self, address, data, size=2, **options):
        response = self.block.write(address, data, size)
        self.ahb(address, data, write=True, size=size,
                 expect=EXPECT_ERROR if response else EXPECT_OKAY, **options)
        if response == hpr.RESP_OKAY and hpr.REG_HOST <= address < hpr.REG_COUNTERS:
            self.sweep_pending = True

    def sweep_wait(self):
        # a key command waits behind the key table sweeps that host register writes start,
        # so a read command ends once the slices' lookups are answered again
        if self.sweep_pending:
            self.sweep_pending = False
            self.key_command(hpr.OP_READ, 0)

    def read(self, address, size=2, mask=0xFFFFFFFF, **options):
        response, data = self.block.read(address, size)
        if response:
            mask = 0
        self.ahb(address, size=size, expect=EXPECT_ERROR if response else EXPECT_OKAY,
                 expected=data, mask=mask, **options)

    def poll(self, address, value, mask, limit=400):
        self.command(OP_POLL, 0, address, 0, value, mask, limit)

    def wait(self, cycles):
        self.command(OP_WAIT, cycles)

    def stall(self, slice_number, link, on):
        self.command(OP_STALL, slice_number, link, int(on))

    def counter_checks(self):
        for s in range(4):
            for k in range(8):
                mode = COUNTER_EXACT
                if (s, k) in self.uncertain_counters:
                    mode = COUNTER_AT_LEAST if k == hpr.COUNT_LEARN_REQUESTS else COUNTER_OBSERVED
                self.command(OP_COUNTER, s, k, mode, self.block.counters[s][k])
        self.read(hpr.REG_LEARNED)
        self.read(hpr.REG_LEARN_FULL)
        if self.dup_unknown:
            self.ahb(hpr.REG_LEARN_DUP, expected=self.block.learn_dup + self.duplicate_bursts,
                     mask=0xFFFFFFFF, at_least=True)
        else:
            self.read(hpr.REG_LEARN_DUP)

    def setup_hosts(self, slices=range(4)):
        for s in slices:
            host = HOSTS[s]
            base = hpr.REG_HOST + 0x20 * s
            self.write(base + hpr.HOST_MAC_LO, host.mac & 0xFFFFFFFF)
            self.write(base + hpr.HOST_MAC_HI, (host.mac >> 32) | (1 << 31))
            self.write(base + hpr.HOST_IPV4, host.ipv4)
            for k in range(4):
                self.write(base + hpr.HOST_IPV6 + 4 * k, (host.ipv6 >> (32 * k)) & 0xFFFFFFFF)

    def key_command(self, operation, index, wait=True):
        self.write(hpr.REG_KEY_CMD, (operation << 16) | index)
        if wait:
            self.poll(hpr.REG_STATUS, 1, 3)

    def check_entry(self, index):
        self.key_command(hpr.OP_READ, index)
        self.read(hpr.REG_KEY_CMD)
        for k in range(8):
            self.read(hpr.REG_KEY_DATA + 4 * k)

    # traffic

    def new_key_id(self, index):
        key_id = self.next_key_id
        self.next_key_id += 1
        assert key_id < 1024
        self.key_of_index[index] = key_id
        return key_id

    def phase(self, streams, injections=(), backpressure=0, measure=False, latency=False,
              wait=True, during_sweep=False):
        """streams: per slice, a list of (window, length, options)"""
        block = self.block
        if not during_sweep:
            self.sweep_wait()
        starts = []
        requests = []
        racy = []
        for s in range(4):
            starts.append((len(self.records), len(streams[s]) if s < len(streams) else 0))
            if s >= len(streams):
                continue
            holding = False
            time = 0
            for window, length, options in streams[s]:
                time += 1 + options.get("gap", 0)
                result = block.ingress(s, window, length, may_request=not holding)
                record = self.record(s, window, length, result, options)
                if result.request is not None:
                    holding = True
                    requests.append((time, s, result.request))
                elif result.reason == "miss":
                    if not options.get("racy"):
                        raise AssertionError("second learn request on slice {} in one phase".format(s))
                    racy.append((record, result))
                group = options.get("group", 0)
                if group and result.kind == hpr.KIND_COMPRESSED:
                    self.uncertain_keys.add(record["key_id"])
                    self.uncertain_counters.update(((s, hpr.COUNT_COMPRESSED), (s, hpr.COUNT_RAW)))
                    self.uncertain_counters.update(
                        ((record["egress_slice"], hpr.COUNT_RESTORED),
                         (record["egress_slice"], hpr.COUNT_STRIPPED)))

        for time, s, request in sorted(requests, key=lambda item: (item[0], item[1])):
            self.requests += 1
            index = block.allocate(request)
            if index is None:
                self.full_drops += 1
                continue
            self.new_key_id(index)

        for record, result in racy:
            self.resolve_racy(record, result)

        self.command(OP_PHASE, *[(start << 16) | count for start, count in starts],
                     (len(self.injections) << 16) | len(injections),
                     backpressure | (int(measure) << 8) | (int(latency) << 9))
        for injection in injections:
            self.injections.append(injection)
        if wait:
            self.command(OP_PHASE_WAIT)

    def record(self, slice_number, window, length, result, options):
        block = self.block
        raw = hpr.raw_output(window, length, BLOCK_ID)
        egress_slice = options.get("egress", (slice_number + 1) % 4)
        values = dict(
            raw_header=little(raw.window[:16]), length=length, raw_length=raw.length,
            raw_bytes=raw.bytes, raw_consumed=raw.consumed, raw_error=int(raw.error),
            slice=slice_number, egress_slice=egress_slice, gap=options.get("gap", 0),
            group=options.get("group", 0))
        stripped = self.loop(egress_slice, raw, window, length)
        assert stripped.action == "stripped"
        values["stripped_bytes"] = stripped.output.bytes
        values["stripped_consumed"] = stripped.output.consumed
        values["allow_raw"] = int(result.kind == hpr.KIND_RAW or values["group"] != 0)
        if "free" in options:
            self.free_fate(values, result, options["free"])
        elif result.kind == hpr.KIND_COMPRESSED:
            out = result.output
            key_id = self.key_of_index[result.index]
            values.update(
                compressed_header=little(out.window[:16]), compressed_length=out.length,
                compressed_bytes=out.bytes, compressed_consumed=out.consumed,
                header_bytes=result.parsed.header_bytes, allow_compressed=1, key_id=key_id,
                sequence_relative=int(key_id in self.uncertain_keys))
            restored = self.loop(egress_slice, out, window, length)
            assert restored.action == "restored"
            values["restored_bytes"] = restored.output.bytes
            values["restored_consumed"] = restored.output.consumed
            block.count(egress_slice, hpr.COUNT_RESTORED)
        else:
            block.count(egress_slice, hpr.COUNT_STRIPPED)
        self.frames.append(window)
        self.records.append(values)
        return values

    def loop(self, egress_slice, out, window, length, exact=True):
        # the packet buffer keeps the window's first bytes and the frame behind consumed
        tail = bytes(window[:min(length, 64)]) + bytes(64)
        spliced = bytes(out.window[:out.bytes]) + tail[out.consumed:]
        saved = list(self.block.counters[egress_slice])
        result = self.block.egress(egress_slice, spliced[:64], out.length)
        self.block.counters[egress_slice] = saved
        if exact and (result.action == "restored" or result.action == "stripped"):
            end = result.output.bytes
            assert result.output.window[:end] == bytes(window[:end]), "restoration differs"
            assert result.output.length == length
        return result

    def free_fate(self, record, result, index):
        # a frame that meets a host register write may go raw or be compressed with the
        # context that its key held before the write; the bench then expects the frame back
        # exactly, so a restore from the old template fails there
        key_id = self.key_of_index[index]
        self.uncertain_keys.add(key_id)
        parsed = result.parsed
        length = record["length"]
        carried = hpr.carried_bytes(parsed.window, parsed.format)
        header = hpr.fabric_header(hpr.KIND_COMPRESSED, parsed.format, index, BLOCK_ID, 0, 0, carried)
        out = hpr.compressed_output(parsed.window, length, header)
        restored = self.loop(record["egress_slice"], out, parsed.window, length, exact=False)
        assert restored.action == "restored"
        record.update(
            compressed_header=little(header), compressed_length=out.length,
            compressed_bytes=out.bytes, compressed_consumed=out.consumed,
            header_bytes=parsed.header_bytes, allow_raw=1, allow_compressed=1, key_id=key_id,
            sequence_relative=1, restored_bytes=restored.output.bytes,
            restored_consumed=restored.output.consumed)
        s = record["slice"]
        self.uncertain_counters.update(((s, hpr.COUNT_COMPRESSED), (s, hpr.COUNT_RAW),
                                        (record["egress_slice"], hpr.COUNT_RESTORED),
                                        (record["egress_slice"], hpr.COUNT_STRIPPED)))
        if result.kind == hpr.KIND_COMPRESSED:
            self.block.count(record["egress_slice"], hpr.COUNT_RESTORED)
        else:
            self.block.count(record["egress_slice"], hpr.COUNT_STRIPPED)

    def resolve_racy(self, record, result):
        # a frame that looked up while its key was being learned may go either way
        index = self.block.lookup(result.key, result.static, result.set, 0).index
        key_id = self.key_of_index[index]
        self.uncertain_keys.add(key_id)
        parsed = result.parsed
        carried = hpr.carried_bytes(parsed.window, parsed.format)
        header = hpr.fabric_header(hpr.KIND_COMPRESSED, parsed.format, index, BLOCK_ID, 0, 0, carried)
        length = record["length"]
        out = hpr.compressed_output(parsed.window, length, header)
        restored = self.loop(record["egress_slice"], out, parsed.window, length)
        record.update(
            compressed_header=little(header), compressed_length=out.length,
            compressed_bytes=out.bytes, compressed_consumed=out.consumed,
            header_bytes=parsed.header_bytes, allow_compressed=1, key_id=key_id,
            sequence_relative=1, restored_bytes=restored.output.bytes,
            restored_consumed=restored.output.consumed)
        s = record["slice"]
        self.uncertain_counters.update(((s, hpr.COUNT_COMPRESSED), (s, hpr.COUNT_RAW),
                                        (s, hpr.COUNT_LEARN_REQUESTS),
                                        (record["egress_slice"], hpr.COUNT_RESTORED),
                                        (record["egress_slice"], hpr.COUNT_STRIPPED)))
        self.dup_unknown = True

    def inject(self, slice_number, window, length):
        result = self.block.egress(slice_number, window, length)
        action = {"restored": ACTION_RESTORED, "stripped": ACTION_STRIPPED, "error": ACTION_ERROR}
        out = result.output
        return dict(window=little(window), expected_window=little(out.window), length=length,
                    expected_length=out.length, expected_bytes=out.bytes,
                    expected_consumed=out.consumed, expected_error=int(out.error),
                    action=action[result.action], slice=slice_number)

    def wait_learn(self, invariant=False):
        self.command(OP_WAIT_LEARN, self.block.learned, self.block.learn_full, int(invariant))

    def end(self):
        self.counter_checks()
        self.command(OP_END)

    def files(self):
        stem = os.path.join(CASES, "{}_s{}".format(self.name, self.seed))
        banner = "// generated by tests/gen_cases.py from model/hpr_model.py; do not edit\n"
        with open(stem + ".frames.hex", "w") as handle:
            handle.write(banner)
            for window in self.frames:
                handle.write(hex_word(little(window), 512) + "\n")
        with open(stem + ".meta.hex", "w") as handle:
            handle.write(banner)
            for values in self.records:
                handle.write(hex_word(pack(FRAME_FIELDS, values), width_of(FRAME_FIELDS)) + "\n")
        with open(stem + ".inject.hex", "w") as handle:
            handle.write(banner)
            for values in self.injections:
                handle.write(hex_word(pack(INJECT_FIELDS, values), width_of(INJECT_FIELDS)) + "\n")
        with open(stem + ".script.hex", "w") as handle:
            handle.write(banner)
            for value in self.commands:
                handle.write(hex_word(value, 256) + "\n")


# scenario parts

def rounds(flows):
    # one request a slice, and no two in one set, whose ways would then go by the arbiter's turn
    pending = list(flows)
    while pending:
        batch = []
        rest = []
        for flow in pending:
            if any(other.slice == flow.slice or other.set() == flow.set() for other in batch):
                rest.append(flow)
            else:
                batch.append(flow)
        yield batch
        pending = rest


def learn(case, flows, gap=0):
    for batch in rounds(flows):
        streams = [[] for _ in range(4)]
        for flow in batch:
            window, length = flow.frame(case.rng)
            streams[flow.slice].append((window, length, {"gap": gap}))
        before = case.block.learned
        case.phase(streams)
        case.wait_learn()
        assert case.block.learned == before + len(batch), "a learn did not take"


def hit_streams(case, flows, count, gaps=(0,), egress=None):
    streams = [[] for _ in range(4)]
    for s in range(4):
        own = [flow for flow in flows if flow.slice == s]
        if not own:
            continue
        for i in range(count):
            flow = case.rng.choice(own)
            window, length = flow.frame(case.rng)
            destination = (s + 1) % 4 if egress is None else egress(case.rng, s)
            streams[s].append((window, length, {"gap": case.rng.choice(gaps),
                                                "egress": destination}))
    return streams


def random_egress(rng, slice_number):
    return rng.randrange(4)


# carried fields that drive every ones' complement sum through its second carry
CARRY_PATTERNS = (
    dict(tos=0xFF, ident=0xFFFF, ttl=0xFF, udp_source=0xFFFF, udp_checksum=0xFFFF, pcp=7,
         traffic_class=0xFF, flow_label=0xFFFFF, hop_limit=0xFF),
    dict(tos=0xFF, ident=0xFFFF, ttl=0xFF, udp_source=0xFFFF, udp_checksum=0x0001, pcp=7,
         traffic_class=0xFF, flow_label=0xFFFFE, hop_limit=0x01),
    dict(tos=0x00, ident=0x0000, ttl=0x01, udp_source=0x0000, udp_checksum=0x0000, pcp=0,
         traffic_class=0x00, flow_label=0x00000, hop_limit=0x01),
    dict(tos=0x80, ident=0x7FFF, ttl=0xFF, udp_source=0x8000, udp_checksum=0xFFFE, pcp=4,
         traffic_class=0x80, flow_label=0x7FFFF, hop_limit=0x80),
)


def double_carry(window, format_code):
    carried = hpr.carried_bytes(window, format_code) + b"\0"
    total = sum(hpr.word_at(carried, 2 * i) for i in range(5))
    return (total & 0xFFFF) + (total >> 16) > 0xFFFF


def double_carry_frame(case, flow):
    # one free carried word is solved for, so that the sum of the carried words folds twice
    rng = case.rng
    code = min(flow.wire_format, 6)
    if code == 0:
        return flow.frame(rng, **CARRY_PATTERNS[0])
    free = 2 if code == 1 else 1
    while True:
        fields = dict(tos=rng.randrange(0xC0, 0x100), ttl=rng.randrange(0xC0, 0x100),
                      hop_limit=rng.randrange(0xC0, 0x100), traffic_class=rng.randrange(0xC0, 0x100),
                      pcp=7, udp_checksum=rng.randrange(0xC000, 0x10000),
                      udp_source=rng.randrange(0xC000, 0x10000), ident=rng.randrange(0xC000, 0x10000),
                      flow_label=rng.randrange(1 << 20))
        length = rng.choice((flow.header_bytes, 64, 128, 512))
        window, length = flow.frame(rng, length=max(length, flow.header_bytes), **fields)
        carried = hpr.carried_bytes(window, code) + b"\0"
        rest = sum(hpr.word_at(carried, 2 * i) for i in range(5) if i != free)
        value = None
        for target in (0x1FFFF, 0x2FFFE, 0x3FFFD, 0x4FFFC):
            if 0 <= target - rest <= 0xFFFF:
                value = target - rest
                break
        if value is None:
            continue
        if code == 1:
            fields["udp_source"] = value
        elif code in (2, 3):
            fields["flow_label"] = (fields["flow_label"] & 0xF0000) | value
        elif code in (4, 5):
            fields["ident"] = value
        else:
            fields["traffic_class"] = (fields["traffic_class"] & 0xF0) | (value >> 12)
            fields["flow_label"] = (((value >> 8) & 0xF) << 16) | ((value & 0xFF) << 8) | (
                fields["flow_label"] & 0xFF)
        window, length = flow.frame(rng, length=length, **fields)
        if double_carry(window, code):
            return window, length


def header_carry_frame(case, flow):
    # identification is solved for, so that the nine words of the IPv4 checksum test fold twice
    rng = case.rng
    l2 = 18 if flow.wire_format & 4 else 14
    while True:
        fields = dict(tos=rng.randrange(256), ttl=rng.randrange(1, 256), ident=0)
        length = max(rng.choice((flow.header_bytes, 64, 200, 1500)), flow.header_bytes)
        window, length = flow.frame(rng, length=length, **fields)
        header = window[l2:l2 + 20]
        rest = sum(hpr.word_at(header, 2 * i) for i in range(10) if i not in (2, 5))
        for target in (0x1FFFF, 0x2FFFE, 0x3FFFD, 0x4FFFC, 0x5FFFB, 0x6FFFA, 0x7FFF9, 0x8FFF8):
            if 0 <= target - rest <= 0xFFFF:
                fields["ident"] = target - rest
                return flow.frame(rng, length=length, **fields)


def carry_frames(case, flow, count=4):
    frames = []
    for i in range(count):
        if i % 4 == 3 and not flow.ipv6:
            frames.append(header_carry_frame(case, flow))
        elif i % 2:
            frames.append(double_carry_frame(case, flow))
        else:
            frames.append(flow.frame(case.rng, **CARRY_PATTERNS[i % len(CARRY_PATTERNS)]))
    return frames


def raw_variants(case, flow):
    rng = case.rng
    ipv4 = not flow.ipv6
    udp = flow.wire_format in (1, 3, 5)
    vlan = bool(flow.wire_format & 4)
    l2 = 18 if vlan else 14
    frames = []
    length = rng.randrange(max(flow.header_bytes, 60), 300)

    # truncated below the header
    frames.append(flow.frame(rng, length=rng.randrange(14, flow.header_bytes)))

    # padded minimum frames: the length fields give less than the frame
    if ipv4:
        frames.append(flow.frame(rng, length=max(60, flow.header_bytes + 6),
                                 total_length=flow.header_bytes - l2))
        frames.append(flow.frame(rng, length=length, bad_checksum=True))
    else:
        frames.append(flow.frame(rng, length=max(60, flow.header_bytes + 6),
                                 payload_length=flow.header_bytes - l2 - 40))
    if udp:
        frames.append(flow.frame(rng, length=length, udp_length=length - flow.header_bytes + 10))

    # another source
    other = HOSTS[(flow.slice + 2) % 4]
    frames.append(flow.frame(rng, length=length, src_mac=other.mac))
    frames.append(flow.frame(rng, length=length,
                             src_ip=other.ipv6 if flow.ipv6 else other.ipv4))

    # a destination on another block
    frames.append(flow.frame(rng, length=length, dst_mac=0x02AB00000000 | rng.getrandbits(24)))
    return frames


def unsupported_frames(case, flow):
    rng = case.rng
    length = rng.randrange(80, 200)
    frames = []
    if not flow.ipv6:
        frames.append(flow.frame(rng, length=length, flags_offset=0x2000))
        frames.append(flow.frame(rng, length=length, flags_offset=0x0010 | rng.randrange(2) << 14))
        frames.append(flow.frame(rng, length=length, ihl=6))
        frames.append(flow.frame(rng, length=length, version=6))
    else:
        frames.append(flow.frame(rng, length=length, version=4))
    frames.append(flow.frame(rng, length=length, ethertype=0x0806))
    frames.append(flow.frame(rng, length=length, ethertype=0x88A8))
    if flow.wire_format & 4:
        frames.append(flow.frame(rng, length=length, ethertype=hpr.ETHERTYPE_VLAN,
                                 inner_ethertype=hpr.ETHERTYPE_IPV4))
    return frames


def short_frames(case):
    frames = []
    for length in range(1, 14):
        window = bytes(case.rng.randrange(256) for _ in range(64))
        frames.append((window, length))
    return frames


def compressed_window(case, format_code, index, block_id, length, kind=hpr.KIND_COMPRESSED):
    rng = case.rng
    carried = bytes(rng.randrange(256) for _ in range(9))
    header = bytearray(hpr.fabric_header(kind & 3, format_code, index, block_id,
                                         rng.randrange(65536), rng.randrange(65536), carried))
    header[0] = (kind << 6) | (format_code << 3) | ((index >> 8) & 1)
    return bytes(header) + bytes(rng.randrange(256) for _ in range(48))


def egress_cases(case, flows_by_key, repeat=1):
    rng = case.rng
    injections = []
    for s in [s for s in range(4) for _ in range(repeat)]:
        # foreign block number
        for _ in range(2):
            window = compressed_window(case, rng.randrange(7), rng.randrange(512),
                                       FOREIGN_BLOCK_ID, 0)
            injections.append(case.inject(s, window, rng.randrange(16, 300)))

        # invalid kinds and format 7
        for kind in (0, 3):
            window = compressed_window(case, rng.randrange(7), rng.randrange(512), BLOCK_ID, 0,
                                       kind=kind)
            injections.append(case.inject(s, window, rng.randrange(16, 300)))
        window = compressed_window(case, 7, rng.randrange(512), BLOCK_ID, 0)
        injections.append(case.inject(s, window, rng.randrange(16, 300)))

        # shorter than a fabric header
        window = compressed_window(case, rng.randrange(7), rng.randrange(512), BLOCK_ID, 0)
        injections.append(case.inject(s, window, rng.randrange(1, 16)))
        window = bytearray(hpr.fabric_header(hpr.KIND_RAW, block_id=BLOCK_ID))
        window += bytes(rng.randrange(256) for _ in range(48))
        injections.append(case.inject(s, bytes(window), rng.randrange(1, 16)))

        # raw from another block is stripped like any raw header
        window = bytearray(hpr.fabric_header(hpr.KIND_RAW, block_id=FOREIGN_BLOCK_ID))
        window += bytes(rng.randrange(256) for _ in range(48))
        injections.append(case.inject(s, bytes(window), rng.randrange(17, 90)))

        # a fabric header alone, and a short payload, restored from a learned template
        for key_id, flow in list(flows_by_key.items())[s::4][:2]:
            index = next(i for i, k in case.key_of_index.items() if k == key_id)
            format_code = min(flow.wire_format, 6)
            for length in (16, 16 + rng.randrange(1, 40)):
                window = compressed_window(case, format_code, index, BLOCK_ID, length)
                injections.append(case.inject(s, window, length))
    return injections


def bind_phase(case, flows, count=2):
    streams = hit_streams(case, flows, count)
    case.phase(streams)


def key_ids_of(case, flows):
    result = {}
    for flow in flows:
        parsed = hpr.parse(flow.frame(random.Random(1), 200)[0], 200)
        key = hpr.make_key(flow.slice, parsed)
        lookup = case.block.lookup(key, hpr.make_static(parsed), hpr.set_of(key), 0)
        if lookup.key_match:
            result[case.key_of_index[lookup.index]] = flow
    return result


def index_of(case, flow):
    parsed = hpr.parse(flow.frame(random.Random(1), 200)[0], 200)
    key = hpr.make_key(flow.slice, parsed)
    lookup = case.block.lookup(key, hpr.make_static(parsed), hpr.set_of(key), 0)
    assert lookup.key_match
    return lookup.index


def key_id_of(case, flow):
    return case.key_of_index[index_of(case, flow)]


def start(case):
    case.command(OP_RESET, DOMAIN_CORE | DOMAIN_FABRIC, RESET_PULSE, RESET_PS, RESET_PS, 0)
    case.poll(hpr.REG_STATUS, 1, 3)

    # every counter reads zero before any traffic
    case.counter_checks()


# runs

def workload(case):
    rng = case.rng
    case.note("workload")
    start(case)
    case.setup_hosts()
    flows = []
    for s in range(4):
        for i in range(4):
            flows.append(Flow(rng, s, (s + 2 * i) % 8))
    learn(case, flows)
    bind_phase(case, flows)

    # steady state: one header a cycle in every stream, compressed and raw mixed
    streams = [[] for _ in range(4)]
    for s in range(4):
        own = [flow for flow in flows if flow.slice == s]
        for i in range(1250):
            flow = rng.choice(own)
            pick = rng.random()
            if pick < 0.8:
                length = rng.choice((64, 64, 64, 128, rng.randrange(64, 1519)))
                window, length = flow.frame(rng, length=max(length, flow.header_bytes))
            elif pick < 0.9:
                window, length = rng.choice(raw_variants(case, flow))
            else:
                window, length = rng.choice(unsupported_frames(case, flow))
            streams[s].append((window, length, {"egress": (s + 1) % 4}))
    case.note("steady state")
    case.phase(streams, measure=True, latency=True, wait=False)
    case.wait(120)
    case.command(OP_MEASURE, 1, 0, 0xFF)
    case.wait(1000)
    case.command(OP_MEASURE, 0, 1000, 0xFF)
    case.command(OP_PHASE_WAIT)
    case.command(OP_FIGURES)
    case.end()


def formats(case):
    rng = case.rng
    case.note("formats")
    start(case)
    case.setup_hosts()
    flows = [Flow(rng, code % 4, code) for code in range(8)]
    flows += [Flow(rng, (code + 1) % 4, code) for code in range(8)]
    learn(case, flows)
    bind_phase(case, flows, 3)
    backpressure = 0 if case.seed == 1 else 8

    # dr1 varying fields and lengths, every format raw and compressed
    case.note("dr1 dr2 every format")
    streams = [[] for _ in range(4)]
    for flow in flows:
        items = []
        for length in (flow.header_bytes, flow.header_bytes + 1, 63, 64, 65, 127, 128,
                       1500, 9000, rng.randrange(flow.header_bytes, 2000)):
            items.append(flow.frame(rng, length=max(length, flow.header_bytes)))
        items += carry_frames(case, flow)
        items += raw_variants(case, flow)
        items += unsupported_frames(case, flow)
        rng.shuffle(items)
        streams[flow.slice] += [(window, length, {"gap": rng.choice((0, 0, 1)),
                                                  "egress": rng.randrange(4)})
                                for window, length in items]
    for s in range(4):
        streams[s] += [(window, length, {"egress": rng.randrange(4)})
                       for window, length in short_frames(case)]

    # padded minimum frames: a TCP acknowledgement and UDP with 8 payload bytes
    for s in range(4):
        own = [flow for flow in flows if flow.slice == s and not flow.ipv6]
        for flow in own:
            if flow.wire_format in (0, 4):
                window, length = flow.frame(rng, length=60, total_length=40)
            else:
                window, length = flow.frame(rng, length=60, total_length=36, udp_length=16)
            streams[s].append((window, length, {"egress": rng.randrange(4)}))
    case.phase(streams, backpressure=backpressure)

    # dr4 foreign block number, invalid kinds and short windows at the egress
    case.note("dr4 egress errors")
    case.phase([[]] * 4, injections=egress_cases(case, key_ids_of(case, flows), repeat=3),
               backpressure=backpressure)
    case.end()


def free_set(case, avoid=()):
    while True:
        candidate = case.rng.randrange(256)
        if candidate in avoid or candidate in case.claimed_sets:
            continue
        if len(case.block.unreserved_ways(candidate)) == 2:
            case.claimed_sets.add(candidate)
            return candidate


def fresh_flow(case, slice_number, wire_format, **fields):
    # a flow whose set has both ways free and is kept for no other scenario
    while True:
        flow = Flow(case.rng, slice_number, wire_format, **fields)
        target = flow.set()
        if target not in case.claimed_sets and len(case.block.unreserved_ways(target)) == 2:
            case.claimed_sets.add(target)
            return flow


def workload_flows(case, per_slice):
    flows = []
    for s in range(4):
        for i in range(per_slice):
            flows.append(fresh_flow(case, s, case.rng.randrange(8)))
    return flows


def learning(case):
    rng = case.rng
    case.note("learning")
    start(case)
    case.setup_hosts()
    backpressure = 0 if case.seed == 1 else 16
    gaps = (0,) if case.seed == 1 else (0, 0, 1, 3)

    # every format on every slice; dr3 four ports to one destination
    case.note("every format every slice, dr3")
    shared = rng.getrandbits(32)
    flows = []
    for s in range(4):
        for code in range(8):
            if code == 1:
                flows.append(Flow(rng, s, 1, destination=2, dst_ip=shared, vid=0))
            else:
                flows.append(fresh_flow(case, s, code))
    learn(case, flows)
    case.phase(hit_streams(case, flows, 40, gaps, random_egress), backpressure=backpressure)

    # per-destination sequence and checksum, back to back and further apart
    case.note("sequence to one index")
    streams = [[] for _ in range(4)]
    for s in range(4):
        flow = rng.choice([f for f in flows if f.slice == s and f.wire_format in (1, 3, 5)])
        items = [flow.frame(rng) for _ in range(12)] + carry_frames(case, flow, 12)
        for gap, (window, length) in zip([0] * 16 + [1, 2, 0, 3, 0, 1, 5, 0], items):
            streams[s].append((window, length, {"gap": gap, "egress": rng.randrange(4)}))
    case.phase(streams, backpressure=backpressure)

    # d6 key match with other static fields: raw, counted, no second context, on
    # every slice, so that each slice's mismatch counter is seen to count
    case.note("d6 key match other static")
    streams = []
    for s in range(4):
        base = next(f for f in flows if f.slice == s and f.wire_format == 1)
        same = dict(dst_mac=base.dst_mac, dst_ip=base.dst_ip, vid=0)
        variants = [Flow(rng, s, 1, udp_destination=4792, **same), Flow(rng, s, 0, **same),
                    Flow(rng, s, 4, **same), Flow(rng, s, 1, flags_offset=0, **same)]
        streams.append([(*flow.frame(rng), {"gap": 2}) for flow in variants for _ in range(2)])
    learned = case.block.learned
    case.phase(streams)
    assert case.block.learned == learned
    assert all(case.block.counters[s][hpr.COUNT_STATIC_MISMATCH] == 8 for s in range(4))
    case.read(hpr.REG_LEARNED)
    for s in range(4):
        case.command(OP_COUNTER, s, hpr.COUNT_STATIC_MISMATCH, COUNTER_EXACT, 8)

    # d1 a destination off the block, or a host whose valid bit is clear, is never learned
    case.note("d1 foreign destination")
    far = fresh_flow(case, 1, 0, dst_mac=0x02AB00112233)
    near = fresh_flow(case, 0, 2, destination=3)
    again = next(f for f in flows if f.slice == 3 and f.wire_format == 5)
    again_index = index_of(case, again)
    case.write(hpr.REG_HOST + 0x60 + hpr.HOST_MAC_HI, HOSTS[3].mac >> 32)
    streams = [[(*near.frame(rng), {"gap": 3}) for _ in range(3)],
               [(*far.frame(rng), {"gap": 3}) for _ in range(3)], [],
               hit_streams(case, flows, 4)[3]]
    case.phase(streams)
    case.read(hpr.REG_LEARNED)
    case.write(hpr.REG_HOST + 0x60 + hpr.HOST_MAC_HI, (HOSTS[3].mac >> 32) | (1 << 31))
    learn(case, [near])

    # the valid bit alone, off and on again with the same addresses, ends every context of
    # the slice: one reads back invalid and reserved, and its next frame goes raw and is
    # learned again in the other way of its set
    case.note("valid bit alone")
    case.check_entry(again_index)
    learn(case, [again])
    assert index_of(case, again) == again_index ^ 0x100
    case.phase(hit_streams(case, [again], 4))

    # d2 a first frame that fails the length or checksum test raises no request
    case.note("d2 bad first frame")
    fresh = fresh_flow(case, 2, 0)
    streams = [[], [], [(*fresh.frame(rng, length=200, bad_checksum=True), {}),
                        (*fresh.frame(rng, length=60, total_length=40), {"gap": 20})]]
    case.phase(streams)
    case.read(hpr.REG_LEARNED)
    learn(case, [fresh])
    case.phase(hit_streams(case, [near, fresh], 4))

    # dr5 full sets on two ports while a third sustains one header a cycle
    case.note("dr5 full sets")
    sets = [free_set(case), free_set(case)]
    full = []
    for s in range(2):
        for code in (0, 5):
            flow = Flow(rng, s, code)
            flow.move_to_set(sets[s])
            full.append(flow)
    learn(case, full)
    case.phase(hit_streams(case, full, 3))
    misses = []
    for s in range(2):
        flow = Flow(rng, s, 3 - s)
        flow.move_to_set(sets[s])
        misses.append(flow)
    streams = [[(*misses[s].frame(rng, length=64 if s else 128), {}) for _ in range(600)]
               for s in range(2)]
    streams.append(hit_streams(case, flows, 600)[2])
    requests = [list(case.block.counters[s]) for s in range(2)]
    case.phase(streams, wait=False)
    case.wait(120)
    case.command(OP_MEASURE, 1, 0, 1 << 2)
    case.wait(400)
    case.command(OP_MEASURE, 0, 1000, 1 << 2)
    case.command(OP_PHASE_WAIT)
    assert all(case.block.counters[s][hpr.COUNT_LEARN_REQUESTS] ==
               requests[s][hpr.COUNT_LEARN_REQUESTS] for s in range(2))
    case.read(hpr.REG_LEARNED)

    # two slices ask for the last free way of one set
    case.note("learn full")
    target = free_set(case)
    first = Flow(rng, 2, 0)
    first.move_to_set(target)
    learn(case, [first])
    late = [Flow(rng, 2, 1), Flow(rng, 3, 0)]
    for flow in late:
        flow.move_to_set(target)
    full_drops = case.block.learn_full
    case.phase([[], [], [(*late[0].frame(rng), {})], [(*late[1].frame(rng), {"gap": 4})]])
    case.wait_learn()
    assert case.block.learn_full == full_drops + 1
    case.phase(hit_streams(case, [first] + late, 4))

    # dr6 invalidate with headers in flight, decision 4
    case.note("dr6 invalidate in flight")
    victim, keeper = full[0], full[1]
    victim_index = index_of(case, victim)
    group = case.next_group
    case.next_group += 1
    streams = [[(*victim.frame(rng), {"group": group, "egress": 1}) for _ in range(300)]]
    case.phase(streams, wait=False)
    case.wait(80)
    case.key_command(hpr.OP_INVALIDATE, victim_index)
    case.command(OP_PHASE_WAIT)
    case.check_entry(victim_index)

    case.note("learn before release")
    replacement = Flow(rng, 0, 3)
    replacement.move_to_set(sets[0])
    learned = case.block.learned
    case.phase([[(*victim.frame(rng), {"gap": 1}), (*replacement.frame(rng), {"gap": 1}),
                 (*replacement.frame(rng), {"gap": 5})]])
    assert case.block.learned == learned
    case.read(hpr.REG_LEARNED)

    case.note("release waits for held headers")
    case.stall(0, LINK_BUF_TX, True)
    case.stall(2, LINK_PORT_TX, True)
    injections = []
    for length in (90, 120, 300):
        window = compressed_window(case, victim.wire_format, victim_index, BLOCK_ID, length)
        injections.append(case.inject(2, window, length))
    case.phase([[(*keeper.frame(rng), {}) for _ in range(20)]], injections=injections, wait=False)
    case.wait(60)
    case.key_command(hpr.OP_RELEASE, victim_index, wait=False)
    case.ahb(hpr.REG_STATUS, expected=3, mask=3)
    case.wait(200)
    case.ahb(hpr.REG_STATUS, expected=3, mask=3)
    case.stall(0, LINK_BUF_TX, False)
    case.stall(2, LINK_PORT_TX, False)
    case.poll(hpr.REG_STATUS, 1, 3)
    case.command(OP_PHASE_WAIT)
    case.check_entry(victim_index)

    case.note("learn after release")
    learn(case, [replacement])
    assert index_of(case, replacement) == victim_index
    case.phase(hit_streams(case, [replacement], 6))

    # d3 two requests for one key: written once
    case.note("d3 duplicate requests")
    twice = fresh_flow(case, 3, 1)
    case.phase([[], [], [], [(*twice.frame(rng), {"racy": True}) for _ in range(40)]])
    case.duplicate_bursts += 1
    case.wait_learn(invariant=True)
    case.phase(hit_streams(case, [twice], 6))

    # d6 a tagged header that differs from its context in the DEI bit alone goes raw and
    # is counted, and the same header with the learned bit is still compressed
    case.note("d6 dei alone")
    streams = []
    for s in range(4):
        tagged = next(f for f in flows if f.slice == s and f.wire_format == 4 + s % 2)
        items = [(*tagged.frame(rng, dei=1), {"gap": 1}) for _ in range(2)]
        items.append((*tagged.frame(rng), {"gap": 1}))
        streams.append(items)
    mismatches = [case.block.counters[s][hpr.COUNT_STATIC_MISMATCH] for s in range(4)]
    learned = case.block.learned
    case.phase(streams)
    assert case.block.learned == learned
    assert all(case.block.counters[s][hpr.COUNT_STATIC_MISMATCH] == mismatches[s] + 2 for s in range(4))

    # a host register write against traffic of its slice: frames from the old and the new
    # address around the write may go raw or compressed, and each comes back as it was sent;
    # the set is full, so the new address cannot be learned before the release
    case.note("host write against traffic")
    moving = next(f for f in flows if f.slice == 1 and f.wire_format == 0)
    moving_index = index_of(case, moving)
    neighbour = Flow(rng, 3, 1, destination=2)
    neighbour.move_to_set(moving.set())
    learn(case, [neighbour])
    renumbered = HOSTS[1].ipv4 ^ 0x00FF0000
    group = case.next_group
    case.next_group += 1
    others = [f for f in flows if f.slice in (0, 2)] + [again, neighbour]
    streams = hit_streams(case, others, 150, gaps=(0, 5, 20))
    streams[1] = []
    for _ in range(150):
        streams[1].append((*moving.frame(rng), {"group": group, "gap": 9}))
        streams[1].append((*moving.frame(rng, src_ip=renumbered), {"free": moving_index, "gap": 9}))
    case.phase(streams, backpressure=backpressure, wait=False)
    case.wait(60)
    case.write(hpr.REG_HOST + 0x20 + hpr.HOST_IPV4, renumbered)
    case.command(OP_PHASE_WAIT)
    case.check_entry(moving_index)
    case.check_entry(index_of(case, neighbour))
    case.key_command(hpr.OP_RELEASE, moving_index)
    learn_frame(case, moving, src_ip=renumbered)
    assert index_of(case, moving) == moving_index
    case.phase([[], [(*moving.frame(rng, src_ip=renumbered), {"gap": 1}) for _ in range(6)]])

    # the host address change of slice 0 from M1 to M2 with no traffic running: a frame from
    # M2 to the destination learned from M1 goes raw, during the sweep and after it, while
    # another slice's context in the same set keeps compressing
    case.note("host change ipv4")
    old_host = (0x0A2D5F2C0B09, 0x0A2D0009)
    new_host = (0x1A955B894180, 0x0A2D0180)
    address_change(case, 0, old_host, new_host, wire_format=0, destination=2, learn_length=34)

    # the same with IPv6 sources, only the IPv6 words of slice 2 written
    case.note("host change ipv6")
    renumbered = HOSTS[2].ipv6 ^ (0x5A5A << 48)
    address_change(case, 2, (HOSTS[2].mac, HOSTS[2].ipv6), (HOSTS[2].mac, renumbered),
                   wire_format=2, destination=1)
    case.end()


def host_writes(case, slice_number, old, new, ipv6):
    # old and new are (MAC, IP) of a slice's host; only the words that change are written
    base = hpr.REG_HOST + 0x20 * slice_number
    if new[0] != old[0]:
        case.write(base + hpr.HOST_MAC_LO, new[0] & 0xFFFFFFFF)
        case.write(base + hpr.HOST_MAC_HI, (new[0] >> 32) | (1 << 31))
    if new[1] != old[1] and not ipv6:
        case.write(base + hpr.HOST_IPV4, new[1])
    elif new[1] != old[1]:
        for k in range(4):
            case.write(base + hpr.HOST_IPV6 + 4 * k, (new[1] >> (32 * k)) & 0xFFFFFFFF)


def learn_frame(case, flow, length=None, **changes):
    learned = case.block.learned
    case.phase([[] for _ in range(flow.slice)] + [[(*flow.frame(case.rng, length, **changes), {})]])
    case.wait_learn()
    assert case.block.learned == learned + 1, "a learn did not take"


def address_change(case, slice_number, old, new, wire_format, destination, learn_length=None):
    rng = case.rng
    ipv6 = bool(wire_format & 2)
    host = HOSTS[slice_number]
    host_writes(case, slice_number, (host.mac, host.ipv6 if ipv6 else host.ipv4), old, ipv6)
    flow = Flow(rng, slice_number, wire_format, destination=destination, src_mac=old[0], src_ip=old[1])
    if 64 not in case.claimed_sets and len(case.block.unreserved_ways(64)) == 2:
        case.claimed_sets.add(64)
        flow.move_to_set(64)
    else:
        flow.move_to_set(free_set(case))
    neighbour = Flow(rng, 3 if slice_number != 3 else 1, 1, destination=2)
    neighbour.move_to_set(flow.set())
    learn_frame(case, flow, learn_length)
    index = index_of(case, flow)
    learn(case, [neighbour])
    case.phase([[] for _ in range(slice_number)] + [[(*flow.frame(rng), {}) for _ in range(4)]])

    moved = dict(src_mac=new[0], src_ip=new[1])
    host_writes(case, slice_number, old, new, ipv6)
    streams = [[] for _ in range(4)]
    streams[slice_number] = [(*flow.frame(rng, 64, **moved), {"gap": 2}) for _ in range(3)]
    streams[neighbour.slice] = [(*neighbour.frame(rng), {"gap": 1}) for _ in range(6)]
    case.phase(streams, during_sweep=True)
    streams[slice_number] = [(*flow.frame(rng, **moved), {"gap": 1}) for _ in range(4)]
    streams[neighbour.slice] = [(*neighbour.frame(rng), {"gap": 1}) for _ in range(4)]
    case.phase(streams)

    # the old context until its release, then a new one from the new address
    case.check_entry(index)
    case.check_entry(index_of(case, neighbour))
    case.key_command(hpr.OP_RELEASE, index)
    learn_frame(case, flow, **moved)
    assert index_of(case, flow) == index
    case.phase([[] for _ in range(slice_number)] + [[(*flow.frame(rng, **moved), {}) for _ in range(6)]])


def contention(case):
    rng = case.rng
    case.note("contention")
    start(case)
    case.setup_hosts()
    backpressure = 0 if case.seed == 1 else 8
    flows = workload_flows(case, 3)
    learn(case, flows)
    bind_phase(case, flows)

    # template write against egress reads, state initialization against updates, and the
    # key write against lookups: two slices learn while every slice streams hits
    case.note("learning under traffic")
    for round_number in range(4):
        streams = hit_streams(case, flows, 120, egress=random_egress)
        for s in ((2 * round_number) % 4, (2 * round_number + 1) % 4):
            newcomer = fresh_flow(case, s, rng.randrange(8))
            position = rng.randrange(10, 60)
            streams[s].insert(position, (*newcomer.frame(rng), {"egress": rng.randrange(4)}))
            flows.append(newcomer)
        case.phase(streams, backpressure=backpressure)
        case.wait_learn()

    # the allocator reads the table for a command while lookups run
    case.note("table read against lookups")
    case.phase(hit_streams(case, flows, 200), backpressure=backpressure, wait=False)
    sampled = rng.sample(flows, 2)
    for flow in sampled:
        case.check_entry(index_of(case, flow))
    case.command(OP_PHASE_WAIT)
    case.phase(hit_streams(case, sampled, 4))

    # each slice's ingress and egress drain alone: a command waits for the headers that the
    # slice holds, and ends once they have left with nothing behind them
    case.note("drain per slice")
    spare = 0x100 | free_set(case)
    for s in range(4):
        flow = rng.choice([f for f in flows if f.slice == s])
        case.stall(s, LINK_BUF_TX, True)
        case.stall(s, LINK_PORT_TX, True)
        injections = []
        for _ in range(12):
            window = bytearray(hpr.fabric_header(hpr.KIND_RAW, block_id=BLOCK_ID))
            window += bytes(rng.randrange(256) for _ in range(48))
            injections.append(case.inject(s, bytes(window), rng.randrange(17, 200)))
        streams = [[] for _ in range(4)]
        streams[s] = [(*flow.frame(rng), {"egress": (s + 1) % 4}) for _ in range(24)]
        case.phase(streams, injections=injections, wait=False)
        case.wait(60)
        case.key_command(hpr.OP_INVALIDATE, spare, wait=False)
        case.ahb(hpr.REG_STATUS, expected=3, mask=3)
        case.stall(s, LINK_BUF_TX, False)
        case.wait(80)
        case.ahb(hpr.REG_STATUS, expected=3, mask=3)
        case.stall(s, LINK_PORT_TX, False)
        case.poll(hpr.REG_STATUS, 1, 3, limit=40)
        case.command(OP_PHASE_WAIT)

    # a command holds a learn request back, and neither interrupts the other
    case.note("command against learn request")
    target = rng.choice([f for f in flows if f.slice == 2])
    waiting = fresh_flow(case, 1, rng.randrange(8))
    learned = case.block.learned
    case.stall(0, LINK_BUF_TX, True)
    streams = hit_streams(case, [f for f in flows if f.slice == 0], 20)
    streams[1] = [(*waiting.frame(rng), {"gap": 150})]
    case.phase(streams, wait=False)
    case.wait(20)
    case.key_command(hpr.OP_INVALIDATE, index_of(case, target), wait=False)
    case.ahb(hpr.REG_STATUS, expected=3, mask=3)
    case.wait(250)
    case.ahb(hpr.REG_LEARNED, expected=learned, mask=0xFFFFFFFF)
    case.ahb(hpr.REG_STATUS, expected=3, mask=3)
    case.stall(0, LINK_BUF_TX, False)
    case.poll(hpr.REG_STATUS, 1, 3)
    case.command(OP_PHASE_WAIT)
    case.wait_learn()
    flows.remove(target)

    # two headers to one index, back to back and further apart
    case.note("one index back to back")
    streams = [[] for _ in range(4)]
    for s in range(4):
        flow = rng.choice([f for f in flows if f.slice == s])
        for gap in [0] * 12 + [1, 0, 2, 0, 0, 3, 1, 7]:
            streams[s].append((*flow.frame(rng), {"gap": gap, "egress": rng.randrange(4)}))
    case.phase(streams, backpressure=backpressure)

    # every output ready high and low in runs of one cycle to thirty, with headers back to back
    case.note("output stalls in runs")
    case.phase(traffic(case, flows, 400), backpressure=32)
    case.end()


def ahb(case):
    rng = case.rng
    case.note("ahb")
    start(case)

    case.note("id status idle busy")
    case.read(hpr.REG_ID, zero_wait=True)
    case.read(hpr.REG_STATUS)
    case.ahb(hpr.REG_ID, trans=TRANS_IDLE, zero_wait=True)
    case.ahb(hpr.REG_HOST, trans=TRANS_BUSY, zero_wait=True)
    case.ahb(hpr.REG_KEY_CMD, write=True, data=0x20001, trans=TRANS_IDLE, zero_wait=True)

    case.note("host registers")
    for s in range(4):
        base = hpr.REG_HOST + 0x20 * s
        case.write(base + hpr.HOST_MAC_LO, rng.getrandbits(32))
        case.write(base + hpr.HOST_MAC_HI, rng.getrandbits(16) | (rng.getrandbits(1) << 31))
        case.write(base + hpr.HOST_IPV4, rng.getrandbits(32))
        for k in range(4):
            case.write(base + hpr.HOST_IPV6 + 4 * k, rng.getrandbits(32))
    for s in range(4):
        for offset in range(0, 0x1C, 4):
            case.read(hpr.REG_HOST + 0x20 * s + offset)

    case.note("error responses")
    for size in (0, 1, 3):
        case.read(hpr.REG_HOST + hpr.HOST_IPV4, size=size)
        case.write(hpr.REG_HOST + hpr.HOST_IPV4, rng.getrandbits(32), size=size)
        case.read(hpr.REG_ID, size=size)
    for address in (0x001, 0x002, 0x049, 0x04A, 0x103):
        case.read(address)
        case.write(address, rng.getrandbits(32))
    for address in (0x018, 0x01C, 0x05C, 0x07C, 0x09C, 0x0BC, 0x0C0, 0x0FC, 0x180, 0x7FC, 0xFFC):
        case.read(address)
        case.write(address, rng.getrandbits(32))
    read_only = [hpr.REG_ID, hpr.REG_STATUS, hpr.REG_LEARNED, hpr.REG_LEARN_FULL,
                 hpr.REG_LEARN_DUP, hpr.REG_COUNTERS, hpr.REG_COUNTERS + 0x7C]
    read_only += [hpr.REG_KEY_DATA + 4 * k for k in range(8)]
    for address in read_only:
        case.write(address, rng.getrandbits(32))
    case.read(hpr.REG_HOST + hpr.HOST_IPV4)
    case.read(hpr.REG_ID)
    case.read(hpr.REG_LEARNED)

    case.note("key table entries")
    case.setup_hosts()
    flows = workload_flows(case, 1)
    learn(case, flows)
    bind_phase(case, flows, 4)
    for flow in flows:
        case.check_entry(index_of(case, flow))
    empty = free_set(case)
    case.key_command(hpr.OP_READ, 0x100 | empty)
    case.read(hpr.REG_KEY_CMD)
    for k in range(8):
        case.read(hpr.REG_KEY_DATA + 4 * k)

    # a release of a valid entry leaves it as it is
    case.key_command(hpr.OP_RELEASE, index_of(case, flows[2]))
    case.check_entry(index_of(case, flows[2]))
    case.phase(hit_streams(case, [flows[2]], 4))

    case.note("key command while busy")
    target_index = index_of(case, flows[1])
    case.stall(0, LINK_BUF_TX, True)
    case.phase(hit_streams(case, [flows[0]], 20), wait=False)
    case.wait(40)
    case.key_command(hpr.OP_INVALIDATE, target_index, wait=False)
    case.ahb(hpr.REG_STATUS, expected=3, mask=3)
    case.ahb(hpr.REG_KEY_CMD, data=(hpr.OP_RELEASE << 16) | target_index, write=True,
             expect=EXPECT_ERROR)
    case.read(hpr.REG_KEY_CMD)
    case.stall(0, LINK_BUF_TX, False)
    case.poll(hpr.REG_STATUS, 1, 3)
    case.command(OP_PHASE_WAIT)
    case.check_entry(target_index)
    case.end()


def core_reset(case):
    case.block.reset()
    case.key_of_index = {}
    case.uncertain_counters = set()
    case.dup_unknown = False
    case.duplicate_bursts = 0
    case.claimed_sets = set()


def raw_only(case, count):
    streams = [[] for _ in range(4)]
    for s in range(4):
        flow = Flow(case.rng, s, case.rng.randrange(4))
        for _ in range(count):
            streams[s].append((*flow.frame(case.rng, ethertype=0x0806), {}))
    injections = []
    for s in range(4):
        window = bytearray(hpr.fabric_header(hpr.KIND_RAW, block_id=BLOCK_ID))
        window += bytes(case.rng.randrange(256) for _ in range(48))
        injections.append(case.inject(s, bytes(window), case.rng.randrange(17, 200)))
    return streams, injections


def traffic(case, flows, count, backpressure=0):
    streams = hit_streams(case, flows, count, egress=random_egress)
    for s in range(4):
        for flow in [f for f in flows if f.slice == s][:1]:
            for window, length in unsupported_frames(case, flow)[:3]:
                streams[s].insert(case.rng.randrange(len(streams[s]) + 1),
                                  (window, length, {"egress": case.rng.randrange(4)}))
    return streams


def restart(case, per_slice=1):
    case.poll(hpr.REG_STATUS, 1, 3)
    case.setup_hosts()
    flows = workload_flows(case, per_slice)
    learn(case, flows)
    bind_phase(case, flows)
    return flows


def resets(case):
    rng = case.rng
    case.note("resets")

    # both resets together at their minimum length, from power-up
    case.note("both at minimum from start")
    start(case)
    flows = restart(case, 2)

    # the fabric reset alone leaves traffic untouched, takes no transfer while it is low, and
    # the first access after it works
    case.note("fabric reset mid traffic")
    case.phase(traffic(case, flows, 150), wait=False)
    case.wait(60)
    case.command(OP_RESET, DOMAIN_FABRIC, RESET_PULSE, 0, RESET_PS, 0)
    case.read(hpr.REG_ID, zero_wait=True)
    case.read(hpr.REG_HOST + hpr.HOST_IPV4)
    case.command(OP_PHASE_WAIT)
    case.phase(traffic(case, flows, 100), wait=False)
    case.command(OP_RESET, DOMAIN_FABRIC, RESET_ASSERT, 0, 0, 0)
    case.wait(30)
    case.ahb(hpr.REG_HOST + 0x20 + hpr.HOST_IPV4, data=0x0BADF00D, write=True, zero_wait=True)
    case.command(OP_RESET, DOMAIN_FABRIC, RESET_RELEASE, 0, 0, 0)
    case.read(hpr.REG_HOST + 0x20 + hpr.HOST_IPV4)
    case.command(OP_PHASE_WAIT)

    # the core reset alone, with accesses during it and traffic from its first cycle after
    case.note("core reset mid traffic")
    case.phase(traffic(case, flows, 150), wait=False)
    case.wait(60)
    case.command(OP_RESET, DOMAIN_CORE, RESET_ASSERT, 0, 0, 0)
    core_reset(case)
    case.ahb(hpr.REG_LEARNED, expect=EXPECT_ERROR)
    case.ahb(hpr.REG_HOST + 0x20 + hpr.HOST_IPV4, data=0x12345678, write=True, expect=EXPECT_ERROR)
    case.read(hpr.REG_ID, zero_wait=True)
    case.command(OP_RESET, DOMAIN_CORE, RESET_RELEASE, 0, 0, 0)
    streams, injections = raw_only(case, 6)
    case.phase(streams, injections=injections, wait=False)
    case.ahb(hpr.REG_LEARNED, expect=EXPECT_EITHER, expected=0, mask=0xFFFFFFFF)

    # a key command written during the table clear waits for it, and host registers read zero
    case.check_entry(flows[0].set() | 0x100)
    for offset in range(0, 0x1C, 4):
        case.read(hpr.REG_HOST + 0x40 + offset)
    case.command(OP_PHASE_WAIT)
    flows = restart(case, 2)

    # both resets together in mid traffic, each at its minimum length
    case.note("both resets mid traffic")
    case.phase(traffic(case, flows, 150), backpressure=3, wait=False)
    case.wait(45)
    case.command(OP_RESET, DOMAIN_CORE | DOMAIN_FABRIC, RESET_PULSE, RESET_PS, RESET_PS,
                 3300 if case.seed == 1 else 0)
    core_reset(case)
    case.ahb(hpr.REG_LEARNED, expect=EXPECT_EITHER, expected=0, mask=0xFFFFFFFF)
    case.poll(hpr.REG_LEARNED, 0, 0xFFFFFFFF)
    case.counter_checks()
    streams, injections = raw_only(case, 3)
    case.phase(streams, injections=injections)
    flows = restart(case, 1)

    # from a random state: random windows on every link, then both resets
    case.note("random state then resets")
    case.command(OP_GARBAGE, 300)
    case.command(OP_RESET, DOMAIN_CORE | DOMAIN_FABRIC, RESET_PULSE, RESET_PS, RESET_PS,
                 rng.randrange(0, 20000))
    core_reset(case)
    flows = restart(case, 1)
    case.phase(traffic(case, flows, 40))

    # a reset in each cycle of an AHB transfer that crosses to the core
    case.note("core reset across a transfer")
    for cycles in range(case.seed - 1, 40, 2):
        value = rng.getrandbits(32)
        case.write(hpr.REG_HOST + hpr.HOST_IPV4, value)
        case.command(OP_AHB_RESET, DOMAIN_CORE, cycles, 0, hpr.REG_HOST + hpr.HOST_IPV4, value, 0)
        core_reset(case)
    case.note("fabric reset across a transfer")
    for cycles in range(0, 12):
        old = rng.getrandbits(32)
        new = rng.getrandbits(32)
        address = hpr.REG_HOST + 0x20 + hpr.HOST_IPV4
        case.write(address, old)
        case.command(OP_AHB_RESET, DOMAIN_FABRIC, cycles, 1, address, old, new)
        case.write(address, new)

    # a core reset alone, then frames from the first cycle after the key table clear. The
    # host register writes start sweeps that may still answer the first lookups, so the
    # frames go raw until their destination is learned after the sweep, and then compressed.
    case.note("learn as the clear ends")
    case.command(OP_RESET, DOMAIN_CORE, RESET_PULSE, RESET_PS, 0, 0)
    core_reset(case)
    base = hpr.REG_HOST
    case.write(base + hpr.HOST_MAC_LO, HOSTS[0].mac & 0xFFFFFFFF)
    case.write(base + hpr.HOST_MAC_HI, (HOSTS[0].mac >> 32) | (1 << 31))
    case.write(base + hpr.HOST_IPV4, HOSTS[0].ipv4)
    early = fresh_flow(case, 0, 0, destination=0)
    learned = case.block.learned
    case.phase([[(*early.frame(rng), {"racy": True, "gap": 49}) for _ in range(80)]],
               during_sweep=True)
    assert case.block.learned == learned + 1
    case.wait_learn(invariant=True)
    case.phase([[(*early.frame(rng), {"egress": 0}) for _ in range(8)]])

    # a fabric reset that cuts a write with a second write pipelined behind it, from a master
    # that drops the bus at once and from one whose reset passes a synchronizer like the
    # slave's: every register then holds its old or its written value, and no key command
    # made of bus data runs (the master leaves an invalidate of a live context on HWDATA).
    # Seed 1 writes two host words of slice 3 and seed 2 two read commands, since a key
    # command waits behind the sweep that a host write starts.
    case.note("fabric reset cuts a write")
    guarded = index_of(case, early)
    host_word = hpr.REG_HOST + 0x60 + hpr.HOST_IPV6 + 4
    case.write(host_word - 4, 0x5F31A7C0)
    case.write(host_word, 0x830EDC56)
    case.key_command(hpr.OP_READ, guarded ^ 0x100)
    if case.seed == 1:
        writes = [(host_word, 0x830EDC56, 0x8C01D356), (host_word - 4, 0x5F31A7C0, 0x61C2085B)]
    else:
        old_command = (hpr.OP_READ << 16) | (guarded ^ 0x100)
        writes = [(hpr.REG_KEY_CMD, old_command, (hpr.OP_READ << 16) | guarded),
                  (hpr.REG_KEY_CMD, old_command, (hpr.OP_READ << 16) | (guarded ^ 0x180))]
    # six fabric cycles in eighths from the first address phase, and as many from the end of
    # the first write, over which the second write goes from abandoned to written
    for kind in (MASTER_AT_ONCE, MASTER_SYNCHRONIZED):
        for origin in range(2):
            for position in range(48):
                case.command(OP_AHB_CUT, position | (kind << 8) | (origin << 9),
                             writes[0][0] | (writes[1][0] << 16), *writes[0][1:], *writes[1][1:],
                             (hpr.OP_INVALIDATE << 16) | guarded)
    case.read(host_word - 4)
    case.read(host_word)
    case.read(hpr.REG_KEY_CMD)
    case.check_entry(guarded)
    case.phase([[(*early.frame(rng), {"egress": 0}) for _ in range(8)]])

    case.note("after the sweeps")
    flows = restart(case, 1)
    case.phase(traffic(case, flows, 40))
    case.end()


TESTS = {"workload": workload, "formats": formats, "learning": learning,
         "contention": contention, "ahb": ahb, "resets": resets}


def generate(name, seed):
    case = Case(name, seed)
    TESTS[name](case)
    case.files()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", choices=sorted(TESTS))
    parser.add_argument("--seed", type=int)
    arguments = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    for name, seed in RUNS:
        if arguments.test and name != arguments.test:
            continue
        if arguments.seed and seed != arguments.seed:
            continue
        global BLOCK_ID, FOREIGN_BLOCK_ID
        BLOCK_ID, FOREIGN_BLOCK_ID = SEED_BLOCK_IDS[seed]
        case = generate(name, seed)
        print("{}_s{}: {} frames, {} injections, {} commands".format(
            name, seed, len(case.records), len(case.injections), len(case.commands)))


if __name__ == "__main__":
    main()
