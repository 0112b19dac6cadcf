import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import sic_model as sm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# SOFT MAP

def test_zero_priors_give_cold_start():
    assert sm.soft_map([0] * 6, True) == (0, 0, 168)
    assert sm.soft_map([0] * 6, False) == (0, 0, 160)


def test_tanh_table():
    assert len(sm.TANH) == 64
    assert sm.TANH[0] == 0
    assert sm.TANH[8] == 97
    assert sm.TANH[63] == 127
    assert all(a <= b for a, b in zip(sm.TANH, sm.TANH[1:]))
    for a in range(64):
        assert abs(sm.TANH[a] - 127 * math.tanh(a / 8)) <= 0.5


def test_soft_map_and_damping_by_hand():
    # t = 97: inner 159, m1 392, mean 148, e2 42754, var 20850 per component
    mapped = sm.soft_map([8] * 6, True)
    assert mapped == (148, 148, 40)
    assert sm.damp((0, 0, 168), mapped, 8) == (74, 74, 104)
    assert sm.damp((0, 0, 168), mapped, 5) == (46, 46, 128)
    assert sm.damp((0, 0, 168), mapped, 0) == (0, 0, 168)
    assert sm.damp((0, 0, 168), mapped, 16) == mapped


def test_mean_range():
    extremes = [sm.soft_map([s0, s1, s2, 0, 0, 0], True)[0]
                for s0 in (-63, 63) for s1 in (-63, 63) for s2 in (-63, 63)]
    assert max(extremes) == 443
    assert min(extremes) == -444


# CLUSTER

def test_cancellation_by_hand():
    gram = [0] * 12
    gram[0] = sm.pack_gram_word([(256, 129, 100), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    gram[1] = sm.pack_gram_word([(-128, 0, 20), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    estimates = [(0, 0, 0)] * sm.LAYERS
    estimates[4] = (64, -63, 100)
    estimates[5] = (190, 0, 50)
    mf = sm.pack_mf_word([(200, -100), (0, 0), (0, 0), (0, 0)])

    # acc = (191, -7872), so acc >>> 7 = (1, -62)
    residual, interference = sm.cancel(gram, mf, estimates, 0)
    assert residual[0] == (199, -38)
    assert interference[0] == 11000

    inverse = [sm.pack_gram_word([(1024 if i == k else 0, 0, 80 if i == k else 0) for i in range(4)])
               for k in range(4)]
    sets, detail = sm.equalize_demap(inverse, residual, interference, [True] * 4)
    assert detail[0] == (199, -38, 78)
    assert sets[0] == [15, 4, 5, -3, 16, -7]

    sets, _ = sm.equalize_demap(inverse, residual, interference, [False] * 4)
    assert sets[0] == [15, 4, 0, -3, 16, 0]


def test_llr_saturation():
    assert sm.component_llrs(2047, 255, True) == [31, -32, -32]
    assert sm.component_llrs(-2048, 255, True) == [-32, -32, -32]
    assert sm.component_llrs(256, 0, True) == [0, 0, 0]


# STREAMS

def test_record_and_beats():
    sets = [[0] * 6 for _ in range(sm.LAYERS)]
    sets[0][0] = -1
    sets[15][5] = 31
    record = sm.pack_record(sets)
    beats = sm.record_beats(record)
    assert len(beats) == 9
    assert beats[0] & 0x3F == 0x3F
    assert beats[8] >> 58 == 31
    assert sm.beats_record(beats) == record
    assert sm.unpack_record(record) == sets


def test_partition_words():
    estimates = [(layer - 8, 8 - layer, layer) for layer in range(sm.LAYERS)]
    word = sm.estimate_word(estimates, 1)
    assert word >> 336 == 0
    assert word & 0xFFFFFFF == sm.pack_estimate(estimates[0])
    assert (word >> 28 * 4) & 0xFFFFFFF == sm.pack_estimate(estimates[8])
    assert sm.pack_estimate((-1, 1, 255)) == 0x3FF << 18 | 1 << 8 | 255

    sets = [[layer % 32] * 6 for layer in range(sm.LAYERS)]
    record = sm.pack_record(sets)
    assert sm.llr_word(record, 2) == sum(sm.pack_llr_set(sets[8 + i]) << 36 * i for i in range(4))


def test_stream_lengths_and_headers():
    batch = gen_cases.make_batch(np.random.default_rng(1), 3, 8, 0xA5C3, 8)[0]
    words = sm.in_stream(batch)
    assert len(words) == 901
    for c in range(4):
        assert words[129 * c] == (1 << 124 | c << 120)
    assert words[516] == 2 << 124
    assert words[517:521] == batch.mf[0]
    assert len(sm.prior_stream(batch)) == 864
    assert sm.config_word(batch) == 0xA5C30803


# CHECKS

def test_wrong_configuration_is_rejected():
    batch = gen_cases.make_batch(np.random.default_rng(1), 3, 8, 0xA5C3, 8)[0]
    batch.iterations = 5
    try:
        sm.run_batch(batch)
    except ValueError:
        return
    raise AssertionError("five iterations were accepted")


def test_corrupted_dump_fails():
    expected = sm.read_hex(os.path.join(CASES, "short", "llr.hex"))
    dump = list(expected)
    dump[9 * 96 + 9 * 5 + 2] ^= 1 << 10
    errors, messages = sm.compare_beats(expected, dump)
    assert errors == 1
    assert "batch 1 subcarrier 5 beat 2" in messages[0]
    assert "layer 3 LLR 5" in messages[0]
    assert sm.compare_beats(expected, expected[:-1])[0] == 1
    assert sm.compare_beats(expected, expected) == (0, [])


def test_committed_short_case_is_current():
    name, seed, build = [case for case in gen_cases.CASES if case[0] == "short"][0]
    batches = gen_cases.build_case(seed, build)
    records = [sm.run_batch(batch) for batch in batches]
    folder = os.path.join(CASES, name)
    assert sm.read_hex(os.path.join(folder, "config.hex")) == [sm.config_word(b) for b in batches]
    assert sm.read_hex(os.path.join(folder, "in.hex")) == [w for b in batches for w in sm.in_stream(b)]
    assert sm.read_hex(os.path.join(folder, "prior.hex")) == [w for b in batches for w in sm.prior_stream(b)]
    assert sm.read_hex(os.path.join(folder, "llr.hex")) == [w for r in records for w in sm.llr_stream(r)]


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
