import random
import struct

from gtpu_model import Endpoint, end_marker_packet, outer_headers
from packets import ipv4_checksum, ipv4_header


def reference_checksum(header):
    total = sum(struct.unpack("!%dH" % (len(header) // 2), header))
    folded = total % 0xFFFF
    if total and folded == 0:
        folded = 0xFFFF
    return 0xFFFF - folded


def test_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861


def test_random_headers_against_reference():
    rng = random.Random(7)
    for _ in range(2000):
        header = bytearray(rng.randbytes(20))
        header[10:12] = b"\x00\x00"
        assert ipv4_checksum(bytes(header)) == reference_checksum(bytes(header))


def test_carry_heavy_headers():
    for header in (bytes([0xFF] * 10 + [0, 0] + [0xFF] * 8), bytes(20), bytes([0xFF, 0xFE] * 10)):
        header = header[:10] + b"\x00\x00" + header[12:]
        assert ipv4_checksum(header) == reference_checksum(header)


def test_built_headers_verify():
    rng = random.Random(11)
    for _ in range(500):
        options = bytes(4 * rng.randrange(0, 11))
        header = ipv4_header(rng.getrandbits(32), rng.getrandbits(32), rng.choice((6, 17)),
                             rng.randrange(20, 65536), ttl=rng.getrandbits(8), dscp=rng.getrandbits(6),
                             options=options)
        stored = struct.unpack("!H", header[10:12])[0]
        assert stored == reference_checksum(header[:10] + b"\x00\x00" + header[12:])
        assert reference_checksum(header) == 0


def test_outer_and_end_marker_checksums():
    rng = random.Random(13)
    for _ in range(300):
        endpoint = Endpoint(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                            ttl=rng.getrandbits(8), dscp=rng.getrandbits(6))
        outer = outer_headers(endpoint, rng.getrandbits(32), rng.randrange(20, 9000), rng.getrandbits(16), 5)
        assert reference_checksum(outer[:20]) == 0
        marker = end_marker_packet(endpoint, rng.getrandbits(32))
        assert reference_checksum(marker[:20]) == 0
