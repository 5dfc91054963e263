#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py : hand-checked values of the reference model
# ------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cfr_model as cfr


def test_seed_table():
    assert len(cfr.SEED) == 48
    assert cfr.SEED[16] == 32268
    assert cfr.SEED[32] == 22992
    assert cfr.SEED[47] == 19018
    assert cfr.SEED[63] == 16448


def test_clip_gain():
    # x = (20000, 20000) against T_amp = 16384
    power = 20000 * 20000 * 2
    assert cfr.reciprocal_sqrt(power) == (18981, 14)
    assert cfr.clip_gain(power, 16384 * 16384, 16384) == 18981
    assert cfr.apply_gain(20000, 18981) == 11585
    assert cfr.clip_gain(power, power, 16384) == cfr.GAIN_ONE
    assert cfr.clip_gain(power, 0, 16384, enabled=False) == cfr.GAIN_ONE


def test_rounding():
    assert cfr.apply_gain(3, 16384) == 2
    assert cfr.apply_gain(-3, 16384) == -1
    assert cfr.apply_gain(-32768, 32768) == -32768
    assert cfr.apply_gain(32767, 32768) == 32767


def test_histogram_bins():
    assert cfr.histogram_bin(0) == 0
    assert cfr.histogram_bin((1 << 15) - 1) == 0
    assert cfr.histogram_bin(1 << 15) == 0
    assert cfr.histogram_bin((279 << 7) - 1) == 0
    assert cfr.histogram_bin(279 << 7) == 1
    assert cfr.histogram_bin(470 << 7) == 7
    assert cfr.histogram_bin(1 << 16) == 8
    for step, constant in enumerate((279, 304, 332, 362, 395, 431, 470), start=1):
        assert cfr.histogram_bin(constant << 12) == 8 * 5 + step
        assert cfr.histogram_bin((constant << 12) - 1) == 8 * 5 + step - 1
    assert cfr.histogram_bin((1 << 31) - 1) == 127
    assert cfr.histogram_bin(1 << 31) == 127


def test_saturated_threshold():
    # full-scale tone at ratio 4.5 over a 256-sample interval
    total = 256 * 2 * 32767 * 32767
    assert cfr.adapted_pair(total, 8, 18432, cfr.FLOOR_RESET) == (0xFFFFFFFF, 65535)
    assert cfr.adapted_pair(0, 8, 18432, 4000000) == (4000000, 2000)


def test_response_and_latency():
    model = cfr.CfrModel(instance=5)
    rows = [[0, 0, 0, 0, 0, 0, 0, 0, 0]] * 8
    rows += [[1, 0, 0, 0, 0, 0, 0, 0, 0]] * 4
    rows += [[1, 1, 0x1234, 0x8000, 0, 0, 0, 1, 0x5320]]
    rows += [[1, 0, 0, 0, 0, 0, 0, 0, 0]] * 60
    outputs = [model.step(row) for row in rows]

    first = 12
    assert all(out[0] is None for out in outputs[:first + cfr.LATENCY])
    assert outputs[first + cfr.LATENCY][0] == (0x1234, -32768)
    words = [out[2] for out in outputs if out[2] is not None]
    assert words == [0x5320, 0, 0, 0, 0x35]
    assert outputs[first + 1 + 3][2] == 0x5320


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print("FAIL", test.__name__)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
