import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import teq
from channel import Channel, coded_stream, random_symbols, fit, snr_db

SEED = 20261223
CWORDS = 4


def run(job):
    sigma, taps, target, blocks, seed = job
    rng = np.random.default_rng(seed)
    channel = Channel(sigma=sigma)
    errors = np.zeros((2, CWORDS), dtype=int)
    fails = 0
    for _ in range(blocks):
        symbols = random_symbols(rng, 16) + coded_stream(rng, CWORDS) + random_symbols(rng, 16)
        x = channel.adc(random_symbols(rng, 8) + symbols + random_symbols(rng, 8), rng)
        x = x[8:8 + len(symbols)]
        beats = [teq.samples_beat(x[16 * i:16 * i + 16]) for i in range(4 * CWORDS + 2)]
        r = teq.run_block(beats, taps, target, CWORDS, 1)
        fails += sum(r.fails)
        for p in range(16, 16 + 64 * CWORDS):
            k = (p - 16) // 64
            for b in (0, 1):
                sent = teq.bit(symbols[p], b)
                errors[0][k] += teq.bit(r.dec1[p], b) != sent
                errors[1][k] += teq.bit(r.dec2[p], b) != sent
    return errors, fails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--sigma", type=float, nargs="+", default=[0.30, 0.36, 0.42])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--batches", type=int, default=16)
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    rows = []
    with Pool(args.jobs) as pool:
        for sigma in args.sigma:
            taps, target, _ = fit(Channel(sigma=sigma), rng, 40000)
            share = args.blocks // args.batches
            jobs = [(sigma, taps, target, share, [SEED, int(sigma * 1000), j])
                    for j in range(args.batches)]
            results = pool.map(run, jobs)
            errors = sum(r[0] for r in results)
            fails = sum(r[1] for r in results)
            bits = share * args.batches * 128
            batch_rates = np.array([r[0] for r in results]) / (share * 128.0)
            spread = batch_rates.std(axis=0, ddof=1) / np.sqrt(args.batches)
            spread = spread / np.maximum(batch_rates.mean(axis=0), 1e-12)
            rows.append((sigma, snr_db(Channel(sigma=sigma)), taps, target, errors, bits, fails,
                         spread))

    print("Taps and targets")
    for sigma, snr, taps, target, _, _, _, _ in rows:
        print("  sigma %.2f: taps %s, target %s" % (sigma, taps, target))
    print()
    line = "=" * 7 + " " + "=" * 6 + " " + " ".join(["=" * 9] * 5) + " " + "=" * 8
    print(line)
    print("SNR dB  Pass    First     Second    Third     Last      All       Syndrome")
    print("                codeword  codeword  codeword  codeword            failures")
    print(line)
    for sigma, snr, taps, target, errors, bits, fails, spread in rows:
        for which in (0, 1):
            cells = ["%.2e" % (errors[which][k] / bits) for k in range(CWORDS)]
            cells.append("%.2e" % (errors[which].sum() / (bits * CWORDS)))
            tail = "%.3f" % (fails / (bits / 128 * CWORDS)) if which == 0 else ""
            print("%-7s %-6s %s %s" % ("%.1f" % snr if which == 0 else "", "one" if which == 0 else "two",
                                     " ".join("%-9s" % c for c in cells), tail))
    print(line)
    print("%d blocks of 4 codewords a point, %d bits a codeword position" % (rows[0][5] // 128, rows[0][5]))
    print()
    print("Standard error of the codeword figures, in percent, from %d batches" % args.batches)
    for sigma, snr, taps, target, errors, bits, fails, spread in rows:
        for which in (0, 1):
            print("  %.1f dB pass %s: %s" % (snr, "one" if which == 0 else "two",
                                            " ".join("%.1f" % (100 * v) for v in spread[which])))


if __name__ == "__main__":
    main()
