"""clk-domain datapath of qrx_dsp: one method call per rising edge of clk."""

from collections import deque

from .fixed import COS, SIN, rnd, wrap, cordic_vector, pattern_symbols, rotate_back

# Loop filter update, counted from the capture edge of slot k's strobe (phase-1) sample
TED_UPDATE_EDGE = 5

# Edge offsets from c_k, the capture edge of slot k's phase-0 sample
BUFFER_WRITE_EDGE = 12
BUFFER_READ_EDGE = 491
OUTPUT_EDGE = 501
FREQ_LOAD_EDGE = 64
LMS_DELAY_SLOTS = 16
LMS_SHIFT_EDGE = 11
SNU_SCALE_EDGE = 498

BUFFER_ROWS = 240
PILOT_SPACING = 32
BASELINE = 128


class TimingRecovery:
    """Gardner detector result in, PI loop filter and pi_code out."""

    def __init__(self):
        self.pending = deque()
        self.pi_code = 128
        self.clear()

    def clear(self):
        """Loop state at the first edge of a clear. pi_code is left to clear_edge."""
        self.integ = 32768
        self.prop = 0
        self.target = 128
        self.rail_low = 0
        self.rail_high = 0
        self.pending.clear()

    def clear_edge(self, reset):
        """pi_code at an edge of a clear: a clk-domain reset sets it to 128 at once, a clear
        by the run bit moves it one code toward 128."""
        if reset or self.pi_code == 128:
            self.pi_code = 128
        elif self.pi_code > 128:
            self.pi_code -= 1
        else:
            self.pi_code += 1

    @staticmethod
    def gardner(strobe, strobe_previous, middle):
        """middle is the phase-0 sample between the two strobes."""
        total = 0
        for lane in range(4):
            total += middle[lane] * (strobe[lane] - strobe_previous[lane])
        return rnd(total, 12)

    def schedule(self, edge, error):
        self.pending.append((edge, error))

    def edge(self, n, ted_kp, ted_ki):
        target = self.target
        if target > self.pi_code:
            self.pi_code += 1
        elif target < self.pi_code:
            self.pi_code -= 1

        raw = ((self.integ + 128) >> 8) - self.prop
        if raw < 0:
            self.target = 0
            self.rail_low = 1
            self.rail_high = 0
        elif raw > 255:
            self.target = 255
            self.rail_low = 0
            self.rail_high = 1
        else:
            self.target = raw
            self.rail_low = 0
            self.rail_high = 0

        pending = self.pending
        if pending and pending[0][0] == n:
            error = pending.popleft()[1]
            integ = self.integ - rnd(error, ted_ki)
            self.integ = 0 if integ < 0 else 65535 if integ > 65535 else integ
            self.prop = rnd(error, ted_kp)


class Nco:
    """32-bit phase accumulator, 24-bit signed frequency word."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.accumulator = 0
        self.word = 0
        self.load_edge = -1
        self.load_word = 0
        self.reset_edge = -1
        self.loaded = 0

    def start(self, coarse_word):
        self.accumulator = 0
        self.word = wrap(coarse_word, 24)

    def edge(self, n, coarse_word):
        """An alignment returns the word to the coarse word at its reset edge."""
        self.accumulator = (self.accumulator + self.word) & 0xFFFFFFFF
        if n == self.load_edge:
            self.word = self.load_word
            self.loaded = 1
        if n == self.reset_edge:
            self.word = wrap(coarse_word, 24)
            self.loaded = 0

    def index(self):
        return (((self.accumulator & 0xFFFFFF) + 8192) >> 14) & 1023


def freq_derotator(sample, index):
    """Derotate both polarizations of one sample by the NCO phase."""
    return rotate_back(sample[0], sample[1], index) + rotate_back(sample[2], sample[3], index)


class PolEqualizer:
    """2x2 butterfly with EQ_TAPS complex taps per filter and sign-error LMS."""

    def __init__(self, eq_taps):
        self.eq_taps = eq_taps
        self.clear()

    def clear(self):
        taps = 4 * self.eq_taps
        self.acc_i = [0] * taps
        self.acc_q = [0] * taps
        self.coef_i = [0] * taps
        self.coef_q = [0] * taps
        self.pending_slot = None
        self.pending_step = None
        self.reload_slot = None
        self.reload_coefficients = None

    def start(self, coefficients):
        for index, (re, im) in enumerate(coefficients):
            self.acc_i[index] = wrap(re, 12) << 8
            self.acc_q[index] = wrap(im, 12) << 8
        self._refresh()

    def reload(self, first_slot, coefficients):
        """An alignment loads the initial coefficients under its first pilot's update, so
        both show from first_slot on."""
        self.reload_slot = first_slot
        self.reload_coefficients = coefficients

    def _refresh(self):
        for index in range(4 * self.eq_taps):
            self.coef_i[index] = _coefficient(self.acc_i[index])
            self.coef_q[index] = _coefficient(self.acc_q[index])

    def output(self, slot, taps):
        """taps[t] = derotated sample (xi, xq, yi, yq) at tap t; returns (yxi, yxq, yyi, yyq)."""
        if self.reload_slot is not None and slot >= self.reload_slot:
            self.start(self.reload_coefficients)
            self.reload_slot = None
            self.reload_coefficients = None
        if self.pending_slot is not None and slot >= self.pending_slot:
            self._apply()
        eq_taps = self.eq_taps
        coef_i = self.coef_i
        coef_q = self.coef_q
        out = []
        for a in (0, 1):
            sum_i = 0
            sum_q = 0
            for b in (0, 1):
                base = (2 * a + b) * eq_taps
                for t in range(eq_taps):
                    sample = taps[t]
                    ui = sample[2 * b]
                    uq = sample[2 * b + 1]
                    ci = coef_i[base + t]
                    cq = coef_q[base + t]
                    sum_i += ci * ui - cq * uq
                    sum_q += ci * uq + cq * ui
            out.append(_sat12((sum_i + 512) >> 10))
            out.append(_sat12((sum_q + 512) >> 10))
        return out

    def train(self, slot, taps, y, references):
        """Form sgn(err) * conj(x) of a valid pilot slot. The step is rounded by the LMS shift
        when it is taken, and lands LMS_DELAY_SLOTS slots after the pilot."""
        products = []
        eq_taps = self.eq_taps
        for a in (0, 1):
            err_i = references[2 * a] - y[2 * a]
            err_q = references[2 * a + 1] - y[2 * a + 1]
            sign_i = 1 if err_i >= 0 else -1
            sign_q = 1 if err_q >= 0 else -1
            for b in (0, 1):
                for t in range(eq_taps):
                    sample = taps[t]
                    xi = sample[2 * b]
                    xq = sample[2 * b + 1]
                    products.append((sign_i * xi + sign_q * xq, sign_q * xi - sign_i * xq))
        self.pending_slot = slot + LMS_DELAY_SLOTS
        self.pending_step = products

    def take_shift(self, lms_shift):
        self.pending_step = [(rnd(v_i, lms_shift), rnd(v_q, lms_shift))
                             for v_i, v_q in self.pending_step]

    def skip(self):
        """The LMS hold drops the pilot's update whole, with the commit that would follow it."""
        self.pending_slot = None
        self.pending_step = None

    def _apply(self):
        for index, (d_i, d_q) in enumerate(self.pending_step):
            self.acc_i[index] = _sat20(self.acc_i[index] + d_i)
            self.acc_q[index] = _sat20(self.acc_q[index] + d_q)
        self.pending_slot = None
        self.pending_step = None
        self._refresh()


def _sat12(value):
    return 2047 if value > 2047 else -2048 if value < -2048 else value


def _sat20(value):
    return 524287 if value > 524287 else -524288 if value < -524288 else value


def _coefficient(acc):
    return _sat12((acc + 128) >> 8)


class SymbolBuffer:
    """Two 256x32 macros (one per polarization), 240 rows in use, and the fill counter."""

    def __init__(self):
        # Power-up contents are unknown, None stands for them
        self.rows = [[None] * 256, [None] * 256]
        self.fill = 0

    def clear(self):
        self.fill = 0

    @staticmethod
    def pack(y_i, y_q, valid, pilot):
        return (pilot << 25) | (valid << 24) | ((y_i & 0xFFF) << 12) | (y_q & 0xFFF)

    def write(self, row, word_x, word_y):
        self.rows[0][row] = word_x
        self.rows[1][row] = word_y
        if self.fill < BUFFER_ROWS:
            self.fill += 1

    def read(self, row):
        filled = row < self.fill
        return filled, self.rows[0][row], self.rows[1][row]


class PilotExtract:
    """Pattern, LMS reference, CORDIC phase and magnitude, unwrap, absolute phase."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.pattern_state = 0
        self.joint_phase = 0
        self.unwrapped = [0, 0]
        self.previous_phase = [0, 0]
        self.have_first = 0

    def start(self, seed):
        """Pattern state at a start or an alignment, which also begins a pilot epoch."""
        self.pattern_state = seed & 0xFFFF
        self.joint_phase = 0
        self.have_first = 0

    def next_pattern(self):
        self.pattern_state, b_x, b_y = pattern_symbols(self.pattern_state)
        return b_x, b_y

    def references(self, b_x, b_y, amplitude):
        index = ((self.joint_phase + 2) >> 2) & 1023
        cosine = COS[index]
        sine = SIN[index]
        out = []
        for br, bi in (b_x, b_y):
            out.append(_sat12((amplitude * (br * cosine - bi * sine) + 1024) >> 11))
            out.append(_sat12((amplitude * (br * sine + bi * cosine) + 1024) >> 11))
        return out

    @staticmethod
    def derotate_pattern(y, b_x, b_y):
        z = []
        for a, (br, bi) in enumerate((b_x, b_y)):
            y_i = y[2 * a]
            y_q = y[2 * a + 1]
            z.append(br * y_i + bi * y_q)
            z.append(br * y_q - bi * y_i)
        return z

    def measure(self, y, b_x, b_y):
        z = self.derotate_pattern(y, b_x, b_y)
        phase_x, mag_x = cordic_vector(z[0], z[1])
        phase_y, mag_y = cordic_vector(z[2], z[3])
        phase_j, _ = cordic_vector(z[0] + z[2], z[1] + z[3])
        return (phase_x, phase_y), (mag_x, mag_y), phase_j

    def unwrap(self, phases, nco_phase):
        """Absolute phases (20 bits) of a valid pilot."""
        nco_part = ((nco_phase + 2048) >> 12) & 0xFFFFF
        absolute = []
        for a in (0, 1):
            if self.have_first:
                step = wrap(phases[a] - self.previous_phase[a], 12)
                self.unwrapped[a] = wrap(self.unwrapped[a] + step, 20)
            else:
                self.unwrapped[a] = phases[a]
            self.previous_phase[a] = phases[a]
            absolute.append(wrap(self.unwrapped[a] + nco_part, 20))
        self.have_first = 1
        return absolute


def history_entry(y_i, y_q, absolute, magnitude, valid, index):
    return (((y_i & 0xFFF) << 52) | ((y_q & 0xFFF) << 40) | ((absolute & 0xFFFFF) << 20)
            | ((magnitude & 0x7FF) << 9) | (valid << 8) | (index & 0xFF))


def entry_fields(entry):
    return {
        "y_i": wrap(entry >> 52, 12),
        "y_q": wrap(entry >> 40, 12),
        "abs": wrap(entry >> 20, 20),
        "mag": (entry >> 9) & 0x7FF,
        "valid": (entry >> 8) & 1,
        "index": entry & 0xFF,
    }


def freq_estimator(absolute, old_entries, row, pilot_count, pilot_valid):
    """New frequency word from pilot p's absolute phases and the entries of pilot p - 128
    (read from row), or None when the baseline is not usable."""
    if not pilot_valid or pilot_count < BASELINE + 1 or None in old_entries:
        return None
    total = 0
    for a in (0, 1):
        fields = entry_fields(old_entries[a])
        if not fields["valid"] or fields["index"] != row:
            return None
        total += wrap(absolute[a] - fields["abs"], 20)
    # The rounded sum is kept in 19 bits, as the RTL does
    return wrap((total + 2) >> 2, 19)


class PhaseSmoother:
    """13-pilot mean of wrapped offsets and linear interpolation between pilots. Pilots are
    numbered in the order of capture since the start, and each carries its epoch."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.phases = ([], [])
        self.valid = []
        self.epochs = []
        self.epoch_ends = {}
        self.smoothed_cache = {}

    def captured(self):
        return len(self.valid)

    def close_epoch(self, epoch):
        """A committed alignment ends the epoch at the last pilot captured, so windows that
        reach past it are invalid before the next pilot arrives."""
        self.epoch_ends[epoch] = len(self.valid) - 1

    def add(self, phases, valid, epoch):
        self.phases[0].append(phases[0])
        self.phases[1].append(phases[1])
        self.valid.append(valid)
        self.epochs.append(epoch)

    def smoothed(self, p):
        """(S_x, S_y) of the pilot captured p-th, or None when it is not valid."""
        if p in self.smoothed_cache:
            return self.smoothed_cache[p]
        if p < 6:
            return None
        window = range(p - 6, p + 7)
        known = [q for q in window if q < len(self.valid)]
        epoch = self.epochs[p - 6]
        if p + 6 > self.epoch_ends.get(epoch, p + 6):
            result = None
        elif not all(self.valid[q] and self.epochs[q] == epoch for q in known):
            result = None
        elif len(known) < 13:
            raise RuntimeError("phase smoother needs pilot %d before it arrived" % (p + 6))
        else:
            result = tuple(smooth_phase(self.phases[a][p - 6:p + 7]) for a in (0, 1))
        self.smoothed_cache[p] = result
        return result

    def slot_phase(self, p, r):
        """Phase of a slot r slots after the pilot captured p-th; (phi_x, phi_y) or None."""
        here = self.smoothed(p)
        if here is None:
            return None
        if r == 0:
            return here
        after = self.smoothed(p + 1)
        if after is None:
            return None
        return tuple(interpolate(here[a], after[a], r) for a in (0, 1))


def smooth_phase(window):
    """window = psi[p-6 .. p+6] of one polarization."""
    centre = window[6]
    total = 0
    for phase in window:
        total += wrap(phase - centre, 12)
    return (centre + ((5041 * total + 32768) >> 16)) & 4095


def interpolate(here, after, r):
    return (here + ((r * wrap(after - here, 12) + 16) >> 5)) & 4095


def phase_derotator(y_i, y_q, phase):
    return rotate_back(y_i, y_q, ((phase + 2) >> 2) & 1023)


def snu_scaler(value, scale):
    out = (value * scale + 128) >> 8
    return 32767 if out > 32767 else -32768 if out < -32768 else out
