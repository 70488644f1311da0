Runs 11 to 14: every derotator and equalizer register on its slot
==================================================================

Release 1.0 placed 648 sliced registers, but the bit-slice rule covers every pipeline register
of both derotators and the equalizer's accumulators, which include its tap sums. The new slice
check takes every register bit of the sliced units from the elaborated RTL. On run 10's layout,
with run 10's slot table and the rules of commit 67c51c9, it fails::

    RTL register bits    2621 in u_datapath.u_nco u_datapath.u_freq_derotator u_datapath.u_phase_derotator u_datapath.u_pol_equalizer
    exempt by rule       255
    removed in synthesis 168
    without a slot       1550
    FAIL  u_datapath.u_freq_derotator.booth_xi: 18 bits without a slot (18 of them flops in the layout)
    ...
    FAIL  u_datapath.u_nco.table_index: 10 bits without a slot (10 of them flops in the layout)
    unit                             RTL  slotted  removed  exempt  no slot
    u_datapath.u_nco                 260        0        0     250       10
    u_datapath.u_freq_derotator      504      152       46       0      306
    u_datapath.u_phase_derotator     527      192       54       0      281
    u_datapath.u_pol_equalizer      1330      304       68       5      953

The first version of the check (commit 29f984f, without the NCO) found 1,540 bits without a slot.

The widest of them are the 25-bit multiplier registers, and the busiest slice row holds 129
flops, 188 um of the 194.4 um core width, so the stack grew to 25 slice rows of three cell rows
each (the specification's Bit slices section has the derivation). Synthesis now keeps the per-tap
LMS sign and step copies (24 flops, 8 in 1.0).

Run 11: the stack at placement
------------------------------

Run 11 took commit 29f984f's RTL and slice table through global route in a build folder of its
own. With two lanes per slice row and columns packed east of their centre only, the slot stage
reported::

    column shift from its centre: median 9.0 um, largest 25.5 um

With three lanes and each column at the free x nearest its centre::

    column shift from its centre: median 1.2 um, largest 7.2 um

and the three lanes were kept. The south band's placed density rose from 56.2% (run 10) to 57.1%.
The clock tree stage's hold repair stopped with RSZ-0064 and left a scan input at -23.6 ps at FF,
because the flop before it in the chain also drives a 13.4 ps setup path. Buffers in front of
such pins alone were added to the tree and ECO stages (commit 781c264). Global route repair ended
at +0.1 ps setup (SS) and +14.8 ps hold (FF), against +0.3 and +15.0 in run 10. Detailed routing
was stopped once the spare cells were ready.

Run 12: slices, spares and the gated branches
---------------------------------------------

Run 12 is ``make signoff NUM_CORES=8`` of the full flow with the spare cells (32 groups, 544 cells,
starting utilization 54.66%). Its first clock tree ended with hold repair stopped at -34.4 ps on
the symbol buffers' write data pins (RSZ-0064), and global route repair at -4.8 ps setup. The
worst path ran from a Booth register of the frequency derotator, clocked through the four delay
buffers that the tree builder put at the register tree's root, to the equalizer's first
multiplier stage on its clk_odd gate, which carries none::

    402.8 ^ u_datapath.u_freq_derotator.booth_yq[3]$_DFF_P_/CLK
   1299.1 ^ u_datapath.u_pol_equalizer.g_out[1].g_in[1].g_tap[0].u_mult.im_carry[15]$_DFF_P_/CLK
     -4.8   slack (VIOLATED)

so the capture clock was 104 ps early against the launch. Commit 7fe2c67 delays each gated branch
that is early on average by more than 10 ps with root buffers in front of its gate, and pads any
hold endpoint that repair leaves short while it keeps 100 ps of setup slack. Run 12 was restarted
from the clock tree with it::

    gated branches delayed with 37 clock buffers
    hold endpoints padded with 269 buffers
    cts_repaired   ss  setup_wns_ps    -12.2 ...
    cts_repaired   ff  ... hold_wns_ps     4.6
    grt_repaired   ss  setup_wns_ps     -4.7 setup_tns_ps      -18.1
    grt_repaired   ff  ... hold_wns_ps    13.5

The same path now had 58 ps of skew (leaf 98 of the register tree at 402 ps, the clk_odd leaf
at 344 ps), since the Booth registers sit on a leaf 37 ps later than the register tree's mean.
After detailed routing (0 violations) the routed layout met setup by +6.7 ps at SS and hold by
+6.6 ps at FF, so the ECO changed nothing. The flow's clock report then stopped the run::

    clock_pin_slew_max_ps 157.4 at u_datapath.u_adc_capture.eq_strobe$_SDFF_PP0_/CLK
    clock_pins_over_60_ps 1
    Error: clock_report.tcl, 94 1 clock pins are over the 60 ps slew limit at tt

The tree builder had hung that one register straight on a level-3 net of the register tree, whose
driver stands 70 um away. The same check on run 13's tree found no such pin (49.0 ps at most).
The flow does not yet guard against this beyond the clock report, which stops the run.

Run 13: the NCO's table index
-----------------------------

The requirements make the NCO part of the frequency derotator, so its table index register, a
pipeline register into the sine and cosine table, needs a slot like the phase derotator's
``index_x``. Commit 67c51c9 adds ``u_datapath.u_nco`` to the sliced units, with its phase
accumulator, frequency word and the copies of the 32-bit phase that travel with each slot
exempt. Run 13 started from run 12's global placement in a build folder of its own::

    placed 2198 sliced registers in 170 columns, east end 196.6 um of 196.6
    column shift from its centre: median 0.9 um, largest 7.6 um
    gated branches delayed with 17 clock buffers
    hold endpoints padded with 0 buffers
    cts_repaired   ss  setup_wns_ps    -11.6 ...
    grt_repaired   ss  setup_wns_ps     -0.7 setup_tns_ps       -0.7
    grt_repaired   ff  ... hold_wns_ps     8.9
    routed         ss  setup_wns_ps      4.9 ...
    routed         ff  ... hold_wns_ps     9.3
    cells swapped in place 0, cells changed 0, nets to route 0

Detailed routing ended with 0 violations (13,125 after the first pass). Its abstract and timing
models were copied into views/ (commit fcf7c32) for the clean run.

Run 13's sign-off run failed on two checks only, as it had to: the rebuilt check, since its
checkout held run 10's views, and the record check, whose wire length was 8.8% over run 10's
(266,510 um against 244,930 um). Every other check passed, with setup +4.9 ps at SS on the path
that the worst path of release 1.0 also took (``booth_yi[3]`` to the equalizer's
``im_carry[15]``), hold +10.0 ps at FF, 52.9 ps of clock-pin slew and 0 DRC, and every project
check passed, the slice check with 2,198 registers on their slots and none without one.

Hand-off SDC
------------

The views' SDC files are now resolved on the final layout by flow/scripts/resolve_sdc.tcl, and
``make views-check`` times the netlist and SPEF under the project's constraints and under each
hand-off file, in a session that never loads the sign-off helper. On run 10's layout, in a build
folder of its own::

    func ss worst setup and hold 12.151 and 26.747 ps with the constraints, the same with the hand-off SDC
    func ff worst setup and hold 284.439 and 8.054 ps, the same
    shift ss 481.731 and 50.898 ps, shift ff 759.418 and 10.302 ps, the same
    232 ports and the worst path compared at ss and ff, largest difference 0.000 ps setup and 0.000 ps hold

and on run 13's::

    func ss worst setup and hold 4.902 and 27.149 ps with the constraints, 4.902 and 27.149 with the hand-off SDC
    func ff worst setup and hold 270.542 and 9.851 ps with the constraints, 270.542 and 9.851 with the hand-off SDC

The check failed, as it should, on a hand-off file with one ADC input delay changed from 400 to
401 ps (82 port failures) and on the project's own func SDC, which sources the helper.

Run 14: SIGNOFF PASS from a clean checkout
------------------------------------------

Run 14 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
fcf7c32, with build/ an empty cache folder, in 97 minutes (run 13's sign-off was still running
beside it for its first minutes). It rebuilt run 13's layout exactly: the final DEF, the abstract,
both timing models, the port budget report and the hand-off SDC report were byte for byte equal.
The views check passed, and the sign-off run gave::

    PASS  rebuilt      3 of 3 items passed
    SIGNOFF PASS qrx_dsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed on its layout::

    PASS scan_shift
    PASS reset_x
    PASS slices
    PASS vt_share
    PASS floorplan_figures
    PASS port_clock

It recorded its figures into runs/signoff.csv, and the layout picture was drawn from its build
folder (``make picture``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10 (release 1.0)
     - Run 14 (release 1.1)
   * - setup slack, SS func / SS shift
     - +12.2 / +481.7 ps
     - +4.9 / +485.5 ps
   * - hold slack, SS / TT / FF
     - +26.5 / +18.2 / +8.1 ps
     - +27.3 / +14.6 / +10.0 ps
   * - clock-pin slew, TT
     - 40.7 ps
     - 52.9 ps
   * - port skew, worst corner
     - 30.7 ps
     - 30.7 ps
   * - sliced registers, without a slot
     - 648, 1,550
     - 2,198, 0
   * - synthesized cells, placed cell area
     - 57,504, 8,991 um2
     - 57,446, 9,126 um2
   * - wire length
     - 244,930 um
     - 266,511 um
   * - IR drop, power
     - 2.09%, 39.01 mW
     - 2.09%, 39.57 mW
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - coverage; mutants
     - 100%, 99.8%; 93.3%, 80%
     - 100%, 99.8%; 93.3%, 80%

Setup lost 7.3 ps against release 1.0. The worst path is still the frequency derotator's Booth
register into the equalizer's first multiplier stage (``booth_yi[3]`` to ``im_carry[15]``), now
with every register of both ends on its slot. Hold at FF kept more than the 5 ps repair margin.

Not checked in this record: the gated-branch balancing was judged at the clock tree and global
route stages and by sign-off, but no run compared the same layout with and without it after
routing.

Release run
-----------

On the same build folder, once run 14 had ended, the checkout was brought to commit 121c160, which
changes only the records, the README, the integration notes, the picture, runs/signoff.csv and
signoff/pending, and ``signoff run signoff/qrx_dsp.toml --release -j 8`` ran every check again
with the release bars and nothing open. It also compared the figures with those that run 14 had
just recorded::

    SIGNOFF PASS qrx_dsp: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``bash .ci/run`` with an empty HOME) passed on the same commit: 6 passed, 0 failed.
