import math
import random

import numpy as np
import pytest

import cordic
import make_cases
import tomball_snd_model as model

LSB_RADIANS = 2 * math.pi / 2 ** 18
CODE_STEP = math.pi / 64


def binary_angle(radians):
    return round(radians / LSB_RADIANS) & cordic.ANGLE_MASK


def angle_radians(angle):
    return cordic.signed_angle(angle) * LSB_RADIANS


def random_vector(rng, low, high):
    radius = rng.uniform(low, high)
    theta = rng.uniform(-math.pi, math.pi)
    return round(radius * math.cos(theta)), round(radius * math.sin(theta))


# cordic

def test_table_and_gain_follow_definition():
    table = [round(math.atan(2.0 ** -i) * 2 ** 18 / (2 * math.pi)) for i in range(18)]
    growth = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(18))
    assert cordic.ATAN_TABLE == table
    assert cordic.GAIN == round(2 ** 17 / growth)


def test_correct_rounds_half_up():
    for value in list(range(-3000, 3000)) + [76000, -76000]:
        exact = value * cordic.GAIN / 2 ** 17
        assert cordic.correct(value) == math.floor(exact + 0.5)


def test_vectoring_against_float():
    rng = random.Random(1)
    for _ in range(5000):
        x, y = random_vector(rng, 1, 46341)
        magnitude, angle = cordic.vectoring(x, y)
        norm = math.hypot(x, y)
        assert abs(magnitude - norm) <= 12
        error = abs(angle_radians(angle - binary_angle(math.atan2(y, x))))
        # truncation leaves a few data LSB, which limits short vectors
        assert error <= 3 * LSB_RADIANS + 8 / norm


def test_vectoring_boundaries():
    for length in (1, 100, 20000, 46341):
        for x, y, expected in ((length, 0, 0), (0, length, 2 ** 16),
                               (-length, 0, 2 ** 17), (0, -length, 3 * 2 ** 16)):
            magnitude, angle = cordic.vectoring(x, y)
            assert abs(magnitude - length) <= 12
            error = abs(cordic.signed_angle(angle - expected)) * LSB_RADIANS
            assert error <= 3 * LSB_RADIANS + 8 / length

    # either side of the negative axis
    for y in (1, -1):
        _, angle = cordic.vectoring(-40000, y)
        assert abs(cordic.signed_angle(angle - 2 ** 17)) <= 4
    assert cordic.vectoring(-40000, 1000)[1] < 2 ** 17 < cordic.vectoring(-40000, -1000)[1]

    # zero stays zero and turns by the whole table
    assert cordic.vectoring(0, 0) == (0, sum(cordic.ATAN_TABLE))


def test_rotation_against_float():
    rng = random.Random(2)
    for _ in range(5000):
        x, y = random_vector(rng, 0, 46341)
        angle = rng.randrange(2 ** 18)
        theta = -angle * LSB_RADIANS
        x_out, y_out = cordic.rotation(x, y, angle)
        assert abs(x_out - (x * math.cos(theta) - y * math.sin(theta))) <= 8
        assert abs(y_out - (x * math.sin(theta) + y * math.cos(theta))) <= 8


def test_rotation_boundaries():
    for angle in (0, 2 ** 16 - 1, 2 ** 16, 2 ** 16 + 1, 2 ** 17 - 1, 2 ** 17,
                  2 ** 17 + 1, 3 * 2 ** 16 - 1, 3 * 2 ** 16, 3 * 2 ** 16 + 1, 2 ** 18 - 1):
        theta = -angle * LSB_RADIANS
        for x, y in ((30000, 0), (0, 30000), (-21000, 21000), (0, 0)):
            x_out, y_out = cordic.rotation(x, y, angle)
            assert abs(x_out - (x * math.cos(theta) - y * math.sin(theta))) <= 8
            assert abs(y_out - (x * math.sin(theta) + y * math.cos(theta))) <= 8
    assert cordic.rotation(0, 0, 12345) == (0, 0)


def test_rotation_undoes_vectoring():
    rng = random.Random(3)
    for _ in range(2000):
        x, y = random_vector(rng, 1000, 46341)
        magnitude, angle = cordic.vectoring(x, y)
        x_out, y_out = cordic.rotation(x, y, angle)
        assert abs(x_out - magnitude) <= 12 and abs(y_out) <= 12


def test_values_outside_18_bits_are_refused():
    with pytest.raises(OverflowError):
        cordic.vectoring(2 ** 17, 0)
    with pytest.raises(OverflowError):
        cordic.vectoring(-2 ** 17, 0)
    with pytest.raises(OverflowError):
        cordic.rotation(100000, 100000, 0)


# angles against a floating-point qr

def standard_v(phi1, psi1, phi2, psi2):
    def givens(l, i, psi):
        matrix = np.eye(4, dtype=complex)
        matrix[i, i] = matrix[l, l] = math.cos(psi)
        matrix[i, l] = math.sin(psi)
        matrix[l, i] = -math.sin(psi)
        return matrix

    d1 = np.diag([np.exp(1j * phi) for phi in phi1] + [1])
    d2 = np.diag([1] + [np.exp(1j * phi) for phi in phi2] + [1])
    return (d1 @ givens(1, 0, psi1[0]).T @ givens(2, 0, psi1[1]).T @ givens(3, 0, psi1[2]).T
            @ d2 @ givens(2, 1, psi2[0]).T @ givens(3, 1, psi2[1]).T @ np.eye(4)[:, :2])


def model_v(angles):
    a, b = angles["a"], angles["b"]
    return standard_v([angle_radians(a[k] - a[3]) for k in range(3)],
                      [angle_radians(angles[name]) for name in ("p21", "p31", "p41")],
                      [angle_radians(b[k] - b[3]) for k in (1, 2)],
                      [angle_radians(angles[name]) for name in ("q32", "q42")])


def codebook_v(codes):
    def center(name):
        return (codes[name] + 0.5) * CODE_STEP

    return standard_v([center(name) for name in ("phi11", "phi21", "phi31")],
                      [center(name) for name in ("psi21", "psi31", "psi41")],
                      [center(name) for name in ("phi22", "phi32")],
                      [center(name) for name in ("psi32", "psi42")])


def random_channel(rng, count):
    for _ in range(count):
        scale = rng.uniform(1000, 6000)
        channel = rng.normal(size=(4, 2)) * scale + 1j * rng.normal(size=(4, 2)) * scale
        channel = (np.clip(np.round(channel.real), -16384, 16383)
                   + 1j * np.clip(np.round(channel.imag), -16384, 16383))
        block = [[(int(channel[k, c].real), int(channel[k, c].imag)) for c in range(2)]
                 for k in range(4)]
        yield channel, block


def normalized_qr(channel):
    q, r = np.linalg.qr(channel)
    return q * np.exp(-1j * np.angle(q[3, :])), r


def float_angles(q):
    column = q[:, 0]
    magnitude = np.abs(column)
    angles = {"phi11": np.angle(column[0]), "phi21": np.angle(column[1]),
              "phi31": np.angle(column[2]),
              "psi21": math.atan2(magnitude[1], magnitude[0]),
              "psi31": math.atan2(magnitude[2], math.hypot(*magnitude[:2])),
              "psi41": math.atan2(magnitude[3], np.linalg.norm(magnitude[:3]))}

    rest = np.exp(-1j * np.angle(column)) * q[:, 1]
    for l, name in ((1, "psi21"), (2, "psi31"), (3, "psi41")):
        c, s = math.cos(angles[name]), math.sin(angles[name])
        rest[0], rest[l] = c * rest[0] + s * rest[l], -s * rest[0] + c * rest[l]
    magnitude = np.abs(rest)
    angles.update({"phi22": np.angle(rest[1]) - np.angle(rest[3]),
                   "phi32": np.angle(rest[2]) - np.angle(rest[3]),
                   "psi32": math.atan2(magnitude[2], magnitude[1]),
                   "psi42": math.atan2(magnitude[3], math.hypot(*magnitude[1:3]))})
    return angles, rest


def qr_errors(count, seed):
    rng = np.random.default_rng(seed)
    errors = []
    for channel, block in random_channel(rng, count):
        q, r = normalized_qr(channel)
        angles = model.user_tone_angles(block, 2)
        unquantized = model_v(angles)
        quantized = codebook_v(model.angle_codes(angles, 2))
        for column in range(2):
            reference = abs(q[3, column] * r[column, column])
            errors.append((np.linalg.norm(unquantized[:, column] - q[:, column]),
                           np.linalg.norm(quantized[:, column] - q[:, column]),
                           reference, column))
    return errors


def test_angles_reproduce_qr():
    for unquantized, _, reference, _ in qr_errors(2000, 4):
        # the column phase is taken from its last element, known to a few LSB
        assert unquantized <= 32 / reference


def test_codes_reproduce_qr_within_codebook_step():
    for unquantized, quantized, _, column in qr_errors(2000, 5):
        angles = 6 if column == 0 else 10
        assert quantized <= unquantized + angles * CODE_STEP / 2


def test_codes_match_float_angles():
    rng = np.random.default_rng(6)
    for channel, block in random_channel(rng, 1000):
        q, r = normalized_qr(channel)
        angles, rest = float_angles(q)
        codes = model.angle_codes(model.user_tone_angles(block, 2), 2)
        slack = {1: 40 / np.abs(channel[:, 0]).min(),
                 2: 40 / (np.abs(rest[1:]).min() * abs(r[1, 1]))}
        for name, theta in angles.items():
            low = codes[name] * CODE_STEP - slack[int(name[-1])]
            high = (codes[name] + 1) * CODE_STEP + slack[int(name[-1])]
            if name.startswith("phi"):
                theta = (theta - low) % (2 * math.pi) + low
            elif codes[name] == 31:
                high = math.pi / 2 + slack[int(name[-1])]
            assert low <= theta <= high, name


def test_single_stream_fills_column_one_only():
    rng = np.random.default_rng(7)
    for _, block in random_channel(rng, 200):
        one = model.user_tone_word(block, 1, 1)
        two = model.user_tone_word(block, 1, 2)
        assert one >> 36 == 1 << 24
        assert one & (2 ** 36 - 1) == two & (2 ** 36 - 1)


# codes

def test_phi_code_boundaries():
    for k in range(128):
        assert model.phi_code(k * 2048, 0) == k
        assert model.phi_code(k * 2048 + 2047, 0) == k
        assert model.phi_code(k * 2048 - 1, 0) == (k - 1) % 128
        assert model.phi_code(k * 2048 + 1024, 0) == k
        assert abs(((k + 0.5) * CODE_STEP) - angle_radians(k * 2048 + 1024) % (2 * math.pi)) < 1e-12
    assert model.phi_code(0, 1) == 127
    assert model.phi_code(5, 2 ** 18 - 5) == 0
    assert model.phi_code(100000, 300000) == model.phi_code((100000 - 300000) % 2 ** 18, 0)


def test_psi_code_boundaries():
    for k in range(32):
        assert model.psi_code(k * 2048) == k
        assert model.psi_code(k * 2048 + 2047) == k
        if k:
            assert model.psi_code(k * 2048 - 1) == k - 1
    for angle in (2 ** 16, 2 ** 16 + 1, 2 ** 16 + 6000, 2 ** 17 - 1):
        assert model.psi_code(angle) == 31
    for angle in (2 ** 18 - 1, 2 ** 18 - 2048, 2 ** 17):
        assert model.psi_code(angle) == 0


def test_codes_against_codebook():
    rng = random.Random(8)
    for _ in range(20000):
        angle = rng.randrange(2 ** 18)
        theta = angle * LSB_RADIANS
        center = (model.phi_code(angle, 0) + 0.5) * CODE_STEP
        assert abs(theta - center) <= CODE_STEP / 2
        theta = angle_radians(angle)
        if 0 <= theta < 31 * CODE_STEP:
            center = (model.psi_code(angle) + 0.5) * CODE_STEP
            assert abs(theta - center) <= CODE_STEP / 2


def column_one_block(rows):
    return [[row, (0, 0)] for row in rows]


def test_psi_of_faded_chain_codes_31():
    for magnitude in range(1, 46342):
        assert model.psi_code(cordic.vectoring(0, magnitude)[1]) == 31

    for length in (1, 5, 100, 3000, 16384):
        for theta in np.linspace(-math.pi, math.pi, 37):
            h21 = (round(length * math.cos(theta)), round(length * math.sin(theta)))
            if h21 == (0, 0):
                continue
            block = column_one_block([(0, 0), h21, (500, 0), (500, 0)])
            assert model.angle_codes(model.user_tone_angles(block, 1), 1)["psi21"] == 31
            block = column_one_block([(0, 0), (0, 0), h21, (0, 0)])
            assert model.angle_codes(model.user_tone_angles(block, 1), 1)["psi31"] == 31
            if length >= 3000:
                for h11 in ((1, 0), (0, -1), (-1, 1)):
                    block = column_one_block([h11, h21, (500, 0), (500, 0)])
                    assert model.angle_codes(model.user_tone_angles(block, 1), 1)["psi21"] == 31


def test_psi_of_zero_magnitude_codes_0():
    block = column_one_block([(100, 0), (0, 0), (100, 0), (100, 0)])
    assert model.angle_codes(model.user_tone_angles(block, 1), 1)["psi21"] == 0

    # short vectors carry several degrees of truncation error
    for magnitude in range(1, 76000):
        code = model.psi_code(cordic.vectoring(magnitude, 0)[1])
        assert code == 0 or (magnitude < 17 and code == 1)

    for length in (20, 100, 3000, 16384):
        for theta in np.linspace(-math.pi, math.pi, 37):
            h11 = (round(length * math.cos(theta)), round(length * math.sin(theta)))
            block = column_one_block([h11, (0, 0), h11, (0, 0)])
            codes = model.angle_codes(model.user_tone_angles(block, 1), 1)
            assert codes["psi21"] == 0
            assert codes["psi41"] == 0


# packing and order

def test_packing_positions():
    positions = {"phi11": 0, "phi21": 7, "phi31": 14, "psi21": 21, "psi31": 26,
                 "psi41": 31, "phi22": 36, "phi32": 43, "psi32": 50, "psi42": 55}
    for name, position in positions.items():
        width = 7 if name.startswith("phi") else 5
        codes = {other: 0 for other in positions}
        codes[name] = 2 ** width - 1
        assert model.pack_word(codes, 0) == (2 ** width - 1) << position
    full = {name: 2 ** (7 if name.startswith("phi") else 5) - 1 for name in positions}
    assert model.pack_word(full, 3) == 2 ** 62 - 1
    assert model.pack_word({}, 2) == 2 << 60


def test_map_and_word_order():
    # pair 0 user 2 nc 2, pair 1 user 0 nc 0, pair 2 user 2 nc 1, pair 3 user 1 nc 3
    map_value = (2 | 2 << 2) | (0 | 0 << 2) << 4 | (2 | 1 << 2) << 8 | (1 | 3 << 2) << 12
    assert model.active_pairs(map_value) == [(0, 2, 2), (2, 2, 1)]
    assert model.active_pairs(0x1E4B) == [(1, 0, 1), (0, 3, 2)]
    assert model.active_pairs(0x8989) == [(1, 0, 2), (3, 0, 2), (0, 1, 2), (2, 1, 2)]
    assert model.active_pairs(0) == []
    assert model.active_pairs(0xFFFF0000) == []

    rng = np.random.default_rng(9)
    symbols = rng.integers(-1500, 1500, size=(8, 1000, 4, 2))
    store = model.accumulate(symbols)
    words = model.sounding_words(symbols, map_value)
    assert len(words) == 500
    assert [last for last, _ in words] == ([False] * 249 + [True]) * 2
    assert all(word >> 60 == 2 for _, word in words)
    assert all(word >> 36 & (2 ** 24 - 1) == 0 for _, word in words[250:])
    for tone in (0, 77, 249):
        assert words[tone][1] == model.user_tone_word(model.store_block(store[0][tone]), 2, 2)
        assert words[250 + tone][1] == model.user_tone_word(model.store_block(store[2][tone]), 2, 1)


# accumulation

def test_p_matrix_orthogonal():
    p8 = np.array(model.P8)
    assert p8.shape == (8, 8)
    assert (p8 @ p8.T == 8 * np.eye(8)).all()
    p4 = p8[:4, :4]
    assert (p8[:4, 4:] == p4).all() and (p8[4:, :4] == p4).all() and (p8[4:, 4:] == -p4).all()


def test_kept_beats():
    tones = [model.beat_tone(beat) for beat in model.KEPT_BEATS]
    assert tones == list(range(-500, 0, 4)) + list(range(4, 501, 4))
    assert [beat for beat in range(1000) if model.beat_tone(beat) % 4 == 0] == model.KEPT_BEATS


def test_layouts():
    samples = [(-2048, 2047), (1, -1), (0, 5), (-7, 0)]
    value = model.beat_value(samples)
    assert value & 0xFFFFFF == 0x7FF800
    assert value >> 24 & 0xFFFFFF == 0xFFF001
    assert model.beat_samples(value) == samples

    block = [[(0, 0), (0, 0)] for _ in range(4)]
    block[2][1] = (-3, 16383)
    assert model.store_word(block) == (0x3FFF_FFFD << (32 * 6))
    assert model.store_block(model.store_word(block)) == block


def spread(channel):
    return np.einsum("brs,sn->nbr", channel, np.array(model.P8))


def test_accumulation_gives_8h():
    rng = np.random.default_rng(10)
    channel = (rng.integers(-255, 256, size=(1000, 4, 8))
               + 1j * rng.integers(-255, 256, size=(1000, 4, 8)))
    received = spread(channel)
    symbols = np.stack([received.real, received.imag], axis=-1).astype(int)
    assert np.abs(symbols).max() < 2048
    store = model.accumulate(symbols)
    for tone, beat in enumerate(model.KEPT_BEATS):
        for pair in range(4):
            block = model.store_block(store[pair][tone])
            for row in range(4):
                for column in range(2):
                    expected = 8 * channel[beat, row, 2 * pair + column]
                    assert block[row][column] == (expected.real, expected.imag)


def test_accumulation_refuses_wide_samples():
    symbols = np.zeros((8, 1000, 4, 2), dtype=int)
    symbols[3, 503, 2, 1] = 2048
    with pytest.raises(ValueError):
        model.accumulate(symbols)


# committed cases

def test_cases_are_current():
    files = make_cases.case_files()
    present = sorted(path.name for path in make_cases.CASES_DIR.glob("*.hex"))
    assert present == sorted(files)
    for name, text in files.items():
        assert (make_cases.CASES_DIR / name).read_text() == text, name
    assert sum(len(text) for text in files.values()) < 2 * 2 ** 20
