#!/usr/bin/env python3
"""Reference model self-test."""

import os
import shutil
import subprocess
import sys
import tempfile
import traceback

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "model"))

import fsync_model as fm  # noqa: E402
import gen_cases  # noqa: E402

MODEL = os.path.join(REPO, "model", "fsync_model.py")
TRAFFIC = os.path.join(REPO, "tests", "cases", "traffic")
LOCKLOSS = os.path.join(REPO, "tests", "cases", "lockloss")
SCORED_OFFSETS = gen_cases.SCORED_OFFSETS


def small_case():
    case = gen_cases.Case("small", 3, "Two frames of L = 364 at offset 7")
    case.write(0, fm.FRAME_LEN, 364)
    case.read(8, fm.ID)
    frames = case.frames_from(100, 7, [364] * 4)
    case.end(frames[-1].end + 2 * 364 + 60, invalid_from=frames[-1].end + 1)
    return case, frames


def run_small():
    case, frames = small_case()
    result = case.run(fm.Timing(), gen_cases.landings(case, gen_cases.CFG_LAND))
    return result, frames


def spec_correlation(sign, magnitude, tap_ref, word):
    """c(k) of one released word, written out from the tap engine rule."""
    decision = [int(s) for s in sign]
    error = [decision[n] ^ int(magnitude[n] < tap_ref) for n in range(len(decision))]
    result = []
    for k in range(1, 17):
        total = 0
        for n in range(48 * word, 48 * word + 48):
            if n - k >= 0:
                total += 1 if error[n] == decision[n - k] else -1
        result.append(total)
    return result


def test_frame_length_rule():
    allowed = [364, 420, 424, 720, 780, 131044]
    refused = [0, 363, 365, 419, 131071]
    assert all(fm.frame_len_allowed(length) for length in allowed)
    assert not any(fm.frame_len_allowed(length) for length in refused)


def test_frame_length_lead():
    case, frames = small_case()
    valid, soft = case.line()
    start = frames[2].window
    write = (1 << 31) | fm.FRAME_LEN
    for lead, length in ((30, 424), (29, 364)):
        requests = [(gen_cases.CFG_LAND, write, 364), (start - lead, write, 424)]
        result = fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run()
        marks = [word for _, word, _, _, frame in result.dec if frame]
        assert marks[:2] == [start, start + length], "write %d cycles before the frame start: %s" % (lead, marks[:2])


def test_pattern_scores():
    valid = np.ones(8, dtype=np.uint8)
    soft = np.zeros((8, fm.LANES), dtype=np.uint8)
    soft[:5] = 5
    symbols = soft.reshape(-1)
    symbols[48 * 2 + 5:48 * 2 + 5 + 64] = (fm.PATTERN_BITS << 3) | 6
    model = fm.FsyncModel(valid, soft, [])
    assert model.score_at(2, 5) == 0
    assert model.score_at(5, 0) == 32, "a silent line scores the pattern weight"

    # a silent line is weak, so its score never matches
    model.regs = fm.Registers()
    assert model._match(2, 5)
    assert not model._match(5, 0)


def test_lock_and_first_codeword():
    result, frames = run_small()
    lock = frames[1].window
    assert [(f["window"], f["offset"]) for _, f in result.find("lock")] == [(lock, 7)]
    first = result.dec[0]
    assert first[1:] == (lock + 4, 7, 1, 0), "dec_valid rises with aligned word 4 of the lock frame"
    assert result.dec[0][0] == lock + 4 + 4
    assert result.vrd[0][1:] == (lock + 364, 1)
    assert result.vrd[0][0] - result.vrd[0][1] == 8
    assert result.tap[0][1] == 0
    land = gen_cases.CFG_LAND
    assert result.rsp == [(land, 0, 0x00001002), (8 + land, fm.ID_VALUE, 0x00000000)]


def test_restore_cfg_reads_loss_hold():
    case, _ = small_case()
    valid, soft = case.line()
    write = (1 << 31) | fm.RESTORE_CFG
    requests = [(20, fm.RESTORE_CFG, 0), (28, write, 0xFFFFFFFF), (36, fm.RESTORE_CFG, 0), (44, fm.ID, 0)]
    result = fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run()
    assert [value for _, value, _ in result.rsp] == [0x00000004, 0, 0x00007FFF, 0x46530002]


def loss_hold_run(requests):
    case, frames = small_case()
    valid, soft = case.line()
    requests = [(gen_cases.CFG_LAND, (1 << 31) | fm.FRAME_LEN, 364)] + requests
    return fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run(), frames


def test_loss_hold_keeps_release():
    _, frames = small_case()
    rehunt = frames[2].window + 80
    tag = frames[1].superframe << 9
    for hold in (0, 1):
        result, _ = loss_hold_run([(20, (1 << 31) | fm.RESTORE_CFG, 4 | (hold << 14)),
                                   (rehunt, (1 << 31) | fm.CTRL, 1),
                                   (rehunt + 600, fm.EVENTS, 0), (rehunt + 608, fm.CNT_RESTORE, 0),
                                   (rehunt + 616, fm.CNT_LOCK_LOSS, 0)])
        published = [fields["tag"] for _, fields in result.find("publish")]
        assert (tag in published) == bool(hold), "LOSS_HOLD %d: published %s" % (hold, published)
        assert [cause for _, cause in result.find("loss")] and len(result.find("hold")) == hold
        assert [value for _, value, _ in result.rsp[-3:]] == ([2, 0, 1] if hold else [6, 1, 1]), result.rsp[-3:]


def test_loss_hold_write_in_loss_cycle():
    result, _ = loss_hold_run([])
    loss = [cycle for cycle, _ in result.find("loss")][0]
    write = (1 << 31) | fm.RESTORE_CFG
    for land, restores in ((loss - 1, 0), (loss, 1), (loss + 1, 1)):
        result, _ = loss_hold_run([(land, write, 0x4004), (land + 8, fm.RESTORE_CFG, 0)])
        assert [cycle for cycle, _ in result.find("loss")] == [loss]
        assert len(result.find("restore")) == restores, "write landing %d cycles from the loss" % (land - loss)
        assert result.rsp[-1][1] == 0x4004


def test_loss_clears_run_at_loss_hold():
    # an errored codeword, then a REHUNT that cuts the next one, the next errored verdict
    case = gen_cases.Case("run", 4, "An errored codeword before a REHUNT")
    frames = case.frames_from(100, 7, [364] * 5, {2: {"codewords": [("bits", 40)]}})
    case.end(frames[-1].end + 2 * 364 + 60, invalid_from=frames[-1].end + 1)
    valid, soft = case.line()
    rehunt = frames[3].window + 80
    for settings, restores in ((2, 1), (2 | (1 << 14), 0), (1 | (1 << 14), 2)):
        requests = [(gen_cases.CFG_LAND, (1 << 31) | fm.FRAME_LEN, 364), (20, (1 << 31) | fm.RESTORE_CFG, settings),
                    (rehunt, (1 << 31) | fm.CTRL, 1)]
        result = fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run()
        assert [fields["clean"] for _, fields in result.find("verdict")][-2:] == [False, False]
        assert len(result.find("verdict", aborted=True)) == 1
        assert len(result.find("restore")) == restores, "RESTORE_CFG 0x%04x" % settings


def limit_case():
    case = gen_cases.Case("limits", 6, "F = 80 in frame 2 and 12 weak words in frame 3")
    frames = case.frames_from(100, 7, [364] * 5, {2: {"codewords": [("failing", 80)]},
                                                  3: {"codewords": [("weak", 12)]}})
    case.end(frames[-1].end + 2 * 364 + 60, invalid_from=frames[-1].end + 1)
    return case, frames


def judge_limit_write(frame_number, header, data, name):
    case, frames = limit_case()
    valid, soft = case.line()
    length = (gen_cases.CFG_LAND, (1 << 31) | fm.FRAME_LEN, 364)
    result = fm.FsyncModel(valid, soft, [length], scored_offsets=SCORED_OFFSETS).run()
    w_last = frames[frame_number].end
    assert [f["clean"] for _, f in result.find("verdict", w_last=w_last)] == [False], \
        "%s: the codeword must be errored at the reset limits" % name

    # The last word is on dec_soft 3 cycles after it is on rx_soft, and the checker loads the limits
    # there, so a write executed up to the cycle before counts and a later one waits for the next codeword.
    taken = w_last + 3
    assert any(cycle == taken for cycle, _, _, _, _ in result.dec), "%s: no aligned word in cycle %d" % (name, taken)
    for land in range(taken - 6, taken + 6):
        run = fm.FsyncModel(valid, soft, [length, (land, header, data)], scored_offsets=SCORED_OFFSETS).run()
        verdict = run.find("verdict", w_last=w_last)
        assert len(verdict) == 1 and verdict[0][0] == w_last + 8, verdict
        clean, want = verdict[0][1]["clean"], land < taken
        print("  %s write %+d cycles from the take: %s" % (name, land - taken, "clean" if clean else "errored"))
        assert clean == want, ("%s write executed %+d cycles from the last word's take, verdict %d cycles later: "
                               "%s, expected %s" % (name, land - taken, w_last + 8 - land,
                                                    "clean" if clean else "errored", "clean" if want else "errored"))


def test_check_limit_taken_with_last_word():
    judge_limit_write(2, (1 << 31) | fm.CHECK_CFG, 100, "CHECK_LIMIT")


def test_weak_limit_taken_with_last_word():
    judge_limit_write(3, (1 << 31) | fm.WEAK_CFG, 48 | (16 << 16), "WEAK_LIMIT")


def test_tap_update_matches_rule():
    result, _ = run_small()
    model = result.model
    rng = np.random.default_rng(5)
    words = rng.integers(0, 16, (3, fm.LANES)).astype(np.uint8)
    codeword = fm.Codeword(0, 0)
    codeword.words = list(words)
    release = fm.Release(codeword, 0)
    model.taps = [0] * fm.TAPS
    model.regs.tap_step = 3
    model.regs.tap_ref = 5
    expected = [0] * fm.TAPS
    for word in range(3):
        model._apply(0, release, word)
        correlation = spec_correlation(release.sign, release.mag, 5, word)
        expected = [tap + 3 * int(np.sign(c)) for tap, c in zip(expected, correlation)]
        assert model.taps == expected, "word %d" % word


def test_committed_case_matches():
    valid, soft = fm.read_line_hex(os.path.join(TRAFFIC, "line.hex"))
    requests = fm.read_cfg(os.path.join(TRAFFIC, "cfg.txt"), gen_cases.CFG_LAND)
    expected = fm.read_expect(os.path.join(TRAFFIC, "expect.txt"))
    actual = fm.expect_lines(fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run())
    assert fm.compare_streams(expected, actual) == []


def test_wrong_expectation_fails():
    expected = fm.read_expect(os.path.join(TRAFFIC, "expect.txt"))
    index = [n for n, line in enumerate(expected) if line.startswith("vrd")][2]
    wrong = list(expected)
    wrong[index] = wrong[index][:-1] + ("0" if wrong[index].endswith("1") else "1")
    problems = fm.compare_streams(wrong, expected)
    assert len(problems) == 1 and problems[0].startswith("vrd item 2")

    # the command-line check must fail on the same change
    with tempfile.TemporaryDirectory() as folder:
        case = os.path.join(folder, "traffic")
        shutil.copytree(TRAFFIC, case)
        with open(os.path.join(case, "expect.txt")) as handle:
            text = handle.read()
        tap = next(line for line in text.splitlines() if line.startswith("tap "))
        changed = tap[:-1] + ("0" if tap[-1] != "0" else "1")
        with open(os.path.join(case, "expect.txt"), "w") as handle:
            handle.write(text.replace(tap, changed, 1))
        run = run_model_check(case)
        assert run.returncode == 1, run.stdout + run.stderr
        assert "MISMATCH tap item 0" in run.stdout

        os.remove(os.path.join(case, "cfg.txt"))
        run = run_model_check(case)
        assert run.returncode != 0, "a missing file must fail the check"


def run_model_check(case):
    return subprocess.run([sys.executable, MODEL, case, "--scored-offsets", str(SCORED_OFFSETS)],
                          capture_output=True, text=True)


def test_cut_window_accepts_every_landing():
    expected = fm.read_expect(os.path.join(LOCKLOSS, "expect.txt"))
    windows = fm.cut_windows(expected)
    assert len(windows) == 1
    low, high = windows[0]
    valid, soft = fm.read_line_hex(os.path.join(LOCKLOSS, "line.hex"))
    for land in range(gen_cases.LAND_MIN, gen_cases.LAND_MAX + 1):
        requests = fm.read_cfg(os.path.join(LOCKLOSS, "cfg.txt"), land)
        result = fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run()
        assert [last for _, last in result.cuts] == [low + land - gen_cases.LAND_MIN], "landing %d" % land
        assert fm.compare_streams(expected, fm.expect_lines(result, windows)) == [], "landing %d" % land

    # a landing after the window must fail
    requests = fm.read_cfg(os.path.join(LOCKLOSS, "cfg.txt"), gen_cases.LAND_MAX + 1)
    result = fm.FsyncModel(valid, soft, requests, scored_offsets=SCORED_OFFSETS).run()
    problems = fm.compare_streams(expected, fm.expect_lines(result, windows))
    assert problems and problems[0].startswith("cut item 0"), problems


def test_bad_cut_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        case = os.path.join(folder, "lockloss")
        shutil.copytree(LOCKLOSS, case)
        path = os.path.join(case, "expect.txt")
        with open(path) as handle:
            text = handle.read()
        cut = next(line for line in text.splitlines() if line.startswith("cut "))
        low, high = (int(value) for value in cut.split()[1:])
        run = run_model_check(case)
        assert run.returncode == 0 and "PASS" in run.stdout, run.stdout + run.stderr

        # a window that ends before the model's landing
        with open(path, "w") as handle:
            handle.write(text.replace(cut, "cut %d %d" % (low, low + 2), 1))
        run = run_model_check(case)
        assert run.returncode == 1 and "MISMATCH" in run.stdout, run.stdout + run.stderr

        # an unparsed cut line
        with open(path, "w") as handle:
            handle.write(text.replace(cut, "cut %d" % low, 1))
        run = run_model_check(case)
        assert run.returncode != 0 and "cannot parse" in run.stderr, run.stdout + run.stderr


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        print("running %s" % name, flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
