"""Cycle-accurate reference model of qrx_dsp at its ports."""

import heapq
from collections import deque

from .control import (ApbRegs, CfgSync, PilotHistory, ResetSync,
                      HISTORY_READ_REQUEST, HISTORY_WRITE_REQUEST)
from .datapath import (BASELINE, BUFFER_READ_EDGE, BUFFER_ROWS, BUFFER_WRITE_EDGE,
                       FREQ_LOAD_EDGE, LMS_DELAY_SLOTS, LMS_SHIFT_EDGE, OUTPUT_EDGE,
                       PILOT_SPACING, SNU_SCALE_EDGE, TED_UPDATE_EDGE,
                       Nco, PhaseSmoother, PilotExtract, PolEqualizer, SymbolBuffer,
                       TimingRecovery, freq_derotator, freq_estimator, history_entry,
                       phase_derotator, snu_scaler)
from .fixed import wrap

# Alignment command: slots of lead, and the span of an 8-bit pilot index and a 5-bit offset
ALIGN_LEAD = 64
ALIGN_SPAN = 1 << 13
# The grid switches this many slots before the command's pilot, where the command commits
ALIGN_SWITCH = 31
INDEX_SPAN = 1 << 21

ZERO_SAMPLE = (0, 0, 0, 0)


class Grid:
    """Pilot grid in force from one slot on: the offset, the slot of its first pilot, the
    capture number of that pilot (set when it is captured) and the pattern state that it loads.
    The grid of a start loads the seed at s0 instead."""

    def __init__(self, offset, first_pilot, epoch, state=None, base=None):
        self.offset = offset
        self.first_pilot = first_pilot
        self.epoch = epoch
        self.state = state
        self.base = base

    def slot(self, k):
        """(sym_count, pilot, pilot index, capture number of the pilot at or before k, r)"""
        count = (k - self.offset) % INDEX_SPAN
        r = count % PILOT_SPACING
        pilot = 1 if k >= self.first_pilot and r == 0 else 0
        before = None
        if k >= self.first_pilot and self.base is not None:
            before = self.base + (k - self.first_pilot) // PILOT_SPACING
        return count & 0xFFFF, pilot, count // PILOT_SPACING, before, r


class ClkDatapath:
    """Everything that the clk-domain clear (reset or run = 0) returns to its reset state."""

    def __init__(self, eq_taps, history):
        self.eq_taps = eq_taps
        self.history = history
        self.timing = TimingRecovery()
        self.nco = Nco()
        self.equalizer = PolEqualizer(eq_taps)
        self.buffer = SymbolBuffer()
        self.pilots = PilotExtract()
        self.smoother = PhaseSmoother()
        self.events = []
        self.event_count = 0
        # Every pilot measured, across restarts (for tests and summaries, not a port)
        self.pilot_log = []
        # Alignments that fired: (edge c_k of the firing slot, k_f, state, offset)
        self.align_log = []
        self.align_missed = 0
        self.is_clear = False
        self.clear()

    def clear(self, n=-1, reset=True):
        """A clear at edge n, by a clk-domain reset or by run = 0."""
        self.timing.clear_edge(reset)
        if reset:
            self.align_missed = 0
        if self.is_clear:
            return
        self.history.cancel_after(n)
        self.timing.clear()
        self.nco.clear()
        self.equalizer.clear()
        self.buffer.clear()
        self.pilots.clear()
        self.smoother.clear()
        self.events = []

        # adc_capture and the slot timer
        self.seen_valid = 0
        self.started = 0
        self.s0 = None
        self.samples = [ZERO_SAMPLE] * 2
        self.valid_before = 0
        self.derotated = [ZERO_SAMPLE] * 2
        self.slot_nco_phase = 0
        self.previous_slot_valid = 0

        # Pilot grid, and the one a committed command switches to
        self.grid = None
        self.next_grid = None

        # Slot words on their way to the buffer and from it to the output
        self.buffer_writes = deque()
        self.buffer_reads = deque()
        self.slot_grid = deque()
        self.scales = deque()

        # output_framer
        self.sym_valid = 0
        self.sym_pilot = 0
        self.sym_count = 0
        self.sym_data = ZERO_SAMPLE

        # Alignment command: (k_f, state, offset) while armed and not yet committed
        self.align_command = None
        self.align_pending = 0
        self.is_clear = True

    def schedule(self, edge, action, *arguments):
        self.event_count += 1
        heapq.heappush(self.events, (edge, self.event_count, action, arguments))

    def edge(self, n, adc_valid, sample, shadow):
        self.is_clear = False
        code_ready = self.timing.pi_code == 128
        self.timing.edge(n, shadow.ted_kp, shadow.ted_ki)

        # adc_capture: samples[0] is the newest before this edge. The first valid sample is
        # taken only once pi_code has come back to 128. With parity 1 the slot timer starts one
        # edge after it.
        if not self.started:
            first = adc_valid and code_ready
            begin = self.seen_valid if shadow.parity else first
            self.seen_valid |= first
            if not begin:
                self._shift(sample, adc_valid)
                return
            self.started = 1
            self.s0 = n
        s0 = self.s0

        nco = self.nco
        if n == s0:
            offset = shadow.pilot_offset
            self.grid = Grid(offset, offset, 0, base=0)
            nco.start(shadow.coarse_word)
            self.equalizer.start(shadow.coefficients)
            self.pilots.start(shadow.seed)
        else:
            nco.edge(n, shadow.coarse_word)

        rel = n - s0
        derotated = freq_derotator(sample, nco.index())

        if rel & 1 == 0:
            self.slot_nco_phase = nco.accumulator
            self._commit(n, rel >> 1)
        else:
            self._slot(n, rel >> 1, adc_valid, sample, derotated, shadow)

        # symbol_buffer: slot k is written at c + 12 and read back at c + 491
        writes = self.buffer_writes
        if writes and writes[0][0] == n:
            _, row, word_x, word_y = writes.popleft()
            self.buffer.write(row, word_x, word_y)
        if rel >= BUFFER_READ_EDGE and (rel - BUFFER_READ_EDGE) & 1 == 0:
            slot = (rel - BUFFER_READ_EDGE) >> 1
            filled, word_x, word_y = self.buffer.read(slot % BUFFER_ROWS)
            self.buffer_reads.append((slot, filled, word_x, word_y))
        if rel >= SNU_SCALE_EDGE and (rel - SNU_SCALE_EDGE) & 1 == 0:
            self.scales.append(shadow.snu_scale)

        # Pilot path events
        events = self.events
        while events and events[0][0] == n:
            _, _, action, arguments = heapq.heappop(events)
            action(n, shadow, *arguments)

        # output_framer
        if rel >= OUTPUT_EDGE:
            if (rel - OUTPUT_EDGE) & 1 == 0:
                self._output_framer(self.scales.popleft())
            else:
                self.sym_valid = 0
                self.sym_data = ZERO_SAMPLE

        self.derotated[1] = self.derotated[0]
        self.derotated[0] = derotated
        self._shift(sample, adc_valid)

    # Alignment command

    def command(self, n, shadow):
        """An alignment command brought by the shadow load at edge n > s0, with the datapath
        running. k_e is the slot of edge n. It replaces an armed command, but not one that has
        already committed."""
        slot = (n - self.s0) >> 1
        distance = (PILOT_SPACING * shadow.align_index + shadow.align_offset - slot) % ALIGN_SPAN
        if ALIGN_LEAD <= distance < ALIGN_SPAN // 2:
            self.align_command = (slot + distance, shadow.align_state, shadow.align_offset)
            self.align_pending = 1
            self.align_missed = 0
        else:
            self.align_command = None
            self.align_pending = 0
            self.align_missed = 1

    def _commit(self, n, slot):
        """Edge c_k of slot k: an armed command commits at c_{k_f - 31}."""
        command = self.align_command
        if command is None or slot != command[0] - ALIGN_SWITCH:
            return
        fire, state, offset = command
        self.align_command = None
        self.align_pending = 0
        self.next_grid = Grid(offset, fire, self.grid.epoch + 1, state=state)
        self.smoother.close_epoch(self.grid.epoch)
        self.nco.reset_edge = n + 2 * ALIGN_SWITCH + 1

    def _shift(self, sample, adc_valid):
        self.samples[1] = self.samples[0]
        self.samples[0] = sample
        self.valid_before = adc_valid

    def _slot(self, n, slot, adc_valid, sample, derotated, shadow):
        """The phase-1 sample of slot k has just been captured (edge c_k + 1)."""
        c = n - 1
        samples = self.samples
        slot_valid = 1 if adc_valid and self.valid_before else 0

        # timing_recovery: the strobe is this edge's phase-1 sample, the middle is sample c
        if slot >= 1:
            error = 0
            if slot_valid and self.previous_slot_valid:
                error = TimingRecovery.gardner(sample, samples[1], samples[0])
            self.timing.schedule(n + TED_UPDATE_EDGE, error)
        self.previous_slot_valid = slot_valid

        # pol_equalizer
        taps = [derotated, self.derotated[0], self.derotated[1] if slot else ZERO_SAMPLE]
        y = self.equalizer.output(slot, taps)

        # pilot_timer: a committed command's grid from slot k_f - 31 on
        if self.next_grid is not None and slot == self.next_grid.first_pilot - ALIGN_SWITCH:
            self.grid = self.next_grid
            self.next_grid = None
        grid = self.grid
        count, pilot, index, _, _ = grid.slot(slot)
        if pilot:
            self._pilot_extract(c, slot, index, taps, y, slot_valid, shadow)
        self.slot_grid.append((slot, grid))

        word_x = SymbolBuffer.pack(y[0], y[1], slot_valid, pilot)
        word_y = SymbolBuffer.pack(y[2], y[3], slot_valid, pilot)
        self.buffer_writes.append((c + BUFFER_WRITE_EDGE, slot % BUFFER_ROWS, word_x, word_y))

    def _pilot_extract(self, c, slot, p, taps, y, slot_valid, shadow):
        """pilot_extract at pilot slot k (c = c_k); this is edge c + 1."""
        pilots = self.pilots
        grid = self.grid
        capture = self.smoother.captured()

        # The first pilot of an alignment loads the command's state and begins an epoch
        if grid.base is None:
            grid.base = capture
            pilots.start(grid.state)
            self.align_log.append((c, slot, grid.state, grid.offset))
            self.schedule(c + LMS_SHIFT_EDGE, self._reload_coefficients, slot + LMS_DELAY_SLOTS)
        b_x, b_y = pilots.next_pattern()

        # LMS reference from the amplitude taken at c + 1 and the last valid joint phase
        if slot_valid:
            references = pilots.references(b_x, b_y, shadow.pilot_amplitude)
            self.equalizer.train(slot, taps, y, references)
            self.schedule(c + LMS_SHIFT_EDGE, self._decide_update)

        phases, magnitudes, joint = pilots.measure(y, b_x, b_y)
        if slot_valid:
            absolute = pilots.unwrap(phases, self.slot_nco_phase)
            pilots.joint_phase = joint
        else:
            absolute = (0, 0)
        self.smoother.add(phases, slot_valid, grid.epoch)

        entries = (history_entry(y[0], y[1], absolute[0], magnitudes[0], slot_valid, p),
                   history_entry(y[2], y[3], absolute[1], magnitudes[1], slot_valid, p))
        self.pilot_log.append((p, c, slot_valid, phases, magnitudes, absolute, joint, entries))
        self.history.request(c + HISTORY_READ_REQUEST, c + HISTORY_WRITE_REQUEST, p & 255, entries)
        count = min(capture - grid.base + 1, 65535)
        self.schedule(c + HISTORY_READ_REQUEST, self._freq_estimator, p, count, slot_valid,
                      absolute, c)

    def _decide_update(self, n, shadow):
        """Edge c_p + 11: the hold drops the pilot's update, or the LMS shift rounds it."""
        if shadow.lms_hold:
            self.equalizer.skip()
        else:
            self.equalizer.take_shift(shadow.lms_shift)

    def _reload_coefficients(self, n, shadow, first_slot):
        self.equalizer.reload(first_slot, shadow.coefficients)

    def _freq_estimator(self, n, shadow, p, count, slot_valid, absolute, c):
        """Estimator read of pilot p - 128's entries (request edge c_p + 12)."""
        row = (p - BASELINE) & 255
        old = (self.history.read(0, row), self.history.read(1, row))
        word = freq_estimator(absolute, old, row, count, slot_valid)
        if word is not None:
            self.nco.load_edge = c + FREQ_LOAD_EDGE
            self.nco.load_word = word

    def _output_framer(self, scale):
        """Load the output registers with slot k (edge c_k + 501)."""
        slot, filled, word_x, word_y = self.buffer_reads.popleft()
        grid_slot, grid = self.slot_grid.popleft()
        assert grid_slot == slot
        count, pilot, _, before, r = grid.slot(slot)
        self.sym_count = count
        self.sym_pilot = pilot
        slot_valid = filled and (word_x >> 24) & 1
        phase = self.smoother.slot_phase(before, r) if before is not None else None
        if not slot_valid or phase is None:
            self.sym_valid = 0
            self.sym_data = ZERO_SAMPLE
            return
        out = []
        for word, phi in ((word_x, phase[0]), (word_y, phase[1])):
            y_i = wrap(word >> 12, 12)
            y_q = wrap(word, 12)
            d_i, d_q = phase_derotator(y_i, y_q, phi)
            out.append(snu_scaler(d_i, scale))
            out.append(snu_scaler(d_q, scale))
        self.sym_valid = 1
        self.sym_data = tuple(out)


class QrxModel:
    """qrx_dsp at its ports, as the testbench clocks it. With pclk_ratio R, clk rising edge n
    falls at (n + 0.5) P and pclk rising edge j at (R j + 0.75) P, so pclk edge j comes a
    quarter period after clk edge R j. Each edge captures the inputs driven at the falling edge
    before it, and a synchronizer flop samples the other domain as it stands after that domain's
    last edge. The 1.0 GHz part runs at R = 10 and the 1.1 GHz grade at R = 11."""

    CLK_FIRST_EDGE = 0.5
    PCLK_FIRST_EDGE = 0.75

    def __init__(self, eq_taps=2, pclk_ratio=10):
        self.eq_taps = eq_taps
        self.pclk_ratio = pclk_ratio
        self.clk_reset = ResetSync()
        self.pclk_reset = ResetSync()
        self.cfg_sync = CfgSync(eq_taps)
        self.history = PilotHistory()
        self.datapath = ClkDatapath(eq_taps, self.history)
        self.apb = ApbRegs(eq_taps)
        self.clk_edges = 0
        self.pclk_edges = 0

    def run_cycle(self, clk_inputs, pclk_inputs):
        """Take clk edge n with clk_inputs (rst_n, adc_valid, adc_xi, adc_xq, adc_yi, adc_yq),
        then every pclk edge that comes before clk edge n + 1, with pclk_inputs (presetn, psel,
        penable, pwrite, paddr, pwdata). Returns the number of pclk edges taken (0 or 1)."""
        self.clk_edge(*clk_inputs)
        next_clk = self.clk_edges + self.CLK_FIRST_EDGE
        taken = 0
        while self.pclk_ratio * self.pclk_edges + self.PCLK_FIRST_EDGE < next_clk:
            self.pclk_edge(*pclk_inputs)
            taken += 1
        return taken

    # clk domain

    def clk_edge(self, rst_n, adc_valid, adc_xi, adc_xq, adc_yi, adc_yq):
        n = self.clk_edges
        self.clk_edges = n + 1
        in_reset = self.clk_reset.edge(rst_n)
        datapath = self.datapath
        rails = (datapath.timing.rail_low, datapath.timing.rail_high)
        shadow = self.cfg_sync.shadow
        if in_reset or not shadow.run:
            datapath.clear(n, in_reset)
        else:
            sample = (adc_xi << 2, adc_xq << 2, adc_yi << 2, adc_yq << 2)
            datapath.edge(n, 1 if adc_valid else 0, sample, shadow)
        self.history.clk_edge(n, in_reset, self.apb.host_request, self.apb.host_address)
        self.cfg_sync.clk_edge(in_reset, rails)

        # A new ALIGN_INDEX count in the shadows is a command. It counts only while the
        # datapath runs (started before this edge) and is not cleared by the same load.
        loaded = self.cfg_sync.shadow
        if not in_reset and loaded.align_count != shadow.align_count:
            if loaded.run and shadow.run and datapath.started and n > datapath.s0:
                datapath.command(n, loaded)

    def clk_outputs(self):
        """(pi_code, sym_valid, sym_pilot, sym_count, sym_xi, sym_xq, sym_yi, sym_yq)"""
        datapath = self.datapath
        return (datapath.timing.pi_code, datapath.sym_valid, datapath.sym_pilot,
                datapath.sym_count) + datapath.sym_data

    # pclk domain

    def pclk_edge(self, presetn, psel, penable, pwrite, paddr, pwdata):
        self.pclk_edges += 1
        in_reset = self.pclk_reset.edge(presetn)
        clk_view = {
            "clk_reset": self.clk_reset.level(),
            "freq_locked": self.datapath.nco.loaded,
            "rail_low": self.cfg_sync.rail_held[0],
            "rail_high": self.cfg_sync.rail_held[1],
            "align_pending": self.datapath.align_pending,
            "align_missed": self.datapath.align_missed,
            "host_ack": self.history.ack,
            "host_data": self.history.data,
        }
        self.cfg_sync.pclk_edge(in_reset, self.apb.live())
        self.apb.pclk_edge(in_reset, psel, penable, pwrite, paddr, pwdata, clk_view)

    def apb_outputs(self):
        """(prdata, pready, pslverr, known) after the last pclk edge. known is False when
        prdata carries history contents never written since power-up."""
        return self.apb.response()
