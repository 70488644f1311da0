=================
Integration notes
=================

qrx_dsp is the complete receive DSP of the chip's one receive channel. It sits between the ADC
deserializer on its west edge and the reconciliation engine to the east, and the host controls it
over APB on the north edge. It steers the ADC clock phase through ``pi_code``. Ports, registers and
protocols are specified in the interface description, and the function and its limits in the
specification.

Every figure below that comes from a layout comes from the layout of run 14 (commit fcf7c32),
measured on its views with ``make views`` and ``make views-check`` (the method is described in
runs/views.rst) or taken from its whole sign-off run. The block is flat, so nothing below depends
on a hierarchy inside it.


Outline and pins
================

The block is a rectangle of 198.72 x 99.36 um with its origin at the lower left corner. The core
is 194.40 x 95.04 um, 2.16 um inside the outline on every side. The abstract (views/qrx_dsp.lef)
is of class BLOCK and has the same size.

Signal pins sit at the outline, 0.192 um deep, on the 48 nm pin tracks of their layer. The west
and east pins are on M4 and are reached horizontally, and the north pins are on M5 and are reached
vertically. Bit n of the four ADC lanes, and of the four symbol quadratures, stand side by side
in the order of the bit-slice rows that they feed, 96 nm apart at the closest.

====== ===== ========================================= ==========================================
Edge   Layer Ports                                     Position (um)
====== ===== ========================================= ==========================================
west   M4    ``adc_valid``                             y 9.552
west   M4    ``adc_xi``, ``adc_xq``, ``adc_yi``,       y 10.992 to 25.896, interleaved by bit
             ``adc_yq``
west   M4    ``pi_code``                               y 76.176 to 77.544
east   M4    ``sym_xi``, ``sym_xq``, ``sym_yi``,       y 7.776 to 32.376, interleaved by bit
             ``sym_yq``
east   M4    ``sym_valid``, ``sym_pilot``              y 32.640, 32.736
east   M4    ``sym_count``                             y 32.832 to 34.296
north  M5    ``apb_paddr``, ``apb_pwdata``             x 47.328 to 55.800
north  M5    ``apb_psel``, ``apb_penable``,            x 55.968 to 56.376
             ``apb_pwrite``
north  M5    ``apb_prdata``, ``apb_pready``,           x 56.544 to 62.904
             ``apb_pslverr``
north  M5    ``clk``, ``pclk``, ``rst_n``,             x 63.072 to 63.864
             ``presetn``, ``scan_en``
north  M5    ``scan_in``, ``scan_out``                 x 64.032 to 66.936
====== ===== ========================================= ==========================================

The abstract gives each pin's exact rectangle. The layout has 49 pins on the west edge, 82 on the
east and 103 on the north, and no signal pin or signal wire on M8 or M9.


Power
=====

The supply pins VDD and VSS are the block's M9 straps. Each net has nine straps, 1.6 um wide and
21.6 um apart, running north to south from y = 2.151 um to 97.209 um. VSS straps start at
x = 3.36 um and VDD straps at x = 6.96 um. The straps end inside the outline, so the chip reaches
them from above, through V9, and not by abutment.

Below M9 the block's grid is its own, and the chip connects to nothing else:

======== =============================== =======================================================
Layer    Shapes                          Purpose
======== =============================== =======================================================
M1, M2   rails on every row boundary     cell supply, doubled on M2 for the vias up to M5
M5       0.12 um straps, 5.4 um pitch    cell grid, and 2.4 um pitch over each SRAM to reach
                                         its M4 supply pins
M6       0.288 um straps, 5.4 um pitch
M7       0.544 um straps, 10.8 um pitch
M8       1.6 um straps, 21.6 um pitch    horizontal, under the M9 pins
M9       1.6 um straps, 21.6 um pitch    the supply pins
======== =============================== =======================================================

The sign-off command fed every M9 strap along its whole length and found a static drop of 2.09%
on VSS (14.6 mV) and 1.68% on VDD (11.8 mV) at 39.6 mW on the bench workload. These figures
assume 3 mW for each SRAM and are estimates. The specification allows 3% per rail in all, and the
drops of the levels add, so the chip's own grid down to the M9 straps may drop 0.9% on VSS and
1.3% on VDD at most. The block's figures hold only for a feed along every strap, so the chip must
connect every strap with vias along its length.


Keep-outs
=========

The abstract obstructs M1 to M9 over the whole outline, so the chip places no cell inside it and
routes across the block on no layer. The abstract sets no halo. The chip must leave room at each
edge for the wires that leave the pins in their layer's direction.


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

No phase relation between clk and pclk is assumed. Every crossing inside the block is
synchronized. The clock pins load their nets with 11.0 fF (clk) and 6.0 fF (pclk) at SS, and
11.4 fF and 6.5 fF at FF.

Each clock has its own tree inside the block, and the SRAM clock pins hang on the clk register
tree. The insertion delay below is the latency of the registers' clock pins from the block's clock
pin, midway between early and late, with a BUFx2 driving the pin as the sign-off constraints
assume. The port registers are the flops that capture an input or launch an output of each group.
The figures come from the layout of run 14 and were not measured again on later layouts, whose
timing models carry their own insertion.

====== ====== ================== ===================================================
Clock  Corner All registers (ps) Port registers (ps)
====== ====== ================== ===================================================
clk    SS     279.6 to 334.0,    ADC 307.1 to 322.7, ``pi_code`` 313.4 to 313.8,
              mean 308.4         symbol port 326.6 to 330.6
clk    TT     200.1 to 251.2,    at most 27.4 from the mean
              mean 222.0
clk    FF     156.6 to 205.2,    ADC 184.6 to 194.6, ``pi_code`` 186.6 to 187.0,
              mean 173.8         symbol port 200.2 to 204.6
pclk   SS     181.1 to 199.8,    APB inputs 181.1 to 199.8, APB outputs 181.2 to 184.7
              mean 194.5
pclk   TT     131.0 to 143.3,    at most 8.6 from the mean
              mean 139.6
pclk   FF     103.1 to 111.9,    APB inputs 103.2 to 111.9, APB outputs 103.2 to 106.4
              mean 109.1
====== ====== ================== ===================================================

The port registers of clk lie within 22.2 ps of the mean at SS and 30.7 ps at FF, inside the 50 ps
that sign-off allows. With an ideal edge at the pin, the means drop to 256.9 ps (clk) and
161.7 ps (pclk) at SS and 155.4 ps and 95.7 ps at FF, because BUFx2 drives the clock pins with a
slow edge. The timing models count from an ideal edge, and give the insertion as the clock pins'
tree paths:

====== ====== ========================== ==========================
Model  Clock  min_clock_tree_path (ps)   max_clock_tree_path (ps)
====== ====== ========================== ==========================
SS     clk    223.3                      287.0
SS     pclk   145.7                      172.0
FF     clk    135.2                      189.0
FF     pclk   87.8                       100.9
====== ====== ========================== ==========================

The chip should balance the deserializer's and the reconciliation engine's flops to the block's
mean clk arrival, and the host's APB flops to the mean pclk arrival, because the port budgets
count from there.


Resets
======

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer
in their own domain. They have no input delay, and the path from each pin to its synchronizer is
bounded to one clk period. Both clocks must run during either reset, because the registers behind
the synchronizers are cleared synchronously. The two resets can be applied in either order or
together.

=========== ============================== ===============================================
Reset       Minimum length                 Reason
=========== ============================== ===============================================
rst_n       40 clk cycles (4 pclk cycles)  the clk logic's cleared edge and its
                                           synchronizer, and the pclk side seeing the clk
                                           reset and ending a waiting history read
presetn     4 pclk cycles (40 clk cycles)  the pclk logic's cleared edge and its
                                           synchronizer, and the acknowledge of a history
                                           request that was open at the reset
=========== ============================== ===============================================

After presetn, ``CTRL.run`` is 0 and the datapath stays stopped until the host starts it. A
presetn alone stops a running datapath at the first settings refresh after the reset.

After rst_n alone, the clk side reloads the host's settings from the APB registers between the
26th and the 35th clk edge after rst_n rises, and if ``CTRL.run`` is still 1 the datapath starts
again at the first valid sample. That start is a new start like any other, so the pilot offset
and parity must be checked again (see below).


Port budgets
============

The budgets of the specification count from the mean clock arrival at the block's registers, so
an outside flop clocked at that mean sees the whole outside delay. The block's share is the period
less the outside delay and the 30 ps setup uncertainty, and hold has a minimum outside delay of 0
and 8 ps of uncertainty. The table gives what the block leaves of its share, as slack, timed on
the netlist with its parasitics under the func constraints (these equal sign-off's figures). The
scan ports' budgets in the func mode are the project's own.

========================= ======== ======= ============ ============ ===========
Ports                     Outside  Block's Setup slack  Hold slack   Hold slack
                          delay    share   SS (ps)      FF (ps)      SS (ps)
========================= ======== ======= ============ ============ ===========
ADC inputs                400 ps   570 ps  283.7        12.9         78.6
``pi_code``               450 ps   520 ps  178.5        95.7         184.9
symbol port               550 ps   420 ps  143.4        80.4         139.2
APB inputs                5 ns     4.97 ns 4207.6       10.0         27.3
APB outputs               5 ns     4.97 ns 4774.1       52.9         117.2
``scan_in`` 0 to 6 (clk)  500 ps   470 ps  184.6        21.4         39.7
``scan_out`` 0 to 6 (clk) 500 ps   470 ps  146.6        74.4         169.8
========================= ======== ======= ============ ============ ===========

Every budget is met at both corners, so the ADC inputs, for example, use 286.3 ps of their
570 ps at SS. The thinnest margins are hold at the inputs at FF. An input may change no earlier
than the block's mean clock arrival less its hold slack, which is 12.9 ps for the ADC inputs,
10.0 ps for the APB inputs and 21.4 ps for ``scan_in``. In shift mode the scan ports have 4 ns
each way, and the block's worst shift-mode slack is 485.5 ps (setup, SS) and 10.0 ps (hold, FF,
at the APB input ``apb_pwdata[21]``). No port path runs through an SRAM.

Timed through the Liberty models instead, as the chip will time them, setup and input hold agree
with the netlist within 0.5 ps. Hold at the outputs reads better in the models, by up to 11.8 ps
at FF and 21.6 ps at SS, because each clock-to-output arc holds the late arrival only. So the chip
should keep 12 ps of hold margin at the block's outputs at FF, or time them on the netlist. The
models carry no derates, so the chip applies its own, and they must be read with propagated
clocks, or their clock-to-output arcs lose the clock tree paths.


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
5. Check the pilot offset. Once the timing loop has settled, read recent history entries (their
   index field tells the pilot) and look at the magnitude field. Pilots stand well above the data
   (an equalized pilot of 0.5 + 0.5j reads about 843), so data-level magnitudes mean that the grid
   is on data slots. The host then restarts with the next offset (run = 0, ``PILOT.offset``,
   run = 1), or moves the grid while traffic runs (see Pilot pattern alignment), and checks again.
6. Align the pattern (see Pilot pattern alignment), and wait for ``STATUS.freq_locked``, about
   8.3 us after the alignment when every pilot is valid. The first valid symbols come from pilot
   P+6 on, and ``sym_valid`` tells the reconciliation engine which symbols to use.

Every setting taken at the start (offset, parity, seed, coarse word and initial coefficients) takes
effect only at the next start, so changing one means writing run = 0 and then run = 1. The run = 1
write must complete 3 or more pclk edges after the run = 0 write (one idle pclk cycle between
them), so that a refresh carries run = 0.

The start falls at the first valid sample after the run bit reaches the clk domain through the
settings refresh, which is not in step with the ADC stream. With ``adc_valid`` held high, the slot
boundary and the grid therefore move from one start to the next, and an offset or parity that
fitted one start need not fit the next. Steps 4 and 5 are repeated after every start until both
fit.


Phase code
==========

``pi_code`` moves by at most one code (3.9 ps) per cycle while the datapath runs, so no clk period
is shortened or lengthened by more than one code.

At a rail
---------

``pi_code`` saturates at 0 and 255, as the requirements state, and the loop's integrator is
clamped there, so it does not wind up. The interpolator covers one sample (1 ns), and the block
cannot slip a sample. The timing loop therefore assumes that the ADC clock is frequency-locked to
the transmitter's symbol clock, so that the phase wander stays inside the interpolator's range. A
residual clock offset drives the code into a rail (about 0.5 ms at 1 ppm), after which the loop no
longer tracks. Each clamped edge holds the rail's level for 31 more clk edges, so that pclk samples
it, and the sticky rail bits in ``STATUS`` record it. The only recovery is a restart.

At a clear and a reset
----------------------

The specification states that a clear (``CTRL.run`` written to 0) moves ``pi_code`` back to 128 at
one code per cycle, and that a start waits until the code is at 128. A clk-domain reset (rst_n)
returns the code to 128 at its first edge, a step of up to 128 codes (500 ps). The interpolator
must settle from that step within 32 clk cycles, and the deserializer and the reconciliation engine,
which see the same short or long period, must be held in reset with rst_n.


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


LMS hold
========

The host can hold the equalizer's coefficients over a key block, so that the excess noise is
estimated from pilots equalized with fixed coefficients. The host runs a key block in this order:

1. Wait until the equalizer has converged, judged from history entries written after the last
   start or alignment.
2. Set ``CTRL.lms_hold`` by a read-modify-write of ``CTRL``, keeping run and the parity.
3. Read the history for the block. Every pilot whose row holds, at a ``HIST`` read whose setup ends
   6 or more pclk edges after the write, an entry newer than the write was equalized with the held
   coefficients. One pilot more can still update between the write and its effect.
4. Read ``CTRL`` at the end of the block. If lms_hold reads 0, a clk-domain reset cleared the hold
   during the block, and the block is discarded.
5. Clear the hold. The next valid pilot updates from the held coefficients.

A clk-domain reset clears the hold, and the restarted equalizer adapts again from its initial
coefficients. The host sets the hold again only once the equalizer has converged again, and not
as soon as ``STATUS`` reads clk_reset = 0: a write that completes right after the reset ends is
kept and would hold the initial coefficients.

Release 1.2 made the hold as a metal-only ECO on release 1.1.1's layout, so a change from release
1.1.1 to release 1.2 remade only M1 to M6 and V1 to V5. Revision 2.0 has the hold in the RTL and
is synthesized, placed and routed afresh, so it is a new layout and not a metal change of release
1.2.


Symbol port and ``sym_count``
=============================

The reconciliation engine tags each symbol by ``sym_count`` and keeps no FIFO, because the
latency from the ADC pins to the symbol port is constant. The outputs of slot k are loaded 502
cycles after the slot's first sample was at the ADC pins, and every slot is loaded, valid or not,
one slot every two cycles from the first slot after a start. ``sym_valid`` is high for one cycle
when the symbol can be used, and the quadratures are 0 otherwise. ``sym_pilot`` and ``sym_count``
hold until the next slot is loaded.

``sym_count`` of slot k is ``(k - offset) mod 65536``, so it steps by one in every loaded slot,
valid or not, and is 0 modulo 32 at every pilot slot, where ``sym_pilot`` is 1. It counts from
``-offset`` at slot 0, so the first pilot after a start has count 0, and it wraps every 65,536
slots (131 us). For example, with an offset of 21 the first slot loaded after a start carries
65515, and pilot 0 comes 21 slots later with 0. Every slot before pilot 6's slot is invalid,
because its phase has no full smoothing window. A clear or a reset returns every output of the
symbol port to 0, and the count starts again at the next start, so the engine takes the first slot
after each start as a new epoch of tags. An alignment command moves the count once (see Pilot
pattern alignment).

An invalid slot (a gap in ``adc_valid``) still takes its count, so the engine's count and the
block's stay in step across gaps. One invalid pilot blanks the 447 slots from the one after the
pilot seven before it up to, but not including, the slot of the pilot seven after it.


Scan
====

Every flop that has a scan twin is on one of eight chains, stitched by the flow in serpentine
order along the rows. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. During shift
``scan_en`` is 1 and both clocks run at 100 MHz, and ``scan_en`` also drives the test enable of
every clock gate, so every gated clock runs. With ``scan_en`` at 0 the flops capture as in the
func mode, which is timed at 1 GHz. In the RTL, ``scan_in`` is unused and ``scan_out`` is tied
low, because the flow stitches the chains.

===== ===== ====== ============================
Chain Clock Flops  scan_out against scan_in
===== ===== ====== ============================
0     clk   1020   same
1     clk   1020   same
2     clk   1021   inverted
3     clk   1020   same
4     clk   1021   inverted
5     clk   1020   same
6     clk   1021   inverted
7     pclk  536    same
===== ===== ====== ============================

The table gives revision 2.0's chains as the flow stitched them on its detailed placement. Against
release 1.1.1 (5 x 1020 and 2 x 1021 on clk, 534 on pclk), the three flops of the LMS hold have
joined them: the shadow on a clk chain, the ``CTRL`` bit and its transfer copy on the pclk chain.
The kit's scan flop has only an inverting output, so every stage inverts, and a chain of odd
length returns its input inverted. No chain mixes clocks, and no chain ends on a synchronizer's
first stage. A full load takes 1021 shift cycles (10.2 us). Off the chains are the four
reset-synchronizer flops, because no ASAP7 scan flop has an asynchronous reset, the clock gates'
latches, the SRAM contents and the 64 spare flops. The chains of a layout are listed in
build/flow/reports/scan_chains.tsv, and ``make check-scan_shift`` shifts a pattern through every
chain (all eight PASS on revision 2.0's detailed placement, and on run 14's final netlist). No
test patterns are delivered.

Scan does not reach the enables of the two pilot history SRAM clock gates. The read register
loads one edge after the SRAM's capture edge, so a single-capture pattern never sees a stuck-at-0
on a gate's enable, and a stuck-at-1 on the enable, on its SE pin or on its reset term only costs
power. A read of a pilot history entry through APB (``HIST``, from 0x1000) after a few pilots
finds the stuck-at-0, since that SRAM is then never written and the read never reaches it.


Spare cells
===========

The block carries 32 groups of spare cells, 544 cells in all, so that a late fix can be made in
the metal layers alone. Each group stands in one row, 8.154 um long, and holds two XOR2x2, an
XNOR2x2, a MAJx2, an AO21x1, an OA21x2, an AO22x1, an AOI21x1, a NAND2x1, a NOR2x1, two INVx1, a
BUFx2, two SDFHx1 scan flops, a TIELOx1 and a TIEHIx1, all RVT. The specification derives the mix
and the spacing. flow/scripts/spares.py puts the groups at these places in run 14
(build/flow/reports/spares.tsv lists every cell):

========== ========= ===============================================================
Groups     y (um)    x of each group's west end (um)
========== ========= ===============================================================
0 to 9     13.77     7.78, 27.22, 46.66, 66.10, 85.54, 104.98, 124.42, 143.86, 163.30,
                     182.74
10 to 19   37.80     as groups 0 to 9
20 to 25   61.29     7.78, 27.22, 46.66, 66.10, 85.54, 103.95
26 to 31   85.05     as groups 20 to 25
========== ========= ===============================================================

Where a tap is in the way, a group stands one row (0.27 um) farther north. That is the case for
groups 2, 7, 16, 22 and 28. Groups 0 to 19 stand between the slice rows' lanes. There are no spares on the SRAM row, so the registers in the macro
channels are the cells farthest from a group.

Every cell is named ``spare_<group>_<kind>_<index>`` (``spare_07_nor2_0``), and the tie nets are
``spare_<group>_low`` and ``spare_<group>_high``. Every input is on the group's TIELO, but the
NOR2's, which is on its TIEHI. That includes the flops' clock, data, scan enable and scan input, so
the spare flops are no clock sinks and are on no chain. Outputs are left open. The spares are
fixed, and they and their tie nets are dont_touch.

A fix on the final database uses the spares nearest the logic that it changes. For each spare, the
ECO script clears dont_touch on the cell and its tie net (OpenDB refuses to reconnect them
otherwise), moves the inputs from the tie net to the nets of the fix and connects the output to
its loads, which are taken off their old driver. Inputs that the fix does not need stay tied, and
the group's TIELO and TIEHI give any constant that it needs. A spare flop takes its clock from the
leaf net of the registers that it joins (a gated leaf where they are gated), and its scan enable
from their ``scan_en`` branch, so that in shift mode it loads its tied scan input and samples
nothing across domains. It stays off the chains unless the fix also threads its SI and QN. Only
the changed nets are routed again. Every cell, the spares included, keeps its
place and master, so the layers below the first metal do not change. The ECO's own sign-off
configuration compares the result with its start in a ``[frozen]`` table and names the rewired
spares in its ``except`` list (``spare_*``). ``make eco ECO=NAME`` runs such a fix from its files
in eco/ (eco/eco.mk names them), and no spare is used in revision 2.0.


Bit slices
==========

Every register of the frequency derotator with its NCO, the equalizer and the phase derotator is
sliced, but the equalizer's commit counter and the NCO's phase accumulator with its frequency word
and the copies of its phase that travel with each slot. The registers sit in slice rows of one bit each that run west to
east across both polarizations, and each slice row is three cell rows (lanes). flow/slices.tsv
names the registers: one line per group, with a pattern on the flop's name and the slice row of
its bit 0. flow/slice_rules.tsv lists the sliced units and the registers without a slot of their
own, each with its reason. Every script that reads the two files goes through
flow/scripts/slice_table.py. Slice rows start six cell rows apart, from y = 7.83 um (bit 0) to
46.71 um (bit 24), and flow/scripts/slices.py writes each register's slot (bit row, cell row and
x) into build/flow/reports/slice_slots.tsv.

The sliced registers are counted in the RTL, not in the netlist. flow/scripts/rtl_registers.tcl
elaborates the RTL as synthesis reads it and lists every register bit, and
flow/scripts/slice_registers.py sorts the bits of the sliced units into the table's groups in
build/flow/reports/slice_registers.tsv. Synthesis keeps each register's RTL name on its flop, but
for the equalizer's outputs, which it names after their ports (an alias rule gives the name). The
slot stage stops when the flops of a group differ from its RTL register bits, other than bits that
a rule lets synthesis remove.

``make check-slices`` reads the newest database in build/flow (``CHECKS_ODB=...`` picks another),
the slot report, the RTL register list and the rules. It takes every register bit of the sliced
units (the NCO, both derotators and the equalizer) from the RTL, and fails when one has no slot (unless a rule exempts it, or lets synthesis
remove it and the layout has no flop for it), or when a sliced register is missing, unplaced or
more than two rows or 2 um from its slot. On the layout of run 14 it finds no register bit
without a slot, and the 2,198 sliced registers all sit on their slots, with no offset in x or in
rows. On release 1.0's layout (run 10) it finds 1,550 register bits without a slot.


Reference model on a capture
============================

The reference model in model/ is cycle-accurate at every port, and ``QrxModel`` must be built with
the block's ``EQ_TAPS`` of 1 (its default is 2). A capture of both clock domains' inputs, in the
vector format of tests/cases/ (one clk line and one pclk line every ten cycles), is replayed
edge by edge, and each cycle's outputs are compared with the captured ones::

    import sys
    from model.qrx_model import QrxModel


    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value


    def clk_inputs(word):
        lanes = [signed(word >> shift & 0x3FF, 10) for shift in (123, 113, 103, 93)]
        return (word >> 134 & 1, word >> 133 & 1, *lanes)


    def pclk_inputs(word):
        return (word >> 94 & 1, word >> 93 & 1, word >> 92 & 1, word >> 91 & 1,
                word >> 78 & 0x1FFF, word >> 46 & 0xFFFFFFFF)


    def clk_outputs(word):
        data = [signed(word >> shift & 0xFFFF, 16) for shift in (51, 35, 19, 3)]
        return (word >> 85 & 0xFF, word >> 84 & 1, word >> 83 & 1, word >> 67 & 0xFFFF, *data)


    name = sys.argv[1]
    clk = [int(line, 16) for line in open(name + ".clk.hex")]
    pclk = [int(line, 16) for line in open(name + ".pclk.hex")]
    model = QrxModel(eq_taps=1)
    applied, bus = (0,) * 6, (0,) * 6
    differ = 0
    for word in clk:
        if model.run_cycle(applied, bus):
            bus = pclk_inputs(pclk[model.pclk_edges - 1])
        differ += model.clk_outputs() != clk_outputs(word)
        applied = clk_inputs(word)
    print(f"{len(clk)} cycles, {differ} differ")

Saved as replay.py and run from the repository's root as ``PYTHONPATH=. python3 replay.py
tests/cases/workload``, it reports 13,000 cycles and none that differ, and with ``eq_taps=2`` 5,815
that differ. The model applies each line's inputs at the next clk edge, and pclk edge j falls
between clk edges 10j and 10j + 1. A capture taken from a chip must therefore be aligned to that
order, with the pclk lines in step with the clk lines, and it must begin with both resets, since the
model starts from reset and the SRAM contents from before a capture are unknown to it. The ADC
samples in a capture are the ones that the chip's ``pi_code`` sampled, so the model's ``pi_code``
can be compared with the captured one but does not steer anything.


Hand-off views
==============

``make final`` builds the layout and its GDS, ``make views`` writes the views into
build/flow/views/, and ``make views-check`` reads them back as described in runs/views.rst.

================== ========================================================================
File               Content
================== ========================================================================
qrx_dsp.gds        the layout, with the SRAM cells empty because the kit ships only their
                   abstracts
qrx_dsp.lef        the abstract: pins, M9 supply pins, obstructions on M1 to M9
qrx_dsp_ss.lib     timing model at SS (0.63 V, 100 C), func mode
qrx_dsp_ff.lib     timing model at FF (0.77 V, 0 C), func mode
qrx_dsp.v          the final netlist, without fill and tap cells
qrx_dsp_ss.spef    parasitics for SS
qrx_dsp_ff.spef    parasitics for FF, the same as for SS, because the kit has one set of
                   extraction rules
qrx_dsp_func.sdc   constraints of the func mode
qrx_dsp_shift.sdc  constraints of the shift mode
================== ========================================================================

Each timing model is written in a session with its one corner loaded, from the func SDC without
its driving cell, so that the chip's own clock drivers are timed once. The models hold setup and
hold arcs against clk and pclk for every input that a register reads, except the resets, whose
release has a setup arc only, and a clock-to-output arc for every output. The six APB inputs that
no register reads (``apb_paddr[1:0]``, ``apb_pwdata[31:28]``) have no arc. The models are of the
func mode, with ``scan_en`` at 0, and there is none of the shift mode. The SDC files read alone, in
plain SDC, because flow/scripts/resolve_sdc.tcl resolves the project's constraints on the run 14
layout with SS and FF loaded, with the clocks propagated and every port delay counted from the
clock pin of the register nearest the mean clock arrival. On the netlist and its SPEF they give
exactly the slack of the project's constraints at both corners in both modes (``make
views-check``). With one corner loaded, as sign-off times each corner, the project's constraints
take the register nearest that corner's own mean instead, and port slack then differs from the
hand-off SDC's by up to 1.1 ps.

The abstract and both models are also kept in views/, and every whole sign-off run compares them
with the ones just built. The slice placement script is flow/scripts/slices.py with its table
flow/slices.tsv, and the reference model is model/.


The 1.1 GHz grade
=================

The 1.1 GHz grade drops into the same place as the 1.0 GHz part. Its outline, pins, supply pins
and keep-outs are the same, and its abstract gives each of the 236 pins exactly as release 2.0's
does (tools/lef_pins.py). Its views are in views/1100mhz/. What the chip sees differently:

* clk runs at 1.1 GHz (0.909 ns) with the 1.1 GS/s ADC, and pclk stays at 100 MHz, so pclk is
  eleven clk periods. Every crossing figure that counts clk edges changes with it, and the
  specification gives them at 11:1 (Resets). For example, a settings write reaches the clk
  side 14 to 36 clk edges after the pclk edge that completes it, and after rst_n the settings
  are reloaded between the 28th and the 38th clk edge. rst_n keeps its 40 clk cycles of minimum
  length, and presetn its 4 pclk cycles (44 clk cycles).
* The port budgets outside the block are the same in ns (400 ps at the ADC inputs, 450 ps at
  ``pi_code``, 550 ps at the symbol port), so the block keeps 91 ps less of each period inside.
  The grade meets them in its sign-off (run 29).
* The mean clk arrival at the registers is 2.0 ps (SS) and 1.7 ps (FF) later than release 2.0's
  in run 29, so the chip's balance point is practically unchanged, and the port registers lie up
  to 25.4 ps (SS) and 31.5 ps (FF) from that mean in the project's port clock check.
* The block draws 38.10 mW on the 11:1 workload (run 29, each SRAM counted at 3.3 mW), and its
  static drop is 2.28% with every M9 strap fed.
* The grade has 13.8% LVT and 0.6% SLVT cells, against 7.7% LVT in the 1.0 GHz part, so it leaks
  more at a fast, hot corner, though still little beside the SRAMs at the typical corner.

These figures come from run 29, the grade's build on the RTL of release 2.0.1 from a clean clone,
whose views are those in views/1100mhz/ (runs/r17_clean_checkout.rst); no release of the grade
exists yet.
