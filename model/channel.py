import numpy as np

from teq import symbol_of_label, LEVEL, clip

# response after the front end's FFE, in units of the PAM4 level, one
# precursor, a memory-one main response and a weak tail
CHANNEL = (0.08, 1.0, 0.55, 0.16, 0.09, -0.06, 0.05, 0.03, -0.02, 0.01)
CURSOR = 1
ADC_GAIN = 17.0


def encode(rng):
    """random extended Hamming(128,120) codeword, bits 0..127"""
    bits = [int(v) for v in rng.integers(0, 2, 128)]
    for i in (0, 1, 2, 4, 8, 16, 32, 64):
        bits[i] = 0
    s = 0
    for i in range(1, 128):
        if bits[i]:
            s ^= i
    for k in range(7):
        if (s >> k) & 1:
            bits[1 << k] = 1
    bits[0] = sum(bits) & 1
    return bits


def codeword_symbols(bits):
    return [symbol_of_label((bits[2 * m + 1] << 1) | bits[2 * m]) for m in range(64)]


def random_symbols(rng, count):
    return [int(v) for v in rng.integers(0, 4, count)]


def coded_stream(rng, cwords):
    symbols = []
    for _ in range(cwords):
        symbols.extend(codeword_symbols(encode(rng)))
    return symbols


class Channel:
    def __init__(self, response=CHANNEL, cursor=CURSOR, gain=ADC_GAIN, sigma=0.0):
        self.response = np.array(response, dtype=float)
        self.cursor = cursor
        self.gain = gain
        self.sigma = sigma

    def analog(self, symbols, rng):
        """noisy received values in level units; symbol m is sample m"""
        levels = np.array([LEVEL[s] for s in symbols], dtype=float)
        full = np.convolve(levels, self.response)
        out = full[self.cursor:self.cursor + len(levels)]
        if self.sigma > 0:
            out = out + rng.normal(0.0, self.sigma, len(levels))
        return out

    def adc(self, symbols, rng):
        values = np.round(self.analog(symbols, rng) * self.gain)
        return [int(v) for v in np.clip(values, -128, 127)]


def snr_db(channel):
    """signal power of the main response over noise, per sample"""
    signal = 5.0 * float(np.sum(channel.response ** 2))
    return 10.0 * np.log10(signal / channel.sigma ** 2)


def fit(channel, rng, count=60000):
    """least squares for 15 taps (cursor at 7) and G1..G7 with G0 = 16,
    in floating point; taps are then rounded to 8 bits (32 is a gain of one),
    the target refitted to the rounded taps and rounded to its formats"""
    symbols = random_symbols(rng, count)
    x = np.array(channel.adc(symbols, rng), dtype=float)
    levels = np.array([LEVEL[s] for s in symbols], dtype=float)
    rows = range(20, count - 20)
    a = []
    rhs = []
    for n in rows:
        taps_part = [x[n + 7 - k] for k in range(15)]
        target_part = [-levels[n - k] for k in range(1, 8)]
        a.append(taps_part + target_part)
        rhs.append(16.0 * levels[n])
    a = np.array(a)
    rhs = np.array(rhs)
    solution = np.linalg.lstsq(a, rhs, rcond=None)[0]
    taps = [int(clip(round(32.0 * v), -128, 127)) for v in solution[:15]]

    y = np.array([sum(taps[k] * x[n + 7 - k] for k in range(15)) / 32.0 for n in rows])
    b = np.array([[levels[n - k] for k in range(1, 8)] for n in rows])
    residual = y - 16.0 * levels[20:count - 20]
    target_real = np.linalg.lstsq(b, residual, rcond=None)[0]
    target = [int(clip(round(target_real[0]), -32, 31))]
    target += [int(clip(round(v), -16, 15)) for v in target_real[1:]]
    return taps, target, solution
