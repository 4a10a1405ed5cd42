import random
from dataclasses import replace

import pytest

from cuckoo import CuckooTable, SessionDriver, TableFull, RegisterError
from gtpu_model import (
    DOWNLINK,
    OKAY,
    PARTITION_WINDOW_BASE,
    REG_STATUS,
    SLICES,
    UPLINK,
    WIN_CMD,
    DownlinkEntry,
    Engine,
    ModelBus,
    row_of,
    slice_of,
)
from common import OTHER_PEER, PEER, engine_with_session, teid_for
from packets import OutputMeta, downlink_header, inner_packet

SESSIONS = 3072
SLICE_ENTRIES = 1024


class CountingBus(ModelBus):
    def __init__(self, engine, advance=None):
        super().__init__(engine, advance)
        self.commands = []
        self.after_command = None

    def write(self, address, data):
        response = super().write(address, data)
        if (address & 0xFFF) == WIN_CMD and data & 0x10:
            self.commands.append((address & 0xF000, data & 0xF, (data >> 16) & 0x3FF))
            if self.after_command:
                self.after_command()
        return response


def test_dr1_three_thousand_sessions(capsys):
    rng = random.Random(20260101)
    engine = Engine()
    driver = SessionDriver(ModelBus(engine))
    addresses = set()
    while len(addresses) < SESSIONS:
        addresses.add(rng.getrandbits(32))

    for ue in addresses:
        slice_index = slice_of(ue)
        driver.install(ue, driver.choose_teid(slice_index, rng), rng.getrandbits(32), PEER)

    for ue, session in driver.sessions.items():
        hit = engine.slices[session.slice].lookup(DOWNLINK, ue)
        assert hit is not None and hit[2].session == session.index
        hit = engine.slices[session.slice].lookup(UPLINK, session.local_teid)
        assert hit is not None and hit[2].session == session.index

    fills = [len(driver.downlink[s]) for s in range(SLICES)]
    assert sum(fills) == SESSIONS
    fullest = max(fills)
    with capsys.disabled():
        print("\nDR-1 downlink fill by slice %s, fullest %d of %d entries (%.1f%%)"
              % (fills, fullest, SLICE_ENTRIES, 100.0 * fullest / SLICE_ENTRIES))


def keys_on_rows(direction, positions, rng, taken):
    keys = []
    for way, row in positions:
        while True:
            key = rng.getrandbits(32)
            if key not in taken and row_of(direction, way, key) == row:
                taken.add(key)
                keys.append(key)
                break
    return keys


def crowded_table(search_depth):
    rng = random.Random(5)
    engine = Engine()
    bus = CountingBus(engine)
    table = CuckooTable(bus, 1, DOWNLINK, search_depth)
    key = 0x0A2D0107
    taken = {key}
    occupants = keys_on_rows(DOWNLINK, table.positions(key), rng, taken)
    for way, occupant in enumerate(occupants):
        table.write((way, row_of(DOWNLINK, way, occupant)), DownlinkEntry(occupant, way, 0, 0, 0, way).encode())
    return engine, bus, table, key, occupants


def test_full_rows_without_search_depth():
    engine, bus, table, key, _ = crowded_table(search_depth=0)
    with pytest.raises(TableFull):
        table.insert(DownlinkEntry(key, 9, 0, 0, 0, 0).encode())


def test_move_writes_copy_first():
    engine, bus, table, key, occupants = crowded_table(search_depth=3)
    expected = {occupant: table.occupant(table.find(occupant)) for occupant in occupants}
    original = {occupant: table.find(occupant) for occupant in occupants}

    def every_key_hits():
        for occupant, word in expected.items():
            hit = engine.slices[1].lookup(DOWNLINK, occupant)
            assert hit is not None, "key 0x%08x lost during a move" % occupant
            assert hit[2].encode() == word

    bus.commands.clear()
    bus.after_command = every_key_hits
    position = table.insert(DownlinkEntry(key, 9, 0, 0, 0, 0).encode())

    assert position in table.positions(key)
    assert len(bus.commands) >= 3
    assert any(table.find(occupant) != original[occupant] for occupant in occupants)
    for occupant in occupants:
        assert table.find(occupant) in table.positions(occupant)
        assert engine.slices[1].lookup(DOWNLINK, occupant)[:2] == table.find(occupant)
    assert engine.slices[1].lookup(DOWNLINK, key)[:2] == position


def partition_writes(bus):
    return [command for command in bus.commands if command[0] == PARTITION_WINDOW_BASE]


def test_endpoint_reuse():
    engine = Engine()
    bus = CountingBus(engine)
    driver = SessionDriver(bus)
    ues = [0x0A2D0000 + i for i in range(1, 6)]

    first = driver.install(ues[0], teid_for(ues[0]), 1, PEER)
    second = driver.install(ues[1], teid_for(ues[1], 0x2000), 2, PEER)
    assert second.endpoint == first.endpoint
    assert len(partition_writes(bus)) == 1

    third = driver.install(ues[2], teid_for(ues[2], 0x3000), 3, OTHER_PEER)
    assert third.endpoint != first.endpoint
    assert len(partition_writes(bus)) == 2

    switched = driver.switch_path(first, 11, OTHER_PEER)
    assert switched.endpoint == third.endpoint
    assert len(partition_writes(bus)) == 2

    # The index released by a deletion still holds PEER, so it serves again
    # without a write, while a new endpoint must avoid it.
    driver.delete(second)
    again = driver.install(ues[3], teid_for(ues[3], 0x4000), 4, PEER)
    assert again.endpoint == first.endpoint
    assert len(partition_writes(bus)) == 2

    driver.delete(again)
    fresh = driver.install(ues[4], teid_for(ues[4], 0x5000), 5, replace(PEER, remote_address=0xC0000209))
    assert fresh.endpoint not in (first.endpoint, third.endpoint)
    assert len(partition_writes(bus)) == 3


def test_deleted_endpoint_waits_for_drain():
    engine = Engine()
    outputs = []

    def advance():
        item = engine.retire_one()
        if item:
            outputs.append(item)

    bus = ModelBus(engine, advance)
    driver = SessionDriver(bus, endpoint_indices=range(1))
    ue = 0x0A2D0107
    session = driver.install(ue, teid_for(ue), 0x1111, PEER)

    packet = inner_packet(0xCB007101, ue, 17, 53, 4000, 10)
    engine.admit(*downlink_header(packet, 1), 0)
    engine.admit(*downlink_header(packet, 2), 0)
    driver.delete(session)
    assert engine.read(REG_STATUS)[1] & 0x100

    other = 0x0A2D0208
    replacement = driver.install(other, teid_for(other, 0x9000), 0x2222, OTHER_PEER)
    assert replacement.endpoint == session.endpoint
    assert bus.polls >= 3

    assert [OutputMeta.decode(meta).status for meta, _ in outputs] == [0, 0]
    for _, window in outputs:
        assert window[16:20] == PEER.remote_address.to_bytes(4, "big")
        assert window[32:36] == (0x1111).to_bytes(4, "big")


def test_switch_waits_for_commit_and_moves_uplink():
    engine, bus, driver, session = engine_with_session()
    polls_before = bus.polls
    new_teid = teid_for(session.ue_address, session.local_teid + 1)
    switched = driver.switch_path(session, 0x7777, OTHER_PEER, local_teid=new_teid)
    assert bus.polls - polls_before >= 3
    assert engine.read(REG_STATUS) == (OKAY, 1)

    part = engine.slices[session.slice]
    assert part.lookup(UPLINK, session.local_teid) is None
    assert part.lookup(UPLINK, new_teid)[2].session == session.index
    assert part.lookup(DOWNLINK, session.ue_address)[2].remote_teid == 0x7777
    assert switched.local_teid == new_teid

    again = driver.switch_path(switched, 0x8888, PEER)
    assert part.lookup(DOWNLINK, session.ue_address)[2].endpoint == again.endpoint


def test_staging_while_busy_is_refused():
    engine, bus, driver, session = engine_with_session(advance=lambda: None)
    bus.engine.write(0x0120 + 0x40 * session.slice, 1)
    with pytest.raises(TimeoutError):
        driver.switch_path(session, 0x7777, PEER)
    with pytest.raises(RegisterError):
        driver.downlink[session.slice].remove(session.ue_address)
