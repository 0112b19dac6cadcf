import argparse
import functools
import math
import sys
from dataclasses import dataclass

LAYERS = 16
CLUSTERS = 4
SUBCARRIERS = 96
RB_SUBCARRIERS = 12
GRAM_WORDS = 128
RECORD_BEATS = 9

GRAM_HEADER = 1
MF_HEADER = 2

MASK64 = (1 << 64) - 1

# NUMBER FORMATS


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# SOFT MAP TABLE

# Ties are rounded away from zero. No entry lies near a tie, so a libm that
# differs in the last bit of tanh gives the same table.
TANH = [int(math.floor(127 * math.tanh(a / 8) + 0.5)) for a in range(64)]


# LAYER GROUPS

OTHER_LAYERS = [[layer for layer in range(LAYERS) if layer // 4 != c] for c in range(CLUSTERS)]


def cluster_layers(c):
    return [4 * c + i for i in range(4)]


def other_layers(c):
    return OTHER_LAYERS[c]


def is_64qam(modulation, layer):
    return (modulation >> layer) & 1 == 1


def used_llrs(qam64):
    return [0, 1, 2, 3, 4, 5] if qam64 else [0, 1, 3, 4]


# WORD PACKING

@functools.lru_cache(maxsize=None)
def gram_field(word, i):
    value = word >> (32 * i)
    return signed(value >> 20, 12), signed(value >> 8, 12), unsigned(value, 8)


def pack_gram_word(fields):
    word = 0
    for i, (real, imag, low) in enumerate(fields):
        value = unsigned(real, 12) << 20 | unsigned(imag, 12) << 8 | unsigned(low, 8)
        word |= value << (32 * i)
    return word


def mf_field(word, i):
    value = word >> (32 * i)
    return signed(value >> 16, 16), signed(value, 16)


def pack_mf_word(fields):
    word = 0
    for i, (real, imag) in enumerate(fields):
        word |= (unsigned(real, 16) << 16 | unsigned(imag, 16)) << (32 * i)
    return word


def pack_llr_set(llrs):
    value = 0
    for m, llr in enumerate(llrs):
        value |= unsigned(llr, 6) << (6 * m)
    return value


def unpack_llr_set(value):
    return [signed(value >> (6 * m), 6) for m in range(6)]


def pack_record(sets):
    record = 0
    for layer, llrs in enumerate(sets):
        record |= pack_llr_set(llrs) << (36 * layer)
    return record


def unpack_record(record):
    return [unpack_llr_set(record >> (36 * layer)) for layer in range(LAYERS)]


def pack_estimate(estimate):
    real, imag, variance = estimate
    return unsigned(real, 10) << 18 | unsigned(imag, 10) << 8 | unsigned(variance, 8)


def llr_word(record, c):
    # 144-bit word from cluster c to the hub
    return (record >> (144 * c)) & ((1 << 144) - 1)


def estimate_word(estimates, c):
    # 336-bit word from the hub to cluster c
    word = 0
    for j, layer in enumerate(other_layers(c)):
        word |= pack_estimate(estimates[layer]) << (28 * j)
    return word


def record_beats(record):
    return [(record >> (64 * t)) & MASK64 for t in range(RECORD_BEATS)]


def beats_record(beats):
    record = 0
    for t, beat in enumerate(beats):
        record |= beat << (64 * t)
    return record


# BATCH

@dataclass
class Batch:
    gram: list                 # gram[c][a], 128 words per cluster
    mf: list                   # mf[sc][c]
    priors: list               # 576-bit record per subcarrier
    iterations: int = 3
    beta: int = 8
    modulation: int = 0        # bit l set for 64-QAM on layer l


def config_word(batch):
    return batch.iterations & 7 | (batch.beta & 31) << 8 | (batch.modulation & 0xFFFF) << 16


def check_batch(batch):
    if not 1 <= batch.iterations <= 4:
        raise ValueError(f"iterations {batch.iterations} outside 1 to 4")
    if not 0 <= batch.beta <= 16:
        raise ValueError(f"beta {batch.beta} outside 0 to 16")
    if not 0 <= batch.modulation <= 0xFFFF:
        raise ValueError(f"modulation {batch.modulation:#x} wider than 16 bits")
    if len(batch.gram) != CLUSTERS or any(len(words) != GRAM_WORDS for words in batch.gram):
        raise ValueError("a batch needs four Gram sets of 128 words")
    if len(batch.mf) != SUBCARRIERS or any(len(words) != CLUSTERS for words in batch.mf):
        raise ValueError("a batch needs 96 x 4 matched-filter words")
    if len(batch.priors) != SUBCARRIERS:
        raise ValueError("a batch needs 96 priors records")
    for words in batch.gram + batch.mf:
        if any(not 0 <= word < 1 << 128 for word in words):
            raise ValueError("an ingress word is wider than 128 bits")
    if any(not 0 <= record < 1 << 576 for record in batch.priors):
        raise ValueError("a priors record is wider than 576 bits")


# CLUSTER

def cancel(gram_words, mf_word, estimates, c):
    residual = []
    interference = []
    for i in range(4):
        acc_r = 0
        acc_i = 0
        q = 0
        for j, layer in enumerate(other_layers(c)):
            gr, gi, g2 = gram_field(gram_words[j], i)
            xr, xi, v = estimates[layer]
            acc_r += gr * xr - gi * xi
            acc_i += gr * xi + gi * xr
            q += g2 * v
        zr, zi = mf_field(mf_word, i)
        residual.append((sat(zr - (acc_r >> 7), 16), sat(zi - (acc_i >> 7), 16)))
        interference.append(q)
    return residual, interference


def component_llrs(e, w, qam64):
    levels = [e, 256 - abs(e), 128 - abs(abs(e) - 256) if qam64 else 0]
    return [sat((level * w) >> 10, 6) for level in levels]


def equalize_demap(inverse_words, residual, interference, qam64):
    sets = []
    detail = []
    for i in range(4):
        y_r = 0
        y_i = 0
        for k in range(4):
            ar, ai, _ = gram_field(inverse_words[k], i)
            rr, ri = residual[k]
            y_r += ar * rr - ai * ri
            y_i += ar * ri + ai * rr
        e_r = sat(y_r >> 10, 12)
        e_i = sat(y_i >> 10, 12)
        scale = gram_field(inverse_words[i], i)[2]
        w = max(0, scale - (interference[i] >> 12))
        sets.append(component_llrs(e_r, w, qam64[i]) + component_llrs(e_i, w, qam64[i]))
        detail.append((e_r, e_i, w))
    return sets, detail


def cluster_slot(batch, sc, c, estimates):
    rb = sc // RB_SUBCARRIERS
    words = batch.gram[c][16 * rb:16 * rb + 16]
    residual, interference = cancel(words[:12], batch.mf[sc][c], estimates, c)
    qam64 = [is_64qam(batch.modulation, layer) for layer in cluster_layers(c)]
    sets, detail = equalize_demap(words[12:], residual, interference, qam64)
    return sets, residual, interference, detail


# HUB

def soft_map_component(t, qam64):
    if qam64:
        t0, t1, t2 = t
        inner = 256 - t2
        m1 = 512 - ((t1 * inner) >> 7)
        mean = (t0 * m1) >> 8
        e2 = (344064 - 8 * t1 * inner - 512 * t2) >> 2
    else:
        t0, t1 = t[:2]
        m1 = 256 - t1
        mean = (t0 * m1) >> 7
        e2 = (640 - 4 * t1) << 7
    return mean, max(0, e2 - mean * mean)


def bit_soft(lam):
    magnitude = TANH[min(abs(lam), 63)]
    return magnitude if lam >= 0 else -magnitude


def soft_map(lam, qam64):
    t = [bit_soft(value) for value in lam]
    mean_r, var_r = soft_map_component(t[0:3], qam64)
    mean_i, var_i = soft_map_component(t[3:6], qam64)
    return mean_r, mean_i, min(255, (var_r + var_i) >> 10)


def damp(old, new, beta):
    return tuple(x_old + ((beta * (x_map - x_old)) >> 4) for x_old, x_map in zip(old, new))


# ITERATIONS

def run_subcarrier(batch, sc, trace=None):
    priors = unpack_record(batch.priors[sc])
    qam64 = [is_64qam(batch.modulation, layer) for layer in range(LAYERS)]
    estimates = [soft_map(priors[layer], qam64[layer]) for layer in range(LAYERS)]

    for k in range(1, batch.iterations + 1):
        ext = [None] * LAYERS
        step = {"sc": sc, "iteration": k, "estimates": list(estimates), "clusters": []}
        for c in range(CLUSTERS):
            sets, residual, interference, detail = cluster_slot(batch, sc, c, estimates)
            for i, layer in enumerate(cluster_layers(c)):
                ext[layer] = sets[i]
            step["clusters"].append({"residual": residual, "q": interference, "equalized": detail})
        step["ext"] = ext
        if trace is not None:
            trace.append(step)
        if k == batch.iterations:
            return pack_record(ext)

        for layer in range(LAYERS):
            lam = [ext[layer][m] + priors[layer][m] for m in range(6)]
            mapped = soft_map(lam, qam64[layer])
            estimates[layer] = damp(estimates[layer], mapped, batch.beta)


def run_batch(batch, trace=None):
    check_batch(batch)
    return [run_subcarrier(batch, sc, trace) for sc in range(SUBCARRIERS)]


# STREAMS

def in_stream(batch):
    words = []
    for c in range(CLUSTERS):
        words.append(GRAM_HEADER << 124 | c << 120)
        words.extend(batch.gram[c])
    words.append(MF_HEADER << 124)
    for sc in range(SUBCARRIERS):
        words.extend(batch.mf[sc])
    return words


def prior_stream(batch):
    return [beat for record in batch.priors for beat in record_beats(record)]


def llr_stream(records):
    return [beat for record in records for beat in record_beats(record)]


# HEX FILES

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


# DUMP CHECK

def describe_beat(index, expected, actual):
    batch, rest = divmod(index, SUBCARRIERS * RECORD_BEATS)
    sc, beat = divmod(rest, RECORD_BEATS)
    bits = [64 * beat + b for b in range(64) if (expected ^ actual) >> b & 1]
    wrong = sorted({(bit // 36, bit % 36 // 6) for bit in bits})
    names = ", ".join(f"layer {layer} LLR {m}" for layer, m in wrong)
    return (f"beat {index}: batch {batch} subcarrier {sc} beat {beat}: "
            f"expected {expected:016x} got {actual:016x} ({names})")


def compare_beats(expected, actual, limit=10):
    wrong = [index for index, (want, got) in enumerate(zip(expected, actual)) if want != got]
    messages = [describe_beat(index, expected[index], actual[index]) for index in wrong[:limit]]
    errors = len(wrong)
    if len(actual) != len(expected):
        messages.append(f"length: expected {len(expected)} beats, got {len(actual)}")
        errors += 1
    return errors, messages


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare an llr_ beat dump with the expected beats.")
    parser.add_argument("--check", nargs=2, metavar=("EXPECTED", "DUMP"), required=True,
                        help="expected llr.hex and the simulation's dump, one 64-bit beat a line")
    parser.add_argument("--limit", type=int, default=10, help="mismatches to print")
    args = parser.parse_args(argv)

    expected = read_hex(args.check[0])
    actual = read_hex(args.check[1])
    errors, messages = compare_beats(expected, actual, args.limit)
    for message in messages:
        print(message)
    print(f"{'PASS' if errors == 0 else 'FAIL'} {len(actual)} beats, {errors} errors")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
