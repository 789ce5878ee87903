#!/usr/bin/env python3

import argparse
import os
import sys

ROWS = 1024
COLUMNS = 16
COLUMN_BEATS = 512
ROUNDS = 10
CHALLENGES = 24
RESULT_BEATS = 19

MASK128 = (1 << 128) - 1
MASK64 = (1 << 64) - 1

CASE_SEED = 0x5253
CASES_COMMAND = "python3 model/rsu_model.py --write-cases tests/cases"


class ModelCheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelCheckError(message)


# TOWER FIELD FROM THE DEFINITION
# T(k+1) = T(k)[X_k]/(X_k^2 + X_(k-1) X_k + 1) with X_(-1) = 1.
# An element of T(k) is an integer of 2^k bits, low half a0, high half a1.

def times_generator(x, level):
    """x * X_(level-1) in T(level); X_(-1) = 1 makes level 0 the identity."""
    if level == 0:
        return x
    half = 1 << (level - 1)
    low = x & ((1 << half) - 1)
    high = x >> half
    return high | ((low ^ times_generator(high, level - 1)) << half)


def tower_multiply_bits(a, b, level):
    if level == 0:
        return a & b
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    b0, b1 = b & mask, b >> half
    m0 = tower_multiply_bits(a0, b0, level - 1)
    m1 = tower_multiply_bits(a1, b1, level - 1)
    m2 = tower_multiply_bits(a0 ^ a1, b0 ^ b1, level - 1)
    low = m0 ^ m1
    high = m2 ^ m0 ^ m1 ^ times_generator(m1, level - 1)
    return low | (high << half)


def _build_gf8_table():
    table = []
    for a in range(256):
        table.append([tower_multiply_bits(a, b, 3) for b in range(256)])
    return table


GF8 = _build_gf8_table()


def gf8_multiply(a, b):
    return GF8[a][b]


def _times_generator_fast(x, level):
    """Same as times_generator, with T3 by table (X_2 = 0x10)."""
    if level == 3:
        return GF8[x][0x10]
    half = 1 << (level - 1)
    low = x & ((1 << half) - 1)
    high = x >> half
    return high | ((low ^ _times_generator_fast(high, level - 1)) << half)


def tower_multiply(a, b, level):
    """Karatsuba over the tower down to the T3 table, for level >= 3."""
    if level == 3:
        return GF8[a][b]
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    b0, b1 = b & mask, b >> half
    m0 = tower_multiply(a0, b0, level - 1)
    m1 = tower_multiply(a1, b1, level - 1)
    m2 = tower_multiply(a0 ^ a1, b0 ^ b1, level - 1)
    low = m0 ^ m1
    high = m2 ^ low ^ _times_generator_fast(m1, level - 1)
    return low | (high << half)


def gf128_multiply(a, b):
    return tower_multiply(a, b, 7)


def gf128_power(a, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf128_multiply(result, a)
        a = gf128_multiply(a, a)
        exponent >>= 1
    return result


def gf128_bytes(x):
    return [(x >> (8 * u)) & 0xFF for u in range(16)]


def gf128_from_bytes(values):
    x = 0
    for u, value in enumerate(values):
        x |= value << (8 * u)
    return x


def gf128_scale(scalar, x):
    """T3 scalar times T7 element, byte by byte."""
    row = GF8[scalar]
    return gf128_from_bytes([row[value] for value in gf128_bytes(x)])


class CountingMultiplier:
    def __init__(self):
        self.count = 0

    def __call__(self, a, b):
        self.count += 1
        return gf128_multiply(a, b)


# COLUMN PACKING
# Beat (block, column, q) carries col_column[256*block + 32*q + m] at bits 8m+7..8m.

def beat_index(block, column, q):
    return 128 * block + 8 * column + q


def columns_to_beats(columns):
    beats = [0] * COLUMN_BEATS
    for block in range(4):
        for column in range(COLUMNS):
            for q in range(8):
                word = 0
                for m in range(32):
                    word |= columns[column][256 * block + 32 * q + m] << (8 * m)
                beats[beat_index(block, column, q)] = word
    return beats


def pack_rows(beats):
    require(len(beats) == COLUMN_BEATS, "a chunk has 512 column beats")
    rows = [0] * ROWS
    for block in range(4):
        for column in range(COLUMNS):
            for q in range(8):
                word = beats[beat_index(block, column, q)]
                for m in range(32):
                    value = (word >> (8 * m)) & 0xFF
                    rows[256 * block + 32 * q + m] |= value << (8 * column)
    return rows


# WEIGHTS

def expand_by_doubling(point, multiply):
    """Table of prod_k (v_k ? point[k] : 1 + point[k]), built in place."""
    table = [1] + [0] * ((1 << len(point)) - 1)
    for k, value in enumerate(point):
        for j in range(1 << k):
            product = multiply(table[j], value)
            table[j + (1 << k)] = product
            table[j] ^= product
    return table


def equality_direct(point, v):
    result = 1
    for k, value in enumerate(point):
        result = gf128_multiply(result, value if (v >> k) & 1 else 1 ^ value)
    return result


def tensor(rows, weights, selected=range(ROWS)):
    """S[i][j] = sum over v of W[v]_i * t(v)_j."""
    s = [[0] * 16 for _ in range(16)]
    for v in selected:
        row_bytes = gf128_bytes(rows[v])
        weight_bytes = gf128_bytes(weights[v])
        for i in range(16):
            products = GF8[weight_bytes[i]]
            accumulator = s[i]
            for j in range(16):
                accumulator[j] ^= products[row_bytes[j]]
    return s


def tensor_row(s, i):
    return gf128_from_bytes(s[i])


def batching_weights(weights, e):
    """A[v] = sum over u of W[v]_u * E[u]."""
    a = []
    for v in range(ROWS):
        value = 0
        for u, scalar in enumerate(gf128_bytes(weights[v])):
            value ^= gf128_scale(scalar, e[u])
        a.append(value)
    return a


# SUBFIELD ARRAY SCHEDULE
# Multiplier (i, g) in phase p takes byte j = (256/N) g + p of its second operand.

def array_map(n):
    phases = 256 // n
    groups = n // 16
    return [[(i, phases * g + p) for i in range(16) for g in range(groups)] for p in range(phases)]


def array_tensor(rows, weights, n, selected):
    s = [[0] * 16 for _ in range(16)]
    schedule = array_map(n)
    for v in selected:
        row_bytes = gf128_bytes(rows[v])
        weight_bytes = gf128_bytes(weights[v])
        for phase in schedule:
            for i, j in phase:
                s[i][j] ^= GF8[weight_bytes[i]][row_bytes[j]]
    return s


def array_batching(weights, e, n, v):
    """Batching mode: the accumulator holds E and products reduce over i."""
    weight_bytes = gf128_bytes(weights[v])
    e_bytes = [gf128_bytes(x) for x in e]
    a_bytes = [0] * 16
    for phase in array_map(n):
        for i, j in phase:
            a_bytes[j] ^= GF8[weight_bytes[i]][e_bytes[i][j]]
    return gf128_from_bytes(a_bytes)


# SUMCHECK

def inner_product(t, a):
    total = 0
    for x, y in zip(t, a):
        total ^= gf128_multiply(x, y)
    return total


def round_polynomial(t, a):
    c0 = c1 = c2 = 0
    for j in range(len(t) // 2):
        t0, t1 = t[2 * j], t[2 * j + 1]
        a0, a1 = a[2 * j], a[2 * j + 1]
        dt = t0 ^ t1
        da = a0 ^ a1
        c0 ^= gf128_multiply(t0, a0)
        c1 ^= gf128_multiply(t0, da) ^ gf128_multiply(dt, a0)
        c2 ^= gf128_multiply(dt, da)
    return c0, c1, c2


def fold(table, rho):
    return [table[2 * j] ^ gf128_multiply(rho, table[2 * j] ^ table[2 * j + 1]) for j in range(len(table) // 2)]


def evaluate(c0, c1, c2, x):
    return c0 ^ gf128_multiply(c1, x) ^ gf128_multiply(c2, gf128_multiply(x, x))


def sumcheck(t, a, rhos, claim):
    """Round polynomials (c0, c2) for rounds 1..10 and the final (T[0], A[0])."""
    polynomials = []
    for k in range(ROUNDS):
        c0, c1, c2 = round_polynomial(t, a)

        # c0 + (c0 + c1 + c2) = C_k in characteristic 2 leaves c1 = C_k + c2
        require(c0 ^ (c0 ^ c1 ^ c2) == claim, f"round {k + 1}: g(0) + g(1) differs from the claim")
        require(c1 == claim ^ c2, f"round {k + 1}: c1 differs from C_k + c2")
        polynomials.append((c0, c2))

        rho = rhos[k]
        t = fold(t, rho)
        a = fold(a, rho)
        claim = evaluate(c0, c1, c2, rho)
        require(inner_product(t, a) == claim, f"round {k + 1}: folded tables disagree with g(rho)")

    require(gf128_multiply(t[0], a[0]) == claim, "T[0] A[0] differs from the last round's g(rho_10)")
    return polynomials, t[0], a[0]


# CHUNK

def split_challenges(challenges):
    require(len(challenges) == CHALLENGES, "a chunk has 24 challenges")
    return challenges[0:10], challenges[10:14], challenges[14:24]


def run_chunk(beats, challenges, trace=None):
    """The 19 result beats (res_last, res_data) of one chunk, in port order."""
    point, batching, rhos = split_challenges(challenges)
    rows = pack_rows(beats)

    multiplier = CountingMultiplier()
    weights = expand_by_doubling(point, multiplier)
    require(multiplier.count == 1023, "W takes 1,023 multiplications")

    s = tensor(rows, weights)

    multiplier = CountingMultiplier()
    e = expand_by_doubling(batching, multiplier)
    require(multiplier.count == 15, "E takes 15 multiplications")

    a = batching_weights(weights, e)

    # claim identity, checked from both sides
    claim = inner_product(rows, a)
    claim_from_tensor = 0
    for u in range(16):
        claim_from_tensor ^= gf128_multiply(e[u], tensor_row(s, u))
    require(claim == claim_from_tensor, "sum t(v) A[v] differs from sum E[u] * row u of S")

    polynomials, t_final, a_final = sumcheck(rows, a, rhos, claim)

    # the in-place folds equal the multilinear extensions at (rho_1..rho_10)
    equality = expand_by_doubling(rhos, gf128_multiply)
    require(inner_product(equality, rows) == t_final, "T[0] differs from the extension of t at rho")
    require(inner_product(equality, a) == a_final, "A[0] differs from the extension of A at rho")

    results = []
    for b in range(8):
        results.append((0, tensor_row(s, 2 * b) | (tensor_row(s, 2 * b + 1) << 128)))
    for c0, c2 in polynomials:
        results.append((0, c0 | (c2 << 128)))
    results.append((1, t_final | (a_final << 128)))

    if trace is not None:
        trace.update(rows=rows, weights=weights, tensor=s, e=e, a=a, claim=claim)
    return results


def transcript_check(results, challenges):
    """The checks that the transcript can make from the result beats alone."""
    _, batching, rhos = split_challenges(challenges)
    require(len(results) == RESULT_BEATS, "a chunk has 19 result beats")
    require([last for last, _ in results] == [0] * 18 + [1], "res_last is set on the final beat only")

    rows = []
    for _, data in results[:8]:
        rows += [data & MASK128, data >> 128]
    e = expand_by_doubling(batching, gf128_multiply)
    claim = 0
    for u in range(16):
        claim ^= gf128_multiply(e[u], rows[u])

    for k in range(ROUNDS):
        data = results[8 + k][1]
        c0, c2 = data & MASK128, data >> 128
        c1 = claim ^ c2
        claim = evaluate(c0, c1, c2, rhos[k])

    data = results[18][1]
    require(gf128_multiply(data & MASK128, data >> 128) == claim, "final beat fails the last round's claim")


# RANDOM SOURCE
# SplitMix64, so that any testbench language can reproduce the cases.

class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def bits(self, width):
        value = 0
        for word in range((width + 63) // 64):
            value |= self.next64() << (64 * word)
        return value & ((1 << width) - 1)


def random_chunk(seed):
    """Columns first (16 x 1,024 bytes), then 24 challenges, from one seed."""
    source = SplitMix64(seed)
    columns = [[source.bits(8) for _ in range(ROWS)] for _ in range(COLUMNS)]
    challenges = [source.bits(128) for _ in range(CHALLENGES)]
    return columns, challenges


# KNOWN-ANSWER FILES

def gf8_cases():
    pairs = [(0x00, 0x00), (0x00, 0xA7), (0x01, 0x01), (0x01, 0x5C), (0xC3, 0x01),
             (0x02, 0x02), (0x02, 0x03), (0x04, 0x04), (0x10, 0x10), (0xFF, 0xFF)]
    source = SplitMix64(CASE_SEED + 1)
    pairs += [(source.bits(8), source.bits(8)) for _ in range(54)]
    return [(a, b, gf8_multiply(a, b)) for a, b in pairs]


def gf128_cases():
    pairs = [(0, MASK128), (1, 0x0123456789ABCDEF0123456789ABCDEF), (MASK128, MASK128)]
    pairs += [(1 << (1 << k), 1 << (1 << k)) for k in range(3, 7)]
    source = SplitMix64(CASE_SEED + 2)
    pairs += [(source.bits(128), source.bits(128)) for _ in range(25)]
    return [(a, b, gf128_multiply(a, b)) for a, b in pairs]


def case_files():
    generated = f"// Generated by {CASES_COMMAND}, do not edit."
    files = {}

    lines = [generated, "// Each line: {a[7:0], b[7:0], a*b[7:0]} in GF(2^8), 6 hex digits."]
    lines += [f"{a:02x}{b:02x}{p:02x}" for a, b, p in gf8_cases()]
    files["gf8_products.hex"] = lines

    lines = [generated, "// Each line: {a[127:0], b[127:0], a*b[127:0]} in GF(2^128), 96 hex digits."]
    lines += [f"{a:032x}{b:032x}{p:032x}" for a, b, p in gf128_cases()]
    files["gf128_products.hex"] = lines

    columns, challenges = random_chunk(CASE_SEED)
    beats = columns_to_beats(columns)
    results = run_chunk(beats, challenges)

    lines = [generated, f"// Chunk 0 (seed 0x{CASE_SEED:04x}): col_data[255:0] of beats 0..511 in port order, 64 hex digits."]
    lines += [f"{beat:064x}" for beat in beats]
    files["chunk0_columns.hex"] = lines

    lines = [generated, "// Chunk 0: chal_data[127:0] in port order r_0..r_9, b_0..b_3, rho_1..rho_10, 32 hex digits."]
    lines += [f"{value:032x}" for value in challenges]
    files["chunk0_challenges.hex"] = lines

    lines = [generated, "// Chunk 0: {res_last, res_data[255:0]} of beats 0..18 in port order, 65 hex digits."]
    lines += [f"{last:01x}{data:064x}" for last, data in results]
    files["chunk0_results.hex"] = lines

    return {name: "\n".join(text) + "\n" for name, text in files.items()}


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text in case_files().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.join(directory, name)}")


def read_hex(path):
    """Words of a $readmemh file, comment lines skipped."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            words += [int(token, 16) for token in line.split()]
    return words


# SELF TEST

def check_tower_definition():
    # X_k is 1 << 2^k in T(k+1), and X_k^2 = X_(k-1) X_k + 1 places X_(k-1) in the high half
    for k in range(7):
        generator = 1 << (1 << k)
        previous = 1 if k == 0 else 1 << (1 << (k - 1))
        expected = (previous << (1 << k)) | 1
        require(tower_multiply_bits(generator, generator, k + 1) == expected, f"X_{k}^2 in T{k + 1}")
        require(gf128_multiply(generator, generator) == expected, f"X_{k}^2 embedded in T7")

    # worked by hand from the definition
    for a, b, p in [(2, 2, 3), (2, 3, 1), (3, 3, 2), (4, 4, 9), (0x10, 0x10, 0x41), (0x04, 0x02, 0x08)]:
        require(gf8_multiply(a, b) == p, f"{a:#x} * {b:#x} = {p:#x}")


def schoolbook_bits(a, b, level):
    """Direct product without Karatsuba, a second reading of the definition."""
    if level == 0:
        return a & b
    half = 1 << (level - 1)
    mask = (1 << half) - 1
    a0, a1 = a & mask, a >> half
    b0, b1 = b & mask, b >> half
    m0 = schoolbook_bits(a0, b0, level - 1)
    m1 = schoolbook_bits(a1, b1, level - 1)
    cross = schoolbook_bits(a0, b1, level - 1) ^ schoolbook_bits(a1, b0, level - 1)
    return (m0 ^ m1) | ((cross ^ times_generator(m1, level - 1)) << half)


def check_gf8():
    t2 = [[schoolbook_bits(a, b, 2) for b in range(16)] for a in range(16)]
    for a in range(256):
        for b in range(256):
            a0, a1, b0, b1 = a & 15, a >> 4, b & 15, b >> 4
            m1 = t2[a1][b1]
            cross = t2[a0][b1] ^ t2[a1][b0]
            expected = (t2[a0][b0] ^ m1) | ((cross ^ times_generator(m1, 2)) << 4)
            require(GF8[a][b] == expected, f"GF(2^8) table at {a:#x} * {b:#x}")

    for a in range(1, 256):
        power = 1
        for _ in range(255):
            power = GF8[power][a]
        require(power == 1, f"{a:#x}^255 = 1 in GF(2^8)")


def check_gf128():
    source = SplitMix64(7)
    samples = [(source.bits(128), source.bits(128)) for _ in range(24)]
    samples += [(MASK128, MASK128), (1 << 127, 1 << 127), (1, MASK128)]
    for a, b in samples:
        require(gf128_multiply(a, b) == schoolbook_bits(a, b, 7), f"Karatsuba against schoolbook at {a:#x}")

    for _ in range(20):
        a, b, c = source.bits(128), source.bits(128), source.bits(128)
        require(gf128_multiply(a, b) == gf128_multiply(b, a), "commutative")
        require(gf128_multiply(gf128_multiply(a, b), c) == gf128_multiply(a, gf128_multiply(b, c)), "associative")
        require(gf128_multiply(a, b ^ c) == gf128_multiply(a, b) ^ gf128_multiply(a, c), "distributive")

    for _ in range(6):
        a = source.bits(128) | 1
        require(gf128_power(a, (1 << 128) - 1) == 1, "a^(2^128 - 1) = 1 in GF(2^128)")

    for _ in range(20):
        scalar, x = source.bits(8), source.bits(128)
        require(gf128_scale(scalar, x) == gf128_multiply(scalar, x), "byte scaling equals the T7 product")


def check_packing():
    columns, _ = random_chunk(11)
    beats = columns_to_beats(columns)
    require(beats[beat_index(0, 0, 0)] & 0xFF == columns[0][0], "beat 0 starts with col_0[0]")
    require(beats[beat_index(3, 15, 7)] >> 248 == columns[15][1023], "beat 511 ends with col_15[1023]")
    require(beats[1] & 0xFF == columns[0][32], "beat 1 starts with col_0[32]")
    require(beats[8] & 0xFF == columns[1][0], "beat 8 starts with col_1[0]")
    require(beats[128] & 0xFF == columns[0][256], "beat 128 starts with col_0[256]")
    rows = pack_rows(beats)
    for v in range(ROWS):
        require(rows[v] == gf128_from_bytes([columns[c][v] for c in range(16)]), f"packed row {v}")


def check_expansion():
    source = SplitMix64(13)
    point = [source.bits(128) for _ in range(10)]
    weights = expand_by_doubling(point, gf128_multiply)
    for v in [0, 1, 2, 3, 511, 512, 700, 1023] + [source.bits(10) for _ in range(8)]:
        require(weights[v] == equality_direct(point, v), f"W[{v}] by doubling")
    batching = point[:4]
    e = expand_by_doubling(batching, gf128_multiply)
    for u in range(16):
        require(e[u] == equality_direct(batching, u), f"E[{u}]")


def check_array_map():
    columns, challenges = random_chunk(17)
    trace = {}
    run_chunk(columns_to_beats(columns), challenges, trace)
    rows, weights, e, a = trace["rows"], trace["weights"], trace["e"], trace["a"]
    selected = [0, 1, 2, 3, 254, 255, 256, 777, 1023]
    direct = tensor(rows, weights, selected)
    for n in (32, 64, 128):
        covered = sorted(pair for phase in array_map(n) for pair in phase)
        require(covered == [(i, j) for i in range(16) for j in range(16)], f"N = {n} covers each (i, j) once")
        require(array_tensor(rows, weights, n, selected) == direct, f"N = {n} tensor order")
        for v in selected:
            require(array_batching(weights, e, n, v) == a[v], f"N = {n} batching at row {v}")


def check_chunk():
    columns, challenges = random_chunk(CASE_SEED)
    results = run_chunk(columns_to_beats(columns), challenges)
    require(len(results) == RESULT_BEATS, "19 result beats")
    require(all(data >> 256 == 0 for _, data in results), "res_data is 256 bits")
    transcript_check(results, challenges)

    # the transcript side must reject a corrupted beat
    for beat, bit in [(3, 77), (11, 200), (18, 5)]:
        corrupted = list(results)
        corrupted[beat] = (results[beat][0], results[beat][1] ^ (1 << bit))
        try:
            transcript_check(corrupted, challenges)
        except ModelCheckError:
            continue
        raise ModelCheckError(f"corrupted beat {beat} passed the transcript check")


def check_cases():
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    expected = case_files()
    for name, text in expected.items():
        path = os.path.join(directory, name)
        require(os.path.exists(path), f"tests/cases/{name} is missing")
        with open(path) as handle:
            require(handle.read() == text, f"tests/cases/{name} is stale")

    beats = read_hex(os.path.join(directory, "chunk0_columns.hex"))
    challenges = read_hex(os.path.join(directory, "chunk0_challenges.hex"))
    words = read_hex(os.path.join(directory, "chunk0_results.hex"))
    results = [(word >> 256, word & ((1 << 256) - 1)) for word in words]
    require(run_chunk(beats, challenges) == results, "chunk 0 files reproduce")
    for word in read_hex(os.path.join(directory, "gf8_products.hex")):
        require(gf8_multiply(word >> 16, (word >> 8) & 0xFF) == word & 0xFF, "gf8_products.hex line")
    for word in read_hex(os.path.join(directory, "gf128_products.hex")):
        require(gf128_multiply(word >> 256, (word >> 128) & MASK128) == word & MASK128, "gf128_products.hex line")


SELFTEST = [
    ("tower definition", check_tower_definition),
    ("GF(2^8) table", check_gf8),
    ("GF(2^128) multiply", check_gf128),
    ("column packing", check_packing),
    ("W and E expansion", check_expansion),
    ("array map at N = 32, 64, 128", check_array_map),
    ("chunk identities and transcript check", check_chunk),
    ("known-answer files", check_cases),
]


def selftest():
    passed = failed = 0
    for name, check in SELFTEST:
        try:
            check()
        except ModelCheckError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            continue
        passed += 1
        print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="RSU reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--write-cases", metavar="DIR", help="write the known-answer files")
    parser.add_argument("--results", nargs=2, metavar=("COLUMNS", "CHALLENGES"),
                        help="print the result beats of one chunk read from two hex files")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    if arguments.write_cases:
        write_cases(arguments.write_cases)
        return 0
    if arguments.results:
        beats = read_hex(arguments.results[0])
        challenges = read_hex(arguments.results[1])
        for last, data in run_chunk(beats, challenges):
            print(f"{last:01x}{data:064x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
