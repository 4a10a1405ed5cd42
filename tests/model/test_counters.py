from gtpu_model import Usage, slice_window, TARGET_USAGE
from cuckoo import window_write
from common import engine_with_session
from packets import OutputMeta, downlink_header, inner_packet, uplink_gpdu, uplink_header

SERVER = 0xCB007101


def downlink(session, payload, handle, win_limit=84):
    return downlink_header(inner_packet(SERVER, session.ue_address, 17, 53, 4000, payload), handle, win_limit)


def uplink(session, payload, handle, sequence=None):
    inner = inner_packet(session.ue_address, SERVER, 6, 50000, 443, payload, options=bytes(8))
    return uplink_header(uplink_gpdu(inner, session.local_teid, 0xC0000201, 0xC6336401,
                                     sequence=sequence, qfi=5), handle)


def test_counts_and_sequence():
    engine, _, driver, session = engine_with_session()
    sequences = []
    for handle, payload in enumerate((10, 200, 1400), start=1):
        out_meta, out_window = engine.process(*downlink(session, payload, handle), 0)
        sequences.append(int.from_bytes(out_window[36:38], "big"))
    for handle, payload in enumerate((7, 70), start=10):
        engine.process(*uplink(session, payload, handle, sequence=0x4444), 0)

    assert sequences == [0, 1, 2]
    usage = driver.read_usage(session)
    assert usage == Usage(sequence=3, downlink_packets=3, downlink_bytes=38 + 228 + 1428,
                          uplink_packets=2, uplink_bytes=(48 + 7) + (48 + 70))


def test_dropped_headers_do_not_count():
    engine, _, driver, session = engine_with_session()
    unknown = inner_packet(SERVER, session.ue_address ^ 0x100, 17, 53, 4000, 10)
    assert OutputMeta.decode(engine.process(*downlink_header(unknown, 1), 0)[0]).status == 1
    assert driver.read_usage(session) == Usage()


def test_long_window_and_missing_endpoint_still_count():
    engine, _, driver, session = engine_with_session(endpoint=777)
    out = OutputMeta.decode(engine.process(*downlink(session, 200, 1, win_limit=100), 0)[0])
    assert out.status == 5
    out = OutputMeta.decode(engine.process(*downlink(session, 200, 2), 0)[0])
    assert out.status == 6
    usage = driver.read_usage(session)
    assert (usage.sequence, usage.downlink_packets, usage.downlink_bytes) == (2, 2, 456)


def test_counters_wrap():
    engine, bus, driver, session = engine_with_session()
    start = Usage(sequence=0xFFFF, downlink_packets=0xFFFFFF, downlink_bytes=0xFFFFFFF0,
                  uplink_packets=0xFFFFFF, uplink_bytes=0xFFFFFFFF)
    window_write(bus, slice_window(session.slice), TARGET_USAGE, session.index, start.encode(), 128)
    out_window = engine.process(*downlink(session, 10, 1), 0)[1]
    assert out_window[36:38] == b"\xff\xff"
    engine.process(*uplink(session, 0, 2), 0)
    usage = driver.read_usage(session)
    assert usage == Usage(sequence=0, downlink_packets=0, downlink_bytes=(0xFFFFFFF0 + 38) & 0xFFFFFFFF,
                          uplink_packets=0, uplink_bytes=47)
