"""Dual-polarization CV-QKD channel and ADC for the qrx_dsp cases."""

import math
from dataclasses import dataclass

import numpy as np

from model.fixed import pattern_symbols

PILOT_SPACING = 32
PULSE_SPAN = 5
PULSE_STEPS = 512


@dataclass
class ChannelConfig:
    seed: int = 1
    pilot_amplitude: float = 256.0      # per quadrature, 10-bit ADC LSB
    data_sigma: float = 14.0            # Gaussian modulation per quadrature, ADC LSB
    shot_sigma: float = 12.0            # shot noise per lane and sample, ADC LSB
    gain: float = 1.0
    rolloff: float = 0.35
    freq_offset_hz: float = 0.0
    linewidth_hz: float = 0.0           # sum of both lasers
    carrier_phase: float = 0.0          # turns
    pol_angle: float = 0.0              # radians, pi/2 swaps the polarizations
    pol_phase: float = 0.0              # radians
    timing_offset: float = 0.5          # symbol centre after its odd line, clk periods


def raised_cosine(t, rolloff):
    """Raised-cosine pulse, t in symbols."""
    if abs(t) < 1e-12:
        return 1.0
    sinc = math.sin(math.pi * t) / (math.pi * t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    if abs(denominator) < 1e-9:
        return sinc * math.pi / 4.0
    return sinc * math.cos(math.pi * rolloff * t) / denominator


class Channel:
    """Transmitter, fibre and ADC. sample(line, pi_code) returns the four 10-bit lanes of the
    sample at the pins in that clk line. Symbol n is centred at 2 n + 1 + timing offset (in clk
    periods from line 0), and pi_code c delays the sampling instant by c / 256 of a clk period.
    The odd lines carry the strobe samples, so the loop settles near pi_code = 256 * offset."""

    def __init__(self, config):
        self.config = config
        self.rng = np.random.default_rng(config.seed)
        self.pulse = [raised_cosine((index - PULSE_SPAN * PULSE_STEPS) / PULSE_STEPS,
                                    config.rolloff)
                      for index in range(2 * PULSE_SPAN * PULSE_STEPS + 1)]
        self.symbols = []           # (xi, xq, yi, yq, pilot)
        self.alignments = []        # (first pilot symbol, seed, pattern position)
        self.pattern = {}
        self.noise = []
        self.noise_index = 0
        self.phase_noise = 0.0
        self.phase_step = math.sqrt(2 * math.pi * config.linewidth_hz * 1e-9)
        self.last_line = -1
        self.timing = config.timing_offset
        self.drift = 0.0
        self.drift_schedule = []
        self._set_polarization(config.pol_angle, config.pol_phase)

    def _set_polarization(self, angle, phase):
        c = math.cos(angle)
        s = math.sin(angle)
        self.jones = (complex(c * math.cos(phase), c * math.sin(phase)),
                      complex(-s * math.cos(phase), s * math.sin(phase)),
                      complex(s * math.cos(phase), s * math.sin(phase)),
                      complex(c * math.cos(phase), -c * math.sin(phase)))

    # Transmitter

    def align(self, first_pilot_symbol, seed, position=0):
        """Pilots from first_pilot_symbol on, every 32 symbols, pattern from seed, which is the
        state of the transmitter's pattern at its pilot number position."""
        if first_pilot_symbol < len(self.symbols):
            raise ValueError("pilot alignment set after its symbols were sent")
        self.alignments.append((first_pilot_symbol, seed & 0xFFFF, position))

    def report(self, line):
        """What the transmitter tells over the classical channel, with the fibre delay known:
        the line at which its pilot nearest to line reaches the receiver's pins, and that
        pilot's number in its pattern."""
        start, _, position = self.alignments[-1]
        number = max(0, int(round((line / 2.0 - start) / PILOT_SPACING)))
        return 2 * (start + PILOT_SPACING * number), position + number

    def _pilot_symbols(self, n):
        """Pattern symbols (b_x, b_y) of symbol n, or None for a data symbol."""
        alignment = None
        for start, seed, _ in self.alignments:
            if n >= start:
                alignment = (start, seed)
        if alignment is None or (n - alignment[0]) % PILOT_SPACING:
            return None
        states = self.pattern.setdefault(alignment, [alignment[1]])
        index = (n - alignment[0]) // PILOT_SPACING
        while len(states) <= index:
            states.append(pattern_symbols(states[-1])[0])
        _, b_x, b_y = pattern_symbols(states[index])
        return b_x, b_y

    def _extend_symbols(self, upto):
        config = self.config
        while len(self.symbols) <= upto:
            n = len(self.symbols)
            pilot = self._pilot_symbols(n)
            if pilot is not None:
                a = config.pilot_amplitude
                (bxr, bxi), (byr, byi) = pilot
                self.symbols.append((a * bxr, a * bxi, a * byr, a * byi, 1))
            else:
                sigma = config.data_sigma
                self.symbols.append((sigma * self._gauss(), sigma * self._gauss(),
                                     sigma * self._gauss(), sigma * self._gauss(), 0))

    def symbol(self, n):
        self._extend_symbols(n)
        return self.symbols[n]

    # Fibre and ADC

    def _gauss(self):
        if self.noise_index >= len(self.noise):
            self.noise = self.rng.normal(0.0, 1.0, 65536).tolist()
            self.noise_index = 0
        value = self.noise[self.noise_index]
        self.noise_index += 1
        return value

    def step_carrier(self, turns):
        """Carrier phase step, from the next sample on."""
        self.config.carrier_phase += turns

    def drift_from(self, line, schedule):
        """Timing drift steps (offset from line, clk periods per line)."""
        self.drift_schedule = sorted((line + offset, rate) for offset, rate in schedule)

    def advance(self, line):
        """Carrier phase noise and timing drift up to this line."""
        while self.last_line < line:
            self.last_line += 1
            while self.drift_schedule and self.drift_schedule[0][0] <= self.last_line:
                self.drift = self.drift_schedule.pop(0)[1]
            self.timing += self.drift
            if self.phase_step:
                self.phase_noise += self.phase_step * self._gauss()

    def sample(self, line, pi_code):
        config = self.config
        self.advance(line)
        t = line + pi_code / 256.0
        u = (t - 1.0 - self.timing) / 2.0
        base = math.floor(u)
        self._extend_symbols(base + PULSE_SPAN + 1)
        pulse = self.pulse
        symbols = self.symbols
        xi = xq = yi = yq = 0.0
        for n in range(max(0, base - PULSE_SPAN + 1), base + PULSE_SPAN + 1):
            g = pulse[int(round((u - n) * PULSE_STEPS)) + PULSE_SPAN * PULSE_STEPS]
            s = symbols[n]
            xi += g * s[0]
            xq += g * s[1]
            yi += g * s[2]
            yq += g * s[3]
        x = complex(xi, xq)
        y = complex(yi, yq)
        j = self.jones
        out_x = j[0] * x + j[1] * y
        out_y = j[2] * x + j[3] * y
        turns = config.carrier_phase + config.freq_offset_hz * 1e-9 * t
        phase = 2 * math.pi * turns + self.phase_noise
        rotation = complex(math.cos(phase), math.sin(phase)) * config.gain
        out_x *= rotation
        out_y *= rotation
        sigma = config.shot_sigma
        lanes = (out_x.real + sigma * self._gauss(), out_x.imag + sigma * self._gauss(),
                 out_y.real + sigma * self._gauss(), out_y.imag + sigma * self._gauss())
        return tuple(quantize(v) for v in lanes)


def quantize(value):
    code = int(math.floor(value + 0.5))
    return 511 if code > 511 else -512 if code < -512 else code
