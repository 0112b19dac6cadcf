import itertools
import math
import os
import sys
from fractions import Fraction

import numpy as np

import sic_model as sm

ANTENNAS = 64
CHANNEL_AMPLITUDE = 32         # H entry rms in integer units
POWER_SPREAD_DB = 6            # layer powers uniform in +-6 dB
SIGNATURES = 6                 # shared spatial signatures
CORRELATION = 0.6              # largest share of a layer's power on its signature
SYMBOL_ENERGY = 172032         # 64-QAM, spec units squared
GRAM_PEAK = 800                # largest off-diagonal Gram component after scaling
NOISE_RMS = 70                 # equalized noise per dimension at unit power, spec units
INVERSE_GAIN = 1 << 17         # e = A r >>> 10 after z = G x >>> 7
SCALE_GAIN = 1 << 19           # LLR scale times the noise variance per dimension

# Noise for the fields that the engine ignores, drawn apart so the case data stays the same
filler = np.random.default_rng(0)
COLD_SHARE = Fraction(3, 10)   # share of the LLR scale taken by q at cold start

OUTPUT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

# EXACT ARITHMETIC


def round_fraction(value):
    return math.floor(value + Fraction(1, 2))


def round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def complex_product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def determinant(matrix):
    total_r = 0
    total_i = 0
    for order in itertools.permutations(range(len(matrix))):
        inversions = sum(1 for a, b in itertools.combinations(order, 2) if a > b)
        term = (-1 if inversions % 2 else 1, 0)
        for row, col in enumerate(order):
            term = complex_product(term, matrix[row][col])
        total_r += term[0]
        total_i += term[1]
    return total_r, total_i


def adjugate(matrix):
    size = len(matrix)
    result = [[None] * size for _ in range(size)]
    for row in range(size):
        for col in range(size):
            minor = [[matrix[r][k] for k in range(size) if k != col] for r in range(size) if r != row]
            sign = -1 if (row + col) % 2 else 1
            det_r, det_i = determinant(minor)
            result[col][row] = (sign * det_r, sign * det_i)
    return result


# SYMBOLS AND CHANNEL

def level(bits, qam64):
    sign = -1 if bits[0] else 1
    if qam64:
        magnitude = {(0, 0): 3, (0, 1): 1, (1, 0): 5, (1, 1): 7}[(bits[1], bits[2])] * 64
    else:
        magnitude = (3 if bits[1] else 1) * 128
    return sign * magnitude


def draw_bits(rng, modulation):
    bits = rng.integers(0, 2, size=(sm.SUBCARRIERS, sm.LAYERS, 6))
    for layer in range(sm.LAYERS):
        if not sm.is_64qam(modulation, layer):
            bits[:, layer, 2] = 0
            bits[:, layer, 5] = 0
    return bits


def symbols(bits, modulation):
    real = np.zeros((sm.SUBCARRIERS, sm.LAYERS), dtype=np.int64)
    imag = np.zeros_like(real)
    for sc in range(sm.SUBCARRIERS):
        for layer in range(sm.LAYERS):
            qam64 = sm.is_64qam(modulation, layer)
            real[sc, layer] = level(bits[sc, layer, 0:3], qam64)
            imag[sc, layer] = level(bits[sc, layer, 3:6], qam64)
    return real, imag


def draw_channel(rng, powers):
    # Layers that share a signature are correlated, which spreads the Gram and inverse values.
    shared = rng.normal(size=(ANTENNAS, SIGNATURES)) + 1j * rng.normal(size=(ANTENNAS, SIGNATURES))
    own = rng.normal(size=(ANTENNAS, sm.LAYERS)) + 1j * rng.normal(size=(ANTENNAS, sm.LAYERS))
    share = rng.uniform(0, CORRELATION, sm.LAYERS)
    signature = rng.integers(0, SIGNATURES, sm.LAYERS)
    phase = np.exp(2j * np.pi * rng.uniform(size=sm.LAYERS))
    h = np.sqrt(1 - share) * own + np.sqrt(share) * phase * shared[:, signature]
    h *= CHANNEL_AMPLITUDE * np.sqrt(powers / 2)
    return np.rint(h.real).astype(np.int64), np.rint(h.imag).astype(np.int64)


def gram_matrix(h_r, h_i):
    g_r = h_r.T @ h_r + h_i.T @ h_i
    g_i = h_r.T @ h_i - h_i.T @ h_r
    return g_r, g_i


# GRAM SET AND MATCHED FILTER

def resource_block(rng, x_r, x_i, noise):
    powers = 10 ** (rng.uniform(-POWER_SPREAD_DB, POWER_SPREAD_DB, sm.LAYERS) / 10)
    h_r, h_i = draw_channel(rng, powers)
    g_r, g_i = gram_matrix(h_r, h_i)

    off_block = [abs(int(g[a, b])) for g in (g_r, g_i)
                 for a in range(sm.LAYERS) for b in range(sm.LAYERS) if a // 4 != b // 4]
    divisor = max(1, -(-max(off_block) // GRAM_PEAK))

    # matched filter z = H^H (H x + n), scaled so that G/divisor/128 is its gain
    n_r = np.rint(rng.normal(size=(ANTENNAS, len(x_r))) * noise).astype(np.int64)
    n_i = np.rint(rng.normal(size=(ANTENNAS, len(x_r))) * noise).astype(np.int64)
    y_r = h_r @ x_r.T - h_i @ x_i.T + n_r
    y_i = h_r @ x_i.T + h_i @ x_r.T + n_i
    z_r = h_r.T @ y_r + h_i.T @ y_i
    z_i = h_r.T @ y_i - h_i.T @ y_r
    mf = []
    for s in range(len(x_r)):
        mf.append([(sm.sat(round_div(int(z_r[layer, s]), 128 * divisor), 16),
                    sm.sat(round_div(int(z_i[layer, s]), 128 * divisor), 16)) for layer in range(sm.LAYERS)])

    # Exact MMSE inverse of (G + N0/Es I), scaled by Es so that every entry is an integer
    noise_power = round(2 * noise * noise)
    blocks = []
    for c in range(sm.CLUSTERS):
        own = sm.cluster_layers(c)
        matrix = [[(SYMBOL_ENERGY * int(g_r[a, b]) + (noise_power if a == b else 0),
                    SYMBOL_ENERGY * int(g_i[a, b])) for b in own] for a in own]
        det, det_imag = determinant(matrix)
        assert det > 0 and det_imag == 0
        adjoint = adjugate(matrix)
        gain = INVERSE_GAIN * divisor * SYMBOL_ENERGY
        inverse_q = [[(sm.sat(round_div(gain * re, det), 12), sm.sat(round_div(gain * im, det), 12))
                      for re, im in row] for row in adjoint]

        # equalized noise per dimension is N0/2 times the diagonal of the inverse
        scale = []
        for i in range(4):
            variance_scaled = noise_power * SYMBOL_ENERGY * adjoint[i][i][0]
            scale.append(max(1, min(255, round_div(2 * SCALE_GAIN * det, variance_scaled))))

        gram_q = [[(sm.sat(round_div(int(g_r[a, b]), divisor), 12),
                    sm.sat(round_div(int(g_i[a, b]), divisor), 12))
                   for b in sm.other_layers(c)] for a in own]
        blocks.append({"gram": gram_q, "inverse": inverse_q, "scale": scale})

    return blocks, mf


def gram_power(blocks, modulation, c):
    cold = [sm.soft_map([0] * 6, sm.is_64qam(modulation, layer))[2] for layer in sm.other_layers(c)]
    return [sum((re * re + im * im) * v for (re, im), v in zip(row, cold)) for row in blocks[c]["gram"]]


def gram_sets(blocks_per_rb, modulation):
    # |G|^2 is scaled once per batch so that q at cold start takes about COLD_SHARE of the LLR scale
    total_power = 0
    total_scale = 0
    for blocks in blocks_per_rb:
        for c in range(sm.CLUSTERS):
            total_power += sum(gram_power(blocks, modulation, c))
            total_scale += sum(blocks[c]["scale"])
    gain = COLD_SHARE * total_scale * 4096 / total_power

    sets = [[] for _ in range(sm.CLUSTERS)]
    for blocks in blocks_per_rb:
        for c in range(sm.CLUSTERS):
            block = blocks[c]
            for j in range(12):
                fields = []
                for i in range(4):
                    re, im = block["gram"][i][j]
                    fields.append((re, im, min(255, round_fraction(gain * (re * re + im * im)))))
                sets[c].append(sm.pack_gram_word(fields))
            for k in range(4):
                fields = []
                for i in range(4):
                    re, im = block["inverse"][i][k]
                    # Fields that the cluster ignores carry noise, so that a reader of the wrong field shows
                    unused_scale = int(filler.integers(0, 256))
                    fields.append((re, im, block["scale"][i] if i == k else unused_scale))
                sets[c].append(sm.pack_gram_word(fields))
    return sets


# PRIORS

def draw_priors(rng, bits, modulation, strength):
    records = []
    for sc in range(sm.SUBCARRIERS):
        sets = []
        for layer in range(sm.LAYERS):
            used = sm.used_llrs(sm.is_64qam(modulation, layer))
            llrs = [0] * 6
            for m in set(range(6)) - set(used):
                llrs[m] = int(filler.integers(-32, 32))
            if strength > 0:
                for m in used:
                    sign = 1 - 2 * int(bits[sc, layer, m])
                    value = strength * sign + rng.normal() * math.sqrt(8 * strength)
                    llrs[m] = sm.sat(int(np.rint(value)), 6)
            sets.append(llrs)
        records.append(sm.pack_record(sets))
    return records


# BATCHES

def draw_data(rng, modulation):
    bits = draw_bits(rng, modulation)
    x_r, x_i = symbols(bits, modulation)
    noise = NOISE_RMS * CHANNEL_AMPLITUDE * math.sqrt(ANTENNAS)
    blocks_per_rb = []
    mf = []
    for rb in range(8):
        rows = slice(12 * rb, 12 * rb + 12)
        blocks, vectors = resource_block(rng, x_r[rows], x_i[rows], noise)
        blocks_per_rb.append(blocks)
        for vector in vectors:
            mf.append([sm.pack_mf_word(vector[4 * c:4 * c + 4]) for c in range(sm.CLUSTERS)])
    return bits, gram_sets(blocks_per_rb, modulation), mf


def make_batch(rng, iterations, beta, modulation, strength, data=None):
    if data is None:
        data = draw_data(rng, modulation)
    bits, gram, mf = data
    priors = draw_priors(rng, bits, modulation, strength)
    batch = sm.Batch(gram=gram, mf=mf, priors=priors, iterations=iterations, beta=beta,
                     modulation=modulation)
    return batch, data


def workload(rng):
    return [make_batch(rng, 3, 8, 0xA5C3, 8)[0] for _ in range(4)]


def iterations(rng):
    settings = [(1, 8), (2, 12), (4, 5), (3, 16)]
    return [make_batch(rng, k, beta, 0x3C5A, 8)[0] for k, beta in settings]


def modswitch(rng):
    settings = [(0x0000, 16), (0xFFFF, 4), (0x00FF, 12), (0xF0F0, 0)]
    return [make_batch(rng, 3, beta, modulation, 8)[0] for modulation, beta in settings]


def priors(rng):
    first, data = make_batch(rng, 3, 8, 0xA5C3, 8)
    batches = [first]
    for strength in (0, 5, 0):
        batches.append(make_batch(rng, 3, 8, 0xA5C3, strength, data=data)[0])
    return batches


def short(rng):
    return [make_batch(rng, 3, 8, 0x5A3C, 8)[0] for _ in range(2)]


def defaults(rng):
    return [make_batch(rng, 3, 8, 0x0000, 8)[0]]


CASES = [
    ("workload", 101, workload),
    ("iterations", 102, iterations),
    ("modswitch", 103, modswitch),
    ("priors", 104, priors),
    ("short", 105, short),
    ("defaults", 106, defaults),
]


# OUTPUT

def llr_statistics(batches, records):
    total = 0
    saturated = 0
    zero = 0
    for batch, batch_records in zip(batches, records):
        for record in batch_records:
            for layer, llrs in enumerate(sm.unpack_record(record)):
                for m in sm.used_llrs(sm.is_64qam(batch.modulation, layer)):
                    total += 1
                    saturated += llrs[m] in (31, -32)
                    zero += llrs[m] == 0
    return saturated / total, zero / total


def write_case(name, batches):
    folder = os.path.join(OUTPUT, name)
    os.makedirs(folder, exist_ok=True)
    records = [sm.run_batch(batch) for batch in batches]

    sm.write_hex(os.path.join(folder, "config.hex"), [sm.config_word(b) for b in batches], 8)
    sm.write_hex(os.path.join(folder, "in.hex"), [w for b in batches for w in sm.in_stream(b)], 32)
    sm.write_hex(os.path.join(folder, "prior.hex"), [w for b in batches for w in sm.prior_stream(b)], 16)
    sm.write_hex(os.path.join(folder, "llr.hex"), [w for r in records for w in sm.llr_stream(r)], 16)
    return llr_statistics(batches, records)


def build_case(seed, build):
    global filler
    filler = np.random.default_rng(seed + 1000)
    return build(np.random.default_rng(seed))


def main():
    for name, seed, build in CASES:
        batches = build_case(seed, build)
        saturated, zero = write_case(name, batches)
        print(f"{name:12s} batches {len(batches)}  saturated {100 * saturated:5.1f}%  zero {100 * zero:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
