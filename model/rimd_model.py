"""Bit-exact transaction-level model of Puyo-RIMD (Puyo-RIMD interface)."""

import numpy as np

LANES = 8
SLOTS = 3
PARTS = 4
BEATS = 72
POSITIONS = 64
CANDIDATES = PARTS * LANES * SLOTS
SUBCARRIERS = BEATS * 16
SEQ_BEATS = 9
SEQ_SYMBOLS_PER_BEAT = 128
FIFO_DEPTH = 64
PEAKS = 8

METRIC_MAX = (1 << 24) - 1
FLOOR_BITS = 30
COUNT16_MAX = 0xFFFF
ID_VALUE = 0x52494D44

ID = 0x000
CTRL = 0x004
WIN_LEN = 0x008
SCALE = 0x00C
THRESH = 0x010
IRQ_EN = 0x014
HOST_STATUS = 0x018
CORE_STATUS = 0x01C
DROP_COUNT = 0x020
WINDOW_COUNT = 0x024
FIFO_LEVEL = 0x028
REPORT_LO = 0x030
REPORT_HI = 0x034

OKAY = 0
ERROR = 1


class ScenarioError(Exception):
    """The stimulus leaves the outcome to timing that the interface does not fix."""


def candidate_location(candidate):
    part = candidate // (SLOTS * LANES)
    lane = (candidate % (SLOTS * LANES)) // SLOTS
    slot = candidate % SLOTS
    return part, lane, slot


def clamp_win_len(value):
    value &= 0x7F
    if value == 0:
        return 1
    return min(value, POSITIONS)


def energies(seq_symbols, samples_i, samples_q, scale):
    """Energy E of every candidate for one antenna-symbol.

    seq_symbols: (CANDIDATES, SUBCARRIERS) two-bit symbols.
    samples_i, samples_q: SUBCARRIERS signed 16-bit values.
    """
    a = 1 - 2 * (seq_symbols & 1).astype(np.int64)
    b = 1 - 2 * (seq_symbols >> 1).astype(np.int64)
    i = np.asarray(samples_i, dtype=np.int64)[None, :]
    q = np.asarray(samples_q, dtype=np.int64)[None, :]
    y_i = a * i + b * q
    y_q = a * q - b * i
    g_i = y_i.reshape(-1, BEATS, 16).sum(axis=2)
    g_q = y_q.reshape(-1, BEATS, 16).sum(axis=2)
    total = (g_i * g_i + g_q * g_q).sum(axis=1)
    return np.minimum(total >> scale, METRIC_MAX)


def peak_record(window, candidate, position, floor, metric):
    return ((window & 3) << 61 | candidate << 54 | position << 48
            | min(floor, METRIC_MAX) << 24 | metric)


def end_record(window, overflow, peaks, dropped):
    return (1 << 63 | (window & 3) << 61 | int(overflow) << 60 | peaks << 56
            | dropped << 40 | (window & 0xFFFF))


def decode_record(word):
    if word >> 63:
        return ("end", {"window_low": (word >> 61) & 3, "overflow": (word >> 60) & 1,
                        "peaks": (word >> 56) & 0xF, "dropped": (word >> 40) & 0xFFFF,
                        "window": word & 0xFFFF})
    return ("peak", {"window_low": (word >> 61) & 3, "candidate": (word >> 54) & 0x7F,
                     "position": (word >> 48) & 0x3F, "floor": (word >> 24) & METRIC_MAX,
                     "metric": word & METRIC_MAX})


class PeakList:

    def __init__(self):
        self.entries = []

    def offer(self, metric, candidate, position, floor):
        slot = 0
        while slot < len(self.entries) and self.entries[slot][0] >= metric:
            slot += 1
        if slot >= PEAKS:
            return
        self.entries.insert(slot, (metric, candidate, position, floor))
        del self.entries[PEAKS:]


class Model:

    def __init__(self, store_beyond_window=True, threshold_round_up=False):
        self.store_beyond_window = store_beyond_window
        self.threshold_round_up = threshold_round_up
        self.banks = np.zeros((CANDIDATES, SUBCARRIERS), dtype=np.int64)
        self.bank_known = np.zeros((CANDIDATES, BEATS), dtype=bool)
        self.fifo = []
        self.reader_free = False
        self.read_log = []
        self.written_log = []
        self.host_reset()
        self.core_reset()

    # resets

    def core_reset(self):
        self.run = False
        self.waiting_first = False
        self.window_open = False
        self.last_position = None
        self.cur_win_len = POSITIONS
        self.cur_scale = 16
        self.cur_thresh = 0x30
        self.win = None
        self.store = np.zeros((CANDIDATES, POSITIONS), dtype=np.int64)
        self.floor_sums = np.zeros(CANDIDATES, dtype=np.int64)
        self.window_number = 0
        self.dropped_windows = 0
        self.overflow = False
        self.drop_count = 0
        self.fifo = []
        self.core_in_reset = False

    def host_reset(self):
        self.reg_run = 0
        self.reg_win_len = POSITIONS
        self.reg_scale = 16
        self.reg_thresh = 0x30
        self.reg_irq_en = 0
        self.close_request = False
        self.pending = False
        self.fifo = []

    # sequence loader

    def load_packet(self, tdest, beats):
        """beats: list of 256-bit integers, in order; tlast on the last one."""
        if self.run:
            raise ScenarioError("sequence load while running")
        if tdest >= CANDIDATES:
            return
        for index, word in enumerate(beats[:SEQ_BEATS]):
            for n in range(SEQ_SYMBOLS_PER_BEAT):
                self.banks[tdest, index * SEQ_SYMBOLS_PER_BEAT + n] = (word >> (2 * n)) & 3
            self.bank_known[tdest, index * 8:(index + 1) * 8] = True

    # host registers

    def host_write(self, address, data):
        if address == CTRL:
            if self.core_in_reset:
                return ERROR
            self.reg_run = data & 1
            if data & 2:
                self.close_request = True
            self.pending = True
        elif address == WIN_LEN:
            self.reg_win_len = clamp_win_len(data)
            self.pending = True
        elif address == SCALE:
            self.reg_scale = data & 0x1F
            self.pending = True
        elif address == THRESH:
            self.reg_thresh = data & 0xFF
            self.pending = True
        elif address == IRQ_EN:
            self.reg_irq_en = data & 1
        return OKAY

    def host_read(self, address):
        """Value of a register at a quiescent point, with its response."""
        if address in (CORE_STATUS, DROP_COUNT, WINDOW_COUNT) and self.core_in_reset:
            return 0, ERROR
        values = {
            ID: ID_VALUE,
            CTRL: self.reg_run,
            WIN_LEN: self.reg_win_len,
            SCALE: self.reg_scale,
            THRESH: self.reg_thresh,
            IRQ_EN: self.reg_irq_en,
            HOST_STATUS: int(len(self.fifo) > 0) | int(self.core_in_reset) << 2,
            CORE_STATUS: int(self.run),
            DROP_COUNT: self.drop_count,
            WINDOW_COUNT: self.window_number,
            FIFO_LEVEL: len(self.fifo),
        }
        if address in (REPORT_LO, REPORT_HI):
            if not self.fifo:
                return 0, OKAY
            word = self.fifo[0]
            if address == REPORT_LO:
                return word & 0xFFFFFFFF, OKAY
            return word >> 32, OKAY
        return values.get(address, 0), OKAY

    def transfer(self):
        """The core takes the host's configuration set."""
        self.pending = False
        self.cur_win_len = self.reg_win_len
        self.cur_scale = self.reg_scale
        self.cur_thresh = self.reg_thresh
        close = self.close_request
        self.close_request = False
        if self.reg_run and not self.run:
            self.run = True
            self.waiting_first = True
            self.window_open = False
            self.store[:] = 0
            self.floor_sums[:] = 0
        elif not self.reg_run and self.run:
            self.run = False
            self.waiting_first = False
            self.window_open = False
        elif close and self.run and self.window_open:
            self.close_window()
            self.open_window()

    # report FIFO host side

    def set_reader_free(self, free):
        self.reader_free = free

    def read_record(self):
        if not self.fifo:
            raise ScenarioError("read of an empty report FIFO")
        word = self.fifo.pop(0)
        self.read_log.append(word)
        return word

    def drain_fifo(self):
        while self.fifo:
            self.read_record()

    # ingress

    def antenna_symbol(self, antenna, position, beat_count, samples_i, samples_q):
        if beat_count != BEATS or antenna > 191:
            self.drop_count = min(self.drop_count + 1, COUNT16_MAX)
            return "dropped"
        previous = self.last_position
        self.last_position = position
        decrease = previous is not None and position < previous
        if not self.run:
            return "discarded"
        if self.waiting_first:
            if not decrease:
                return "discarded"
            self.waiting_first = False
            self.open_window()
        elif decrease:
            self.close_window()
            self.open_window()
        self.update(position, samples_i, samples_q)
        return "processed"

    def open_window(self):
        self.window_open = True
        self.win = (self.cur_win_len, self.cur_scale, self.cur_thresh)

    def update(self, position, samples_i, samples_q):
        win_len, scale, _ = self.win
        if position >= win_len and not self.store_beyond_window:
            return
        if not self.bank_known.all():
            raise ScenarioError("correlation with a sequence bank never loaded")
        energy = energies(self.banks, samples_i, samples_q, scale)
        old = self.store[:, position].copy()
        new = np.minimum(old + energy, METRIC_MAX)
        self.store[:, position] = new
        self.floor_sums += new - old

    # close, decision and write-out

    def threshold(self, floor, mult):
        if self.threshold_round_up:
            return -((-floor * mult) >> 4)
        return (floor * mult) >> 4

    def close_window(self):
        win_len, _, mult = self.win
        floors = [int(value) // win_len for value in self.floor_sums]
        peaks = PeakList()
        for position in range(win_len):
            for candidate in range(CANDIDATES):
                metric = int(self.store[candidate, position])
                limit = self.threshold(floors[candidate], mult)
                if self.threshold_round_up:
                    offered = metric > limit
                else:
                    offered = metric >= limit
                if offered:
                    peaks.offer(metric, candidate, position, floors[candidate])
        self.store[:] = 0
        self.floor_sums[:] = 0
        self.window_open = False
        self.write_out(peaks.entries)
        self.window_number = (self.window_number + 1) & 0xFFFF

    def write_out(self, peaks):
        # a free-running reader may have emptied the FIFO already
        count = len(peaks)
        low = FIFO_DEPTH - len(self.fifo)
        high = FIFO_DEPTH if self.reader_free else low
        outcome_low = self.outcome(low, count)
        outcome_high = self.outcome(high, count)
        if outcome_low != outcome_high:
            raise ScenarioError("report write depends on the reader's progress")
        window = self.window_number
        if outcome_low == "whole":
            words = [peak_record(window, c, p, f, m) for m, c, p, f in peaks]
            words.append(end_record(window, self.overflow, count, self.dropped_windows))
            self.dropped_windows = 0
            self.overflow = False
        elif outcome_low == "end":
            self.dropped_windows = min(self.dropped_windows + 1, COUNT16_MAX)
            words = [end_record(window, True, 0, self.dropped_windows)]
            self.dropped_windows = 0
            self.overflow = False
        else:
            self.dropped_windows = min(self.dropped_windows + 1, COUNT16_MAX)
            self.overflow = True
            words = []
        self.fifo.extend(words)
        self.written_log.extend(words)

    @staticmethod
    def outcome(free, count):
        if free >= count + 2:
            return "whole"
        if free >= 1:
            return "end"
        return "none"
