#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import tomball_snd_model as model

# integer channel taps keep the sounding exact, so the store holds 8 H and faded taps are 0
TAP_LIMIT = 250

# (user, nc) of pairs 0 to 3 for each sounding, the second map arriving while the first drains
SOUNDINGS = [
    ("mixed", [(2, 2), (0, 1), (2, 2), (1, 3)]),
    ("remapped", [(3, 2), (1, 0), (1, 2), (0, 1)]),
    ("empty", [(0, 0), (1, 3), (2, 0), (3, 3)]),
    ("faded", [(3, 2), (2, 2), (1, 2), (0, 2)]),
]


def random_channel(rng, faded):
    channel = rng.normal(size=(model.TONES, model.CHAINS, 8)) + 1j * rng.normal(size=(model.TONES, model.CHAINS, 8))
    channel *= TAP_LIMIT / 2.5
    channel = np.clip(channel.real, -TAP_LIMIT, TAP_LIMIT) + 1j * np.clip(channel.imag, -TAP_LIMIT, TAP_LIMIT)
    channel = np.round(channel)
    if faded:
        # one chain lost on some tones, a whole stream on others, weak chains elsewhere
        for tone in range(0, model.TONES, 7):
            channel[tone, rng.integers(model.CHAINS), rng.integers(8)] = 0
        for tone in range(3, model.TONES, 11):
            channel[tone, :, rng.integers(8)] = 0
        for tone in range(5, model.TONES, 13):
            channel[tone, rng.integers(model.CHAINS), :] = rng.integers(-1, 2)
    return channel


def symbols_of(channel):
    symbols = np.zeros((model.SYMBOLS, model.BEATS, model.CHAINS, 2), dtype=int)
    received = np.einsum("trs,sn->ntr", channel, np.array(model.P8))
    for tone, beat in enumerate(model.KEPT_BEATS):
        symbols[:, beat, :, 0] = received[:, tone, :].real.astype(int)
        symbols[:, beat, :, 1] = received[:, tone, :].imag.astype(int)
    if np.abs(symbols).max() >= 1 << (model.SAMPLE_BITS - 1):
        raise ValueError("sounding does not fit 12 bits")
    return symbols


def main():
    parser = argparse.ArgumentParser(description="store images and expected words for the engine bench")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    store_lines = []
    map_lines = []
    word_lines = []
    for name, pairs in SOUNDINGS:
        map_value = sum((user | nc << 2) << (4 * pair) for pair, (user, nc) in enumerate(pairs))
        pair_user = sum(user << (2 * pair) for pair, (user, _) in enumerate(pairs))
        pair_nc = sum(nc << (2 * pair) for pair, (_, nc) in enumerate(pairs))
        symbols = symbols_of(random_channel(rng, name == "faded"))
        store = model.accumulate(symbols)

        # the model's word stream, labelled with the load that each word comes from
        loads = [(pair, tone) for pair, _, _ in model.active_pairs(map_value) for tone in range(model.TONES)]
        words = [load + (word,) for load, (_, word) in zip(loads, model.sounding_words(symbols, map_value))]

        store_lines += [f"{store[pair][tone]:064x}" for pair in range(model.PAIRS) for tone in range(model.TONES)]
        map_lines.append(f"{len(words):04x}{pair_nc:02x}{pair_user:02x}")
        for index, (pair, tone, word) in enumerate(words):
            flags = (tone == model.TONES - 1) | (index == len(words) - 1) << 1
            word_lines.append(f"{flags:x}{pair:x}{tone:02x}{word:016x}")
        print(f"{name}: map 0x{map_value:04x}, {len(words)} words")

    (arguments.out / "store.hex").write_text("\n".join(store_lines) + "\n")
    (arguments.out / "maps.hex").write_text("\n".join(map_lines) + "\n")
    (arguments.out / "words.hex").write_text("\n".join(word_lines) + "\n")


if __name__ == "__main__":
    main()
