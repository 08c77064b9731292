LEVEL = (-3, -1, 1, 3)
GRAY = (0b00, 0b01, 0b11, 0b10)
STEP_FIRST = 7
DELAY = 9


def bit(s, b):
    # gray label bit b of symbol index s
    if b == 1:
        return s >> 1
    return (s >> 1) ^ (s & 1)


def symbol_of_label(label):
    return GRAY.index(label & 3)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clip(value, low, high):
    return max(low, min(high, value))


def last_step(cwords):
    return 64 * cwords + 24


def positions(cwords):
    return 64 * cwords + 32


# beats and samples

def beat_samples(word):
    return [signed(word >> (8 * i), 8) for i in range(16)]


def samples_beat(samples):
    word = 0
    for i, value in enumerate(samples):
        word |= (value & 0xFF) << (8 * i)
    return word


def slot_samples(beats):
    samples = []
    for word in beats:
        samples.extend(beat_samples(word))
    return samples


# prefilter

def prefilter(samples, taps, cwords):
    y = {}
    for n in range(STEP_FIRST, last_step(cwords) + 1):
        acc = 0
        for k in range(15):
            acc += taps[k] * samples[n + 7 - k]
        y[n] = clip(acc >> 5, -512, 511)
    return y


# soft word packing

def pack_soft(llr_b1, llr_b0, cwords):
    """llr lists indexed by net symbol; returns the 12C words of the block"""
    words = []
    for group in range(4 * cwords):
        value = 0
        for q in range(16):
            j = 16 * group + q
            field = ((llr_b1[j] & 0x3F) << 6) | (llr_b0[j] & 0x3F)
            value |= field << (12 * q)
        for w in range(3):
            words.append((value >> (64 * w)) & ((1 << 64) - 1))
    return words


def unpack_soft(words, count):
    """returns (b1, b0) LLR lists for the first count symbols"""
    llr_b1 = []
    llr_b0 = []
    for j in range(count):
        group = j >> 4
        q = j & 15
        value = words[3 * group] | (words[3 * group + 1] << 64) | (words[3 * group + 2] << 128)
        field = (value >> (12 * q)) & 0xFFF
        llr_b0.append(signed(field, 6))
        llr_b1.append(signed(field >> 6, 6))
    return llr_b1, llr_b0


def codeword_llrs(llr_b1, llr_b0, k):
    """bit i of codeword k: b0 of symbol i>>1 for even i, b1 for odd i"""
    llrs = []
    for i in range(128):
        j = 64 * k + (i >> 1)
        llrs.append(llr_b1[j] if i & 1 else llr_b0[j])
    return llrs


def decision_words(decisions, cwords):
    """decisions indexed by block position (net symbols only); 2C+1 words"""
    words = []
    for w in range(2 * cwords + 1):
        value = 0
        for k in range(32):
            p = 32 * w + k
            if p in decisions:
                value |= GRAY[decisions[p]] << (2 * k)
        words.append(value)
    return words


# trellis engine

def trellis(y, target, cwords, priors=None, kept=None):
    """one pass; target is (G1..G7), priors (b1, b0) lists by net symbol or
    None. Returns decisions and LLRs by block position 16..64C+15. kept is
    a (state, entry, bit) whose reliability is taken over without the
    step's minimum, a fault that the generator aims cases at."""
    gain = (16,) + tuple(target)
    end = last_step(cwords)
    metric = [0, 0, 0, 0]
    sym = [[p] + [0] * 9 for p in range(4)]
    rel = [[[31, 31] for _ in range(10)] for _ in range(4)]
    decisions = {}
    llr = {}
    for n in range(STEP_FIRST, end + 1):
        # per-survivor tail, masked before step 7
        tail = []
        for p in range(4):
            acc = gain[1] * LEVEL[p]
            for k in range(2, 8):
                if n - k >= STEP_FIRST:
                    acc += gain[k] * LEVEL[sym[p][k - 1]]
            tail.append(acc)

        cost = [0, 0, 0, 0]
        if priors is not None and 16 <= n < 16 + 64 * cwords:
            pi = (priors[0][n - 16], priors[1][n - 16])
            pi_bit = {0: pi[1], 1: pi[0]}
            for s in range(4):
                total = 0
                for b in (0, 1):
                    if bit(s, b):
                        total += max(pi_bit[b], 0)
                    else:
                        total += max(-pi_bit[b], 0)
                cost[s] = 4 * total

        new_metric = []
        new_sym = []
        new_rel = []
        for s in range(4):
            cand = []
            for p in range(4):
                z = y[n] - (gain[0] * LEVEL[s] + tail[p])
                a = min(abs(z), 63)
                cand.append(metric[p] + (a * a) // 16 + cost[s])
            best = min(cand)
            p1 = cand.index(best)
            rest = [cand[p] for p in range(4) if p != p1]
            second = min(rest)
            p2 = [p for p in range(4) if p != p1 and cand[p] == second][0]
            d = min((second - best) // 4, 31)

            entry_sym = [s]
            entry_rel = [[31, 31]]
            for j in range(1, 10):
                a1 = sym[p1][j - 1]
                a2 = sym[p2][j - 1]
                entry_sym.append(a1)
                r = []
                for b in (0, 1):
                    value = rel[p1][j - 1][b]
                    if bit(a1, b) != bit(a2, b) and (s, j, b) != kept:
                        value = min(value, d)
                    r.append(value)
                entry_rel.append(r)
            new_metric.append(best)
            new_sym.append(entry_sym)
            new_rel.append(entry_rel)
        metric = new_metric
        sym = new_sym
        rel = new_rel

        if n >= 16 + DELAY:
            least = min(metric)
            best_state = metric.index(least)
            s = sym[best_state][DELAY]
            pos = n - DELAY
            decisions[pos] = s
            llr[pos] = tuple(
                rel[best_state][DELAY][b] if bit(s, b) == 0 else -rel[best_state][DELAY][b]
                for b in (0, 1))
    return decisions, llr


def error_reports(samples, y, target, decisions, cwords):
    gain = (16,) + tuple(target)
    reports = []
    for m in range(2 * cwords):
        n = 24 + 32 * m
        err = y[n] - sum(gain[k] * LEVEL[decisions[n - k]] for k in range(8))
        report = 0x8000 if err < 0 else 0
        for k in range(15):
            if samples[n + 7 - k] < 0:
                report |= 1 << k
        reports.append(report)
    return reports


def llr_lists(llr, cwords):
    llr_b1 = [llr[16 + j][1] for j in range(64 * cwords)]
    llr_b0 = [llr[16 + j][0] for j in range(64 * cwords)]
    return llr_b1, llr_b0


# inner decoder

def syndrome(hard):
    s = 0
    for i in range(1, 128):
        if hard[i]:
            s ^= i
    return s


def siso(llrs):
    """returns (priors, syndrome_fail)"""
    hard = [1 if l < 0 else 0 for l in llrs]
    reliab = [abs(l) for l in llrs]
    s0 = syndrome(hard)
    parity = sum(hard) & 1
    fail = 1 if (s0 or parity) else 0

    order = sorted(range(128), key=lambda i: (reliab[i], i))
    u1, u2 = order[0], order[1]
    patterns = ([], [u1], [u2], [u1, u2])
    cands = []
    metrics = []
    for pattern in patterns:
        c = list(hard)
        for i in pattern:
            c[i] ^= 1
        s = syndrome(c)
        if s:
            c[s] ^= 1
        if sum(c) & 1:
            c[0] ^= 1
        cands.append(c)
        metrics.append(sum(reliab[i] for i in range(128) if c[i] != hard[i]))
    best = min(metrics)
    t_d = metrics.index(best)
    d = cands[t_d]

    priors = []
    for i in range(128):
        others = [metrics[t] for t in range(4) if cands[t][i] != d[i]]
        if others:
            rho = min(min(others) - best, 31)
            out = -rho if d[i] else rho
            extrinsic = out - llrs[i]
        else:
            # no competitor: fixed extrinsic, the input is not subtracted
            extrinsic = -16 if d[i] else 16
        priors.append(clip(extrinsic >> 1, -31, 31))
    return priors, fail, cands


def siso_words(words):
    """12 extrinsic words of one codeword -> (12 prior words, fail)"""
    llr_b1, llr_b0 = unpack_soft(words, 64)
    llrs = codeword_llrs(llr_b1, llr_b0, 0)
    priors, fail, _ = siso(llrs)
    pri_b1 = [priors[2 * j + 1] for j in range(64)]
    pri_b0 = [priors[2 * j] for j in range(64)]
    return pack_soft(pri_b1, pri_b0, 1), fail


# whole block in one engine

class BlockResult:
    pass


def run_block(beats, taps, target, cwords, pass2, kept=None):
    """beats: the 4C+2 sample words of the slot. Runs pass one, the decoder
    on every codeword, and pass two when enabled."""
    r = BlockResult()
    r.samples = slot_samples(beats)
    r.y = prefilter(r.samples, taps, cwords)
    r.dec1, r.llr1 = trellis(r.y, target, cwords, kept=kept)
    r.reports = error_reports(r.samples, r.y, target, r.dec1, cwords)
    r.fails = []
    if not pass2:
        r.ext_words = []
        r.pri_words = []
        r.dec2 = None
        r.llr2 = None
        r.decisions = r.dec1
        r.dec_words = decision_words(r.dec1, cwords)
        return r
    b1, b0 = llr_lists(r.llr1, cwords)
    r.ext_words = pack_soft(b1, b0, cwords)
    r.pri_words = []
    for k in range(cwords):
        words, fail = siso_words(r.ext_words[12 * k:12 * k + 12])
        r.pri_words.extend(words)
        r.fails.append(fail)
    priors = unpack_soft(r.pri_words, 64 * cwords)
    r.dec2, r.llr2 = trellis(r.y, target, cwords, priors, kept)
    r.decisions = r.dec2
    r.dec_words = decision_words(r.dec2, cwords)
    return r


def link_beats(dec_words, cwords):
    """4C decision link beats of 32 bits: net symbols 16i..16i+15"""
    beats = []
    for i in range(4 * cwords):
        pos = 16 + 16 * i
        word = dec_words[pos // 32]
        beats.append((word >> (2 * (pos % 32))) & 0xFFFFFFFF)
    return beats
