"""Software procedures for the engine's tables and path switches.

Every procedure works through a bus with read(address), write(address, data) and
poll(address, mask, value), and keeps a shadow copy of what it wrote, as a driver
does. Lookup tables are four-way cuckoo tables with one hash per way: an entry
goes into any free row of its four, and when all four are taken an occupant is
moved to another of its rows by a breadth-first search for a free row.
"""

from collections import deque
from dataclasses import dataclass, replace

from gtpu_model import (
    DOWNLINK,
    ENDPOINTS,
    OKAY,
    PARTITION_WINDOW_BASE,
    REG_DRAIN,
    REG_STATUS,
    ROWS,
    SESSIONS,
    SLICES,
    STATUS_COMMIT_BUSY_LO,
    STATUS_DRAIN_BUSY,
    TARGET_DOWNLINK,
    TARGET_ENDPOINT,
    TARGET_METER,
    TARGET_QOS0,
    TARGET_QOS1,
    TARGET_UPLINK,
    TARGET_USAGE,
    UPLINK,
    WAYS,
    WIN_CMD,
    WIN_RDATA,
    WIN_WDATA,
    COMMIT,
    DL_ENTRY,
    DL_POS,
    UL_ENTRY,
    UL_POS,
    DownlinkEntry,
    Meter,
    QosFilter,
    UplinkEntry,
    Usage,
    command_word,
    row_of,
    slice_of,
    slice_window,
    staging_base,
)

DEFAULT_SEARCH_DEPTH = 5


class RegisterError(Exception):
    pass


class TableFull(Exception):
    pass


# Register access

def write_register(bus, address, data):
    response = bus.write(address, data)
    if response != OKAY:
        raise RegisterError("write to 0x%04x got response %d" % (address, response))


def read_register(bus, address):
    response, data = bus.read(address)
    if response != OKAY:
        raise RegisterError("read of 0x%04x got response %d" % (address, response))
    return data


def window_write(bus, base, target, index, value, width):
    for word in range(width // 32):
        write_register(bus, base + WIN_WDATA + 4 * word, (value >> (32 * word)) & 0xFFFFFFFF)
    write_register(bus, base + WIN_CMD, command_word(target, index, True))


def window_read(bus, base, target, index, width):
    write_register(bus, base + WIN_CMD, command_word(target, index, False))
    value = 0
    for word in range(width // 32):
        value |= read_register(bus, base + WIN_RDATA + 4 * word) << (32 * word)
    return value


def wait_commit_idle(bus, slice_index):
    bus.poll(REG_STATUS, 1 << (STATUS_COMMIT_BUSY_LO + slice_index), 0)


def wait_drain(bus):
    bus.poll(REG_STATUS, STATUS_DRAIN_BUSY, 0)


# Cuckoo table

class CuckooTable:
    def __init__(self, bus, slice_index, direction, search_depth=DEFAULT_SEARCH_DEPTH):
        self.bus = bus
        self.slice = slice_index
        self.direction = direction
        self.search_depth = search_depth
        self.width = 128 if direction == DOWNLINK else 64
        self.target = TARGET_DOWNLINK if direction == DOWNLINK else TARGET_UPLINK
        self.rows = [[None] * ROWS for _ in range(WAYS)]
        self.where = {}

    def __len__(self):
        return len(self.where)

    def positions(self, key):
        return [(way, row_of(self.direction, way, key)) for way in range(WAYS)]

    def occupant(self, position):
        way, row = position
        return self.rows[way][row]

    def valid(self, word):
        return word is not None and (word >> (self.width - 1)) & 1

    def find(self, key):
        return self.where.get(key)

    def insert(self, word):
        key = word & 0xFFFFFFFF
        if key in self.where:
            raise ValueError("key 0x%08x is already in the table" % key)
        position = self.make_room(key)
        self.write(position, word)
        return position

    def remove(self, key):
        position = self.where[key]
        self.write(position, 0)

    def make_room(self, key):
        for position in self.positions(key):
            if self.occupant(position) is None:
                return position

        path = self.search(key)
        if path is None:
            raise TableFull("no free row within %d moves for key 0x%08x" % (self.search_depth, key))

        # Walk the path from its free end, so every entry is written at its
        # new row before its old row is overwritten or cleared. A lookup in
        # between finds one of two equal copies.
        for step in range(len(path) - 1, 0, -1):
            self.write(path[step], self.occupant(path[step - 1]))
        self.write(path[0], 0)
        return path[0]

    def search(self, key):
        parent = {}
        depth = {}
        queue = deque()
        for position in self.positions(key):
            parent[position] = None
            depth[position] = 0
            queue.append(position)

        while queue:
            position = queue.popleft()
            if depth[position] >= self.search_depth:
                continue
            moving = self.occupant(position) & 0xFFFFFFFF
            for other in self.positions(moving):
                if other == position or other in parent:
                    continue
                parent[other] = position
                depth[other] = depth[position] + 1
                if self.occupant(other) is None:
                    path = [other]
                    while parent[path[-1]] is not None:
                        path.append(parent[path[-1]])
                    return path[::-1]
                queue.append(other)
        return None

    def write(self, position, word):
        way, row = position
        window_write(self.bus, slice_window(self.slice), self.target, (way << 8) | row, word, self.width)
        self.note(position, word)

    def note(self, position, word):
        way, row = position
        old = self.rows[way][row]
        if old is not None and self.where.get(old & 0xFFFFFFFF) == position:
            del self.where[old & 0xFFFFFFFF]
        if self.valid(word):
            self.rows[way][row] = word
            self.where[word & 0xFFFFFFFF] = position
        else:
            self.rows[way][row] = None


# Endpoint table

class EndpointTable:
    def __init__(self, bus, on_drained, indices=range(ENDPOINTS)):
        self.bus = bus
        self.on_drained = on_drained
        self.indices = list(indices)
        self.words = [0] * ENDPOINTS
        self.users = [0] * ENDPOINTS
        self.draining = set()

    def acquire(self, endpoint):
        word = endpoint.encode()

        # Any index that already holds the endpoint can serve the new path,
        # whether or not a session uses it now, because nothing is rewritten.
        for index in self.indices:
            if self.words[index] == word:
                self.users[index] += 1
                self.draining.discard(index)
                return index

        unused = [index for index in self.indices if self.users[index] == 0]
        clean = [index for index in unused if index not in self.draining]
        if not clean:
            if not unused:
                raise TableFull("no unused endpoint index")
            wait_drain(self.bus)
            self.on_drained()
            clean = unused

        index = clean[0]
        window_write(self.bus, PARTITION_WINDOW_BASE, TARGET_ENDPOINT, index, word, 128)
        self.words[index] = word
        self.users[index] = 1
        return index

    def release(self, index, drained):
        self.users[index] -= 1
        if self.users[index] == 0 and not drained:
            self.draining.add(index)


# Sessions

@dataclass(frozen=True)
class Session:
    slice: int
    index: int
    ue_address: int
    local_teid: int
    remote_teid: int
    endpoint: int
    rule_set: int
    default_qfi: int
    counted_endpoint: bool = True

    def downlink_entry(self):
        return DownlinkEntry(self.ue_address, self.index, self.rule_set, self.default_qfi,
                             self.endpoint, self.remote_teid)

    def uplink_entry(self):
        return UplinkEntry(self.local_teid, self.index, self.rule_set, self.default_qfi)


class SessionDriver:
    def __init__(self, bus, search_depth=DEFAULT_SEARCH_DEPTH, endpoint_indices=range(ENDPOINTS)):
        self.bus = bus
        self.downlink = [CuckooTable(bus, s, DOWNLINK, search_depth) for s in range(SLICES)]
        self.uplink = [CuckooTable(bus, s, UPLINK, search_depth) for s in range(SLICES)]
        self.endpoints = EndpointTable(bus, self._drained, endpoint_indices)
        self.session_used = [set() for _ in range(SLICES)]
        self.session_draining = [set() for _ in range(SLICES)]
        self.sessions = {}

    def _drained(self):
        self.endpoints.draining.clear()
        for draining in self.session_draining:
            draining.clear()

    def choose_teid(self, slice_index, rng):
        in_use = {session.local_teid for session in self.sessions.values()}
        while True:
            teid = rng.getrandbits(32)
            if teid and teid not in in_use and slice_of(teid) == slice_index:
                return teid

    def _session_index(self, slice_index):
        used = self.session_used[slice_index]
        draining = self.session_draining[slice_index]
        for index in range(SESSIONS):
            if index not in used and index not in draining:
                return index

        # A deleted session's context can still be updated by headers that
        # looked it up before the deletion, so its index waits for a drain.
        if draining:
            wait_drain(self.bus)
            self._drained()
            return self._session_index(slice_index)
        raise TableFull("slice %d has no free session index" % slice_index)

    def _endpoint_index(self, endpoint):
        if isinstance(endpoint, int):
            return endpoint, False
        return self.endpoints.acquire(endpoint), True

    def write_rule_set(self, slice_index, rule_set, filter0, filter1):
        base = slice_window(slice_index)
        window_write(self.bus, base, TARGET_QOS0, rule_set, (filter0 or QosFilter(valid=False)).encode(), 256)
        window_write(self.bus, base, TARGET_QOS1, rule_set, (filter1 or QosFilter(valid=False)).encode(), 256)

    def install(self, ue_address, local_teid, remote_teid, endpoint, rule_set=0,
                default_qfi=0, meter=Meter(), usage=Usage()):
        slice_index = slice_of(ue_address)
        if slice_of(local_teid) != slice_index:
            raise ValueError("TEID 0x%08x does not hash to slice %d" % (local_teid, slice_index))

        index = self._session_index(slice_index)
        endpoint_index, counted = self._endpoint_index(endpoint)
        session = Session(slice_index, index, ue_address, local_teid, remote_teid,
                          endpoint_index, rule_set, default_qfi, counted)

        # Contexts go first so that the first header to hit the new entries
        # finds its meter and counters set.
        wait_commit_idle(self.bus, slice_index)
        base = slice_window(slice_index)
        window_write(self.bus, base, TARGET_METER, index, meter.encode(), 128)
        window_write(self.bus, base, TARGET_USAGE, index, usage.encode(), 128)
        self.uplink[slice_index].insert(session.uplink_entry().encode())
        self.downlink[slice_index].insert(session.downlink_entry().encode())

        self.session_used[slice_index].add(index)
        self.sessions[ue_address] = session
        return session

    def stage_and_commit(self, slice_index, dl_position, dl_word, ul_position, ul_word):
        wait_commit_idle(self.bus, slice_index)
        base = staging_base(slice_index)
        write_register(self.bus, base + DL_POS, dl_position[0] | dl_position[1] << 8)
        for word in range(4):
            write_register(self.bus, base + DL_ENTRY + 4 * word, (dl_word >> (32 * word)) & 0xFFFFFFFF)
        write_register(self.bus, base + UL_POS, ul_position[0] | ul_position[1] << 8)
        for word in range(2):
            write_register(self.bus, base + UL_ENTRY + 4 * word, (ul_word >> (32 * word)) & 0xFFFFFFFF)
        write_register(self.bus, base + COMMIT, 1)

        # commit_busy clears only when the end marker has left, and with it
        # every downlink header that used the old entry.
        wait_commit_idle(self.bus, slice_index)

    def switch_path(self, session, remote_teid, endpoint, local_teid=None):
        slice_index = session.slice
        downlink = self.downlink[slice_index]
        uplink = self.uplink[slice_index]
        if local_teid is None:
            local_teid = session.local_teid
        if slice_of(local_teid) != slice_index:
            raise ValueError("TEID 0x%08x does not hash to slice %d" % (local_teid, slice_index))

        wait_commit_idle(self.bus, slice_index)
        endpoint_index, counted = self._endpoint_index(endpoint)
        new = replace(session, remote_teid=remote_teid, endpoint=endpoint_index,
                      local_teid=local_teid, counted_endpoint=counted)

        dl_position = downlink.find(session.ue_address)
        if local_teid == session.local_teid:
            ul_position = uplink.find(local_teid)
        else:
            ul_position = uplink.make_room(local_teid)

        dl_word = new.downlink_entry().encode()
        ul_word = new.uplink_entry().encode()
        self.stage_and_commit(slice_index, dl_position, dl_word, ul_position, ul_word)
        downlink.note(dl_position, dl_word)
        uplink.note(ul_position, ul_word)

        if local_teid != session.local_teid:
            uplink.remove(session.local_teid)
        if session.counted_endpoint:
            self.endpoints.release(session.endpoint, drained=True)

        self.sessions[session.ue_address] = new
        return new

    def delete(self, session):
        slice_index = session.slice
        wait_commit_idle(self.bus, slice_index)
        self.downlink[slice_index].remove(session.ue_address)
        self.uplink[slice_index].remove(session.local_teid)

        # Headers that looked the session up before the entries went can
        # still read its endpoint, so both the endpoint and the session index
        # wait for a drain before they are written again.
        write_register(self.bus, REG_DRAIN, 1)
        if session.counted_endpoint:
            self.endpoints.release(session.endpoint, drained=False)
        self.session_used[slice_index].discard(session.index)
        self.session_draining[slice_index].add(session.index)
        del self.sessions[session.ue_address]

    def read_usage(self, session):
        return Usage.decode(window_read(self.bus, slice_window(session.slice), TARGET_USAGE, session.index, 128))

    def read_meter(self, session):
        return Meter.decode(window_read(self.bus, slice_window(session.slice), TARGET_METER, session.index, 128))
