import os
import re
import subprocess
import sys

import gtpu_model
from gtpu_model import (
    DOWNLINK,
    DOWNLINK_ROW_MASKS,
    SLICE_MASKS,
    UPLINK,
    UPLINK_ROW_MASKS,
    row_of,
    slice_of,
)

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")


def package_constants(name):
    text = open(os.path.join(REPOSITORY, "rtl", "common", "gtpu_pkg.sv")).read()
    block = re.search(name + r"\s*\[[^=]*=\s*'\{(.*?)\};", text, re.S).group(1)
    return [int(value, 16) for value in re.findall(r"32'h([0-9a-fA-F]{8})", block)]


def test_masks_match_package():
    assert package_constants("SLICE_MASK") == list(SLICE_MASKS)
    assert package_constants("DL_ROW_MASK") == [m for way in DOWNLINK_ROW_MASKS for m in way]
    assert package_constants("UL_ROW_MASK") == [m for way in UPLINK_ROW_MASKS for m in way]


def test_masks_match_generator():
    script = os.path.join(REPOSITORY, "model", "hash_masks.py")
    text = subprocess.run([sys.executable, script], capture_output=True, text=True, check=True).stdout
    lines = text.splitlines()
    assert [int(v, 16) for v in re.findall(r"0x([0-9a-f]+)", lines[0])] == list(SLICE_MASKS)
    for way in range(4):
        assert [int(v, 16) for v in lines[1 + way].split()[2:]] == list(DOWNLINK_ROW_MASKS[way])
        assert [int(v, 16) for v in lines[5 + way].split()[2:]] == list(UPLINK_ROW_MASKS[way])


def test_hash_bit_is_parity_of_masked_key():
    for bit in range(32):
        key = 1 << bit
        assert slice_of(key) == ((SLICE_MASKS[0] >> bit) & 1) | ((SLICE_MASKS[1] >> bit) & 1) << 1
        for way in range(4):
            expected = sum(((DOWNLINK_ROW_MASKS[way][i] >> bit) & 1) << i for i in range(8))
            assert row_of(DOWNLINK, way, key) == expected
            expected = sum(((UPLINK_ROW_MASKS[way][i] >> bit) & 1) << i for i in range(8))
            assert row_of(UPLINK, way, key) == expected


def test_hash_worked_example():
    # 10.45.1.7 by hand: popcount of each masked key, taken mod 2.
    key = 0x0A2D0107
    assert bin(key & 0x6C127106).count("1") % 2 | (bin(key & 0xFA764D46).count("1") % 2) << 1 == slice_of(key)
    assert gtpu_model.parity(0x80000001) == 0
    assert gtpu_model.parity(0x80000000) == 1
