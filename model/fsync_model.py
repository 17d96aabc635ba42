#!/usr/bin/env python3
"""Tropea-FSYNC reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ldpc_matrix  # noqa: E402

LANES = 48
PSBD_WORDS = 4
CODEWORD_WORDS = 360
MIN_FRAME_LEN = 364
MIN_SHORT_WORDS = 56
PATTERN = 0xC5E51840FD59BB49
PATTERN_BITS = np.array([(PATTERN >> (63 - i)) & 1 for i in range(64)], dtype=np.uint8)
SFC_BITS = 19
TAPS = 16
STORE_ENTRIES = 64
DRAIN = 2000

# A request lands about 7 words after the line reaches its word on the testbench
CFG_LAND = 7

# A FRAME_LEN write reaches the frame counter at the first frame start at least this many cycles after it
LENGTH_LEAD = 30
FRAME_LEN_RESET = 129600

HUNT = 0
PRESYNC = 1
SYNC = 2
STATE_NAMES = {HUNT: "hunt", PRESYNC: "presync", SYNC: "sync"}

# register map
ID = 0x000
CTRL = 0x001
FRAME_LEN = 0x002
SYNC_CFG = 0x003
CHECK_CFG = 0x004
WEAK_CFG = 0x005
RESTORE_CFG = 0x006
TAP_CFG = 0x007
TAP_DEFAULT = 0x010
TAP_CURRENT = 0x018
STATUS = 0x020
EVENTS = 0x021
CNT_CLEAN = 0x022
CNT_ERRORED = 0x023
CNT_RESTORE = 0x024
CNT_LOCK_LOSS = 0x025
SUPERFRAME = 0x026
SNAPSHOT = 0x400

ID_VALUE = 0x46530002
EVENT_LEN_REFUSED = 1
EVENT_LOCK_LOST = 2
EVENT_RESTORED = 4

OK = 0
BAD_ADDRESS = 1
REFUSED = 2


def frame_len_allowed(length):
    remainder = (length - 4) % CODEWORD_WORDS
    return MIN_FRAME_LEN <= length <= 131071 and (remainder == 0 or remainder >= MIN_SHORT_WORDS)


def offset_groups(scored_offsets):
    return [(start, min(LANES, start + scored_offsets)) for start in range(0, LANES, scored_offsets)]


def taps_hex(taps):
    return "".join("%04x" % (tap & 0xFFFF) for tap in reversed(taps))


def pack_taps(taps, j):
    return ((taps[2 * j + 1] & 0xFFFF) << 16) | (taps[2 * j] & 0xFFFF)


def unpack_tap(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Timing:
    """Latencies that the specification bounds but does not fix, and the hunt phase at word 0."""

    def __init__(self, hunt_start=-12, release_delay=3, apply_delay=2, cancel_delay=1, load_delay=4):
        if not 1 <= release_delay <= 6:
            raise ValueError("release delay must be 1 to 6 cycles")
        if not 1 <= cancel_delay <= load_delay <= 8:
            raise ValueError("cancel and load must come 1 to 8 cycles after a trigger, cancel first")
        if not 1 <= apply_delay <= 3:
            raise ValueError("tap update delay must be 1 to 3 cycles")
        self.hunt_start = hunt_start
        self.release_delay = release_delay
        self.apply_delay = apply_delay
        self.cancel_delay = cancel_delay
        self.load_delay = load_delay

    def __repr__(self):
        return ("Timing(hunt_start=%d, release_delay=%d, apply_delay=%d, cancel_delay=%d, load_delay=%d)"
                % (self.hunt_start, self.release_delay, self.apply_delay, self.cancel_delay, self.load_delay))


class Registers:
    def __init__(self):
        self.frame_len = FRAME_LEN_RESET
        self.sync_threshold = 32
        self.lock_count = 1
        self.loss_count = 2
        self.check_limit = 64
        self.weak_level = 48
        self.weak_limit = 8
        self.run_length = 4
        self.look_back = 0
        self.loss_hold = 0
        self.tap_step = 1
        self.tap_ref = 4
        self.tap_default = [0] * TAPS
        self.events = 0
        self.counters = {CNT_CLEAN: 0, CNT_ERRORED: 0, CNT_RESTORE: 0, CNT_LOCK_LOSS: 0}
        self.superframe = 0

    def count(self, address):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFF

    def sync_cfg(self):
        return self.sync_threshold | (self.lock_count << 12) | (self.loss_count << 16)

    def weak_cfg(self):
        return self.weak_level | (self.weak_limit << 16)

    def restore_cfg(self):
        return self.run_length | (self.look_back << 8) | (self.loss_hold << 14)

    def tap_cfg(self):
        return self.tap_step | (self.tap_ref << 8)


class Codeword:
    def __init__(self, number, tag):
        self.number = number
        self.tag = tag
        self.words = []
        self.weak = 0
        self.invalid = False
        self.aborted = False
        self.w_last = None
        self.cut_word = None
        self.check_limit = None
        self.weak_limit = None


class Release:
    def __init__(self, codeword, ready):
        self.codeword = codeword
        self.words = np.array(codeword.words, dtype=np.uint8)
        self.ready = ready
        self.next_word = 0
        self.cancelled = False
        sign = (self.words >> 3).reshape(-1) & 1
        self.sign = sign.astype(np.int8)
        self.mag = (self.words & 7).reshape(-1)


class Hunter:
    def __init__(self, search_from):
        self.state = HUNT
        self.offset = 0
        self.search_from = search_from
        self.group = 0
        self.dwell = 0
        self.frame = 0
        self.length = 0
        self.count = 0
        self.misses = 0


class Result:
    def __init__(self):
        self.dec = []
        self.vrd = []
        self.tap = []
        self.rsp = []
        self.locked = []
        self.cuts = []
        self.aborted = {}
        self.events = []

    def event(self, cycle, kind, **fields):
        self.events.append((cycle, kind, fields))

    def find(self, kind, **match):
        return [(cycle, fields) for (cycle, name, fields) in self.events
                if name == kind and all(fields.get(k) == v for k, v in match.items())]


class FsyncModel:
    """Word-indexed model of fsync: word w is on rx_soft in cycle w."""

    def __init__(self, valid, soft, requests, scored_offsets=16, timing=None, drain=DRAIN, table=None):
        if not 16 <= scored_offsets <= 48:
            raise ValueError("SCORED_OFFSETS must be 16 to 48")
        self.valid_in = np.asarray(valid, dtype=np.uint8)
        soft = np.asarray(soft, dtype=np.uint8)
        if soft.shape != (self.valid_in.size, LANES):
            raise ValueError("soft data must have one row of 48 symbols per word")
        self.words = self.valid_in.size
        self.requests = sorted(enumerate(requests), key=lambda item: (item[1][0], item[0]))
        self.groups = offset_groups(scored_offsets)
        self.timing = timing or Timing()
        self.drain = drain
        self.table = table or ldpc_matrix.default_table()
        self._prepare_line(soft)

    # line arrays, padded with invalid words on both sides
    def _prepare_line(self, soft):
        self.pad = 64 - min(0, self.timing.hunt_start)
        total = self.pad + self.words + self.drain + 8
        valid = np.zeros(total, dtype=np.uint8)
        valid[self.pad:self.pad + self.words] = self.valid_in
        symbols = np.zeros((total, LANES), dtype=np.uint8)
        symbols[self.pad:self.pad + self.words] = soft & 0xF

        # invalid words are stored as sign 0, magnitude 0
        symbols[valid == 0] = 0
        self.valid = valid
        self.symbols = symbols.reshape(-1)
        self.sign = (self.symbols >> 3) & 1
        self.mag = self.symbols & 7
        self.word_sum = self.mag.reshape(total, LANES).sum(axis=1)

        # score of the candidate starting at every symbol
        cost = self.mag.astype(np.int32) + 1
        count = self.symbols.size - 64
        score = np.zeros(count + 1, dtype=np.int32)
        for i in range(64):
            score += (self.sign[i:i + count + 1] != PATTERN_BITS[i]) * cost[i:i + count + 1]
        self.score = score

    def _index(self, word):
        return word + self.pad

    def _weak_input(self, word):
        index = self._index(word)
        return not self.valid[index] or self.word_sum[index] < self.regs.weak_level

    def _weak_window(self, window):
        return self._weak_input(window) or self._weak_input(window + 1) or self._weak_input(window + 2)

    def _match(self, window, offset):
        if self._weak_window(window):
            return False
        return self.score[LANES * self._index(window) + offset] <= self.regs.sync_threshold

    def score_at(self, window, offset):
        return int(self.score[LANES * self._index(window) + offset])

    # scheduling
    def _at(self, cycle, action):
        self.schedule.setdefault(cycle, []).append(action)

    def run(self):
        self.regs = Registers()
        self.result = Result()
        self.schedule = {}
        self.losses = set()
        self.hunter = Hunter(self.timing.hunt_start)
        self.drops = {}
        self.rehunt_cycle = None
        self.locked_since = None
        self.dv = 0
        self.codeword = None
        self.codewords_started = 0
        self.latest_sfc = 0
        self.sfc_index = 0
        self.run_count = 0
        self.last_trigger = None
        self.queue = []
        self.active = None
        self.flight = []
        self.taps = [0] * TAPS
        self.store = [None] * STORE_ENTRIES
        self.wptr = 0
        self.fill = 0
        self.pending_requests = list(self.requests)
        self.length_writes = []

        first = self.timing.hunt_start + 5
        last = self.words + self.drain
        for cycle in range(first, last):
            for action in self.schedule.pop(cycle, []):
                action(cycle)
            if cycle in self.losses:
                self._lock_lost(cycle)
            while self.pending_requests and self.pending_requests[0][1][0] <= cycle:
                number, request = self.pending_requests.pop(0)
                self._execute(cycle, number, request)
            self._align(cycle)
            self._decide(cycle)
            self._release(cycle)
        if self.locked_since is not None:
            self.result.locked.append((self.locked_since, last - 1))
        return self.result

    # hunter: decision for window m in cycle m + 5, visible in m + 6
    def _enter_hunt(self, window):
        hunter = self.hunter
        hunter.state = HUNT
        hunter.search_from = window + 3
        hunter.group = 0
        hunter.dwell = 0

    def _lose_lock(self, cycle, window, drop_cycle, cause):
        self.drops[drop_cycle] = cause
        self.result.locked.append((self.locked_since, cycle))
        self.locked_since = None
        self.result.event(cycle + 1, "loss", window=window, cause=cause)
        self.losses.add(cycle + 1)

    # A loss of lock acts after the verdicts of its cycle, whose run trigger sees the count before the
    # loss clears it. The requests of the cycle come after it, so a LOSS_HOLD write there is not yet seen.
    def _lock_lost(self, cycle):
        regs = self.regs
        regs.count(CNT_LOCK_LOSS)
        regs.events |= EVENT_LOCK_LOST
        if regs.loss_hold:
            self.run_count = 0
            self.result.event(cycle, "hold", run=self.last_trigger == cycle)
            return
        self._trigger_restore(cycle, "loss of lock")

    def _decide(self, cycle):
        hunter = self.hunter
        regs = self.regs
        window = cycle - 5

        if self.rehunt_cycle == cycle:
            was_sync = hunter.state == SYNC
            self.result.event(cycle, "rehunt", window=window, state=STATE_NAMES[hunter.state])
            self._enter_hunt(window)
            if was_sync:
                self._lose_lock(cycle, window, cycle + 1, "rehunt")
            return

        if hunter.state == HUNT:
            if window < hunter.search_from:
                return
            start, stop = self.groups[hunter.group]
            hits = []
            if not self._weak_window(window):
                base = LANES * self._index(window)
                hits = np.nonzero(self.score[base + start:base + stop] <= regs.sync_threshold)[0]
            if len(hits):
                offset = start + int(hits[0])
                hunter.state = PRESYNC
                hunter.offset = offset
                hunter.frame = window
                hunter.length = self._frame_len_at(window)
                hunter.count = 0
                self.result.event(cycle, "presync", window=window, offset=offset,
                                  score=self.score_at(window, offset))
                return
            hunter.dwell += 1
            if hunter.dwell >= regs.frame_len:
                hunter.dwell = 0
                hunter.group = (hunter.group + 1) % len(self.groups)
            return

        if window != hunter.frame + hunter.length:
            return
        hunter.frame = window
        hunter.length = self._frame_len_at(window)
        hit = self._match(window, hunter.offset)
        score = self.score_at(window, hunter.offset)
        if hunter.state == PRESYNC:
            if not hit:
                self.result.event(cycle, "presync_fail", window=window, offset=hunter.offset, score=score)
                self._enter_hunt(window)
                return
            hunter.count += 1
            if hunter.count >= regs.lock_count:
                hunter.state = SYNC
                hunter.misses = 0
                self.locked_since = cycle + 1
                self.result.event(cycle, "lock", window=window, offset=hunter.offset, score=score,
                                  length=hunter.length)
            return

        if hit:
            hunter.misses = 0
            return
        hunter.misses += 1
        self.result.event(cycle, "miss", window=window, offset=hunter.offset, score=score, misses=hunter.misses)
        if hunter.misses >= regs.loss_count:
            self._enter_hunt(window)
            self._lose_lock(cycle, window, cycle + 2, "misses")

    # The group dwell reads FRAME_LEN directly, but frames take the length it had LENGTH_LEAD cycles before
    def _frame_len_at(self, window):
        length = FRAME_LEN_RESET
        for cycle, value in self.length_writes:
            if cycle <= window - LENGTH_LEAD:
                length = value
        return length

    # shifter: aligned word whose previous word is window position cycle - 3
    def _align(self, cycle):
        hunter = self.hunter
        word = cycle - 3
        tags = None
        if hunter.state in (PRESYNC, SYNC):
            start = hunter.frame
            length = hunter.length
            if word >= start + length:
                start += length
            pos = word - start
            tags = {
                "frame_start": pos == 0,
                "cw_start": pos >= PSBD_WORDS and (pos - PSBD_WORDS) % CODEWORD_WORDS == 0,
                "cw_last": pos >= PSBD_WORDS and ((pos - PSBD_WORDS) % CODEWORD_WORDS == CODEWORD_WORDS - 1
                                                  or pos == length - 1),
                "sfc_word": pos == 2,
            }

        offset = hunter.offset
        if cycle in self.drops:
            dv_next = 0
        elif tags and tags["cw_start"]:
            dv_next = 1 if hunter.state == SYNC else 0
        else:
            dv_next = self.dv

        position = LANES * self._index(word) + offset
        aligned = self.symbols[position:position + LANES]

        if tags and tags["sfc_word"]:
            value = 0
            for i in range(SFC_BITS):
                value |= int(aligned[i] >> 3) << (SFC_BITS - 1 - i)
            self._at(cycle + 1, lambda c, v=value: self._sfc_valid(c, v))

        # note the last aligned word before a REHUNT drops dec_valid
        if self.dv and not dv_next and self.drops.get(cycle) == "rehunt":
            self.result.cuts.append((cycle, word - 1))
            self.result.event(cycle, "cut", last_word=word - 1)

        if self.dv and not dv_next and self.codeword is not None:
            codeword = self.codeword
            codeword.aborted = True
            codeword.w_last = cycle - 1
            codeword.cut_word = word - 1
            self.codeword = None
            self.result.event(cycle, "abort", number=codeword.number, words=len(codeword.words))
            self._at(cycle + 6, lambda c, cw=codeword: self._verdict(c, cw))
        self.dv = dv_next
        if not dv_next:
            return

        start_flag = 1 if tags and tags["cw_start"] else 0
        frame_flag = 1 if tags and tags["frame_start"] else 0
        self.result.dec.append((cycle + 1, word, offset, start_flag, frame_flag))

        if start_flag:
            tag = (self.latest_sfc << 9) | (self.sfc_index & 0x1FF)
            self.sfc_index += 1
            self.codeword = Codeword(self.codewords_started, tag)
            self.codewords_started += 1
        codeword = self.codeword
        if codeword is None:
            return
        codeword.words.append(aligned.copy())
        if int((aligned & 7).sum()) < self.regs.weak_level:
            codeword.weak += 1
        if not self.valid[self._index(word)] or (offset and not self.valid[self._index(word + 1)]):
            codeword.invalid = True
        if tags["cw_last"]:
            # Hold the limits of the last word, as the checker loads them when it takes that word
            codeword.check_limit = self.regs.check_limit
            codeword.weak_limit = self.regs.weak_limit
            codeword.w_last = word + 1 if offset else word
            self.codeword = None
            self._at(cycle + 6, lambda c, cw=codeword: self._verdict(c, cw))

    def _sfc_valid(self, cycle, value):
        self.latest_sfc = value
        self.sfc_index = 0
        self.regs.superframe = value
        self.result.event(cycle, "sfc", value=value)

    # syndrome checker, run count and hold buffer
    def _verdict(self, cycle, codeword):
        regs = self.regs
        failing = None
        if codeword.aborted:
            clean = False
        else:
            words = len(codeword.words)
            bits = (np.array(codeword.words, dtype=np.uint8) >> 3).reshape(-1) & 1
            failing = self.table.failing_checks(bits, words)
            clean = (failing <= codeword.check_limit and codeword.weak <= codeword.weak_limit
                     and not codeword.invalid)
        if codeword.aborted:
            self.result.aborted[len(self.result.vrd)] = codeword.cut_word
        self.result.vrd.append((cycle, codeword.w_last, int(clean)))
        self.result.event(cycle, "verdict", number=codeword.number, clean=clean, failing=failing,
                          weak=codeword.weak, invalid=codeword.invalid, aborted=codeword.aborted,
                          words=len(codeword.words), w_last=codeword.w_last, tag=codeword.tag)
        regs.count(CNT_CLEAN if clean else CNT_ERRORED)

        if clean:
            self.run_count = 0
            self.queue.append(Release(codeword, cycle + self.timing.release_delay))
            return
        self.run_count += 1
        if regs.run_length and self.run_count >= regs.run_length:
            self._trigger_restore(cycle, "errored run")

    def _release(self, cycle):
        if self.active is None and self.queue and self.queue[0].ready <= cycle:
            self.active = self.queue.pop(0)
            self.flight.append(self.active)
            self.result.event(cycle, "release", number=self.active.codeword.number)
        release = self.active
        if release is None:
            return
        index = release.next_word
        release.next_word += 1
        self._at(cycle + self.timing.apply_delay, lambda c, r=release, k=index: self._apply(c, r, k))
        if release.next_word == len(release.words):
            self.active = None

    # tap engine
    def _apply(self, cycle, release, index):
        if release.cancelled:
            return
        regs = self.regs
        sign = release.sign
        error = sign ^ (release.mag < regs.tap_ref).astype(np.int8)
        first = LANES * index
        for k in range(1, TAPS + 1):
            low = max(first, k)
            agree = error[low:first + LANES] == sign[low - k:first + LANES - k]
            correlation = int(2 * agree.sum() - agree.size)
            if correlation:
                step = regs.tap_step if correlation > 0 else -regs.tap_step
                self.taps[k - 1] = max(-32768, min(32767, self.taps[k - 1] + step))
        # the next release may update the taps in the cycle tap_valid is seen, so keep this set
        if index == len(release.words) - 1:
            self._at(cycle + 1, lambda c, r=release, t=tuple(self.taps): self._publish(c, r, t))

    def _publish(self, cycle, release, taps):
        if release.cancelled:
            return
        self.flight.remove(release)
        tag = release.codeword.tag
        self.result.tap.append((cycle, 0, taps))
        self.result.event(cycle, "publish", number=release.codeword.number, entry=self.wptr, tag=tag)
        self.store[self.wptr] = (taps, tag)
        self.wptr = (self.wptr + 1) % STORE_ENTRIES
        self.fill = min(STORE_ENTRIES, self.fill + 1)

    # snapshot store restores
    def _trigger_restore(self, cycle, cause):
        self.run_count = 0
        if self.last_trigger == cycle:
            return
        self.last_trigger = cycle
        self.result.event(cycle, "trigger", cause=cause)
        self._at(cycle + self.timing.cancel_delay, self._cancel)
        self._at(cycle + self.timing.load_delay, lambda c, why=cause: self._load(c, why))

    def _cancel(self, cycle):
        for release in self.flight + self.queue:
            if not release.cancelled:
                release.cancelled = True
                self.result.event(cycle, "cancel", number=release.codeword.number)
        self.flight = []
        self.active = None
        self.queue = []

    def _load(self, cycle, cause):
        regs = self.regs
        if self.fill == 0:
            taps = tuple(regs.tap_default)
            entry = None
        else:
            if regs.look_back < self.fill:
                entry = (self.wptr - 1 - regs.look_back) % STORE_ENTRIES
            else:
                entry = (self.wptr - self.fill) % STORE_ENTRIES
            taps = self.store[entry][0]
        self.taps = list(taps)
        self.result.tap.append((cycle, 1, taps))
        self.result.event(cycle, "restore", cause=cause, entry=entry, fill=self.fill, look_back=regs.look_back)
        regs.count(CNT_RESTORE)
        regs.events |= EVENT_RESTORED

    # configuration requests, executed in their landing cycle
    def _execute(self, cycle, number, request):
        header, data = request[1] & 0xFFFFFFFF, request[2] & 0xFFFFFFFF
        write = header >> 31
        address = header & 0xFFF
        if (header >> 12) & 0x7FFFF:
            status, value = BAD_ADDRESS, 0
        elif write:
            status, value = self._write(cycle, address, data), 0
        else:
            status, value = self._read(address)
        word1 = (status << 28) | (write << 12) | address
        self.result.rsp.append((cycle, value, word1))
        self.result.event(cycle, "request", number=number, write=write, address=address, data=data,
                          status=status, value=value)

    def _read(self, address):
        regs = self.regs
        if address == ID:
            return OK, ID_VALUE
        if address == CTRL:
            return OK, 0
        if address == FRAME_LEN:
            return OK, regs.frame_len
        if address == SYNC_CFG:
            return OK, regs.sync_cfg()
        if address == CHECK_CFG:
            return OK, regs.check_limit
        if address == WEAK_CFG:
            return OK, regs.weak_cfg()
        if address == RESTORE_CFG:
            return OK, regs.restore_cfg()
        if address == TAP_CFG:
            return OK, regs.tap_cfg()
        if TAP_DEFAULT <= address < TAP_DEFAULT + 8:
            return OK, pack_taps(regs.tap_default, address - TAP_DEFAULT)
        if TAP_CURRENT <= address < TAP_CURRENT + 8:
            return OK, pack_taps(self.taps, address - TAP_CURRENT)
        if address == STATUS:
            hunter = self.hunter
            value = (int(hunter.state == SYNC) | (hunter.state << 1) | (hunter.offset << 3)
                     | (self.fill << 9) | (self.wptr << 16))
            return OK, value
        if address == EVENTS:
            return OK, regs.events
        if address in regs.counters:
            return OK, regs.counters[address]
        if address == SUPERFRAME:
            return OK, regs.superframe
        if SNAPSHOT <= address < 2 * SNAPSHOT:
            entry, word = (address >> 4) & 0x3F, address & 0xF
            if word > 8:
                return BAD_ADDRESS, 0
            if entry >= self.fill:
                return OK, 0
            taps, tag = self.store[entry]
            return OK, (tag if word == 8 else pack_taps(taps, word))
        return BAD_ADDRESS, 0

    def _write(self, cycle, address, data):
        regs = self.regs
        if address == CTRL:
            if data & 1:
                self.rehunt_cycle = cycle
            return OK
        if address == FRAME_LEN:
            length = data & 0x1FFFF
            if not frame_len_allowed(length):
                regs.events |= EVENT_LEN_REFUSED
                return REFUSED
            regs.frame_len = length
            self.length_writes.append((cycle, length))
            return OK
        if address == SYNC_CFG:
            lock, loss = (data >> 12) & 3, (data >> 16) & 7
            if lock == 0 or loss == 0:
                return REFUSED
            regs.sync_threshold, regs.lock_count, regs.loss_count = data & 0x3FF, lock, loss
            return OK
        if address == CHECK_CFG:
            regs.check_limit = data & 0xFFF
            return OK
        if address == WEAK_CFG:
            regs.weak_level, regs.weak_limit = data & 0x1FF, (data >> 16) & 0x1FF
            return OK
        if address == RESTORE_CFG:
            regs.run_length, regs.look_back = data & 0xFF, (data >> 8) & 0x3F
            regs.loss_hold = (data >> 14) & 1
            return OK
        if address == TAP_CFG:
            regs.tap_step, regs.tap_ref = data & 0xFF, (data >> 8) & 7
            return OK
        if TAP_DEFAULT <= address < TAP_DEFAULT + 8:
            j = address - TAP_DEFAULT
            regs.tap_default[2 * j] = unpack_tap(data)
            regs.tap_default[2 * j + 1] = unpack_tap(data >> 16)
            return OK
        if address == EVENTS:
            regs.events &= ~data & 7
            return OK
        if address in regs.counters:
            regs.counters[address] = 0
            return OK
        return BAD_ADDRESS


# case files
def window_of(word, windows):
    for low, high in windows:
        if low <= word <= high:
            return low, high
    return None


def expect_items(result, windows=()):
    """(cycle, line) of every expected output, each stream in its own order, merged by cycle.

    A REHUNT cut is written as the window that holds its last aligned word, or as that word alone, and
    the aborted codeword's verdict names the window's last word.
    """
    items = []
    for cycle, last in result.cuts:
        low, high = window_of(last, windows) or (last, last)
        items.append((low + 4, -1, "cut %d %d" % (low, high)))
    for cycle, word, offset, start, frame in result.dec:
        items.append((cycle, 0, "dec %d %d %d %d" % (word, offset, start, frame)))
    for index, (cycle, w_last, clean) in enumerate(result.vrd):
        if index in result.aborted:
            window = window_of(result.aborted[index], windows)
            w_last = window[1] if window else result.aborted[index]
        items.append((cycle, 1, "vrd %d %d" % (w_last, clean)))
    for cycle, restored, taps in result.tap:
        items.append((cycle, 2, "tap %d %s" % (restored, taps_hex(taps))))
    for cycle, word0, word1 in result.rsp:
        items.append((cycle, 3, "rsp %08x %08x" % (word0, word1)))
    for first, last in result.locked:
        items.append((last, 4, "locked %d %d" % (first, last)))
    items.sort(key=lambda item: (item[0], item[1]))
    return [(cycle, text) for cycle, _, text in items]


def expect_lines(result, windows=()):
    return [text for _, text in expect_items(result, windows)]


def read_line_hex(path):
    valid = []
    soft = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in ("0", "1") or len(fields[1]) != LANES:
                raise ValueError("%s:%d: cannot parse %r" % (path, number, text[:60]))
            digits = fields[1]
            valid.append(int(fields[0]))
            soft.append([int(digits[LANES - 1 - lane], 16) for lane in range(LANES)])
    return np.array(valid, dtype=np.uint8), np.array(soft, dtype=np.uint8).reshape(-1, LANES)


def read_cfg(path, land):
    requests = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or len(fields[1]) != 8 or len(fields[2]) != 8:
                raise ValueError("%s:%d: cannot parse %r" % (path, number, text))
            requests.append((int(fields[0]) + land, int(fields[1], 16), int(fields[2], 16)))
    return requests


def read_expect(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text and not text.startswith("#"):
                lines.append(text)
    return lines


STREAMS = ("cut", "dec", "vrd", "tap", "rsp", "locked")


def cut_windows(lines):
    """Windows of the cut lines, in order; a malformed or overlapping one raises ValueError."""
    windows = []
    for line in lines:
        fields = line.split()
        if fields[0] != "cut":
            continue
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise ValueError("cannot parse %r" % line)
        low, high = int(fields[1]), int(fields[2])
        if low > high or (windows and low <= windows[-1][1]):
            raise ValueError("cut window out of order: %r" % line)
        windows.append((low, high))
    return windows


def compare_streams(expected, actual):
    """First difference per stream between two lists of expect lines."""
    problems = []
    windows = cut_windows(expected)
    for kind in STREAMS:
        want = [line for line in expected if line.split()[0] == kind]
        got = [line for line in actual if line.split()[0] == kind]
        if kind == "dec":
            # inside a cut window the stream may stop after any item, the first one included
            for low, high in windows:
                want_inside = [line for line in want if low <= int(line.split()[1]) <= high]
                got_inside = [line for line in got if low <= int(line.split()[1]) <= high]
                if not got_inside or got_inside != want_inside[:len(got_inside)]:
                    problems.append("dec in cut window %d to %d: the model's %d items, ending at %s, are not a "
                                    "leading part of the %d expected" % (low, high, len(got_inside),
                                                                         got_inside[-1] if got_inside else "(none)",
                                                                         len(want_inside)))
            want = [line for line in want if not window_of(int(line.split()[1]), windows)]
            got = [line for line in got if not window_of(int(line.split()[1]), windows)]
        for index in range(max(len(want), len(got))):
            left = want[index] if index < len(want) else "(none)"
            right = got[index] if index < len(got) else "(none)"
            if kind == "locked" and "(none)" not in (left, right):
                # an expected range only has to lie inside the model's range
                first, last = (int(value) for value in left.split()[1:])
                low, high = (int(value) for value in right.split()[1:])
                if low <= first <= last <= high:
                    continue
            if left != right:
                problems.append("%s item %d: expected %s, model gives %s" % (kind, index, left, right))
                break
    unknown = [line for line in expected if line.split()[0] not in STREAMS]
    if unknown:
        problems.append("unknown line: %s" % unknown[0])
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the model on a case folder and compare with its expect.txt.")
    parser.add_argument("case", help="case folder with line.hex, cfg.txt and expect.txt")
    parser.add_argument("--cfg-land", type=int, default=CFG_LAND, help="landing delay of a request in words")
    parser.add_argument("--scored-offsets", type=int, default=16)
    args = parser.parse_args()

    valid, soft = read_line_hex(os.path.join(args.case, "line.hex"))
    requests = read_cfg(os.path.join(args.case, "cfg.txt"), args.cfg_land)
    expected = read_expect(os.path.join(args.case, "expect.txt"))
    print("%s: %d words, %d requests, %d expected items" % (args.case, valid.size, len(requests), len(expected)))
    result = FsyncModel(valid, soft, requests, scored_offsets=args.scored_offsets).run()
    problems = compare_streams(expected, expect_lines(result, cut_windows(expected)))
    for problem in problems:
        print("  MISMATCH " + problem)
    print("%s: %s" % (args.case, "FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
