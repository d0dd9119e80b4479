import bisect
import math

# CONSTANTS

PERIOD = 64
WINDOW = 128
FIRST_K = 30
X_COILS = 40
Y_COILS = 24
COILS = 64
COMPLETION_ORDER = [c for pair in zip(range(8), range(8, 16)) for c in pair]
WEIGHTS = {-3: 37, -2: 128, -1: 219, 0: 256, 1: 219, 2: 128, 3: 37}

REG = {
    "ID": 0x000, "STATUS": 0x004, "IRQ_STATUS": 0x008, "IRQ_ENABLE": 0x00C,
    "MODE": 0x010, "SLOT_TIMING": 0x014, "TX_CONFIG": 0x018, "APPLY": 0x01C,
    "COIL_LIST0": 0x020, "COIL_LIST1": 0x024, "COIL_LIST2": 0x028, "COIL_LIST3": 0x02C,
    "THRESHOLD": 0x030, "PRESS_ZERO": 0x034, "COMMAND": 0x038, "STROBE_ERRORS": 0x03C,
    "FRAME_COUNT": 0x040, "BASE_VALID_LO": 0x044, "BASE_VALID_HI": 0x048,
    "RESULT_POS": 0x04C, "RESULT_PEN": 0x050,
}
SB_S_BASE = 0x1000
SB_B_BASE = 0x2000
SHADOWS = ("MODE", "SLOT_TIMING", "TX_CONFIG", "COIL_LIST0", "COIL_LIST1", "COIL_LIST2", "COIL_LIST3")
FIELD_MASK = {
    "MODE": 0x373, "SLOT_TIMING": 0xFFFFFF, "TX_CONFIG": 0xFF3F,
    "COIL_LIST0": 0xFFFFFFFF, "COIL_LIST1": 0xFFFFFFFF, "COIL_LIST2": 0xFFFFFFFF,
    "COIL_LIST3": 0xFFFFFFFF, "THRESHOLD": 0xFFFF, "PRESS_ZERO": 0xFFF, "IRQ_ENABLE": 0xF,
}
RESET_VALUE = {"TX_CONFIG": 0x8000, "THRESHOLD": 0x400, "PRESS_ZERO": 0x800}

IRQ_FRAME, IRQ_STROBE, IRQ_OVERRUN, IRQ_COMMIT = 1, 2, 4, 8


# ARITHMETIC

def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


QUARTER = [round_away(2047 * math.sin(math.pi * j / 64)) for j in range(33)]


def twiddle(i):
    q, r = divmod(i % 128, 32)
    return [(QUARTER[32 - r], QUARTER[r]), (-QUARTER[r], QUARTER[32 - r]),
            (-QUARTER[32 - r], -QUARTER[r]), (QUARTER[r], -QUARTER[32 - r])][q]


COS = [twiddle(i)[0] for i in range(128)]
SIN = [twiddle(i)[1] for i in range(128)]


def sat(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def trunc_div(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num >= 0) == (den >= 0) else -quotient


def mag(a, b):
    a, b = abs(a), abs(b)
    return max(a, b) + (min(a, b) >> 1)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def coil_of(channel, select):
    if channel < 10:
        return 10 * select + channel
    return 40 + 6 * select + channel - 10


def coil_select(selection, channel):
    return (selection >> (2 * channel)) & 3


def window_coils(selection):
    return [coil_of(c, coil_select(selection, c)) for c in range(16)]


def select_for(x_first, y_first):
    """Selection word that measures X coils x_first..x_first+9 and Y coils y_first..y_first+5."""
    word = 0
    for c in range(10):
        coil = next(i for i in range(x_first, x_first + 10) if i % 10 == c)
        word |= (coil // 10) << (2 * c)
    for c in range(6):
        j = next(j for j in range(y_first, y_first + 6) if j % 6 == c)
        word |= (j // 6) << (2 * (10 + c))
    return word


def dft(samples, bins):
    """samples[p][c] for p in 0..127; returns re[c][b], im[c][b] as exact integers."""
    re = [[0] * bins for _ in range(16)]
    im = [[0] * bins for _ in range(16)]
    for b in range(bins):
        k = FIRST_K + b
        for p in range(WINDOW):
            i = (k * p) % 128
            cos, sin = COS[i], SIN[i]
            row = samples[p]
            for c in range(16):
                re[c][b] += row[c] * cos
                im[c][b] += row[c] * sin
    return re, im


def round_state(value):
    return sat((value + 4096) >> 13)


# RECORD FORMATS

def channel_record(position, channel, coil, peak_bin, error, base_valid, overrun, frame, peak_mag, raw_mag):
    return ((position & 3) << 60 | (channel & 15) << 56 | (coil & 63) << 50 | (peak_bin & 7) << 47
            | int(error) << 46 | int(base_valid) << 45 | int(overrun) << 44 | (frame & 0xFFF) << 32
            | (peak_mag & 0xFFFF) << 16 | (raw_mag & 0xFFFF))


def frame_record_a(frame, present, k_star, frac, pressure, strongest, m_star, valid_windows, mode):
    return (1 << 62 | (frame & 0xFFF) << 50 | int(present) << 49 | (k_star & 7) << 46
            | to_unsigned(frac, 8) << 38 | (pressure & 0x7FF) << 27 | (strongest & 63) << 21
            | (m_star & 0xFFFF) << 5 | (valid_windows & 7) << 2 | (mode & 3))


def frame_record_b(frame, pos_x, pos_y, tilt_x, tilt_y, x_valid, y_valid):
    return (2 << 62 | (frame & 0xFFF) << 50 | (pos_x & 0xFFFF) << 34 | (pos_y & 0xFFFF) << 18
            | to_unsigned(tilt_x, 8) << 10 | to_unsigned(tilt_y, 8) << 2 | int(x_valid) << 1 | int(y_valid))


ALL = (1 << 64) - 1
CHANNEL_ERROR_MASK = ALL & ~(1 << 45)


# SEQUENCER AND SAMPLE TIMER

class Settings:
    def __init__(self, regs):
        mode = regs["MODE"]
        timing = regs["SLOT_TIMING"]
        tx = regs["TX_CONFIG"]
        self.mode = mode & 3
        self.duty = ((mode >> 4) & 7) + 1
        self.list_length = ((mode >> 8) & 3) + 1
        self.burst = timing & 0xFF
        self.settle = (timing >> 8) & 0xFF
        self.guard = (timing >> 16) & 0xFF
        self.tx_coil = tx & 0x3F
        self.tx_half = (tx >> 8) & 0xFF
        self.lists = [regs["COIL_LIST%d" % n] for n in range(4)]

    @property
    def frame_length(self):
        return 4 if self.mode == 1 else self.list_length

    @property
    def slot_length(self):
        return self.burst + self.settle + WINDOW + self.guard

    def slot_active(self, slot):
        return self.mode == 3 or slot % self.duty == 0

    def selection(self, position):
        if self.mode == 1:
            return position * 0x55555555
        return self.lists[position]


class Window:
    def __init__(self, index, settings, selection, frame, position, last, fresh, start):
        self.index = index
        self.mode = settings.mode
        self.selection = selection
        self.frame = frame
        self.position = position
        self.last = last
        self.fresh = fresh
        self.start = start            # phase 0 cycle of window position 0
        self.strobes = []             # drive cycle of each processed sample
        self.error = False
        self.error_cycle = None
        self.end = None               # capture edge of the last sample, or start of the error period
        self.segment = 0
        self.lost = False

    @property
    def coils(self):
        return window_coils(self.selection)


class Period:
    def __init__(self, start, role, fe, mask, half=0, length=PERIOD):
        self.start = start
        self.role = role
        self.fe = fe
        self.mask = mask
        self.half = half
        self.length = length


FE_ALL = (1 << 42) - 1
FE_TX_COIL = 0x3F << 34
FE_DRIVE = 1 << 33
FE_IRQ = 1 << 41


def fe_word(selection=0, tx_en=0, tx_drive=0, tx_coil=0, rx_window=0):
    return selection | tx_en << 32 | tx_drive << 33 | tx_coil << 34 | rx_window << 40


class Sequencer:
    """Sample timer, slots, commits and window contexts, from the strobes and the control writes.

    strobes are the cycles in which the bench drives fe_strobe, so the registered strobe
    (phase 0) is the next cycle. writes are (cycle, register, value) for the shadow
    registers and APPLY, taken as landed in that cycle. resets are (assert, release).
    """

    def __init__(self, strobes, writes, resets, end):
        self.registered = sorted(s + 1 for s in strobes)
        self.writes = sorted(writes, key=lambda w: w[0])
        self.resets = sorted(resets)
        self.end = end
        self.periods = []
        self.windows = []
        self.commits = []
        self.commit_modes = {}
        self.frame_ends = []
        self.resync = []
        self.segments = []
        boundaries = [0] + [release for _, release in self.resets]
        for n, begin in enumerate(boundaries):
            stop = self.resets[n][0] if n < len(self.resets) else self.end
            self.segments.append((begin, stop))
            self.run_segment(begin, stop, n)

    def strobes_in(self, first, last):
        lo = bisect.bisect_left(self.registered, first)
        hi = bisect.bisect_right(self.registered, last)
        return self.registered[lo:hi]

    def next_strobe(self, first):
        lo = bisect.bisect_left(self.registered, first)
        return self.registered[lo] if lo < len(self.registered) else None

    def run_segment(self, begin, stop, segment):
        shadow = {name: RESET_VALUE.get(name, 0) for name in SHADOWS}
        active = Settings(shadow)
        pending = False
        writes = [w for w in self.writes if begin <= w[0] < stop]
        landed = 0
        frame_number = 0
        fresh = True
        state = "stop"
        slot = slot_period = frame_position = 0
        window = None
        aborted_last = False
        realigned = False

        start = self.next_strobe(begin + 4)
        while start is not None and start < stop:
            while landed < len(writes) and writes[landed][0] < start:
                _, name, value = writes[landed]
                landed += 1
                if name == "APPLY":
                    pending = pending or bool(value & 1)
                else:
                    shadow[name] = value
            if state == "resync" and self.next_strobe(start) == start:
                state = "aligned"
                self.resync[-1][1] = start
            # after a commit in stop mode every strobe aligns the timer and starts an idle period until the first
            # slot, which starts at the first wrap of the timer
            if state == "primed" and not realigned:
                state = "scan"
            length = PERIOD
            fe, mask = 0, FE_ALL & ~FE_IRQ & ~FE_TX_COIL
            role = (state,)
            commit = False

            if state in ("stop", "resync", "primed"):
                commit = pending and state in ("stop", "primed")
                nxt = self.next_strobe(start + 1)
                if nxt is not None and nxt < start + PERIOD:
                    length = nxt - start
            elif state == "aligned":
                commit = pending and aborted_last
            elif state == "scan":
                settings = active
                if settings.slot_active(slot):
                    selection = settings.selection(frame_position)
                    fe = selection
                    first_window = settings.burst + settings.settle
                    if slot_period < settings.burst:
                        offset = PERIOD * slot_period + 32
                        drive = 1
                        if settings.tx_half:
                            drive = 1 - (offset // settings.tx_half) % 2
                            edge = offset % settings.tx_half
                            if min(edge, settings.tx_half - edge) < 4:
                                mask &= ~FE_DRIVE
                        fe |= fe_word(tx_en=1, tx_drive=drive, tx_coil=settings.tx_coil)
                        mask |= FE_TX_COIL
                        role = ("burst", slot_period)
                    elif slot_period < first_window:
                        role = ("settle",)
                    elif slot_period < first_window + WINDOW:
                        p = slot_period - first_window
                        fe |= fe_word(rx_window=1)
                        if p == 0:
                            last = frame_position == settings.frame_length - 1
                            window = Window(len(self.windows), settings, selection, frame_number,
                                            frame_position, last, fresh, start)
                            window.segment = segment
                            fresh = False
                            self.windows.append(window)
                        role = ("window", window.index, p)
                    else:
                        role = ("guard",)
                    frame_last = frame_position == settings.frame_length - 1
                    if slot_period == settings.slot_length - 1 and frame_last:
                        commit = pending
                else:
                    role = ("inactive",)

            abort = False
            if role[0] == "window":
                # phase 63 of the period before belongs to this one
                p = role[2]
                inside = self.strobes_in(start - 1, start + PERIOD - 2)
                error = None
                if inside and inside[0] == start - 1:
                    error = start - 1
                elif not inside or inside[0] != start:
                    error = start
                elif len(inside) > 1:
                    error = inside[1]
                if error is None:
                    window.strobes.append(start - 1)
                    if p == WINDOW - 1:
                        window.end = start
                        if window.last:
                            self.frame_ends.append(window)
                else:
                    abort = True
                    commit = False
                    window.error = True
                    window.error_cycle = error
                    window.end = start
                    if window.last:
                        self.frame_ends.append(window)
                    mask = FE_ALL & ~FE_IRQ & ~FE_TX_COIL
                    role = ("abort", window.index)

            if length > 32 and start + 40 < stop:
                half = active.tx_half if role[0] == "burst" else 0
                self.periods.append(Period(start, role, fe, mask, half, length))
            if commit:
                active = Settings(shadow)
                pending = False
                self.commits.append(start)
                self.commit_modes[start] = active.mode

            # next period
            if abort:
                state = "readout"
                aborted_last = window.last
                fresh = True
                slot += 1
                slot_period = 0
                frame_position += 1
                if window.last:
                    frame_position = 0
                    frame_number = (frame_number + 1) % 4096
            elif state == "readout":
                state = "resync"
                self.resync.append([start + PERIOD, None])
            elif state == "resync":
                if length < PERIOD:
                    state = "aligned"
                    self.resync[-1][1] = start + length
            elif state == "aligned":
                state = "scan"
                if commit:
                    slot = slot_period = frame_position = 0
                    state = "scan" if active.mode else "stop"
            elif state == "stop":
                if commit and active.mode:
                    state = "primed"
                    slot = slot_period = frame_position = 0
            elif state == "primed":
                if commit:
                    slot = slot_period = frame_position = 0
                    state = "primed" if active.mode else "stop"
            elif state == "scan":
                slot_period += 1
                if slot_period == settings.slot_length:
                    slot_period = 0
                    if settings.slot_active(slot):
                        frame_position += 1
                        if frame_position == settings.frame_length:
                            frame_position = 0
                            frame_number = (frame_number + 1) % 4096
                    slot += 1
                if commit:
                    slot = slot_period = frame_position = 0
                    state = "scan" if active.mode else "stop"
            realigned = length < PERIOD
            start += length

        # windows cut by the reset are lost
        for w in self.windows:
            if w.segment == segment and w.end is None:
                w.lost = True


# DATA PATH, REGISTERS AND RECORDS

class Frame:
    def __init__(self):
        self.measured = set()
        self.eligible = {}
        self.qualify = {}
        self.axis_max = [None, None]   # (peak magnitude, coil, bin) for X and Y
        self.valid_windows = 0


class Block:
    """Core state that reaches the ports: spectra, baselines, frames, records and registers."""

    def __init__(self, bins):
        self.bins = bins
        self.spectra = [[None] * 8 for _ in range(COILS)]      # (R, I) per coil and bin
        self.baselines = [[None] * 8 for _ in range(COILS)]    # (Bf real, Bf imaginary)
        self.reset()

    def reset(self):
        self.valid = [False] * COILS
        self.regs = {name: RESET_VALUE.get(name, 0) for name in FIELD_MASK}
        self.irq_status = 0
        self.strobe_errors = 0
        self.frame_count = 0
        self.result_pos = 0
        self.result_pen = 0
        self.last_present = None
        self.frame = Frame()
        self.out_register = None
        self.queue = []
        self.ready = True

    # spectra and baselines
    def corrected(self, coil, b):
        r, i = self.spectra[coil][b]
        if not self.valid[coil]:
            return r, i
        if self.baselines[coil][b] is None:
            raise ValueError("baseline of coil %d bin %d is unknown but valid" % (coil, b))
        if None in self.baselines[coil][b]:
            raise ValueError("baseline of coil %d bin %d is unknown but valid" % (coil, b))
        br, bi = self.baselines[coil][b]
        return sat(r - (br >> 4)), sat(i - (bi >> 4))

    def readout(self, window, samples):
        records = []
        if window.error:
            for c in COMPLETION_ORDER:
                coil = window.coils[c]
                records.append((c, channel_record(window.position, c, coil, 0, 1, 0, 0, window.frame, 0, 0),
                                CHANNEL_ERROR_MASK))
            return records
        re, im = dft(samples, self.bins)
        frame = self.frame
        frame.valid_windows += 1
        threshold = self.regs["THRESHOLD"]
        for c in COMPLETION_ORDER:
            coil = window.coils[c]
            spectrum = [(round_state(re[c][b]), round_state(im[c][b])) for b in range(self.bins)]
            base_valid = self.valid[coil]
            raw = [mag(r, i) for r, i in spectrum]
            corrected = []
            for b in range(self.bins):
                self.spectra[coil][b] = spectrum[b]
                corrected.append(mag(*self.corrected(coil, b)))
            peak = max(range(self.bins), key=lambda b: (corrected[b], -b))
            records.append((c, channel_record(window.position, c, coil, peak, 0, base_valid, 0, window.frame,
                                              corrected[peak], raw[peak]), ALL))
            frame.measured.add(coil)
            frame.eligible[coil] = base_valid
            frame.qualify[coil] = 2 * corrected[peak] < threshold
            if base_valid:
                axis = 0 if coil < X_COILS else 1
                best = frame.axis_max[axis]
                if best is None or corrected[peak] > best[0]:
                    frame.axis_max[axis] = (corrected[peak], coil, peak)
        return records

    def frame_end(self, window):
        frame = self.frame
        bins = self.bins
        x_best, y_best = frame.axis_max
        best = x_best
        if y_best is not None and (x_best is None or y_best[0] > x_best[0]):
            best = y_best
        present = best is not None and best[0] >= self.regs["THRESHOLD"]
        m_star, strongest, k_star = best if best is not None else (0, 0, 0)
        frac = pressure = 0
        axes = [(0, 0, False), (0, 0, False)]
        if present:
            if 0 < k_star < bins - 1:
                lo = self.corrected(strongest, k_star - 1)
                mid = self.corrected(strongest, k_star)
                hi = self.corrected(strongest, k_star + 1)
                a = (lo[0] - hi[0], lo[1] - hi[1])
                b = (2 * mid[0] - lo[0] - hi[0], 2 * mid[1] - lo[1] - hi[1])
                num = a[0] * b[0] + a[1] * b[1]
                den = b[0] * b[0] + b[1] * b[1]
                if den:
                    frac = max(-128, min(127, trunc_div(256 * num, den)))
            pressure = max(0, min(2047, self.regs["PRESS_ZERO"] - (256 * k_star + frac)))
            axes = [self.position(frame, axis, k_star) for axis in (0, 1)]
        (pos_x, tilt_x, x_valid), (pos_y, tilt_y, y_valid) = axes
        number = window.frame
        record_a = frame_record_a(number, present, k_star, frac, pressure, strongest, m_star,
                                  frame.valid_windows, window.mode)
        record_b = frame_record_b(number, pos_x, pos_y, tilt_x, tilt_y, x_valid, y_valid)
        self.frame_count = (self.frame_count + 1) % 4096
        self.result_pos = (pos_y & 0xFFFF) << 16 | (pos_x & 0xFFFF)
        self.result_pen = (int(present) << 27 | (pressure & 0x7FF) << 16 | to_unsigned(tilt_y, 8) << 8
                           | to_unsigned(tilt_x, 8))
        self.last_present = present

        # baseline pass
        for coil in sorted(frame.measured):
            if self.valid[coil] and not present:
                for b in range(bins):
                    s = self.spectra[coil][b]
                    old = self.baselines[coil][b]
                    self.baselines[coil][b] = tuple(sat(bf + trunc_div(16 * sv - bf, 64)) for bf, sv in zip(old, s))
            elif not self.valid[coil] and frame.qualify[coil]:
                for b in range(bins):
                    self.baselines[coil][b] = tuple(sat(16 * sv) for sv in self.spectra[coil][b])
                self.valid[coil] = True
        self.frame = Frame()
        return [(16, record_a, ALL), (17, record_b, ALL)]

    def position(self, frame, axis, k_star):
        best = frame.axis_max[axis]
        if best is None:
            return 0, 0, False
        first, size = (0, X_COILS) if axis == 0 else (X_COILS, Y_COILS)
        centre = best[1] - first
        den = num = left = right = 0
        for o in range(-3, 4):
            index = centre + o
            m = 0
            if 0 <= index < size and frame.eligible.get(first + index, False):
                m = mag(*self.corrected(first + index, k_star))
            den += WEIGHTS[o] * m
            num += o * WEIGHTS[o] * m
            if o < 0:
                left += WEIGHTS[o] * m
            if o > 0:
                right += WEIGHTS[o] * m
        position = 256 * centre + (trunc_div(256 * num, den) if den else 0)
        tilt = trunc_div(127 * (right - left), right + left) if right + left else 0
        return position, tilt, True

    # records
    def enter(self, index, record, mask, sent):
        if self.ready:
            sent.append((record, mask))
            return
        if self.out_register is None:
            self.out_register = (index, record, mask)
            return
        for n, (queued, _, _) in enumerate(self.queue):
            if queued == index:
                self.queue[n] = (index, record | (1 << 44 if index < 16 else 0), mask)
                self.irq_status |= IRQ_OVERRUN
                return
        self.queue.append((index, record, mask))

    def set_ready(self, ready, sent):
        self.ready = ready
        if ready:
            if self.out_register is not None:
                sent.append(self.out_register[1:])
            sent.extend(entry[1:] for entry in self.queue)
            self.out_register = None
            self.queue = []

    # registers
    def sb_word(self, table, coil, pair):
        fields = []
        for b in (2 * pair, 2 * pair + 1):
            if b >= self.bins or table[coil][b] is None or None in table[coil][b]:
                return None
            fields.extend(table[coil][b])
        word = 0
        for n, value in enumerate(fields):
            word |= to_unsigned(value, 16) << (16 * n)
        return word

    def read(self, address, status):
        """Returns (response, data, mask); response 0 is OKAY, 2 is SLVERR."""
        address &= 0x3FFC
        if SB_S_BASE <= address < SB_S_BASE + 0x800 or SB_B_BASE <= address < SB_B_BASE + 0x800:
            table = self.spectra if address < SB_B_BASE else self.baselines
            offset = address & 0x7FF
            word = self.sb_word(table, offset >> 5, (offset >> 3) & 3)
            if word is None:
                return 0, 0, 0
            return 0, (word >> (32 * ((offset >> 2) & 1))) & 0xFFFFFFFF, 0xFFFFFFFF
        names = {v: k for k, v in REG.items()}
        name = names.get(address)
        if name is None:
            return 2, 0, 0xFFFFFFFF
        if name == "ID":
            return 0, 0xE3D10100 | self.bins, 0xFFFFFFFF
        if name == "STATUS":
            return 0, status, 0xFFFFFFFF
        if name in ("APPLY", "COMMAND"):
            return 0, 0, 0xFFFFFFFF
        if name == "IRQ_STATUS":
            return 0, self.irq_status, 0xF
        if name == "STROBE_ERRORS":
            return 0, self.strobe_errors, 0xFFFF
        if name == "FRAME_COUNT":
            return 0, self.frame_count, 0xFFF
        if name == "BASE_VALID_LO":
            return 0, sum(1 << n for n in range(32) if self.valid[n]), 0xFFFFFFFF
        if name == "BASE_VALID_HI":
            return 0, sum(1 << n for n in range(32) if self.valid[32 + n]), 0xFFFFFFFF
        if name in ("RESULT_POS", "RESULT_PEN"):
            value = self.result_pos if name == "RESULT_POS" else self.result_pen
            return 0, value, 0xFFFFFFFF
        return 0, self.regs[name], FIELD_MASK[name]

    def write(self, address, data, strobes):
        address &= 0x3FFC
        bytes_mask = sum(0xFF << (8 * n) for n in range(4) if strobes >> n & 1)
        if SB_B_BASE <= address < SB_B_BASE + 0x800:
            offset = address & 0x7FF
            coil, b = offset >> 5, 2 * ((offset >> 3) & 3) + ((offset >> 2) & 1)
            if b < self.bins:
                fields = list(self.baselines[coil][b] or (None, None))
                for component in range(2):
                    lane_mask = (bytes_mask >> (16 * component)) & 0xFFFF
                    if not lane_mask:
                        continue
                    new = (data >> (16 * component)) & 0xFFFF
                    if fields[component] is None:
                        value = new if lane_mask == 0xFFFF else None
                    else:
                        value = (to_unsigned(fields[component], 16) & ~lane_mask) | (new & lane_mask)
                    fields[component] = None if value is None else value - ((value & 0x8000) << 1)
                self.baselines[coil][b] = tuple(fields)
            self.valid[coil] = True
            return 0
        if SB_S_BASE <= address < SB_S_BASE + 0x800:
            return 0
        names = {v: k for k, v in REG.items()}
        name = names.get(address)
        if name is None:
            return 2
        if name == "IRQ_STATUS":
            self.irq_status &= ~(data & bytes_mask)
        elif name == "STROBE_ERRORS":
            self.strobe_errors = 0
        elif name == "COMMAND":
            if data & bytes_mask & 1:
                self.valid = [False] * COILS
        elif name in FIELD_MASK:
            old = self.regs[name]
            self.regs[name] = ((old & ~bytes_mask) | (data & bytes_mask)) & FIELD_MASK[name]
        return 0


# RUN HARNESS

OKAY_0, OKAY_1, SLVERR, NO_RESPONSE = 1, 2, 4, 8
OP_WRITE, OP_READ, OP_SPLIT, OP_FREE = 1, 2, 4, 32


class Op:
    def __init__(self, cycle, kind, address, data=0, strobes=0xF, latest=None, deadline=None, allow=None):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.strobes = strobes
        self.latest = cycle + 40 if latest is None else latest
        self.deadline = self.latest + 100 if deadline is None else deadline
        self.allow = allow
        self.expect = None             # (allow, data0, data1, mask)

    @property
    def write(self):
        return bool(self.kind & OP_WRITE)

    def register(self):
        names = {v: k for k, v in REG.items()}
        return names.get(self.address & 0x3FFC)


def overlaps(lo, hi, zone_lo, zone_hi):
    return lo < zone_hi and zone_lo < hi


class Run:
    """One bench run: stimulus in, expected port behaviour out."""

    def __init__(self, name, bins, end):
        self.name = name
        self.bins = bins
        self.end = end
        self.strobes = []
        self.ops = []
        self.resets = []               # (assert cycle, release cycle, kind, offset_ps)
        self.ready = []                # (cycle, mode) for mcu_rec_ready: 0 high, 1 low, 2 toggle, 3 random
        self.edges = False             # also check the fe_ outputs in the first and last cycle of every period
        self.probes = []               # further cycles at which the fe_ outputs are checked
        self.settle = None             # cycles after a commit from which STATUS and the IRQ are certain
        self.warnings = []

    def core_resets(self):
        return [(a, r) for a, r, kind, _ in self.resets if kind & 1]

    def control_writes(self):
        writes = []
        for op in self.ops:
            if op.write and op.register() in SHADOWS + ("APPLY",):
                writes.append((op.cycle + 1, op.register(), op.data))
        return writes

    def schedule(self):
        self.sequencer = Sequencer(self.strobes, self.control_writes(), self.core_resets(), self.end)
        return self.sequencer

    def simulate(self, samples):
        seq = self.schedule()
        block = Block(self.bins)
        windows = [w for w in seq.windows if not w.lost and w.end is not None]
        frame_ends = [w for w in seq.frame_ends if not w.lost]
        self.records = []
        self.window_info = []
        events = []
        for w in windows:
            if self.end - 400 < w.end < self.end - 100:
                raise ValueError("%s: window %d ends too close to the end of the run" % (self.name, w.index))
        for w in frame_ends:
            if w.end + 100 < self.end < w.end + 1800:
                raise ValueError("%s: frame of window %d ends too close to the end of the run" % (self.name, w.index))
        windows = [w for w in windows if w.end < self.end - 400]
        frame_ends = [w for w in frame_ends if w.end < self.end - 1800]
        core_asserts = [a for a, _, kind, _ in self.resets if kind & 1]

        def overtaken(w, delay):
            return any(w.end <= a <= w.end + delay for a in core_asserts)
        windows = [w for w in windows if not overtaken(w, 100)]
        frame_ends = [w for w in frame_ends if not overtaken(w, 200)]
        for w in windows:
            events.append((w.end + 100, 2, "readout", w))
        for w in frame_ends:
            events.append((w.end + 200, 3, "frame_end", w))
        for op in self.ops:
            events.append((op.cycle + 1, 1, "op", op))
        for assert_cycle, release, kind, _ in self.resets:
            if kind & 1:
                events.append((assert_cycle, 0, "reset", None))
        for cycle, mode in self.ready:
            events.append((cycle, 1, "ready", mode))
        for period in seq.periods:
            if period.start + 40 < self.end:
                events.append((period.start + 32, 4, "fe", (period, False)))
        cycles = set()
        if self.edges:
            cycles.update(c for p in seq.periods for c in (p.start, p.start + p.length - 1))
        cycles.update(self.probes)
        for t in sorted(cycles):
            period = [p for p in seq.periods if p.start <= t < p.start + p.length]
            if period and period[0].start + 32 != t and t + 40 < self.end:
                events.append((t, 4, "fe", (period[0], True)))
        for c in seq.commits:
            events.append((c, 1, "commit", c))
        events.sort(key=lambda e: (e[0], e[1]))

        # uncertainty of the interrupt sources and of frame-end state
        irq_zones = []
        for w in frame_ends:
            irq_zones.append((w.end, w.end + 1700))
        for w in windows:
            if w.error:
                irq_zones.append((w.error_cycle - 2, w.error_cycle + 200))
        for c in seq.commits:
            irq_zones.append((c - 2, c + (80 if self.settle is None else self.settle)))
        for a, r, kind, _ in self.resets:
            irq_zones.append((a - 2, r + 200))
        # AXI reads are ordered after earlier writes, so only the pin sees these as open
        pin_zones = list(irq_zones)
        for op in self.ops:
            if op.write and op.register() in ("IRQ_STATUS", "IRQ_ENABLE"):
                pin_zones.append((op.cycle, op.latest + 80))
        readout_zones = [(w.end - 100, w.end + 300, w) for w in windows]
        frame_zones = [(w.end - 100, w.end + 1700, w) for w in frame_ends]
        self.irq_zones = irq_zones

        fe_checks = []
        for cycle, _, kind, item in events:
            if kind == "reset":
                block.reset()
            elif kind == "commit":
                block.irq_status |= IRQ_COMMIT
            elif kind == "ready":
                block.set_ready(item != 1, self.records)
            elif kind == "readout":
                w = item
                rows = [samples[s] for s in w.strobes] if not w.error else None
                records = block.readout(w, rows)
                first = len(self.records)
                for index, record, mask in records:
                    block.enter(index, record, mask, self.records)
                if w.error:
                    block.irq_status |= IRQ_STROBE
                    block.strobe_errors = min(0xFFFF, block.strobe_errors + 1)
                if block.ready and not w.error:
                    self.window_info.append((w.strobes[-1], len(self.records) - 1, w))
            elif kind == "frame_end":
                for index, record, mask in block.frame_end(item):
                    block.enter(index, record, mask, self.records)
                block.irq_status |= IRQ_FRAME
            elif kind == "op":
                self.do_op(item, block, seq, readout_zones, frame_zones)
            elif kind == "fe":
                period, edge = item
                value, mask = period.fe, period.mask
                if edge:
                    mask &= ~FE_DRIVE
                irq = int(bool(block.irq_status & block.regs["IRQ_ENABLE"]))
                t = cycle
                if not any(lo - 4 <= t <= hi + 4 for lo, hi in pin_zones):
                    value |= irq << 41
                    mask |= FE_IRQ
                if any(a - 2 <= t <= r + 8 for a, r, kind, _ in self.resets):
                    mask = 0
                fe_checks.append((t, period.half, value, mask))
        self.fe_checks = fe_checks
        return self

    def status(self, seq, t):
        """STATUS at cycle t and the mask of its certain bits."""
        segment = max(n for n, (b, _) in enumerate(seq.segments) if b <= t)
        begin = seq.segments[segment][0]
        commits = [c for c in seq.commits if begin <= c <= t]
        mode = 0
        mask = 0x3F
        if commits:
            c = commits[-1]
            mode = seq.commit_modes[c]
        if self.settle is None and any(abs(t - c) < 140 for c in seq.commits):
            mask &= ~0x33
        if self.settle is not None and any(t - self.settle < c < t + 16 for c in seq.commits):
            mask &= ~0x33
        applies = [op for op in self.ops if op.register() == "APPLY" and op.write and begin <= op.cycle]
        last_commit = commits[-1] if commits else begin
        pending = any(last_commit <= op.cycle + 1 < t for op in applies if op.data & 1)
        if any(op.cycle - 4 <= t <= op.deadline + 4 for op in applies):
            mask &= ~0x2
        busy_zone = any(w.end <= t <= w.end + 1700 for w in seq.frame_ends)
        if busy_zone:
            mask &= ~0x4
        resync = False
        for lo, hi in seq.resync:
            hi = hi if hi is not None else self.end
            if lo <= t <= hi:
                resync = True
            if abs(t - lo) < 70 or abs(t - hi) < 70:
                mask &= ~0x8
        aborted = [w for w in seq.windows if w.error]
        if any(w.end - 2 <= t <= w.end + 140 for w in aborted):
            mask &= ~0x8
        value = int(mode != 0) | int(pending) << 1 | int(resync) << 3 | mode << 4
        return value, mask

    def do_op(self, op, block, seq, readout_zones, frame_zones):
        lo, hi = op.cycle, op.latest + 100
        name = op.register()
        address = op.address & 0x3FFC
        sb_coil = None
        if SB_S_BASE <= address < SB_S_BASE + 0x800 or SB_B_BASE <= address < SB_B_BASE + 0x800:
            sb_coil = (address & 0x7FF) >> 5
        free = op.kind & OP_FREE

        def conflict(message):
            if not free:
                raise ValueError("%s: op at %d (%s %s) %s" % (self.name, op.cycle, "write" if op.write else "read",
                                                             hex(op.address), message))

        for zlo, zhi, w in readout_zones:
            if not overlaps(lo, hi, zlo, zhi):
                continue
            if sb_coil is not None and sb_coil in w.coils and not w.error:
                if address >= SB_B_BASE or (not op.write):
                    conflict("meets the readout of window %d" % w.index)
            if op.write and name in ("THRESHOLD", "COMMAND"):
                conflict("meets the readout of window %d" % w.index)
        for zlo, zhi, w in frame_zones:
            if overlaps(lo, hi, zlo, zhi) and op.write and name == "PRESS_ZERO":
                conflict("meets the frame end of window %d" % w.index)
            if overlaps(lo, hi, zlo, zhi) and address >= SB_B_BASE and sb_coil is not None:
                # an SB_B access waits for the whole frame-end work
                op.deadline = max(op.deadline, zhi + 200)
        if op.write and name in SHADOWS + ("APPLY",):
            for c in seq.commits:
                if op.cycle <= c <= op.deadline and not (op.kind & OP_FREE):
                    conflict("meets the commit at %d" % c)

        if op.write and not op.kind & OP_READ:
            response = block.write(op.address, op.data, op.strobes)
            allow = OKAY_0 if response == 0 else SLVERR
            op.expect = (op.allow or allow, 0, 0, 0)
            return
        status = self.status(seq, op.cycle)
        response, data, mask = block.read(op.address, status[0])
        if name == "STATUS":
            mask = status[1]
        if name == "IRQ_STATUS" and any(overlaps(lo, hi, zlo, zhi) for zlo, zhi in self.irq_zones):
            mask = 0
        if name in ("FRAME_COUNT", "BASE_VALID_LO", "BASE_VALID_HI", "RESULT_POS", "RESULT_PEN"):
            if any(overlaps(lo, hi, w.end, w.end + 1700) for w in seq.frame_ends):
                mask = 0
                self.warnings.append("%s read at %d masked by a frame end" % (name, op.cycle))
        if name == "STROBE_ERRORS" and any(w.error and overlaps(lo, hi, w.error_cycle - 2, w.error_cycle + 100)
                                           for w in seq.windows):
            mask = 0
        if sb_coil is not None and mask == 0:
            self.warnings.append("%s: SB read at %d of unknown contents" % (self.name, op.cycle))
        allow = OKAY_0 if response == 0 else SLVERR
        op.expect = (op.allow or allow, data, 0, mask)
        if op.write:
            block.write(op.address, op.data, op.strobes)
