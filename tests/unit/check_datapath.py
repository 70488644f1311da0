#!/usr/bin/env python3
"""Checks a datapath_tb trace, edge by edge, against the reference model's clk datapath."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model.control import PilotHistory  # noqa: E402
from model.datapath import (LMS_DELAY_SLOTS, LMS_SHIFT_EDGE, phase_derotator,  # noqa: E402
                            snu_scaler)
from model.fixed import wrap  # noqa: E402
from model.qrx_model import ALIGN_SWITCH, ClkDatapath, ZERO_SAMPLE  # noqa: E402
from model.settings import Settings  # noqa: E402

OUTPUTS = ["line", "pi_code", "rail_low", "rail_high", "started", "slot_run", "load_even",
           "eq_strobe", "eq_slot_valid", "eq_pilot", "eq_epoch", "eq_pilot_index", "eq_yx_i",
           "eq_yx_q", "eq_yy_i", "eq_yy_q", "eq_nco_phase", "early_count", "early_filled",
           "sym_xi", "sym_xq", "sym_yi", "sym_yq", "sym_pilot", "sym_valid", "sym_count"]
INPUTS = ["reset", "clear", "xi", "xq", "yi", "yq", "valid", "parity", "kp", "ki", "lms_shift",
          "offset", "coarse", "scale", "ref_xi", "ref_xq", "ref_yi", "ref_yq", "freq_word",
          "load", "phase_x", "phase_y", "phase_valid", "grid_switch", "switch_offset",
          "coarse_reload", "taps"]
SIGNED_16 = ("sym_xi", "sym_xq", "sym_yi", "sym_yq")

# Edges at the datapath's own ports, counted from c_k, the capture edge of slot k's phase-0
# sample. The model keeps these inside qrx_dsp, so they come from the unit timing.
EQ_OUTPUT = 10
PHASE_SAMPLE = 493
EARLY_COUNT = 490
EARLY_FIRST_SLOT = 2

CLEARED = dict(rail_low=0, rail_high=0, started=0, slot_run=0, load_even=1, eq_strobe=0,
               eq_slot_valid=0, eq_pilot=0, eq_epoch=0, eq_pilot_index=0, eq_yx_i=0, eq_yx_q=0,
               eq_yy_i=0, eq_yy_q=0, eq_nco_phase=0, early_filled=0, sym_xi=0, sym_xq=0,
               sym_yi=0, sym_yq=0, sym_pilot=0, sym_valid=0, sym_count=0)


class BenchError(Exception):
    """The trace drives the datapath outside the way qrx_dsp drives it."""


def known(text):
    """An output with unknown bits (a four-state simulator's x or z) is None."""
    try:
        return int(text)
    except ValueError:
        return None


class Trace:
    def __init__(self, path):
        self.outputs = []
        self.inputs = []
        self.coefficients = []
        for text in open(path):
            fields = text.split()
            if len(fields) != len(OUTPUTS) + len(INPUTS) + 1:
                raise SystemExit(f"unreadable trace line: {text.strip()}")
            self.outputs.append(dict(zip(OUTPUTS, map(known, fields[:len(OUTPUTS)]))))
            self.inputs.append(dict(zip(INPUTS, map(int, fields[len(OUTPUTS):-1]))))
            self.coefficients.append(int(fields[-1], 16))
        if not self.outputs:
            raise SystemExit("empty trace")
        self.taps = self.inputs[0]["taps"]

    def __len__(self):
        return len(self.outputs)

    def at(self, edge, name):
        """Input value that edge takes."""
        return self.inputs[edge - 1][name]

    def settings(self, edge):
        taps = self.taps
        packed = self.coefficients[edge - 1]
        coefficients = tuple((wrap(packed >> (24 * i), 12), wrap(packed >> (24 * i + 12), 12))
                             for i in range(4 * taps))
        return Settings(run=1, parity=self.at(edge, "parity"), lms_hold=0,
                        ted_kp=self.at(edge, "kp"), ted_ki=self.at(edge, "ki"),
                        lms_shift=self.at(edge, "lms_shift"),
                        pilot_offset=self.at(edge, "offset"), pilot_amplitude=0, seed=0,
                        coarse_word=self.at(edge, "coarse"), snu_scale=self.at(edge, "scale"),
                        coefficients=coefficients, align_state=0, align_offset=0,
                        align_index=0, align_count=0)


class PortDatapath(ClkDatapath):
    """The model's clk datapath with the pilot path replaced by the bench's ports: the LMS
    references, frequency word loads and slot phases come from the trace, and a grid_switch
    commits an alignment as align_control would."""

    def __init__(self, trace):
        super().__init__(trace.taps, PilotHistory())
        self.trace = trace
        self.records = {}

    def clear(self, n=-1, reset=True):
        super().clear(n, reset)
        self.records = {}

    def step(self, n):
        trace = self.trace
        if trace.at(n, "clear"):
            self.clear(n, trace.at(n, "reset"))
            if trace.at(n, "grid_switch") or trace.at(n, "coarse_reload"):
                raise BenchError(f"edge {n}: alignment strobe during a clear")
            return
        if trace.at(n, "reset"):
            raise BenchError(f"edge {n}: reset without clear")

        running = self.started and n > self.s0
        if trace.at(n, "grid_switch"):
            if not running or (n - self.s0) & 1:
                raise BenchError(f"edge {n}: grid_switch away from an even edge of a run")
            slot = (n - self.s0) >> 1
            offset = trace.at(n, "switch_offset")
            if (slot - 1 - offset) % 32:
                raise BenchError(f"edge {n}: grid_switch after slot {slot - 1} to offset {offset}")
            self.align_command = (slot + ALIGN_SWITCH, 0, offset)
        reload = running and n == self.nco.reset_edge
        if trace.at(n, "coarse_reload") != reload:
            raise BenchError(f"edge {n}: coarse_reload is {trace.at(n, 'coarse_reload')}, "
                             f"the alignment asks for {int(reload)}")
        if running and trace.at(n, "load"):
            self.nco.load_edge = n
            self.nco.load_word = wrap(trace.at(n, "freq_word"), 24)

        sample = tuple(trace.at(n, lane) << 2 for lane in ("xi", "xq", "yi", "yq"))
        self.edge(n, trace.at(n, "valid"), sample, trace.settings(n))

    def _slot(self, n, slot, adc_valid, sample, derotated, shadow):
        super()._slot(n, slot, adc_valid, sample, derotated, shadow)
        _, _, word_x, word_y = self.buffer_writes[-1]
        _, grid = self.slot_grid[-1]
        self.records[slot] = (word_x, word_y, grid, self.slot_nco_phase)

    def _pilot_extract(self, c, slot, p, taps, y, slot_valid, shadow):
        """Pilot slot k at edge c + 1. The first pilot of an alignment reloads the
        coefficients, and a valid pilot trains on the references at the ports at c + 11."""
        grid = self.grid
        if grid.base is None:
            grid.base = 0
            self.schedule(c + LMS_SHIFT_EDGE, self._reload_coefficients, slot + LMS_DELAY_SLOTS)
        if slot_valid:
            self.schedule(c + LMS_SHIFT_EDGE, self._train, slot, list(taps), list(y))

    def _train(self, n, shadow, slot, taps, y):
        references = [self.trace.at(n, name) for name in ("ref_xi", "ref_xq", "ref_yi", "ref_yq")]
        self.equalizer.train(slot, taps, y, references)
        self.equalizer.take_shift(shadow.lms_shift)

    def _output_framer(self, scale):
        """Slot k's symbol at c + 501, derotated by the phases at the ports at c + 493."""
        slot, filled, word_x, word_y = self.buffer_reads.popleft()
        grid_slot, grid = self.slot_grid.popleft()
        assert grid_slot == slot
        count, pilot, _, _, _ = grid.slot(slot)
        self.sym_count = count
        self.sym_pilot = pilot
        edge = self.s0 + 2 * slot + PHASE_SAMPLE
        valid = filled and (word_x >> 24) & 1 and self.trace.at(edge, "phase_valid")
        if not valid:
            self.sym_valid = 0
            self.sym_data = ZERO_SAMPLE
            return
        out = []
        for word, name in ((word_x, "phase_x"), (word_y, "phase_y")):
            parts = phase_derotator(wrap(word >> 12, 12), wrap(word, 12), self.trace.at(edge, name))
            out += [snu_scaler(part, scale) for part in parts]
        self.sym_valid = 1
        self.sym_data = tuple(out)

    def outputs(self, n):
        """Expected outputs after edge n; early_count is left out while early_filled is 0."""
        timing = self.timing
        values = dict(CLEARED)
        values.update(pi_code=timing.pi_code, rail_low=timing.rail_low,
                      rail_high=timing.rail_high)
        if self.is_clear:
            return values
        values.update(started=self.seen_valid, slot_run=self.started)
        if not self.started:
            return values

        rel = n - self.s0
        values.update(load_even=rel & 1, sym_pilot=self.sym_pilot, sym_valid=self.sym_valid,
                      sym_count=self.sym_count)
        values.update(zip(("sym_xi", "sym_xq", "sym_yi", "sym_yq"), self.sym_data))
        if rel >= EQ_OUTPUT:
            slot = (rel - EQ_OUTPUT) >> 1
            word_x, word_y, grid, phase = self.records[slot]
            _, pilot, index, _, _ = grid.slot(slot)
            epoch = pilot and grid.epoch > 0 and slot == grid.first_pilot
            values.update(eq_strobe=int(rel & 1 == 0), eq_slot_valid=(word_x >> 24) & 1,
                          eq_pilot=pilot, eq_epoch=int(epoch), eq_pilot_index=index,
                          eq_yx_i=wrap(word_x >> 12, 12), eq_yx_q=wrap(word_x, 12),
                          eq_yy_i=wrap(word_y >> 12, 12), eq_yy_q=wrap(word_y, 12),
                          eq_nco_phase=phase)
        slot = (rel - EARLY_COUNT) >> 1
        if slot >= EARLY_FIRST_SLOT:
            count = self.records[slot][2].slot(slot)[0]
            values.update(early_count=count & 0xFF, early_filled=1)
        return values


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_datapath.py TRACE")
    trace = Trace(sys.argv[1])
    datapath = PortDatapath(trace)
    mismatches = 0
    compared = 0
    for line in range(1, len(trace)):
        try:
            datapath.step(line)
        except BenchError as error:
            # An output mismatch that moves the start also moves the bench's grid switches.
            print(f"bench fault at {error}, after {mismatches} mismatches")
            return 1
        for name, value in datapath.outputs(line).items():
            got = trace.outputs[line][name]
            if name in SIGNED_16 and got is not None:
                got = wrap(got, 16)
            compared += 1
            if got != value:
                mismatches += 1
                if mismatches <= 20:
                    print(f"line {line}: {name} is {got}, expected {value}")
    symbols = sum(out["sym_valid"] == 1 for out in trace.outputs)
    switches = sum(line["grid_switch"] for line in trace.inputs)
    print(f"{compared} values compared, {symbols} valid symbols, {switches} grid switches, "
          f"{mismatches} mismatches")
    return 1 if mismatches or symbols == 0 or switches == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
