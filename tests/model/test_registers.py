import pytest

from gtpu_model import (
    OKAY,
    PARTITION_WINDOW_BASE,
    REG_CAP,
    REG_DRAIN,
    REG_ID,
    REG_IRQ_ENABLE,
    REG_IRQ_STATUS,
    REG_STATUS,
    SLVERR,
    TARGET_DOWNLINK,
    TARGET_METER,
    TARGET_QOS1,
    TARGET_UPLINK,
    WIN_CAP,
    WIN_CMD,
    WIN_RDATA,
    WIN_STATUS,
    WIN_WDATA,
    Engine,
    command_word,
    slice_window,
    staging_base,
)
from common import engine_with_session
from packets import downlink_header, inner_packet

UNLISTED = (0x0018, 0x00FC, 0x0124, 0x013C, 0x0200, 0x0FFC, 0x100C, 0x101C, 0x1060, 0x1FFC,
            0x4FFC, 0x500C, 0x5060, 0x6000, 0xFFFC)


def test_identity_and_capabilities():
    engine = Engine()
    assert engine.read(REG_ID) == (OKAY, 0x47545055)
    assert engine.read(REG_CAP) == (OKAY, 0x00014004)
    assert engine.read(REG_STATUS) == (OKAY, 1)
    assert engine.read(slice_window(2) + WIN_CAP) == (OKAY, 0x12)
    assert Engine(session_pipes=1).read(slice_window(0) + WIN_CAP) == (OKAY, 0x11)
    assert engine.read(PARTITION_WINDOW_BASE + WIN_CAP) == (OKAY, 0x20)


@pytest.mark.parametrize("address", UNLISTED)
def test_unlisted_addresses(address):
    engine = Engine()
    assert engine.write(address, 0xFFFFFFFF) == SLVERR
    assert engine.read(address) == (SLVERR, 0)


def test_listed_addresses_answer_okay():
    engine = Engine()
    listed = [0x0, 0x4, 0x8, 0xC, 0x10, 0x14]
    for slice_index in range(4):
        listed += [staging_base(slice_index) + offset for offset in range(0, 0x24, 4)]
        listed += [slice_window(slice_index) + offset for offset in (0, 4, 8) + tuple(range(0x20, 0x60, 4))]
    listed += [PARTITION_WINDOW_BASE + offset for offset in (0, 4, 8) + tuple(range(0x20, 0x60, 4))]
    for address in listed:
        assert engine.read(address)[0] == OKAY
        assert engine.write(address, 0) == OKAY


def test_reserved_bits_read_zero():
    engine = Engine()
    engine.write(REG_IRQ_ENABLE, 0xFFFFFFFF)
    assert engine.read(REG_IRQ_ENABLE) == (OKAY, 0xF)
    engine.write(staging_base(1), 0xFFFFFFFF)
    assert engine.read(staging_base(1)) == (OKAY, 0xFF03)
    engine.write(staging_base(1) + 0x14, 0xFFFFFFFF)
    assert engine.read(staging_base(1) + 0x14) == (OKAY, 0xFF03)


def test_irq_status_write_one_to_clear():
    engine = Engine()
    engine.irq_status = 0xF
    engine.write(REG_IRQ_STATUS, 0x5)
    assert engine.read(REG_IRQ_STATUS) == (OKAY, 0xA)
    assert not engine.irq
    engine.write(REG_IRQ_ENABLE, 0x2)
    assert engine.irq


def test_window_round_trip_and_widths():
    engine = Engine()
    base = slice_window(3)
    value = int.from_bytes(bytes(range(1, 33)), "little")
    for word in range(8):
        engine.write(base + WIN_WDATA + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF)
    for target, index, width in ((TARGET_DOWNLINK, 0x3FF, 128), (TARGET_UPLINK, 0x2AB, 64),
                                 (TARGET_METER, 1023, 128), (TARGET_QOS1, 63, 256)):
        assert engine.write(base + WIN_CMD, command_word(target, index, True)) == OKAY
        assert engine.write(base + WIN_CMD, command_word(target, index, False)) == OKAY
        words = [engine.read(base + WIN_RDATA + 4 * word)[1] for word in range(8)]
        expected = value & ((1 << width) - 1)
        assert words == [(expected >> (32 * word)) & 0xFFFFFFFF for word in range(8)]
    assert engine.slices[3].uplink[2][0xAB] == value & ((1 << 64) - 1)
    assert engine.slices[3].downlink[3][0xFF] == value & ((1 << 128) - 1)


def test_bad_commands_set_status_and_do_nothing():
    engine = Engine()
    base = slice_window(0)
    engine.write(base + WIN_WDATA, 0x1234)
    for command in (command_word(6, 0, True), command_word(15, 0, False), command_word(TARGET_QOS1, 64, True)):
        assert engine.write(base + WIN_CMD, command) == OKAY
        assert engine.read(base + WIN_STATUS) == (OKAY, 1)
    assert engine.slices[0].qos[1] == [0] * 64
    engine.write(base + WIN_CMD, command_word(TARGET_METER, 5, False))
    assert engine.read(base + WIN_STATUS) == (OKAY, 0)

    assert engine.write(PARTITION_WINDOW_BASE + WIN_CMD, command_word(1, 0, True)) == OKAY
    assert engine.read(PARTITION_WINDOW_BASE + WIN_STATUS) == (OKAY, 1)
    assert engine.endpoints == [0] * 1024


def test_commit_busy_rules():
    engine, bus, driver, session = engine_with_session()
    busy = session.slice
    idle = (busy + 1) % 4
    base = staging_base(busy)
    engine.write(base + 0x20, 1)
    assert engine.read(REG_STATUS) == (OKAY, 1 | 1 << (4 + busy))

    before = [engine.read(base + offset) for offset in range(0, 0x24, 4)]
    for offset in range(0, 0x24, 4):
        assert engine.write(base + offset, 0x55) == SLVERR
    assert [engine.read(base + offset) for offset in range(0, 0x24, 4)] == before

    window = slice_window(busy)
    tables = [list(map(list, engine.slices[busy].downlink)), list(map(list, engine.slices[busy].uplink))]
    engine.write(window + WIN_WDATA, 0xAA)
    assert engine.write(window + WIN_CMD, command_word(TARGET_DOWNLINK, 0, True)) == SLVERR
    assert engine.write(window + WIN_CMD, command_word(TARGET_UPLINK, 0, True)) == SLVERR
    assert [engine.slices[busy].downlink, engine.slices[busy].uplink] == tables
    assert engine.write(window + WIN_CMD, command_word(TARGET_DOWNLINK, 0, False)) == OKAY
    assert engine.write(window + WIN_CMD, command_word(TARGET_METER, 0, True)) == OKAY

    assert engine.write(staging_base(idle), 0x0101) == OKAY
    assert engine.write(slice_window(idle) + WIN_CMD, command_word(TARGET_UPLINK, 0, True)) == OKAY

    engine.tick()
    assert engine.read(REG_STATUS) == (OKAY, 1)
    assert engine.read(REG_IRQ_STATUS) == (OKAY, 1 << busy)
    assert engine.write(base, 0x55) == OKAY


def test_commit_without_bit0_does_nothing():
    engine = Engine()
    assert engine.write(staging_base(0) + 0x20, 2) == OKAY
    assert engine.read(REG_STATUS) == (OKAY, 1)


def test_axi_reset():
    engine, bus, driver, session = engine_with_session()
    engine.write(REG_IRQ_ENABLE, 0xF)
    engine.write(staging_base(session.slice) + 0x20, 1)
    engine.axi_reset()
    assert engine.read(REG_STATUS) == (OKAY, 1 | 1 << (4 + session.slice) | 1 << 9)
    assert engine.read(staging_base(session.slice)) == (OKAY, 0)
    assert engine.read(REG_IRQ_ENABLE) == (OKAY, 0)
    assert engine.slices[session.slice].lookup(0, session.ue_address) is not None
    engine.tick()
    assert engine.read(REG_IRQ_STATUS) == (OKAY, 1 << session.slice)


def test_core_reset():
    engine, bus, driver, session = engine_with_session()
    engine.write(REG_IRQ_ENABLE, 0x3)
    engine.write(staging_base(session.slice) + 0x04, 0xABCD)
    engine.write(staging_base(session.slice) + 0x20, 1)
    engine.core_reset()
    assert engine.read(REG_STATUS) == (OKAY, 1)
    assert engine.read(REG_IRQ_STATUS) == (OKAY, 0)
    assert engine.read(REG_IRQ_ENABLE) == (OKAY, 0x3)
    assert engine.read(staging_base(session.slice) + 0x04) == (OKAY, 0xABCD)
    assert engine.slices[session.slice].lookup(0, session.ue_address) is None
    assert engine.tick() == []


def test_drain_busy_follows_admitted_headers():
    engine, bus, driver, session = engine_with_session()
    packet = inner_packet(0xCB007101, session.ue_address, 17, 53, 4000, 10)
    engine.admit(*downlink_header(packet, 1), 0)
    engine.admit(*downlink_header(packet, 2), 0)
    engine.write(REG_DRAIN, 1)
    engine.admit(*downlink_header(packet, 3), 0)
    assert engine.read(REG_STATUS)[1] & 0x100
    engine.retire_one()
    assert engine.read(REG_STATUS)[1] & 0x100
    engine.retire_one()
    assert not engine.read(REG_STATUS)[1] & 0x100
    assert len(engine.queue) == 1
