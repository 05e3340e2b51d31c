from cordic import ANGLE_MASK, rotation, signed_angle, vectoring

SYMBOLS = 8
BEATS = 1000
CHAINS = 4
PAIRS = 4
TONES = 250
SAMPLE_BITS = 12
ELEMENT_BITS = 16
PHI_BITS = 7
PSI_BITS = 5
CODE_SHIFT = 11

P4 = [[1, -1, 1, 1],
      [1, 1, -1, 1],
      [1, 1, 1, -1],
      [-1, 1, 1, 1]]
P8 = ([row + row for row in P4]
      + [row + [-value for value in row] for row in P4])

KEPT_BEATS = list(range(0, 500, 4)) + list(range(503, 1000, 4))

FIELDS = ["phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
          "phi22", "phi32", "psi32", "psi42"]
FIELD_BITS = {name: PHI_BITS if name.startswith("phi") else PSI_BITS
              for name in FIELDS}
COLUMN_ONE_FIELDS = FIELDS[:6]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beat_tone(beat):
    return beat - 500 if beat < 500 else beat - 499


def beat_value(samples):
    value = 0
    for chain, (i, q) in enumerate(samples):
        value |= ((int(i) & 0xFFF) | (int(q) & 0xFFF) << 12) << (24 * chain)
    return value


def beat_samples(value):
    samples = []
    for chain in range(CHAINS):
        field = value >> (24 * chain)
        samples.append((to_signed(field, 12), to_signed(field >> 12, 12)))
    return samples


def decode_map(map_value):
    pairs = []
    for pair in range(PAIRS):
        field = (map_value >> (4 * pair)) & 0xF
        pairs.append((field & 3, field >> 2))
    return pairs


def active_pairs(map_value):
    pairs = decode_map(map_value)
    active = [(user, pair, nc) for pair, (user, nc) in enumerate(pairs)
              if nc in (1, 2)]
    return [(pair, user, nc) for user, pair, nc in sorted(active)]


def store_word(block):
    word = 0
    for row in range(CHAINS):
        for column in range(2):
            i, q = block[row][column]
            element = (i & 0xFFFF) | (q & 0xFFFF) << 16
            word |= element << (32 * (4 * column + row))
    return word


def store_block(word):
    block = []
    for row in range(CHAINS):
        elements = []
        for column in range(2):
            element = word >> (32 * (4 * column + row))
            elements.append((to_signed(element, 16), to_signed(element >> 16, 16)))
        block.append(elements)
    return block


def accumulate(symbols):
    limit = 1 << (SAMPLE_BITS - 1)
    sums = [[[[[0, 0] for _ in range(2)] for _ in range(CHAINS)]
             for _ in range(TONES)] for _ in range(PAIRS)]

    for symbol in range(SYMBOLS):
        for tone, beat in enumerate(KEPT_BEATS):
            samples = symbols[symbol][beat]
            for row in range(CHAINS):
                i, q = int(samples[row][0]), int(samples[row][1])
                if not (-limit <= i < limit and -limit <= q < limit):
                    raise ValueError(f"sample {i}, {q} is not {SAMPLE_BITS} bits")
                for pair in range(PAIRS):
                    for column in range(2):
                        sign = P8[2 * pair + column][symbol]
                        element = sums[pair][tone][row][column]
                        element[0] += sign * i
                        element[1] += sign * q

    return [[store_word(sums[pair][tone]) for tone in range(TONES)]
            for pair in range(PAIRS)]


def user_tone_angles(block, nc):
    h = [[(int(block[k][c][0]), int(block[k][c][1])) for c in range(2)]
         for k in range(CHAINS)]
    angles = {}

    # step 1: phases of column 1
    magnitude = [0] * CHAINS
    a = [0] * CHAINS
    for k in range(CHAINS):
        magnitude[k], a[k] = vectoring(*h[k][0])
    angles["a"] = a

    # step 2: givens angles of column 1
    r2, angles["p21"] = vectoring(magnitude[0], magnitude[1])
    r3, angles["p31"] = vectoring(r2, magnitude[2])
    _, angles["p41"] = vectoring(r3, magnitude[3])
    if nc == 1:
        return angles

    # step 3: column 2 by the phases of column 1
    g = [list(rotation(*h[k][1], a[k])) for k in range(CHAINS)]

    # step 4: column 2 by the givens rotations
    for l, angle in ((1, angles["p21"]), (2, angles["p31"]), (3, angles["p41"])):
        g[0][0], g[l][0] = rotation(g[0][0], g[l][0], angle)
        g[0][1], g[l][1] = rotation(g[0][1], g[l][1], angle)

    # step 5: phases of what remains of column 2
    n = [0] * CHAINS
    b = [0] * CHAINS
    for k in range(1, CHAINS):
        n[k], b[k] = vectoring(g[k][0], g[k][1])
    angles["b"] = b

    # step 6: givens angles of column 2
    s3, angles["q32"] = vectoring(n[1], n[2])
    _, angles["q42"] = vectoring(s3, n[3])
    return angles


def phi_code(angle, reference):
    return ((angle - reference) & ANGLE_MASK) >> CODE_SHIFT


def psi_code(angle):
    angle = signed_angle(angle)
    if angle < 0:
        return 0
    return min(angle >> CODE_SHIFT, (1 << PSI_BITS) - 1)


def angle_codes(angles, nc):
    a = angles["a"]
    codes = {
        "phi11": phi_code(a[0], a[3]),
        "phi21": phi_code(a[1], a[3]),
        "phi31": phi_code(a[2], a[3]),
        "psi21": psi_code(angles["p21"]),
        "psi31": psi_code(angles["p31"]),
        "psi41": psi_code(angles["p41"]),
    }
    if nc == 2:
        b = angles["b"]
        codes["phi22"] = phi_code(b[1], b[3])
        codes["phi32"] = phi_code(b[2], b[3])
        codes["psi32"] = psi_code(angles["q32"])
        codes["psi42"] = psi_code(angles["q42"])
    return codes


def pack_word(codes, user):
    word = 0
    position = 0
    for name in FIELDS:
        word |= codes.get(name, 0) << position
        position += FIELD_BITS[name]
    return word | (user & 3) << position


def user_tone_word(block, user, nc):
    if nc not in (1, 2):
        raise ValueError(f"Nc {nc} is not an active pair")
    return pack_word(angle_codes(user_tone_angles(block, nc), nc), user)


def sounding_words(symbols, map_value):
    store = accumulate(symbols)
    words = []
    for pair, user, nc in active_pairs(map_value):
        for tone in range(TONES):
            word = user_tone_word(store_block(store[pair][tone]), user, nc)
            words.append((tone == TONES - 1, word))
    return words
