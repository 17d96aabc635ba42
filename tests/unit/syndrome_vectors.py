#!/usr/bin/env python3
"""Stimulus and expected verdicts for the syndrome checker unit testbench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ldpc_matrix  # noqa: E402

WORDS = ldpc_matrix.CODEWORD_WORDS
LANES = ldpc_matrix.WORD_BITS
CHECK_LIMIT = 64
WEAK_LEVEL = 48
WEAK_LIMIT = 8


class Stream:
    def __init__(self, table, seed):
        self.table = table
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.expect = []

    def cycle(self, hard=None, mags=None, valid=0, start=0, last=0, short=0, frame_r=0, invalid=0,
              abort=0, limits=(CHECK_LIMIT, WEAK_LEVEL, WEAK_LIMIT)):
        value = 0
        if hard is not None:
            for lane in range(LANES):
                value |= ((int(hard[lane]) << 3) | int(mags[lane])) << (4 * lane)
        self.lines.append("%d %d %d %d %d %d %d %d %d %d %048x"
                          % (valid, start, last, short, frame_r, invalid, abort,
                             limits[0], limits[1], limits[2], value))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def psbd(self, count=4):
        for _ in range(count):
            self.cycle(self.rng.integers(0, 2, LANES), self.rng.integers(3, 8, LANES), valid=1)

    def clean_bits(self, words):
        info_size = ldpc_matrix.INFO_BITS - LANES * (WORDS - words)
        return self.table.encode(self.rng.integers(0, 2, info_size, dtype=np.uint8), words)

    def hit_target(self, bits, words, target):
        """Flip bits one at a time, keeping flips that do not pass target, until F equals target."""
        bits = bits.copy()
        value = self.table.failing_checks(bits, words)
        for _ in range(20000):
            if value == target:
                return bits
            position = int(self.rng.integers(0, bits.size))
            bits[position] ^= 1
            trial = self.table.failing_checks(bits, words)
            if trial <= target:
                value = trial
            else:
                bits[position] ^= 1
        raise RuntimeError("cannot reach F = %d" % target)

    def codeword(self, label, bits=None, words=WORDS, frame_r=None, weak_words=(), level_words=(),
                 invalid_words=(), abort_after=None, abort_pulse=True, limits=(CHECK_LIMIT, WEAK_LEVEL, WEAK_LIMIT)):
        if bits is None:
            bits = self.clean_bits(words)
        short = int(words != WORDS)
        if frame_r is None:
            frame_r = words if short else int(self.rng.choice([0, 56, 356]))
        failing = self.table.failing_checks(bits, words)
        check_limit, weak_level, weak_limit = limits
        weak = 0
        sent = words if abort_after is None else abort_after
        for w in range(sent):
            hard = bits[LANES * w:LANES * (w + 1)]
            mags = self.rng.integers(3, 8, LANES)
            if w in weak_words:
                mags = np.ones(LANES, dtype=int) * (weak_level // LANES)
                mags[:weak_level % LANES] += 1
                deficit = 1
                for lane in range(LANES):
                    if deficit and mags[lane] > 0:
                        mags[lane] -= 1
                        deficit -= 1
            elif w in level_words:
                mags = np.ones(LANES, dtype=int) * (weak_level // LANES)
                mags[:weak_level % LANES] += 1
            if sum(mags) < weak_level:
                weak += 1
            self.cycle(hard, mags, valid=1, start=int(w == 0), last=int(w == words - 1), short=short,
                       frame_r=frame_r, invalid=int(w in invalid_words), limits=limits)
        end = len(self.lines)
        if abort_after is not None:
            if abort_pulse:
                self.cycle(abort=1, limits=limits)
            clean = 0
            kind = "abort"
        else:
            clean = int(failing <= check_limit and weak <= weak_limit and not invalid_words)
            kind = "last"
            end -= 1
        self.expect.append("%d %s %d %d %d %d %s" % (end, kind, clean, failing, weak,
                                                     check_limit, label))
        return failing


def build(table, seed):
    stream = Stream(table, seed)
    stream.idle(8)

    # clean full and shortened codewords
    stream.codeword("full clean")
    stream.codeword("full clean back-to-back")
    stream.psbd()
    for words in (356, 60, 56, 57, 58, 67, 100, 359):
        stream.codeword("shortened R=%d clean" % words, words=words)
        stream.psbd()

    # every jump phase: R = 56 to 71 puts the jump at each chunk of its block, and
    # phases 1 and 2 close a full block one word before the partial one
    for words in range(56, 72):
        stream.codeword("shortened R=%d, jump phase %d, clean" % (words, 3 * (words - 56) % 16), words=words)
    for words in range(344, 360):
        base = stream.clean_bits(words)
        stream.codeword("shortened R=%d, jump phase %d, F=2" % (words, 3 * (words - 56) % 16),
                        bits=stream.hit_target(base, words, 2), words=words, limits=(2, WEAK_LEVEL, WEAK_LIMIT))
    stream.psbd()

    # failing checks at the limit, one below and one above
    for words, limit in ((WORDS, CHECK_LIMIT), (60, 10), (356, 1), (57, 5), (58, 7)):
        base = stream.clean_bits(words)
        limits = (limit, WEAK_LEVEL, WEAK_LIMIT)
        stream.codeword("R=%d F=limit-1" % words, bits=stream.hit_target(base, words, limit - 1),
                        words=words, limits=limits)
        stream.codeword("R=%d F=limit" % words, bits=stream.hit_target(base, words, limit),
                        words=words, limits=limits)
        stream.codeword("R=%d F=limit+1" % words, bits=stream.hit_target(base, words, limit + 1),
                        words=words, limits=limits)
    base = stream.clean_bits(WORDS)
    stream.codeword("limit 0, F=0", bits=base, limits=(0, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("limit 0, F=1", bits=stream.hit_target(base, WORDS, 1), limits=(0, WEAK_LEVEL, WEAK_LIMIT))

    # random words, F near half the checks
    noise = stream.rng.integers(0, 2, ldpc_matrix.TX_BITS, dtype=np.uint8)
    failing = table.failing_checks(noise)
    stream.codeword("noise F=limit-1", bits=noise, limits=(failing + 1, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("noise F=limit", bits=noise, limits=(failing, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("noise F=limit+1", bits=noise, limits=(failing - 1, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("noise, limit 4095", bits=noise, limits=(4095, WEAK_LEVEL, WEAK_LIMIT))
    for words in (57, 58):
        short_noise = stream.rng.integers(0, 2, LANES * words, dtype=np.uint8)
        short_failing = table.failing_checks(short_noise, words)
        stream.codeword("noise R=%d F=limit" % words, bits=short_noise, words=words,
                        limits=(short_failing, WEAK_LEVEL, WEAK_LIMIT))
        stream.codeword("noise R=%d F=limit+1" % words, bits=short_noise, words=words,
                        limits=(short_failing - 1, WEAK_LEVEL, WEAK_LIMIT))
    stream.psbd()

    # weak words
    picks = sorted(stream.rng.choice(WORDS, WEAK_LIMIT + 1, replace=False))
    stream.codeword("weak words at the limit", weak_words=picks[:WEAK_LIMIT], level_words=picks[WEAK_LIMIT:])
    stream.codeword("weak words over the limit", weak_words=picks)
    stream.codeword("shortened R=60, weak words over the limit", words=60, weak_words=range(WEAK_LIMIT + 1))
    stream.codeword("weak level 300, limit 359", limits=(CHECK_LIMIT, 300, 359), weak_words=range(359),
                    level_words={359})
    stream.codeword("weak level 300, limit 358", limits=(CHECK_LIMIT, 300, 358), weak_words=range(359),
                    level_words={359})

    # invalid words
    stream.codeword("invalid first word", invalid_words={0})
    stream.codeword("invalid last word", invalid_words={WORDS - 1})
    stream.codeword("clean after invalid")
    stream.idle(3)

    # aborted codewords
    stream.codeword("aborted", abort_after=150)
    stream.codeword("clean right after an abort")
    stream.cycle(abort=1)
    stream.psbd(2)
    stream.cycle(abort=1)
    stream.codeword("shortened R=57 aborted at the gap", words=57, abort_after=2)
    stream.idle(1)
    stream.codeword("shortened R=356 after an abort", words=356)
    stream.codeword("full clean back-to-back")
    stream.codeword("cut by the next start", abort_after=200, abort_pulse=False)
    stream.codeword("clean after a cut")

    # cuts while blocks wait for the rotator: at R=62 and R=350 a full block closes one
    # word before the jump's partial block, which is word R - 56
    for words, sent in ((62, 7), (62, 8), (350, 295), (350, 297)):
        stream.codeword("shortened R=%d aborted %d words in" % (words, sent), words=words, abort_after=sent)
        stream.codeword("clean after it", words=words)
    for words, sent in ((62, 7), (350, 296)):
        stream.codeword("shortened R=%d cut %d words in by the next start" % (words, sent), words=words,
                        abort_after=sent, abort_pulse=False)
        base = stream.clean_bits(words)
        stream.codeword("R=%d F=limit right after the cut" % words, bits=stream.hit_target(base, words, 3),
                        words=words, limits=(3, WEAK_LEVEL, WEAK_LIMIT))

    # a start and an abort right after a last word, while the last block is counted
    base = stream.clean_bits(WORDS)
    stream.codeword("F=limit before a one-word codeword", bits=stream.hit_target(base, WORDS, 5),
                    limits=(5, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("aborted after its first word", abort_after=1)
    stream.codeword("F=limit+1 before a cut", bits=stream.hit_target(base, WORDS, 6),
                    limits=(5, WEAK_LEVEL, WEAK_LIMIT))
    stream.codeword("cut after its first word by the next start", abort_after=1, abort_pulse=False)
    stream.codeword("shortened R=60 F=limit-1 last", words=60,
                    bits=stream.hit_target(stream.clean_bits(60), 60, 4), limits=(5, WEAK_LEVEL, WEAK_LIMIT))
    stream.idle(20)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="LDPC table package")
    parser.add_argument("--out", required=True, help="output prefix")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    table = ldpc_matrix.load(args.package)
    stream = build(table, args.seed)
    header = "# Generated by tests/unit/syndrome_vectors.py --package %s --seed %d\n" % (args.package, args.seed)
    with open(args.out + ".stim", "w") as handle:
        handle.write(header)
        handle.write("\n".join(stream.lines) + "\n")
    with open(args.out + ".expect", "w") as handle:
        handle.write(header)
        handle.write("\n".join(stream.expect) + "\n")
    print("wrote %s.stim (%d cycles) and %s.expect (%d verdicts)"
          % (args.out, len(stream.lines), args.out, len(stream.expect)))
    for line in stream.expect:
        fields = line.split(" ", 6)
        print("  %-8s clean %s  F %5s  weak %3s  limit %4s  %s" % tuple(fields[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
