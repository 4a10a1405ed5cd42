import struct

import pytest

from gtpu_model import DownlinkEntry, UplinkEntry, slice_of
from common import LOCAL, OTHER_PEER, PEER, engine_with_session
from packets import (
    OutputMeta,
    downlink_header,
    inner_packet,
    ipv4_options,
    uplink_gpdu,
    uplink_header,
)

UE = 0x0A2D0107
SERVER = 0xCB007105


def fold(total):
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checked(header):
    words = struct.unpack("!%dH" % (len(header) // 2), header)
    checksum = ~fold(sum(words)) & 0xFFFF
    return header[:10] + struct.pack("!H", checksum) + header[12:]


def hand_tcp_packet(payload, options=b""):
    ihl = 5 + len(options) // 4
    total = 4 * ihl + 20 + len(payload)
    ip = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, 0, total, 0x1234, 0x4000, 64, 6, 0,
                     SERVER.to_bytes(4, "big"), UE.to_bytes(4, "big"))
    ip = checked(ip + options)
    tcp = struct.pack("!HHIIBBHHH", 443, 50000, 1, 0, 0x50, 0x18, 0xFFFF, 0, 0)
    return ip + tcp + payload


def hand_outer(length, endpoint, teid, sequence, qfi):
    ip = struct.pack("!BBHHHBBH4s4s", 0x45, endpoint.dscp << 2, length + 44, 0, 0x4000,
                     endpoint.ttl, 17, 0, endpoint.local_address.to_bytes(4, "big"),
                     endpoint.remote_address.to_bytes(4, "big"))
    udp = struct.pack("!HHHH", endpoint.source_port, 2152, length + 24, 0)
    gtp = struct.pack("!BBHIHBB", 0x36, 0xFF, length + 8, teid, sequence, 0, 0x85)
    container = bytes([1, 0x00, qfi, 0])
    return checked(ip) + udp + gtp + container


def meta_for(packet, win_bytes, handle, direction=0, l3=0, l4=20, gtp=0):
    return (direction | win_bytes << 8 | len(packet) << 16 | l3 << 32 | l4 << 40 | gtp << 48 | handle << 56)


@pytest.mark.parametrize("payload_length, options", [(20, b""), (300, b""), (5, bytes([1, 1, 1, 0]) * 3)],
                         ids=["short", "long", "options"])
def test_downlink_rewrite(payload_length, options):
    engine, _, _, session = engine_with_session(UE, remote_teid=0xCAFEF00D)
    packet = hand_tcp_packet(bytes(i & 0xFF for i in range(payload_length)), options)
    win = min(len(packet), 84)
    meta = meta_for(packet, win, 0x5A, l4=20 + len(options))
    window = packet[:win] + bytes(128 - win)

    for sequence in range(3):
        out_meta, out_window = engine.process(meta, window, 0)
        expected = hand_outer(len(packet), PEER, 0xCAFEF00D, sequence, 9) + packet[:win]
        out = OutputMeta.decode(out_meta)
        assert out == OutputMeta(0, 0, 0, slice_of(UE), win + 44, len(packet) + 44, 9, session.index, 0x5A)
        assert out_window[:out.win_bytes] == expected


def test_downlink_builder_matches_hand_packet():
    packet = inner_packet(SERVER, UE, 17, 53, 40000, 30, options=ipv4_options(8), seed=3)
    ip = checked(struct.pack("!BBHHHBBH4s4s", 0x47, 0, 66, 3, 0x4000, 64, 17, 0,
                             SERVER.to_bytes(4, "big"), UE.to_bytes(4, "big")) + bytes([1] * 7 + [0]))
    assert packet[:36] == ip + struct.pack("!HHHH", 53, 40000, 38, 0)
    meta, window = downlink_header(packet, 7)
    assert meta == meta_for(packet, 66, 7, l4=28)
    assert window[:66] == packet


@pytest.mark.parametrize("flags, extension", [(0x30, b""), (0x32, b""), (0x34, bytes([1, 0x10, 5, 0])),
                                              (0x36, bytes([1, 0x10, 5, 0]))],
                         ids=["plain", "sequence", "container", "sequence and container"])
def test_uplink_strip(flags, extension):
    engine, _, _, session = engine_with_session(UE)
    inner = hand_tcp_packet(bytes(range(40)), bytes([1, 1, 1, 0]))
    optional = b""
    if flags & 0x07:
        optional = struct.pack("!HBB", 0x0102 if flags & 0x02 else 0, 0, 0x85 if extension else 0)
    gtp = struct.pack("!BBHI", flags, 0xFF, len(optional) + len(extension) + len(inner),
                      session.local_teid) + optional + extension
    udp = struct.pack("!HHHH", 2152, 2152, 8 + len(gtp) + len(inner), 0)
    outer = checked(struct.pack("!BBHHHBBH4s4s", 0x45, 0, 28 + len(gtp) + len(inner), 0, 0x4000, 64, 17, 0,
                                PEER.remote_address.to_bytes(4, "big"), LOCAL.to_bytes(4, "big")))
    packet = outer + udp + gtp + inner
    l3 = 28 + len(gtp)

    built = uplink_gpdu(inner, session.local_teid, PEER.remote_address, LOCAL,
                        sequence=0x0102 if flags & 0x02 else None, qfi=5 if extension else None)
    assert built == packet
    meta, window = uplink_header(packet, 0x21)
    assert meta == meta_for(packet, min(len(packet), 128), 0x21, direction=1, l3=l3, l4=l3 + 24, gtp=28)

    out_meta, out_window = engine.process(meta, window, 0)
    out = OutputMeta.decode(out_meta)
    assert out == OutputMeta(1, 0, 0, slice_of(UE), min(len(packet), 128) - l3, len(inner), 9, session.index, 0x21)
    assert out_window[:out.win_bytes] == inner[:out.win_bytes]


def test_miss_leaves_window_unchanged():
    engine, _, _, _ = engine_with_session(UE)
    packet = hand_tcp_packet(bytes(50))
    unknown = packet[:16] + (UE + 1).to_bytes(4, "big") + packet[20:]
    meta = meta_for(unknown, 84, 3)
    window = unknown[:84] + bytes(44)
    out_meta, out_window = engine.process(meta, window, 0)
    assert OutputMeta.decode(out_meta) == OutputMeta(0, 1, 0, slice_of(UE + 1), 84, len(unknown), 0, 0, 3)
    assert out_window == window


def test_long_window_and_missing_endpoint():
    engine, _, _, session = engine_with_session(UE, endpoint=1000)
    packet = hand_tcp_packet(bytes(200))
    meta = meta_for(packet, 100, 4)
    window = packet[:100] + bytes(28)
    out = OutputMeta.decode(engine.process(meta, window, 0)[0])
    assert (out.status, out.win_bytes, out.pkt_len, out.qfi, out.session) == (5, 100, len(packet), 9, session.index)

    meta = meta_for(packet, 84, 5)
    window = packet[:84] + bytes(44)
    out_meta, out_window = engine.process(meta, window, 0)
    out = OutputMeta.decode(out_meta)
    assert (out.status, out.win_bytes, out.pkt_len) == (6, 84, len(packet))
    assert out_window == window


def hand_end_marker(endpoint, teid):
    ip = struct.pack("!BBHHHBBH4s4s", 0x45, endpoint.dscp << 2, 36, 0, 0x4000, endpoint.ttl, 17, 0,
                     endpoint.local_address.to_bytes(4, "big"), endpoint.remote_address.to_bytes(4, "big"))
    return checked(ip) + struct.pack("!HHHH", endpoint.source_port, 2152, 16, 0) + struct.pack("!BBHI", 0x30, 254, 0, teid)


def test_end_marker_and_order():
    engine, bus, driver, session = engine_with_session(UE, remote_teid=0x0BADCAFE)
    packet = hand_tcp_packet(bytes(30))
    meta = meta_for(packet, len(packet), 9)
    window = packet + bytes(128 - len(packet))

    # One header in flight on the old path, one looked up after the commit.
    engine.admit(meta, window, 0)
    seen = []

    def advance():
        seen.extend(engine.tick())

    bus.advance = advance
    new = driver.switch_path(session, 0x600DF00D, OTHER_PEER)
    engine.admit(meta_for(packet, len(packet), 10), window, 0)
    seen.extend(engine.retire())

    assert [OutputMeta.decode(m).status for m, _ in seen] == [0, 4, 0]
    old_header, marker, new_header = seen
    assert old_header[1][:44] == hand_outer(len(packet), PEER, 0x0BADCAFE, 0, 9)

    marker_meta = OutputMeta.decode(marker[0])
    assert marker_meta == OutputMeta(0, 4, 0, slice_of(UE), 36, 36, 0, session.index, 0)
    assert marker[1][:36] == hand_end_marker(PEER, 0x0BADCAFE)

    assert new_header[1][:44] == hand_outer(len(packet), OTHER_PEER, 0x600DF00D, 1, 9)
    assert new.endpoint != session.endpoint
    assert engine.irq_status == 1 << slice_of(UE)


def test_end_marker_of_invalid_old_entry():
    engine, bus, driver, session = engine_with_session(UE)
    dl_position = driver.downlink[session.slice].find(UE)
    ul_position = driver.uplink[session.slice].find(session.local_teid)
    driver.downlink[session.slice].remove(UE)

    bus.advance = lambda: bus.outputs.extend(engine.tick())
    entry = DownlinkEntry(UE, session.index, 0, 9, session.endpoint, 0x77)
    driver.stage_and_commit(session.slice, dl_position, entry.encode(), ul_position,
                            UplinkEntry(session.local_teid, session.index, 0, 9).encode())
    (marker_meta, _), = bus.outputs
    marker = OutputMeta.decode(marker_meta)
    assert (marker.status, marker.win_bytes, marker.handle) == (4, 0, 0)
    assert engine.slices[session.slice].lookup(0, UE)[2] == entry
