import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import teq
from channel import Channel, encode, coded_stream, random_symbols, fit


def is_codeword(bits):
    return teq.syndrome(bits) == 0 and sum(bits) % 2 == 0


def check_decoder(rng):
    for trial in range(400):
        bits = encode(rng)
        assert is_codeword(bits)
        llrs = [int(-m if b else m) for b, m in zip(bits, rng.integers(0, 32, 128))]
        for i in rng.choice(128, trial % 5, replace=False):
            llrs[i] = -llrs[i]
        priors, fail, cands = teq.siso(llrs)
        for c in cands:
            assert is_codeword(c), "candidate is not a codeword"
        hard = [1 if l < 0 else 0 for l in llrs]
        assert fail == (0 if is_codeword(hard) else 1)
        if trial % 5 <= 1 and min(abs(l) for l in llrs) > 0:
            # one flip at most: the zero pattern already finds the sent word
            assert cands[0] == bits
    # brute force: a test pattern within one bit of a codeword gives that
    # codeword, and otherwise a codeword two bits away
    for trial in range(100):
        bits = encode(rng)
        llrs = [int(-m if b else m) for b, m in zip(bits, rng.integers(1, 32, 128))]
        for i in rng.choice(128, trial % 4, replace=False):
            llrs[i] = -llrs[i]
        priors, fail, cands = teq.siso(llrs)
        hard = [1 if l < 0 else 0 for l in llrs]
        order = sorted(range(128), key=lambda i: (abs(llrs[i]), i))
        for t, pattern in enumerate(([], [order[0]], [order[1]], [order[0], order[1]])):
            h = list(hard)
            for i in pattern:
                h[i] ^= 1
            nearest = None
            for i in [None] + list(range(128)):
                trial_word = list(h)
                if i is not None:
                    trial_word[i] ^= 1
                if is_codeword(trial_word):
                    nearest = trial_word
                    break
            distance = sum(a != b for a, b in zip(cands[t], h))
            if nearest is not None:
                assert cands[t] == nearest, "candidate is not the nearest codeword"
            else:
                assert distance == 2, "candidate is not two bits from its pattern"


def check_packing(rng):
    for cwords in (1, 2, 3, 4):
        b1 = [int(v) for v in rng.integers(-31, 32, 64 * cwords)]
        b0 = [int(v) for v in rng.integers(-31, 32, 64 * cwords)]
        words = teq.pack_soft(b1, b0, cwords)
        assert len(words) == 12 * cwords
        assert teq.unpack_soft(words, 64 * cwords) == (b1, b0)


def check_clean(rng):
    channel = Channel(sigma=0.0)
    taps, target, _ = fit(channel, rng, 20000)
    for cwords in (1, 2, 3, 4):
        for _ in range(5):
            symbols = random_symbols(rng, 16) + coded_stream(rng, cwords) + random_symbols(rng, 16)
            x = channel.adc(random_symbols(rng, 8) + symbols + random_symbols(rng, 8), rng)
            x = x[8:8 + len(symbols)]
            beats = [teq.samples_beat(x[16 * i:16 * i + 16]) for i in range(4 * cwords + 2)]
            r = teq.run_block(beats, taps, target, cwords, 0)
            for p in range(16, 16 + 64 * cwords):
                assert r.dec1[p] == symbols[p], "error on a clean channel"
                for b in (0, 1):
                    value = r.llr1[p][b]
                    assert (value >= 0) == (teq.bit(r.dec1[p], b) == 0) or value == 0
                    assert abs(value) > 0
            words = teq.decision_words(r.dec1, cwords)
            beats_out = teq.link_beats(words, cwords)
            for i, word in enumerate(beats_out):
                for k in range(16):
                    label = (word >> (2 * k)) & 3
                    assert teq.symbol_of_label(label) == symbols[16 + 16 * i + k]


def main():
    rng = np.random.default_rng(7)
    check_decoder(rng)
    check_packing(rng)
    check_clean(rng)
    print("model checks passed")


if __name__ == "__main__":
    main()
