"""Functional reference model of the Conesus-GTPU tunnel engine.

An Engine holds the four slices' lookup tables, session contexts and QoS rule
sets with the partition's endpoint table, and serves the register map. A header
is admitted in two steps as in the hardware: admit() does the slice's work
(lookup, meter, match, count) and queues the result, and retire() does the
encapsulation partition's work (endpoint read and rewrite) in order. Commit
tokens and DRAIN follow the same queue, so software procedures can be run
against the model with headers still in flight.
"""

import struct
from collections import deque
from dataclasses import dataclass, fields as dataclass_fields

from packets import (
    DOWNLINK_WINDOW_LIMIT,
    GTPU_PORT,
    GTPU_TYPE_END_MARKER,
    GTPU_TYPE_GPDU,
    PROTOCOL_TCP,
    PROTOCOL_UDP,
    WINDOW_BYTES,
    InputMeta,
    OutputMeta,
    ipv4_header,
)

SLICES = 4
WAYS = 4
ROWS = 256
SESSIONS = 1024
RULE_SETS = 64
ENDPOINTS = 1024
TAGS = 64
VERSION = 1

OKAY = 0
SLVERR = 2

STATUS_FORWARD = 0
STATUS_MISS = 1
STATUS_RED = 2
STATUS_GATED = 3
STATUS_END_MARKER = 4
STATUS_FORMAT = 5
STATUS_NO_ENDPOINT = 6

GREEN = 0
YELLOW = 1
RED = 2

DOWNLINK = 0
UPLINK = 1

OUTER_BYTES = 44
END_MARKER_BYTES = 36

# Hash masks

SLICE_MASKS = (0x6C127106, 0xFA764D46)

DOWNLINK_ROW_MASKS = (
    (0x831B050C, 0xAC148F05, 0x50643F29, 0x875A89EA, 0xA1DF1990, 0xBE24FEE9, 0x7360DACD, 0xFF049869),
    (0x58A998C5, 0x2A3F58A8, 0x65F79A92, 0x34F051AD, 0xFE3F0388, 0x9DA26A2B, 0x03319A7B, 0x67C41B0E),
    (0x1DA7BA54, 0x60DEA57D, 0x688AC826, 0x150BF6A3, 0xE4007F15, 0xE13F202D, 0x400D2D40, 0x2B50A26C),
    (0x84E5E2EC, 0xB9111DFB, 0x24CA631A, 0x069630BA, 0xAC9D535A, 0x46C3B50D, 0x56F50F1F, 0x212BC549),
)

UPLINK_ROW_MASKS = (
    (0xBADF37AA, 0x654B2D2D, 0xA354B9C0, 0x7619A50E, 0x541D22BC, 0x8AF9BF45, 0x5EBC46CF, 0xFD0ED99E),
    (0x8E0D3069, 0x833D2FE2, 0x5D160BBE, 0x001920F9, 0xFAF3F00A, 0xC8E602AB, 0x91E7DEA5, 0x888481EE),
    (0xE1A2081E, 0x8488B7BA, 0x988E9F3C, 0x154B6288, 0xC56B6045, 0x05D748D5, 0xE20A2242, 0x192DCE64),
    (0xF21B47B1, 0x9F8D233F, 0x49611F9E, 0x6D1A1E5B, 0xEE08CBC3, 0xD88A2EE9, 0x7EA2D04F, 0x425F6390),
)


def parity(value):
    return bin(value).count("1") & 1


def hash_bits(key, masks):
    value = 0
    for bit, mask in enumerate(masks):
        value |= parity(key & mask) << bit
    return value


def slice_of(key):
    return hash_bits(key, SLICE_MASKS)


def row_of(direction, way, key):
    masks = DOWNLINK_ROW_MASKS if direction == DOWNLINK else UPLINK_ROW_MASKS
    return hash_bits(key, masks[way])


def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def field_set(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


# Packed words

# A record held in one table or context word. LAYOUT gives each field as
# (name, low bit, width).
class PackedRecord:
    LAYOUT = ()

    def encode(self):
        word = 0
        for name, low, width in self.LAYOUT:
            word = field_set(word, low, width, int(getattr(self, name)))
        return word

    @classmethod
    def decode(cls, word):
        # Each field's declared type converts it, so flags come back as bool.
        types = {field.name: field.type for field in dataclass_fields(cls)}
        return cls(**{name: types[name](field_get(word, low, width)) for name, low, width in cls.LAYOUT})


# Table entries

@dataclass(frozen=True)
class DownlinkEntry(PackedRecord):
    ue_address: int
    session: int
    rule_set: int
    default_qfi: int
    endpoint: int
    remote_teid: int
    valid: bool = True

    LAYOUT = (
        ("ue_address", 0, 32),
        ("session", 32, 10),
        ("rule_set", 42, 6),
        ("default_qfi", 48, 6),
        ("endpoint", 54, 10),
        ("remote_teid", 64, 32),
        ("valid", 127, 1),
    )


@dataclass(frozen=True)
class UplinkEntry(PackedRecord):
    teid: int
    session: int
    rule_set: int
    default_qfi: int
    valid: bool = True

    LAYOUT = (
        ("teid", 0, 32),
        ("session", 32, 10),
        ("rule_set", 42, 6),
        ("default_qfi", 48, 6),
        ("valid", 63, 1),
    )


@dataclass(frozen=True)
class Endpoint(PackedRecord):
    remote_address: int
    local_address: int
    source_port: int
    ttl: int = 64
    dscp: int = 0
    valid: bool = True

    LAYOUT = (
        ("remote_address", 0, 32),
        ("local_address", 32, 32),
        ("source_port", 64, 16),
        ("ttl", 80, 8),
        ("dscp", 88, 6),
        ("valid", 127, 1),
    )


@dataclass(frozen=True)
class QosFilter(PackedRecord):
    source: int = 0
    source_mask: int = 0
    destination: int = 0
    destination_mask: int = 0
    source_port_low: int = 0
    source_port_high: int = 0xFFFF
    destination_port_low: int = 0
    destination_port_high: int = 0xFFFF
    protocol: int = 0
    protocol_mask: int = 0
    qfi: int = 0
    gate_closed: bool = False
    valid: bool = True

    LAYOUT = (
        ("source", 0, 32),
        ("source_mask", 32, 32),
        ("destination", 64, 32),
        ("destination_mask", 96, 32),
        ("source_port_low", 128, 16),
        ("source_port_high", 144, 16),
        ("destination_port_low", 160, 16),
        ("destination_port_high", 176, 16),
        ("protocol", 192, 8),
        ("protocol_mask", 200, 8),
        ("qfi", 208, 6),
        ("gate_closed", 214, 1),
        ("valid", 255, 1),
    )


# Session context

METER_OFF = 15
TOKEN_MAX = (1 << 28) - 1


@dataclass(frozen=True)
class Meter(PackedRecord):
    committed_tokens: int = 0
    peak_tokens: int = 0
    last_update: int = 0
    cir: int = 0
    pir: int = 0
    cbs_exponent: int = METER_OFF
    pbs_exponent: int = 0

    LAYOUT = (
        ("committed_tokens", 0, 28),
        ("peak_tokens", 28, 28),
        ("last_update", 56, 32),
        ("cir", 88, 16),
        ("pir", 104, 16),
        ("cbs_exponent", 120, 4),
        ("pbs_exponent", 124, 4),
    )


@dataclass(frozen=True)
class Usage(PackedRecord):
    sequence: int = 0
    downlink_packets: int = 0
    downlink_bytes: int = 0
    uplink_packets: int = 0
    uplink_bytes: int = 0

    LAYOUT = (
        ("sequence", 0, 16),
        ("downlink_packets", 16, 24),
        ("downlink_bytes", 40, 32),
        ("uplink_packets", 72, 24),
        ("uplink_bytes", 96, 32),
    )


def bucket_size(exponent):
    # An exponent of 15 is outside the peak bucket's range. We give it the
    # largest count that the 28-bit token field holds rather than wrap.
    return min(1 << (exponent + 13), TOKEN_MAX)


def refill(tokens, rate, elapsed, size):
    amount = (rate * elapsed) // 16
    return min(tokens + amount, size)


@dataclass(frozen=True)
class SessionOutcome:
    status: int
    color: int
    sequence: int
    meter_word: int
    usage_word: int


def update_session(meter_word, usage_word, direction, inner_length, now, gate_closed):
    meter = Meter.decode(meter_word)
    usage = Usage.decode(usage_word)
    tokens = inner_length * 64

    # Refill
    elapsed = (now - meter.last_update) % (1 << 32)
    committed = refill(meter.committed_tokens, meter.cir, elapsed, bucket_size(meter.cbs_exponent))
    peak = refill(meter.peak_tokens, meter.pir, elapsed, bucket_size(meter.pbs_exponent))

    # Color
    metered = meter.cbs_exponent != METER_OFF
    if not metered:
        committed = meter.committed_tokens
        peak = meter.peak_tokens
        color = GREEN
    elif peak < tokens:
        color = RED
    elif committed < tokens:
        color = YELLOW
    else:
        color = GREEN

    # Forward, take tokens and count
    sequence = usage.sequence
    if color == RED:
        status = STATUS_RED
    elif gate_closed:
        status = STATUS_GATED
    else:
        status = STATUS_FORWARD
        if metered:
            peak -= tokens
            if color == GREEN:
                committed -= tokens
        if direction == DOWNLINK:
            usage = Usage(
                sequence=(usage.sequence + 1) & 0xFFFF,
                downlink_packets=(usage.downlink_packets + 1) & 0xFFFFFF,
                downlink_bytes=(usage.downlink_bytes + inner_length) & 0xFFFFFFFF,
                uplink_packets=usage.uplink_packets,
                uplink_bytes=usage.uplink_bytes,
            )
        else:
            usage = Usage(
                sequence=usage.sequence,
                downlink_packets=usage.downlink_packets,
                downlink_bytes=usage.downlink_bytes,
                uplink_packets=(usage.uplink_packets + 1) & 0xFFFFFF,
                uplink_bytes=(usage.uplink_bytes + inner_length) & 0xFFFFFFFF,
            )

    meter = Meter(
        committed_tokens=committed,
        peak_tokens=peak,
        last_update=now % (1 << 32),
        cir=meter.cir,
        pir=meter.pir,
        cbs_exponent=meter.cbs_exponent,
        pbs_exponent=meter.pbs_exponent,
    )
    return SessionOutcome(status, color, sequence, meter.encode(), usage.encode())


# QoS match

@dataclass(frozen=True)
class FiveTuple:
    source: int
    destination: int
    protocol: int
    source_port: int
    destination_port: int


def filter_matches(word, flow):
    rule = QosFilter.decode(word)
    if not rule.valid:
        return False
    # Both sides are masked, so address bits outside the mask never matter.
    if (flow.source ^ rule.source) & rule.source_mask:
        return False
    if (flow.destination ^ rule.destination) & rule.destination_mask:
        return False
    if (flow.protocol ^ rule.protocol) & rule.protocol_mask:
        return False
    if not rule.source_port_low <= flow.source_port <= rule.source_port_high:
        return False
    if not rule.destination_port_low <= flow.destination_port <= rule.destination_port_high:
        return False
    return True


def qos_match(filter_words, flow, default_qfi):
    for word in filter_words:
        if filter_matches(word, flow):
            rule = QosFilter.decode(word)
            return rule.qfi, rule.gate_closed
    return default_qfi, False


# Key and 5-tuple extraction

def read32(window, offset):
    return int.from_bytes(window[offset:offset + 4], "big")


def read16(window, offset):
    return int.from_bytes(window[offset:offset + 2], "big")


def lookup_key(meta, window):
    if meta.direction == DOWNLINK:
        return read32(window, meta.l3_offset + 16)
    return read32(window, meta.gtp_offset + 4)


def five_tuple(meta, window):
    l3 = meta.l3_offset
    protocol = window[l3 + 9]
    ports = protocol in (PROTOCOL_TCP, PROTOCOL_UDP)
    return FiveTuple(
        source=read32(window, l3 + 12),
        destination=read32(window, l3 + 16),
        protocol=protocol,
        source_port=read16(window, meta.l4_offset) if ports else 0,
        destination_port=read16(window, meta.l4_offset + 2) if ports else 0,
    )


def inner_length(meta):
    # The dispatch beat carries 16 bits, so the difference wraps like the hardware's.
    return (meta.pkt_len - meta.l3_offset) & 0xFFFF


# Rewrites

def outer_headers(endpoint, remote_teid, inner_len, sequence, qfi):
    ip = ipv4_header(endpoint.local_address, endpoint.remote_address, PROTOCOL_UDP,
                     (inner_len + OUTER_BYTES) & 0xFFFF, ttl=endpoint.ttl,
                     dscp=endpoint.dscp)
    udp = struct.pack("!HHHH", endpoint.source_port, GTPU_PORT, (inner_len + 24) & 0xFFFF, 0)
    gtp = struct.pack("!BBHIHBB", 0x36, GTPU_TYPE_GPDU, (inner_len + 8) & 0xFFFF,
                      remote_teid, sequence & 0xFFFF, 0, 0x85)
    container = struct.pack("!BBBB", 1, 0x00, qfi & 0x3F, 0)
    return ip + udp + gtp + container


def end_marker_packet(endpoint, remote_teid):
    ip = ipv4_header(endpoint.local_address, endpoint.remote_address, PROTOCOL_UDP,
                     END_MARKER_BYTES, ttl=endpoint.ttl, dscp=endpoint.dscp)
    udp = struct.pack("!HHHH", endpoint.source_port, GTPU_PORT, 16, 0)
    gtp = struct.pack("!BBHI", 0x30, GTPU_TYPE_END_MARKER, 0, remote_teid)
    return ip + udp + gtp


def downlink_rewrite(window, endpoint, remote_teid, inner_len, sequence, qfi):
    out = outer_headers(endpoint, remote_teid, inner_len, sequence, qfi) + window[:WINDOW_BYTES - OUTER_BYTES]
    return out


def uplink_strip(window, l3_offset):
    # Bytes shifted in past the end of the window are undefined. The model fills zeros.
    return window[l3_offset:] + bytes(l3_offset)


# Slice and partition state

class CommandWindow:
    def __init__(self):
        self.wdata = [0] * 8
        self.rdata = [0] * 8
        self.bad_command = 0

    def write_value(self, width):
        value = 0
        for i in range(width // 32):
            value |= self.wdata[i] << (32 * i)
        return value

    def load_read(self, value, width):
        value &= (1 << width) - 1
        self.rdata = [(value >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


class Slice:
    def __init__(self):
        self.downlink = [[0] * ROWS for _ in range(WAYS)]
        self.uplink = [[0] * ROWS for _ in range(WAYS)]
        self.meter = [0] * SESSIONS
        self.usage = [0] * SESSIONS
        self.qos = [[0] * RULE_SETS for _ in range(2)]
        self.window = CommandWindow()

    def table(self, direction):
        return self.downlink if direction == DOWNLINK else self.uplink

    def lookup(self, direction, key):
        table = self.table(direction)
        for way in range(WAYS):
            row = row_of(direction, way, key)
            word = table[way][row]
            if direction == DOWNLINK:
                entry = DownlinkEntry.decode(word)
                if entry.valid and entry.ue_address == key:
                    return way, row, entry
            else:
                entry = UplinkEntry.decode(word)
                if entry.valid and entry.teid == key:
                    return way, row, entry
        return None


class Staging:
    def __init__(self):
        self.dl_pos = 0
        self.dl_entry = [0] * 4
        self.ul_pos = 0
        self.ul_entry = [0] * 2


@dataclass
class CommitToken:
    dl_way: int
    dl_row: int
    dl_entry: int
    ul_way: int
    ul_row: int
    ul_entry: int


@dataclass
class SliceResult:
    kind: str
    slice: int
    meta: InputMeta = None
    window: bytes = b""
    status: int = STATUS_MISS
    color: int = GREEN
    qfi: int = 0
    session: int = 0
    remote_teid: int = 0
    endpoint: int = 0
    sequence: int = 0
    inner_length: int = 0
    old_valid: bool = True
    order: int = 0


# Register map

ID_VALUE = 0x47545055
CAP_VALUE = SLICES | TAGS << 8 | VERSION << 16

REG_ID = 0x0000
REG_CAP = 0x0004
REG_STATUS = 0x0008
REG_IRQ_STATUS = 0x000C
REG_IRQ_ENABLE = 0x0010
REG_DRAIN = 0x0014
STAGING_BASE = 0x0100
STAGING_STRIDE = 0x40
DL_POS = 0x00
DL_ENTRY = 0x04
UL_POS = 0x14
UL_ENTRY = 0x18
COMMIT = 0x20
POS_MASK = 0xFF03

WINDOW_STRIDE = 0x1000
SLICE_WINDOW_BASE = 0x1000
PARTITION_WINDOW_BASE = 0x5000

WIN_CAP = 0x000
WIN_CMD = 0x004
WIN_STATUS = 0x008
WIN_WDATA = 0x020
WIN_RDATA = 0x040

TARGET_DOWNLINK = 0
TARGET_UPLINK = 1
TARGET_METER = 2
TARGET_USAGE = 3
TARGET_QOS0 = 4
TARGET_QOS1 = 5
TARGET_ENDPOINT = 0

STATUS_READY = 1 << 0
STATUS_COMMIT_BUSY_LO = 4
STATUS_DRAIN_BUSY = 1 << 8
STATUS_EPOCH = 1 << 9


def slice_window(slice_index):
    return SLICE_WINDOW_BASE + WINDOW_STRIDE * slice_index


def staging_base(slice_index):
    return STAGING_BASE + STAGING_STRIDE * slice_index


def command_word(target, index, write):
    return (target & 0xF) | int(write) << 4 | (index & 0x3FF) << 16


class Engine:
    def __init__(self, session_pipes=2):
        self.session_pipes = session_pipes
        self.epoch = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.staging = [Staging() for _ in range(SLICES)]
        self.core_reset()

    # Resets

    def core_reset(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.endpoints = [0] * ENDPOINTS
        self.partition_window = CommandWindow()
        self.commit_busy = [False] * SLICES
        self.tokens = [None] * SLICES
        self.queue = deque()
        self.admitted = 0
        self.drain_busy = False
        self.drain_mark = 0

    def axi_reset(self):
        self.staging = [Staging() for _ in range(SLICES)]
        self.irq_status = 0
        self.irq_enable = 0
        self.epoch ^= 1

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Header path

    def admit(self, meta, window, now):
        fields = InputMeta.decode(meta)
        window = bytes(window)
        key = lookup_key(fields, window)
        slice_index = slice_of(key)
        part = self.slices[slice_index]
        length = inner_length(fields)
        result = SliceResult(kind="header", slice=slice_index, meta=fields, window=window,
                             inner_length=length, order=self.admitted)
        self.admitted += 1

        hit = part.lookup(fields.direction, key)
        if hit is not None:
            entry = hit[2]
            flow = five_tuple(fields, window)
            filters = [part.qos[0][entry.rule_set], part.qos[1][entry.rule_set]]
            qfi, gate_closed = qos_match(filters, flow, entry.default_qfi)
            outcome = update_session(part.meter[entry.session], part.usage[entry.session],
                                     fields.direction, length, now, gate_closed)
            part.meter[entry.session] = outcome.meter_word
            part.usage[entry.session] = outcome.usage_word
            result.status = outcome.status
            result.color = outcome.color
            result.qfi = qfi
            result.session = entry.session
            result.sequence = outcome.sequence
            if fields.direction == DOWNLINK:
                result.remote_teid = entry.remote_teid
                result.endpoint = entry.endpoint

        self.queue.append(result)

    def issue_commit(self, slice_index):
        token = self.tokens[slice_index]
        if token is None:
            return False
        self.tokens[slice_index] = None
        part = self.slices[slice_index]

        old = DownlinkEntry.decode(part.downlink[token.dl_way][token.dl_row])
        part.downlink[token.dl_way][token.dl_row] = token.dl_entry
        part.uplink[token.ul_way][token.ul_row] = token.ul_entry

        self.queue.append(SliceResult(
            kind="end_marker", slice=slice_index, status=STATUS_END_MARKER,
            session=old.session, remote_teid=old.remote_teid, endpoint=old.endpoint,
            old_valid=old.valid, order=self.admitted))
        return True

    def retire(self):
        outputs = []
        while self.queue:
            outputs.append(self._leave(self.queue.popleft()))
        return outputs

    def retire_one(self):
        if not self.queue:
            return None
        return self._leave(self.queue.popleft())

    def process(self, meta, window, now):
        if self.queue:
            raise RuntimeError("process() needs an empty output queue")
        self.admit(meta, window, now)
        return self.retire()[0]

    def commit(self, slice_index):
        if self.queue:
            raise RuntimeError("commit() needs an empty output queue")
        if not self.issue_commit(slice_index):
            raise RuntimeError("no commit token for slice %d" % slice_index)
        return self.retire()[0]

    def tick(self):
        for slice_index in range(SLICES):
            self.issue_commit(slice_index)
        return self.retire()

    def _leave(self, result):
        if result.kind == "end_marker":
            output = self._end_marker(result)
            self.commit_busy[result.slice] = False
            self.irq_status |= 1 << result.slice
        else:
            output = self._header(result)
        self._update_drain()
        return output

    def _update_drain(self):
        if self.drain_busy and not any(item.kind == "header" and item.order < self.drain_mark
                                       for item in self.queue):
            self.drain_busy = False

    def _header(self, result):
        meta = result.meta
        status = result.status
        window = result.window
        win_bytes = meta.win_bytes
        pkt_len = meta.pkt_len

        if status == STATUS_FORWARD and meta.direction == DOWNLINK:
            endpoint = Endpoint.decode(self.endpoints[result.endpoint])
            # A forwarded header turns into status 5 or 6 here. The window
            # check comes first because it does not depend on any table.
            if meta.win_bytes > DOWNLINK_WINDOW_LIMIT:
                status = STATUS_FORMAT
            elif not endpoint.valid:
                status = STATUS_NO_ENDPOINT
            else:
                window = downlink_rewrite(window, endpoint, result.remote_teid,
                                          result.inner_length, result.sequence, result.qfi)
                win_bytes = meta.win_bytes + OUTER_BYTES
                pkt_len = (meta.pkt_len + OUTER_BYTES) & 0xFFFF
        elif status == STATUS_FORWARD:
            window = uplink_strip(window, meta.l3_offset)
            win_bytes = meta.win_bytes - meta.l3_offset
            pkt_len = (meta.pkt_len - meta.l3_offset) & 0xFFFF

        out = OutputMeta(
            direction=meta.direction,
            status=status,
            color=result.color,
            slice=result.slice,
            win_bytes=win_bytes,
            pkt_len=pkt_len,
            qfi=result.qfi,
            session=result.session,
            handle=meta.handle,
        )
        return out.encode(), window

    def _end_marker(self, result):
        endpoint = Endpoint.decode(self.endpoints[result.endpoint])
        packet = end_marker_packet(endpoint, result.remote_teid)
        # An end marker whose old entry or endpoint is not valid leaves with
        # win_bytes 0 so that the traffic manager discards it. Every other
        # field is as for a valid marker.
        win_bytes = END_MARKER_BYTES if (result.old_valid and endpoint.valid) else 0
        out = OutputMeta(
            direction=DOWNLINK,
            status=STATUS_END_MARKER,
            color=GREEN,
            slice=result.slice,
            win_bytes=win_bytes,
            pkt_len=END_MARKER_BYTES,
            qfi=0,
            session=result.session,
            handle=0,
        )
        return out.encode(), packet + bytes(WINDOW_BYTES - len(packet))

    # Registers

    def status_word(self):
        word = STATUS_READY
        for slice_index in range(SLICES):
            word |= int(self.commit_busy[slice_index]) << (STATUS_COMMIT_BUSY_LO + slice_index)
        word |= STATUS_DRAIN_BUSY if self.drain_busy else 0
        word |= STATUS_EPOCH if self.epoch else 0
        return word

    def write(self, address, data):
        # Byte lanes are ignored, so the two low address bits do not select anything.
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address < SLICE_WINDOW_BASE:
            return self._write_engine(address, data)
        if address < PARTITION_WINDOW_BASE:
            slice_index = (address - SLICE_WINDOW_BASE) // WINDOW_STRIDE
            return self._write_window(slice_index, address & 0xFFF, data)
        if address < PARTITION_WINDOW_BASE + WINDOW_STRIDE:
            return self._write_window(None, address & 0xFFF, data)
        return SLVERR

    def read(self, address):
        address &= 0xFFFC
        if address < SLICE_WINDOW_BASE:
            return self._read_engine(address)
        if address < PARTITION_WINDOW_BASE:
            slice_index = (address - SLICE_WINDOW_BASE) // WINDOW_STRIDE
            return self._read_window(slice_index, address & 0xFFF)
        if address < PARTITION_WINDOW_BASE + WINDOW_STRIDE:
            return self._read_window(None, address & 0xFFF)
        return SLVERR, 0

    def _write_engine(self, address, data):
        # Writes to read-only registers are accepted and ignored.
        if address in (REG_ID, REG_CAP, REG_STATUS):
            return OKAY
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 0xF
            return OKAY
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0xF
            return OKAY
        if address == REG_DRAIN:
            self.drain_busy = True
            self.drain_mark = self.admitted
            self._update_drain()
            return OKAY
        if STAGING_BASE <= address < STAGING_BASE + SLICES * STAGING_STRIDE:
            slice_index = (address - STAGING_BASE) // STAGING_STRIDE
            return self._write_staging(slice_index, (address - STAGING_BASE) % STAGING_STRIDE, data)
        return SLVERR

    def _read_engine(self, address):
        if address == REG_ID:
            return OKAY, ID_VALUE
        if address == REG_CAP:
            return OKAY, CAP_VALUE
        if address == REG_STATUS:
            return OKAY, self.status_word()
        if address == REG_IRQ_STATUS:
            return OKAY, self.irq_status
        if address == REG_IRQ_ENABLE:
            return OKAY, self.irq_enable
        if address == REG_DRAIN:
            return OKAY, 0
        if STAGING_BASE <= address < STAGING_BASE + SLICES * STAGING_STRIDE:
            slice_index = (address - STAGING_BASE) // STAGING_STRIDE
            return self._read_staging(slice_index, (address - STAGING_BASE) % STAGING_STRIDE)
        return SLVERR, 0

    def _write_staging(self, slice_index, offset, data):
        if offset > COMMIT:
            return SLVERR
        if self.commit_busy[slice_index]:
            return SLVERR
        staging = self.staging[slice_index]
        if offset == DL_POS:
            staging.dl_pos = data & POS_MASK
        elif offset < UL_POS:
            staging.dl_entry[(offset - DL_ENTRY) // 4] = data
        elif offset == UL_POS:
            staging.ul_pos = data & POS_MASK
        elif offset < COMMIT:
            staging.ul_entry[(offset - UL_ENTRY) // 4] = data
        elif data & 1:
            self.tokens[slice_index] = CommitToken(
                dl_way=staging.dl_pos & 3,
                dl_row=(staging.dl_pos >> 8) & 0xFF,
                dl_entry=sum(word << (32 * i) for i, word in enumerate(staging.dl_entry)),
                ul_way=staging.ul_pos & 3,
                ul_row=(staging.ul_pos >> 8) & 0xFF,
                ul_entry=sum(word << (32 * i) for i, word in enumerate(staging.ul_entry)),
            )
            self.commit_busy[slice_index] = True
        return OKAY

    def _read_staging(self, slice_index, offset):
        if offset > COMMIT:
            return SLVERR, 0
        staging = self.staging[slice_index]
        if offset == DL_POS:
            return OKAY, staging.dl_pos
        if offset < UL_POS:
            return OKAY, staging.dl_entry[(offset - DL_ENTRY) // 4]
        if offset == UL_POS:
            return OKAY, staging.ul_pos
        if offset < COMMIT:
            return OKAY, staging.ul_entry[(offset - UL_ENTRY) // 4]
        return OKAY, 0

    def _command_window(self, slice_index):
        if slice_index is None:
            return self.partition_window
        return self.slices[slice_index].window

    def _write_window(self, slice_index, offset, data):
        window = self._command_window(slice_index)
        if offset in (WIN_CAP, WIN_STATUS):
            return OKAY
        if offset == WIN_CMD:
            return self._command(slice_index, window, data)
        if WIN_WDATA <= offset < WIN_WDATA + 32:
            window.wdata[(offset - WIN_WDATA) // 4] = data
            return OKAY
        if WIN_RDATA <= offset < WIN_RDATA + 32:
            return OKAY
        return SLVERR

    def _read_window(self, slice_index, offset):
        window = self._command_window(slice_index)
        if offset == WIN_CAP:
            if slice_index is None:
                return OKAY, 2 << 4
            return OKAY, (1 << 4) | self.session_pipes
        if offset == WIN_CMD:
            return OKAY, 0
        if offset == WIN_STATUS:
            return OKAY, window.bad_command
        if WIN_WDATA <= offset < WIN_WDATA + 32:
            return OKAY, window.wdata[(offset - WIN_WDATA) // 4]
        if WIN_RDATA <= offset < WIN_RDATA + 32:
            return OKAY, window.rdata[(offset - WIN_RDATA) // 4]
        return SLVERR, 0

    def _command(self, slice_index, window, data):
        target = data & 0xF
        write = bool(data & 0x10)
        index = (data >> 16) & 0x3FF

        if slice_index is None:
            if target != TARGET_ENDPOINT:
                window.bad_command = 1
                return OKAY
            memory, position, width = self.endpoints, index, 128
        else:
            part = self.slices[slice_index]
            if write and target in (TARGET_DOWNLINK, TARGET_UPLINK) and self.commit_busy[slice_index]:
                return SLVERR
            if target == TARGET_DOWNLINK:
                memory, position, width = part.downlink[index >> 8], index & 0xFF, 128
            elif target == TARGET_UPLINK:
                memory, position, width = part.uplink[index >> 8], index & 0xFF, 64
            elif target == TARGET_METER:
                memory, position, width = part.meter, index, 128
            elif target == TARGET_USAGE:
                memory, position, width = part.usage, index, 128
            elif target in (TARGET_QOS0, TARGET_QOS1) and index < RULE_SETS:
                # A rule set index of 64 or more is a bad index, not an alias.
                memory, position, width = part.qos[target - TARGET_QOS0], index, 256
            else:
                window.bad_command = 1
                return OKAY

        window.bad_command = 0
        if write:
            memory[position] = window.write_value(width)
        else:
            window.load_read(memory[position], width)
        return OKAY


class ModelBus:
    """Register access to an Engine for the software procedures."""

    def __init__(self, engine, advance=None):
        self.engine = engine
        self.advance = advance or engine.tick
        self.outputs = []
        self.polls = 0

    def write(self, address, data):
        return self.engine.write(address, data)

    def read(self, address):
        return self.engine.read(address)

    def poll(self, address, mask, value, limit=1000):
        for _ in range(limit):
            self.polls += 1
            response, data = self.engine.read(address)
            if response == OKAY and (data & mask) == value:
                return data
            result = self.advance()
            if result:
                self.outputs.extend(result)
        raise TimeoutError("register 0x%04x never reached 0x%x under mask 0x%x" % (address, value, mask))
