=================
Integration notes
=================

qrx_dsp is the complete receive DSP of the chip's one receive channel. It sits between the ADC
deserializer on its west edge and the reconciliation engine to the east, and the host controls it
over APB on the north edge. It steers the ADC clock phase through ``pi_code``. Ports, registers and
protocols are specified in the interface description, and the function and its limits in the
specification.


Clocks
======

============ =================== ===========================================================
Clock        Frequency           Source
============ =================== ===========================================================
clk          1.0 GHz             the ADC sample clock, after the phase interpolator that
                                 ``pi_code`` drives. The deserializer and the
                                 reconciliation engine run on the same clock.
pclk         100 MHz             the host bus clock, asynchronous to clk
shift        100 MHz on both     the tester, with ``scan_en`` high
============ =================== ===========================================================

No phase relation between clk and pclk is assumed. Every crossing inside the block is synchronized.


Resets
======

Both resets are active low, asserted asynchronously and released through a synchronizer in their
own domain. Hold rst_n low for at least 40 clk cycles and presetn for at least 4 pclk cycles, with
both clocks running, because the registers behind the synchronizers are cleared synchronously. The
specification gives the reasons for these lengths. The two resets can be applied in either order or
together.

After presetn, ``CTRL.run`` is 0 and the datapath stays stopped until the host starts it. A
presetn alone stops a running datapath at the first settings refresh after the reset.

After rst_n alone, the clk side reloads the host's settings from the APB registers, and if
``CTRL.run`` is still 1 the datapath starts again at the first valid sample. That start is a new
start like any other, so the pilot offset and parity must be checked again (see below).


Starting the receiver
=====================

The host brings the receiver up in this order:

1. Release presetn and rst_n after their minimum lengths. ``CTRL.run`` is 0.
2. Write ``PILOT`` (offset and amplitude), ``SEED``, ``SNU_SCALE``, the ``COEF`` registers and
   ``COARSE_FREQ``. ``LOOP`` is written only if other gains are wanted, because the timing loop
   pulls in with its reset values. The pilot unwrap captures +/-7.8 MHz about the coarse word, and
   an offset outside that range locks to an alias 15.625 MHz away, which the pilots cannot reveal.
   So the coarse word stays 0 unless the laser offset is known to be beyond +/-7.8 MHz, and is
   then set to +/-0x040000 (15.625 MHz). The estimator reads at most +/-15.625 MHz, so larger
   offsets are not supported.
3. Write ``CTRL`` with run = 1 and the parity to try. Settings written before the run bit reach the
   clk domain no later than it does, and the datapath starts at the first valid sample after it
   arrives.
4. Check timing lock. ``STATUS`` rail bits that keep setting after being cleared mean that the
   sampling point cannot be reached, and the host restarts with the other parity.
5. Find the pilot offset. Once the timing loop has settled, read recent history entries (their
   index field tells the pilot) and look at the magnitude field. Pilots stand well above the data
   (an equalized pilot of 0.5 + 0.5j reads about 843), so data-level magnitudes mean that the grid
   is on data slots. The host then moves the grid with an alignment command (below) that carries
   the next offset to try, and checks the entries written after it fired.
6. Align the pattern (see Pilot pattern alignment), and wait for ``STATUS.freq_locked``, about
   8.3 us after the alignment when every pilot is valid. The first valid symbols come from pilot
   P+6 on, and ``sym_valid`` tells the reconciliation engine which symbols to use.

Every setting taken at the start (offset, parity, seed, coarse word and initial coefficients) takes
effect only at the next start, so changing one means writing run = 0 and then run = 1. The
offset and the pattern state can also be changed while traffic runs, by an alignment command.

The start falls at the first valid sample after the run bit reaches the clk domain through the
settings refresh, which is not in step with the ADC stream. With ``adc_valid`` held high, the slot
boundary and the grid therefore move from one start to the next, and an offset or parity that
fitted one start need not fit the next. Steps 4 and 5 are repeated after every start until both
fit.


Limitations
===========

Timing loop range (R2)
----------------------

``pi_code`` saturates at 0 and 255, as the requirements state. The interpolator covers one sample
(1 ns), and the block cannot slip a sample. The timing loop therefore assumes that the ADC clock is
frequency-locked to the transmitter's symbol clock, so that the phase wander stays inside the
interpolator's range. A residual clock offset drives the code into a rail (about 0.5 ms at 1 ppm),
after which the loop no longer tracks. The sticky rail bits in ``STATUS`` report it, and the only
recovery is a restart.

Phase code at a clear and a reset
---------------------------------

A clear (``CTRL.run`` written to 0) moves ``pi_code`` back to 128 at one code per cycle, so every
clk period stays within one code of nominal, and the next start waits until the code is at 128
(at most 128 cycles). A clk-domain reset (rst_n) returns the code to 128 at its first edge, a step
of up to 128 codes (500 ps). The interpolator must settle from that step within 32 clk cycles,
which the minimum rst_n length of 40 cycles covers while the clk logic is held in reset. The
deserializer and the reconciliation engine see the same short or long period, so they must be
held in reset with rst_n.



Pilot pattern alignment
=======================

The transmitter's pilot pattern is at an arbitrary position when the receiver starts, and the fibre
delay puts its pilots at an arbitrary slot. The host aligns the receiver while traffic runs, with
the alignment command of ``ALIGN_STATE`` and ``ALIGN_INDEX``. The command names a pilot by the low
8 bits of its index, which is what the history's index field shows, and it must name a pilot at
least 4 and less than 128 pilots after the newest history entry that the host has read.

1. Find the offset. Read a few recent history entries and their magnitudes (step 5 of the start
   sequence). If they are at data level, write ``ALIGN_STATE`` with the next offset to try, and
   ``ALIGN_INDEX`` with a pilot index 4 or more pilots after the newest entry read, then read the
   entries from that index on. Each try takes about a microsecond, and at most 32 are needed.
2. Find the transmitter's pattern position. The transmitter reports its pilot count for an agreed
   time over the classical channel. With the fibre delay known to within half a pilot period
   (32 ns, about 6 m of fibre), this gives the transmitter's pilot count at one of the receiver's
   pilots. With a coarser delay, the host tries the nearest candidates in turn, each with an
   alignment command, and keeps the one after which the pilot phases in the history are steady.
   The history alone cannot show the position before the equalizer has been trained, since a
   polarization rotation mixes the two pattern symbols.
3. Load the state. With the transmitter's pattern state ``T`` for the receiver's pilot P, write
   ``ALIGN_STATE`` with ``T`` and the offset, then ``ALIGN_INDEX`` with P mod 256.
   ``STATUS.align_pending`` shows the armed command and ``align_missed`` a command that came too
   late, which the host repeats with a later index. A ``STATUS`` read that starts 6 pclk cycles
   after the write sees the outcome.
4. From pilot P+6 on, the symbols are valid. The alignment returns the NCO word to the coarse word
   and ``STATUS.freq_locked`` to 0, and the estimator loads its first word of the new epoch 128
   pilots after P. The host waits for ``freq_locked`` before it uses the symbols.

The slot counter runs on through an alignment, and ``sym_count`` changes once, at slot
``k_f - 31``, by one plus the decrease of the offset, so the reconciliation engine keeps its tags
with a single known step. The alignment blanks the symbols around it, from the slot after the
seventh-last pilot of the old grid up to pilot P+6. When the offset decreases, pilot index P-1 is
never written, and its history row keeps an older entry with a matching index field.


Neighbouring blocks
===================

The ADC port has no back-pressure. ``adc_valid`` low marks a sample as missing, and the block keeps
counting time across it. The east port delivers at most one symbol every two cycles, with
``sym_valid`` high for one cycle, and the latency from the pins to ``sym_valid`` is constant. The
reconciliation engine tags symbols by ``sym_count`` and needs no FIFO.


Scan
====

Every flop is on one of eight scan chains, stitched by the flow. Chains 0 to 6 hold clk-domain flops
and chain 7 holds pclk-domain flops, so no chain mixes clocks. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. During shift ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` also
drives the test enable of every clock gate, so every gated clock runs during shift. In the RTL,
``scan_out`` is tied low in the RTL until the flow stitches the chains. In the current layout chains 0 to 6 hold 996 or 997 clk flops each and chain 7 holds 468 pclk flops. The four reset-synchronizer flops have no scan twin and stay off the chains.


Hand-off views
==============

The block is handed over as these views:

* GDS and LEF of the block.
* Liberty models at the SS and FF corners.
* The final netlist and its SPEF.
* The SDC for the ``func`` and ``shift`` modes.
* The bit-slice placement script.
* The reference model.

``make final`` builds the layout and its GDS, and ``make views`` writes the others into
build/flow/views/: qrx_dsp.gds, qrx_dsp.lef, qrx_dsp_ss.lib, qrx_dsp_ff.lib, qrx_dsp.v,
qrx_dsp.spef and qrx_dsp.sdc. Each Liberty model is written in a session with its one corner
loaded, from the SDC without set_driving_cell, so that the chip's own drivers are timed once. The
slice placement script is flow/scripts/slices.py with its table flow/slices.tsv, and the reference
model is model/. The SRAM cells are empty in the GDS, because the kit ships only their abstracts.
The views have not yet been compared with the layout by the sign-off command.
