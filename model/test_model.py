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


# ------------------------------------------------------------------
# Read and clear, revision 1
# ------------------------------------------------------------------

# first accepted edge after the reset that drive() applies at edges 0 to 7
FIRST = 12


def drive(revision, packets, edges=160, stream=None, resets=(), instance=5):
    # packets maps a header edge to its words, stream maps an edge to a
    # branch 0 sample, resets lists (first low edge, length)
    rows = [[0] * 9 for _ in range(8)] + [[1, 0, 0, 0, 0, 0, 0, 0, 0] for _ in range(edges)]
    for first, length in resets:
        for edge in range(first, first + length):
            rows[edge][0] = 0
    for start, words in packets.items():
        for offset, word in enumerate(words):
            rows[start + offset][7:9] = [1, word]
    for edge, (i, q) in (stream or {}).items():
        rows[edge][1:4] = [1, i & 0xFFFF, q & 0xFFFF]

    model = cfr.CfrModel(instance, revision=revision)
    responses = {}
    header = None
    for edge, row in enumerate(rows):
        word = model.step(row)[2]
        if word is None:
            header = None
        elif header is None:
            header = edge + 1
            responses[header] = [word]
        else:
            responses[header].append(word)
    return model, responses


def value(responses, end):
    words = responses.get(end + cfr.RESPONSE_DELAY)
    if words is None:
        return None
    assert len(words) == 5
    return (words[1] << 48) | (words[2] << 32) | (words[3] << 16) | words[4]


def header(opcode, argument, instance=5):
    return (instance << 12) | (opcode << 8) | argument


def test_ident_revision():
    for revision in (0, 1):
        _, responses = drive(revision, {FIRST: [header(cfr.READ_REG, cfr.IDENT)]})
        assert value(responses, FIRST + 1) == (revision << 8) | 0x35
    _, responses = drive(1, {FIRST: [header(cfr.READ_CLEAR, cfr.IDENT)]})
    assert responses[FIRST + 5] == [0x5620, 0, 0, 0, 0x135]


def test_release_drops_read_clear():
    packets = {FIRST: [header(cfr.READ_CLEAR, cfr.PEAKS)],
               FIRST + 2: [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS), 1, 2]}
    model, responses = drive(0, packets)
    assert responses == {} and model.packet_errors == 2


def test_read_clear_packet_errors():
    packets = {
        FIRST:      [header(0x7, 0)],
        FIRST + 2:  [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS)],
        FIRST + 4:  [header(0x7, 0)],
        FIRST + 6:  [header(cfr.READ_CLEAR, 0x24)],
        FIRST + 8:  [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS), 0],
        FIRST + 11: [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS), 0, 0],
        FIRST + 20: [header(cfr.READ_REG, cfr.PACKET_ERRORS)],
    }
    model, responses = drive(1, packets)
    assert value(responses, FIRST + 3) == 1
    assert value(responses, FIRST + 21) == 4
    assert len(responses) == 2 and model.packet_errors == 4


def test_read_clear_reads_dropped():
    # IDENT at E = 13 keeps the lane busy up to edge 21
    packets = {
        FIRST:      [header(cfr.READ_REG, cfr.IDENT)],
        FIRST + 2:  [header(cfr.READ_REG, cfr.AMPLITUDE)],
        FIRST + 8:  [header(cfr.READ_CLEAR, cfr.READS_DROPPED)],
        FIRST + 10: [header(cfr.READ_CLEAR, cfr.READS_DROPPED)],
        FIRST + 12: [header(cfr.READ_REG, cfr.AMPLITUDE)],
        FIRST + 19: [header(cfr.READ_REG, cfr.READS_DROPPED)],
    }
    _, responses = drive(1, packets)
    assert value(responses, FIRST + 9) is None
    assert value(responses, FIRST + 11) == 2
    assert value(responses, FIRST + 13) is None
    assert value(responses, FIRST + 20) == 1


def test_read_clear_plain_registers():
    packets = {FIRST: [header(cfr.READ_CLEAR, cfr.AMPLITUDE)],
               FIRST + 9: [header(cfr.READ_REG, cfr.AMPLITUDE)],
               FIRST + 18: [header(cfr.READ_CLEAR, 0x10 + cfr.THRESHOLD_POWER)],
               FIRST + 27: [header(cfr.READ_REG, 0x10 + cfr.THRESHOLD_POWER)]}
    _, responses = drive(1, packets)
    assert value(responses, FIRST + 1) == value(responses, FIRST + 10) == 0xFFFF
    assert value(responses, FIRST + 19) == value(responses, FIRST + 28) == 0xFFFE0001


def test_read_clear_every_edge():
    # (20000, 20000) at T_amp 16384 with no peak: every sample is clipped,
    # and SAMPLES_CLIPPED counts at every edge from 21 + 52 = 73
    packets = {
        FIRST:  [header(cfr.WRITE_REG, cfr.AMPLITUDE), 0, 16384],
        16:     [header(cfr.WRITE_REG, cfr.CONTROL), 0, 1],
        99:     [header(cfr.READ_CLEAR, cfr.SAMPLES_CLIPPED)],
        108:    [header(cfr.READ_REG, cfr.SAMPLES_CLIPPED)],
        119:    [header(cfr.READ_CLEAR, cfr.SAMPLES_CLIPPED)],
        129:    [header(cfr.READ_REG, cfr.SAMPLES_CLIPPED)],
        139:    [header(cfr.READ_CLEAR, cfr.SAMPLES_CLIPPED), 0, 0],
        145:    [header(cfr.READ_REG, cfr.SAMPLES_CLIPPED)],
        150:    [header(cfr.READ_CLEAR, cfr.SAMPLES_CLIPPED, instance=6)],
        155:    [header(cfr.READ_REG, cfr.SAMPLES_CLIPPED)],
    }
    stream = {edge: (20000, 20000) for edge in range(21, 228)}
    _, responses = drive(1, packets, edges=220, stream=stream)
    assert value(responses, 100) == 100 - 73
    assert value(responses, 109) == 9
    assert value(responses, 120) == 20
    assert value(responses, 100) + value(responses, 120) == 120 - 73
    assert value(responses, 130) == 10
    assert value(responses, 146) == 146 - 120
    assert value(responses, 151) is None
    assert value(responses, 156) == 156 - 120


def test_read_clear_around_reset():
    # L = 31, k = 39: lost at L and at k + 3, accepted from k + 4
    packets = {30: [header(cfr.READ_CLEAR, cfr.PEAKS)],
               41: [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS)],
               43: [header(cfr.READ_CLEAR, cfr.PACKET_ERRORS)],
               45: [header(0x7, 0)],
               52: [header(cfr.READ_REG, cfr.PACKET_ERRORS)]}
    _, responses = drive(1, packets, resets=[(31, 8)])
    assert sorted(responses) == [48, 57]
    assert value(responses, 44) == 0 and value(responses, 53) == 1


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
