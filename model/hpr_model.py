from dataclasses import dataclass, field

WINDOW_BYTES = 64
FABRIC_BYTES = 16
CARRIED_BYTES = 9
RAW_WINDOW_BYTES = WINDOW_BYTES - FABRIC_BYTES
CONTEXTS = 512
SLICES = 4
COUNTERS = 8

KIND_RAW = 1
KIND_COMPRESSED = 2

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_UDP = 17

HEADER_BYTES = {0: 34, 1: 42, 2: 54, 3: 62, 4: 38, 5: 46, 6: 58}

# (offset, size) of each carried field, in the order of the carried bytes
CARRIED_FIELDS = {
    0: ((15, 1), (18, 2), (22, 1)),
    1: ((15, 1), (18, 2), (22, 1), (34, 2), (40, 2)),
    2: ((14, 4), (21, 1)),
    3: ((14, 4), (21, 1), (54, 2), (60, 2)),
    4: ((14, 1), (19, 1), (22, 2), (26, 1)),
    5: ((14, 1), (19, 1), (22, 2), (26, 1), (38, 2), (44, 2)),
    6: ((14, 1), (18, 4), (25, 1)),
}

# slice counters
COUNT_COMPRESSED = 0
COUNT_RAW = 1
COUNT_STATIC_MISMATCH = 2
COUNT_LEARN_REQUESTS = 3
COUNT_RESTORED = 4
COUNT_STRIPPED = 5
COUNT_EGRESS_ERRORS = 6
COUNT_RECEIVED = 7

# register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_KEY_CMD = 0x008
REG_LEARNED = 0x00C
REG_LEARN_FULL = 0x010
REG_LEARN_DUP = 0x014
REG_KEY_DATA = 0x020
REG_HOST = 0x040
REG_COUNTERS = 0x100
ID_VALUE = 0x4B485052

HOST_MAC_LO = 0x0
HOST_MAC_HI = 0x4
HOST_IPV4 = 0x8
HOST_IPV6 = 0xC

OP_READ = 1
OP_INVALIDATE = 2
OP_RELEASE = 3

RESP_OKAY = 0
RESP_ERROR = 1

ENTRY_VALID_BIT = 235
ENTRY_RESERVED_BIT = 236
KEY_SLICE_SHIFT = 189


def mask_bits(width):
    return (1 << width) - 1


def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ones_sum(words):
    total = 0
    for word in words:
        total = ones_add(total, word)
    return total


def word_at(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def put_word(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def ipv4_checksum(header):
    words = [word_at(header, 2 * i) for i in range(10) if i != 5]
    return ~ones_sum(words) & 0xFFFF


def rfc1624_update(checksum, old_word, new_word):
    # equation 3 of RFC 1624: HC' = ~(~HC + ~m + m')
    total = ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF)
    total = ones_add(total, new_word)
    return ~total & 0xFFFF


def window_bytes(window, length):
    data = bytearray(window[:WINDOW_BYTES].ljust(WINDOW_BYTES, b"\0"))
    for i in range(min(length, WINDOW_BYTES), WINDOW_BYTES):
        data[i] = 0
    return data


@dataclass
class Parsed:
    supported: bool = False
    wire_format: int = 0
    format: int = 0
    vlan: bool = False
    ipv6: bool = False
    udp: bool = False
    l2: int = 14
    l4: int = 0
    header_bytes: int = 0
    dst_mac: int = 0
    src_mac: int = 0
    vid: int = 0
    dei: int = 0
    src_ip: int = 0
    dst_ip: int = 0
    protocol: int = 0
    flags_offset: int = 0
    udp_dst_port: int = 0
    window: bytes = b""


def parse(window, length):
    data = window_bytes(window, length)
    parsed = Parsed(window=bytes(data))
    parsed.dst_mac = int.from_bytes(data[0:6], "big")
    parsed.src_mac = int.from_bytes(data[6:12], "big")
    ethertype = word_at(data, 12)
    if ethertype == ETHERTYPE_VLAN:
        parsed.vlan = True
        parsed.l2 = 18
        tag = word_at(data, 14)
        parsed.dei = (tag >> 12) & 1
        parsed.vid = tag & 0xFFF
        ethertype = word_at(data, 16)
    l2 = parsed.l2
    version = data[l2] >> 4

    if ethertype == ETHERTYPE_IPV4:
        ihl = data[l2] & 0xF
        flags_offset = word_at(data, l2 + 6)
        fragment = (flags_offset & 0x2000) or (flags_offset & 0x1FFF)
        if version != 4 or ihl != 5 or fragment:
            return parsed
        parsed.flags_offset = flags_offset
        parsed.protocol = data[l2 + 9]
        parsed.src_ip = int.from_bytes(data[l2 + 12:l2 + 16], "big")
        parsed.dst_ip = int.from_bytes(data[l2 + 16:l2 + 20], "big")
        parsed.l4 = l2 + 20
    elif ethertype == ETHERTYPE_IPV6:
        if version != 6:
            return parsed
        parsed.ipv6 = True
        parsed.protocol = data[l2 + 6]
        parsed.src_ip = int.from_bytes(data[l2 + 8:l2 + 24], "big")
        parsed.dst_ip = int.from_bytes(data[l2 + 24:l2 + 40], "big")
        parsed.l4 = l2 + 40
    else:
        return parsed

    parsed.supported = True
    parsed.udp = parsed.protocol == PROTOCOL_UDP
    parsed.wire_format = (parsed.vlan << 2) | (parsed.ipv6 << 1) | parsed.udp
    parsed.format = parsed.wire_format
    if parsed.format == 7:
        # 66 bytes do not fit: the UDP header stays in the payload
        parsed.format = 6
        parsed.udp = False
    if parsed.udp:
        parsed.udp_dst_port = word_at(data, parsed.l4 + 2)
    parsed.header_bytes = HEADER_BYTES[parsed.format]
    return parsed


def make_key(slice_number, parsed):
    key = slice_number
    key = (key << 48) | parsed.dst_mac
    key = (key << 12) | parsed.vid
    key = (key << 1) | int(parsed.ipv6)
    key = (key << 128) | parsed.dst_ip
    return key


def make_static(parsed):
    value = parsed.format
    value = (value << 1) | parsed.dei
    value = (value << 16) | parsed.flags_offset
    value = (value << 8) | parsed.protocol
    value = (value << 16) | parsed.udp_dst_port
    return value


def set_of(key):
    result = 0
    for i in range(24):
        result ^= (key >> (8 * i)) & 0xFF
    return result


def carried_bytes(window, format_code):
    carried = bytearray()
    for offset, size in CARRIED_FIELDS[format_code]:
        carried += bytes(window[offset:offset + size])
    return bytes(carried.ljust(CARRIED_BYTES, b"\0"))


def carried_sum(carried):
    padded = bytes(carried) + b"\0"
    return ones_sum(word_at(padded, 2 * i) for i in range(5))


def fabric_header(kind, format_code=0, index=0, block_id=0, sequence=0, checksum=0,
                  carried=bytes(CARRIED_BYTES)):
    header = bytearray(FABRIC_BYTES)
    header[0] = (kind << 6) | (format_code << 3) | ((index >> 8) & 1)
    header[1] = index & 0xFF
    header[2] = block_id & 0xF
    put_word(header, 3, sequence & 0xFFFF)
    put_word(header, 5, checksum)
    header[7:16] = carried
    return bytes(header)


@dataclass
class Output:
    window: bytes
    length: int
    bytes: int
    consumed: int
    error: bool = False


def raw_output(window, length, block_id):
    data = window_bytes(window, length)
    carried = min(length, RAW_WINDOW_BYTES)
    out = fabric_header(KIND_RAW, block_id=block_id) + bytes(data[:carried])
    return Output(out.ljust(WINDOW_BYTES, b"\0"), length + FABRIC_BYTES,
                  FABRIC_BYTES + carried, carried, length < 14)


def compressed_output(window, length, header):
    data = window_bytes(window, length)
    size = HEADER_BYTES[(header[0] >> 3) & 7]
    end = min(length, WINDOW_BYTES)
    out = header + bytes(data[size:end])
    return Output(out.ljust(WINDOW_BYTES, b"\0"), length - size + FABRIC_BYTES,
                  FABRIC_BYTES + end - size, end)


def compressibility(parsed, length, host, local):
    if length < 14:
        return "short"
    if not parsed.supported:
        return "unsupported"
    if length < parsed.header_bytes:
        return "length"
    data = parsed.window
    l2 = parsed.l2
    if parsed.ipv6:
        if word_at(data, l2 + 4) != length - l2 - 40:
            return "length"
    else:
        if word_at(data, l2 + 2) != length - l2:
            return "length"
        if word_at(data, l2 + 10) != ipv4_checksum(data[l2:l2 + 20]):
            return "checksum"
    if parsed.udp and word_at(data, parsed.l4 + 4) != length - parsed.l4:
        return "length"
    if not host.valid or parsed.src_mac != host.mac:
        return "source"
    if parsed.src_ip != (host.ipv6 if parsed.ipv6 else host.ipv4):
        return "source"
    if not local:
        return "foreign"
    return None


def restore(window, length, template):
    data = window_bytes(window, length)
    format_code = (data[0] >> 3) & 7
    size = HEADER_BYTES[format_code]
    header = bytearray(template[:size])
    vlan = format_code >= 4
    ipv6 = format_code in (2, 3, 6)
    udp = format_code in (1, 3, 5)
    l2 = 18 if vlan else 14
    l4 = l2 + (40 if ipv6 else 20)
    restored_length = length - FABRIC_BYTES + size

    before = bytes(header)
    position = 7
    for offset, width in CARRIED_FIELDS[format_code]:
        header[offset:offset + width] = data[position:position + width]
        position += width
    if ipv6:
        put_word(header, l2 + 4, restored_length - l2 - 40)
    else:
        put_word(header, l2 + 2, restored_length - l2)
    if udp:
        put_word(header, l4 + 4, restored_length - l4)

    if not ipv6:
        checksum = word_at(before, l2 + 10)
        for i in range(10):
            if i == 5:
                continue
            offset = l2 + 2 * i
            old_word = word_at(before, offset)
            new_word = word_at(header, offset)
            if old_word != new_word:
                checksum = rfc1624_update(checksum, old_word, new_word)
        put_word(header, l2 + 10, checksum)

    payload = min(WINDOW_BYTES - size, min(length, WINDOW_BYTES) - FABRIC_BYTES)
    out = bytes(header) + bytes(data[FABRIC_BYTES:FABRIC_BYTES + payload])
    return Output(out.ljust(WINDOW_BYTES, b"\0"), restored_length, size + payload,
                  FABRIC_BYTES + payload)


def strip(window, length):
    data = window_bytes(window, length)
    end = min(length, WINDOW_BYTES)
    out = bytes(data[FABRIC_BYTES:end])
    return Output(out.ljust(WINDOW_BYTES, b"\0"), length - FABRIC_BYTES,
                  end - FABRIC_BYTES, end)


def egress_error(window, length):
    data = window_bytes(window, length)
    end = min(length, WINDOW_BYTES)
    return Output(bytes(data), length, end, end, True)


@dataclass
class Host:
    mac: int = 0
    valid: bool = False
    ipv4: int = 0
    ipv6: int = 0


@dataclass
class Entry:
    key: int = 0
    static: int = 0
    valid: bool = False
    reserved: bool = False

    def bits(self):
        return (self.key | (self.static << 191) | (int(self.valid) << ENTRY_VALID_BIT)
                | (int(self.reserved) << ENTRY_RESERVED_BIT))


@dataclass
class Lookup:
    hit: bool = False
    key_match: bool = False
    full: bool = False
    local: bool = False
    index: int = 0


@dataclass
class LearnRequest:
    slice: int
    key: int
    static: int
    set: int
    format: int
    window: bytes

    def beats(self):
        value = self.key | (self.static << 191) | (self.set << 235)
        value |= int.from_bytes(self.window, "little") << 256
        return [(value >> (128 * b)) & mask_bits(128) for b in range(6)]


@dataclass
class Ingress:
    kind: int
    output: Output
    parsed: Parsed
    reason: str = None
    key: int = 0
    static: int = 0
    set: int = 0
    index: int = 0
    lookup: Lookup = None
    carried: bytes = bytes(CARRIED_BYTES)
    sequence: int = 0
    checksum: int = 0
    request: LearnRequest = None
    static_mismatch: bool = False


@dataclass
class Egress:
    output: Output
    action: str
    index: int = 0


@dataclass
class State:
    sequence: int = 0
    checksum: int = 0
    flags: int = 1


class Block:
    def __init__(self, block_id=0):
        self.block_id = block_id
        self.hosts = [Host() for _ in range(SLICES)]
        self.reset()

    def reset(self):
        # the template store is memory and keeps its contents
        self.entries = [Entry() for _ in range(CONTEXTS)]
        if not hasattr(self, "templates"):
            self.templates = [bytes(WINDOW_BYTES) for _ in range(CONTEXTS)]
        self.states = [[State() for _ in range(CONTEXTS)] for _ in range(SLICES)]
        self.counters = [[0] * COUNTERS for _ in range(SLICES)]
        self.learned = 0
        self.learn_full = 0
        self.learn_dup = 0
        self.key_cmd = 0
        self.key_data = 0
        self.hosts = [Host() for _ in range(SLICES)]

    def count(self, slice_number, counter, amount=1):
        values = self.counters[slice_number]
        values[counter] = (values[counter] + amount) & mask_bits(32)

    def local(self, mac):
        return any(host.valid and host.mac == mac for host in self.hosts)

    def lookup(self, key, static, set_number, mac):
        result = Lookup(local=self.local(mac))
        reserved = 0
        for way in range(2):
            index = (way << 8) | set_number
            entry = self.entries[index]
            reserved += entry.reserved
            if entry.valid and entry.key == key:
                result.key_match = True
                result.index = index
                result.hit = entry.static == static
        result.full = reserved == 2
        return result

    def unreserved_ways(self, set_number):
        return [way for way in range(2) if not self.entries[(way << 8) | set_number].reserved]

    def ingress(self, slice_number, window, length, may_request=True):
        data = window_bytes(window, length)
        parsed = parse(data, length)
        self.count(slice_number, COUNT_RECEIVED)
        result = Ingress(KIND_RAW, raw_output(window, length, self.block_id), parsed)
        result.reason = compressibility(parsed, length, self.hosts[slice_number],
                                        self.local(parsed.dst_mac))
        if result.reason is None:
            result.key = make_key(slice_number, parsed)
            result.static = make_static(parsed)
            result.set = set_of(result.key)
            lookup = self.lookup(result.key, result.static, result.set, parsed.dst_mac)
            result.lookup = lookup
            result.index = lookup.index
            if lookup.hit:
                self.compress(slice_number, result, data, length)
            elif lookup.key_match:
                result.reason = "static"
                result.static_mismatch = True
                self.count(slice_number, COUNT_STATIC_MISMATCH)
            elif lookup.full:
                result.reason = "full"
            else:
                result.reason = "miss"
                if may_request:
                    result.request = LearnRequest(slice_number, result.key, result.static,
                                                  result.set, parsed.format, bytes(window[:64]))
                    self.count(slice_number, COUNT_LEARN_REQUESTS)
        if result.kind == KIND_RAW:
            self.count(slice_number, COUNT_RAW)
        return result

    def compress(self, slice_number, result, data, length):
        parsed = result.parsed
        state = self.states[slice_number][result.index]
        result.carried = carried_bytes(data, parsed.format)
        state.sequence = (state.sequence + 1) & mask_bits(32)
        state.checksum = ones_add(state.checksum, carried_sum(result.carried))
        result.sequence = state.sequence
        result.checksum = state.checksum
        header = fabric_header(KIND_COMPRESSED, parsed.format, result.index, self.block_id,
                               state.sequence, state.checksum, result.carried)
        result.kind = KIND_COMPRESSED
        result.output = compressed_output(data, length, header)
        self.count(slice_number, COUNT_COMPRESSED)

    def allocate(self, request, way=None):
        # step 1: drop a key that a valid entry already holds
        for candidate in range(2):
            entry = self.entries[(candidate << 8) | request.set]
            if entry.valid and entry.key == request.key:
                self.learn_dup = (self.learn_dup + 1) & mask_bits(32)
                return None
        free = self.unreserved_ways(request.set)
        if not free:
            self.learn_full = (self.learn_full + 1) & mask_bits(32)
            return None
        if way is None:
            way = free[0]
        assert way in free
        index = (way << 8) | request.set

        # templates and states first, the key entry last
        self.templates[index] = bytes(request.window)
        for slice_number in range(SLICES):
            self.states[slice_number][index] = State()
        self.entries[index] = Entry(request.key, request.static, True, True)
        self.learned = (self.learned + 1) & mask_bits(32)
        return index

    def egress(self, slice_number, window, length):
        data = window_bytes(window, length)
        kind = data[0] >> 6
        format_code = (data[0] >> 3) & 7
        block = data[2] & 0xF
        index = ((data[0] & 1) << 8) | data[1]
        if kind == KIND_COMPRESSED and block == self.block_id and format_code <= 6 and length >= 16:
            self.count(slice_number, COUNT_RESTORED)
            return Egress(restore(data, length, self.templates[index]), "restored", index)
        if kind == KIND_RAW and length >= 16:
            self.count(slice_number, COUNT_STRIPPED)
            return Egress(strip(data, length), "stripped")
        self.count(slice_number, COUNT_EGRESS_ERRORS)
        return Egress(egress_error(data, length), "error")

    def command(self, value):
        operation = (value >> 16) & 3
        index = value & 0x1FF
        self.key_cmd = value & 0x301FF
        entry = self.entries[index]
        if operation == OP_READ:
            self.key_data = entry.bits()
        elif operation == OP_INVALIDATE:
            entry.valid = False
        elif operation == OP_RELEASE and not entry.valid:
            entry.reserved = False

    def register_kind(self, address):
        if address in (REG_ID, REG_STATUS, REG_LEARNED, REG_LEARN_FULL, REG_LEARN_DUP):
            return "ro"
        if address == REG_KEY_CMD:
            return "rw"
        if REG_KEY_DATA <= address < REG_KEY_DATA + 32:
            return "ro"
        if REG_HOST <= address < REG_HOST + 0x80 and (address & 0x1F) <= 0x18:
            return "rw"
        if REG_COUNTERS <= address < REG_COUNTERS + 0x80:
            return "ro"
        return None

    def read(self, address, size=2):
        if size != 2 or address & 3 or self.register_kind(address) is None:
            return RESP_ERROR, 0
        if address == REG_ID:
            return RESP_OKAY, ID_VALUE
        if address == REG_STATUS:
            return RESP_OKAY, 1
        if address == REG_KEY_CMD:
            return RESP_OKAY, self.key_cmd
        if address == REG_LEARNED:
            return RESP_OKAY, self.learned
        if address == REG_LEARN_FULL:
            return RESP_OKAY, self.learn_full
        if address == REG_LEARN_DUP:
            return RESP_OKAY, self.learn_dup
        if REG_KEY_DATA <= address < REG_KEY_DATA + 32:
            k = (address - REG_KEY_DATA) // 4
            return RESP_OKAY, (self.key_data >> (32 * k)) & mask_bits(32)
        if REG_COUNTERS <= address < REG_COUNTERS + 0x80:
            slice_number = (address - REG_COUNTERS) // 0x20
            k = ((address - REG_COUNTERS) % 0x20) // 4
            return RESP_OKAY, self.counters[slice_number][k]
        slice_number = (address - REG_HOST) // 0x20
        offset = (address - REG_HOST) % 0x20
        host = self.hosts[slice_number]
        if offset == HOST_MAC_LO:
            return RESP_OKAY, host.mac & mask_bits(32)
        if offset == HOST_MAC_HI:
            return RESP_OKAY, (host.mac >> 32) | (int(host.valid) << 31)
        if offset == HOST_IPV4:
            return RESP_OKAY, host.ipv4
        k = (offset - HOST_IPV6) // 4
        return RESP_OKAY, (host.ipv6 >> (32 * k)) & mask_bits(32)

    def write(self, address, value, size=2):
        if size != 2 or address & 3 or self.register_kind(address) != "rw":
            return RESP_ERROR
        if address == REG_KEY_CMD:
            self.command(value)
            return RESP_OKAY
        slice_number = (address - REG_HOST) // 0x20
        offset = (address - REG_HOST) % 0x20
        host = self.hosts[slice_number]
        if offset == HOST_MAC_LO:
            host.mac = (host.mac & ~mask_bits(32)) | value
        elif offset == HOST_MAC_HI:
            host.mac = (host.mac & mask_bits(32)) | ((value & 0xFFFF) << 32)
            host.valid = bool(value >> 31)
        elif offset == HOST_IPV4:
            host.ipv4 = value
        else:
            k = (offset - HOST_IPV6) // 4
            host.ipv6 = (host.ipv6 & ~(mask_bits(32) << (32 * k))) | (value << (32 * k))
        self.invalidate_slice(slice_number)
        return RESP_OKAY

    def invalidate_slice(self, slice_number):
        # a template holds its slice's host addresses, so a host write ends every context
        # of that slice; the ways stay reserved until software releases them
        for entry in self.entries:
            if entry.valid and entry.key >> KEY_SLICE_SHIFT == slice_number:
                entry.valid = False
