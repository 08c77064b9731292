import teq


def sat14(value):
    return max(-8192, min(8191, value))


def apply_report(acc, report, step, sign=1):
    s_e = -1 if report >> 15 else 1
    for k in range(15):
        s_k = -1 if (report >> k) & 1 else 1
        acc[k] = sat14(acc[k] - sign * step * s_e * s_k)


def simulate(blocks, seed_taps, target, step, lag, reporting, variant="working"):
    """blocks: list of (beats, cwords, symbols) in link order; reporting(i)
    tells whether block i runs on engine 0. The reports of block i reach the
    taps of block i + lag onward. Returns symbol errors per block and the
    final taps."""
    acc = [tap * 64 for tap in seed_taps]
    pending = []
    errors = []
    for i, (beats, cwords, symbols) in enumerate(blocks):
        while pending and pending[0][0] <= i - lag:
            _, reports = pending.pop(0)
            for report in reports:
                if variant == "working":
                    apply_report(acc, report, step)
                elif variant == "flipped":
                    apply_report(acc, report, step, -1)
                elif variant == "half":
                    apply_report(acc, report, max(step // 2, 1))
        taps = [a >> 6 for a in acc]
        r = teq.run_block(beats, taps, target, cwords, 0)
        errors.append(sum(1 for p in range(16, 16 + 64 * cwords) if r.decisions[p] != symbols[p]))
        if reporting(i):
            pending.append((i, r.reports))
    return errors, [a >> 6 for a in acc]
