import os
import re
import subprocess
import sys

import pytest

from gtpu_model import OKAY, SLVERR, Engine
from packets import InputMeta, OutputMeta, window_from_int

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(REPOSITORY, "tests", "cases")
NAMES = ("vectors_cfg.hex", "vectors_in.hex", "vectors_out.hex")
END = 1 << 63


def load(directory, name):
    with open(os.path.join(directory, name)) as handle:
        return handle.read().splitlines()


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = str(tmp_path_factory.mktemp("vectors"))
    subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "make_vectors.py"), "--output", directory],
                   check=True, capture_output=True)
    return directory


def test_generator_is_deterministic_and_files_are_current(generated, tmp_path):
    subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "make_vectors.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for name in NAMES:
        assert load(generated, name) == load(str(tmp_path), name)
        assert load(generated, name) == load(CASES, name), "%s differs from the generator's output" % name


def test_line_format(generated):
    for name, digits in zip(NAMES, (16, 288, 288)):
        lines = load(generated, name)
        assert all(re.fullmatch("[0-9a-f]{%d}" % digits, line) for line in lines)
    cfg = [int(line, 16) for line in load(generated, "vectors_cfg.hex")]
    assert cfg[0] >> 48 == 4 and cfg[0] & 0xFFFFFFFF == 400
    assert cfg[1] == (2 << 48) | (0x0008 << 32) | 1
    assert cfg[-1] >> 48 == 0xFFFF
    assert {word >> 48 for word in cfg[:-1]} == {1, 2, 3, 4}
    for name in NAMES[1:]:
        words = [int(line, 16) for line in load(generated, name)]
        assert words[-1] >> 1088 == END
        assert all(not (word >> 1088) & END for word in words[:-1])


def test_coverage(generated):
    inputs = [int(line, 16) for line in load(generated, "vectors_in.hex")[:-1]]
    outputs = [int(line, 16) for line in load(generated, "vectors_out.hex")[:-1]]
    assert 190 <= len(inputs) <= 255

    handles = [InputMeta.decode((word >> 1024) & (2**64 - 1)).handle for word in inputs]
    assert 0 not in handles and len(set(handles)) == len(handles)

    results = [OutputMeta.decode((word >> 1024) & (2**64 - 1)) for word in outputs]
    markers = [meta for meta in results if meta.status == 4]
    assert len(markers) == 4 and all(meta.handle == 0 for meta in markers)
    assert sorted(meta.handle for meta in results if meta.status != 4) == sorted(handles)
    assert {(meta.slice, meta.direction, meta.status) for meta in results} >= {
        (s, d, status) for s in range(4) for d in range(2) for status in (0, 1, 2, 3)}
    assert {meta.status for meta in results} == set(range(7))
    assert {meta.color for meta in results} == {0, 1, 2}

    flags = set()
    option_lengths = set()
    for word in inputs:
        meta = InputMeta.decode((word >> 1024) & (2**64 - 1))
        window = window_from_int(word & (2**1024 - 1))
        if meta.direction:
            flags.add(window[meta.gtp_offset])
        option_lengths.add(meta.l4_offset - meta.l3_offset)
    assert flags == {0x30, 0x32, 0x34, 0x36}
    assert max(option_lengths) > 20


def test_replay_on_a_fresh_model(generated):
    cfg = [int(line, 16) for line in load(generated, "vectors_cfg.hex")]
    inputs = [int(line, 16) for line in load(generated, "vectors_in.hex")[:-1]]
    outputs = [int(line, 16) for line in load(generated, "vectors_out.hex")[:-1]]
    expected = {}
    markers = []
    for word in outputs:
        meta = OutputMeta.decode((word >> 1024) & (2**64 - 1))
        if meta.handle == 0:
            markers.append(word)
        else:
            expected[meta.handle] = word

    engine = Engine()
    traffic_wait = max(word & 0xFFFFFFFF for word in cfg if word >> 48 == 4)
    seen_markers = []
    for word in cfg[:-1]:
        op, address, data = word >> 48, (word >> 32) & 0xFFFF, word & 0xFFFFFFFF
        if op == 1:
            assert engine.write(address, data) == OKAY
        elif op == 3:
            assert engine.write(address, data) == SLVERR
        elif op == 2:
            assert engine.read(address) == (OKAY, data), "read of 0x%04x" % address
        elif data == traffic_wait:
            # Issue times unlike the generator's, since no outcome may depend on them.
            for number, line in enumerate(inputs):
                meta = (line >> 1024) & (2**64 - 1)
                now = 12345 + 977 * number
                out_meta, out_window = engine.process(meta, window_from_int(line & (2**1024 - 1)), now)
                want = expected[InputMeta.decode(meta).handle]
                assert out_meta == (want >> 1024) & (2**64 - 1)
                width = OutputMeta.decode(out_meta).win_bytes
                assert out_window[:width] == window_from_int(want & (2**1024 - 1))[:width]
        else:
            seen_markers.extend(engine.tick())

    assert [(meta << 1024) | int.from_bytes(window, "big") for meta, window in seen_markers] == markers
