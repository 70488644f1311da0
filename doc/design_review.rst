=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case were kept, and the
plan was fixed as each row says. Faults found by later work on the architecture are kept in the same
table as rows F1 to F11. The pilot pattern alignment command (F2) changed the architecture, so its
specification was reviewed again in the same way, from the requirements and the changed
specification alone. Its findings are rows A1 to A12. Release 1.1 changed the floorplan's bit-slice
stack, added the spare cells and changed how gated clock branches are balanced. Those parts of the
specification were reviewed the same way, and their findings are rows B1 to B11.

Runs named in the last column are testbench runs (``+test=NAME``) unless the column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 9 30 15

   * - Id
     - Failing case
     - Severity
     - Status
     - Fix, or reason for none
     - Covered by
   * - R1
     - The pilot grid started at the first valid sample. With a fibre delay of 5 symbols every
       assumed pilot falls on a data symbol, so the phase, LMS and estimator run on data. This
       happens in 31 starts out of 32.
     - serious
     - fixed
     - The pilot offset setting (0 to 31 slots) places the grid, and the pattern starts from the
       seed. ``sym_count`` is 0 modulo 32 at every pilot. The host finds the offset from the pilot
       magnitudes in the history.
     - offset (a nonzero offset, then a wrong one whose history shows data-level magnitudes)
   * - R2
     - A ``pi_code`` held at a rail stops the timing loop. With a 1 ppm clock offset or fibre drift
       the code reaches 255 after about 0.5 ms and stays there.
     - serious
     - limitation
     - Saturation stays, as the requirements state. The integrator is clamped without wind-up, sticky
       status bits report a code held at either rail, and the integration notes state the
       frequency-lock assumption and list the limitation.
     - rails
   * - R3
     - A 240-row buffer cannot delay a symbol 481 cycles. Slot s+240 overwrites row s mod 240 at
       cycle 2s+480, before the planned read at 2s+481.
     - serious
     - fixed
     - Each row is read in the cycle before it is rewritten, which gives 479 cycles. Front and back
       end share 25 cycles (13 and 10 are used), and the pilot path uses 27 of its 36 edges.
     - workload (latency figure against the latency goals), and the constant-latency check in every
       run with valid symbols
   * - R4
     - After a reset, or from the random memory contents of a gate-level run, the estimator reads
       unwritten rows and the frequency word jumps. The first smoothed phases average pilots that
       never existed, and one invalid pilot corrupts 13 smoothing windows.
     - serious
     - fixed
     - Every history entry carries a valid bit and its pilot index, and a pilot count qualifies the
       reads. The estimator holds its word until the baseline holds only pilots written since the
       start. Invalid pilots update neither the unwrap, the LMS nor the estimator. A symbol whose
       window lacks a usable pilot is sent with ``sym_valid`` low and zero data.
     - gaps, reset_clk, and every run on the netlists from random starts (sign-off gate simulation)
   * - R5
     - A host read of a 64-bit history entry takes two APB reads about 40 ns apart. A sweep of the
       history takes 20.5 us while the ring turns every 16.4 us, so some entries returned the value
       of pilot n with the phase of pilot n+256.
     - serious
     - fixed
     - A read of the low word fetches the whole entry into a pclk holding register, and the high word
       is served from it.
     - history_sweep
   * - R6
     - Clock-gate enables are APB or pilot strobes, which stay 0 during reset. Gated registers then
       keep their power-up values, and ``pi_code`` is unknown after reset in a four-state run.
     - serious
     - fixed
     - Each clock gate's enable is ORed with its domain's synchronized reset. The minimum reset
       length covers the synchronizer plus one gated edge.
     - four-state reset simulation (Icarus), and the gate-level runs from random starts
   * - R7
     - A 13-pilot mean of phases on a 16-bit turn count is off by 3j/13 turn when j of its terms
       have wrapped (2^16 mod 13 = 3), so about 400 symbols are wrong at each wrap. The model would
       agree with the RTL, so a bit-exact bench could not see it.
     - serious
     - fixed
     - The smoother adds to pilot k's phase the mean of the wrapped offsets of its twelve neighbours
       from it. No absolute phase is averaged.
     - model unit test of the smoother, and freq
   * - R8
     - The band beneath the SRAM row (a little over 40 um high) would hold about 80% of the cells at about
       69% starting density against 54% overall, and legalization would move sliced registers out
       of their slots.
     - serious
     - fixed
     - The pilot path (CORDIC, unwrap, smoother, estimator) moves to the north band beside the pilot
       histories. Each region's density is checked from per-unit synthesis areas before the outline
       is fixed.
     - placement run record with per-region density, and the floorplan check script
   * - R9
     - The size bar of 100,000 cells, twice the estimate, lets a netlist far above the planned size
       pass.
     - minor
     - no change
     - The bar is a ceiling on synthesis output, set at twice the estimate because synthesis
       settings alone move the count by half. ``EQ_TAPS`` sets the size, and the count is reported
       at every synthesis. ``EQ_TAPS`` = 1 gives 57,774 cells, the nearest to the plan.
     - synthesis run records (cell count)
   * - R10
     - The outline used the Liberty macro areas (2,064 um2, where the LEF gives 2,107), and a 2:1
       core inside margins does not make a 2:1 die.
     - minor
     - fixed
     - The core is sized from the LEF areas. The die is 2:1, and the core is the die less its
       margins.
     - floorplan check script (die aspect, starting utilization)
   * - R11
     - With two-stage multipliers the latency reached 504 cycles with none spare, and gains set
       through multipliers made the timing loop exactly 12 cycles.
     - minor
     - fixed
     - Every unit has an exact depth, the taps of a slot end on its second sample, and the loop
       gains are shifts. The latency is 502 of 504 cycles and the timing loop 9 of 12.
     - workload (latency and timing-loop figures against their goals), and the model unit test of
       the timing loop delay
   * - F1
     - The history held residual phases measured after the derotator. A long baseline then mixed
       pilots taken under different NCO words, and the word ran away, or settled at half the
       offset when the estimate replaced it.
     - serious
     - fixed
     - Each entry stores the absolute phase, the unwrapped residual plus the NCO's accumulated phase
       at the pilot, and the estimate replaces the word.
     - model unit test of the estimator's steady state, and freq
   * - F2
     - The reference pattern starts from the seed at the receiver's first pilot. A transmitter at
       pilot 781 of its pattern, behind an arbitrary fibre delay, gets every pilot multiplied by the
       wrong reference, so phase, frequency and LMS training are wrong while ``sym_valid`` is high.
     - serious
     - fixed
     - An alignment command (``ALIGN_STATE``, ``ALIGN_INDEX``) loads a pattern state and a pilot
       offset at a stated future pilot while traffic runs. The pilot epoch restarts there, and the
       coefficients and the NCO word reload from the shadows, without a restart of the slot counter
       or ``sym_count``. The interface states the outcome for a passed index, a rewrite and a reset.
     - align (transmitter at pilot 781, offset found from the history by 27 commands, then the
       state loaded), align_passed, align_reset, the unit benches align_tb and datapath_tb
   * - F3
     - An unlimited step of ``pi_code`` shortens one clk period by up to 16 codes of 3.9 ps
       (62.5 ps).
     - serious
     - fixed
     - ``pi_code`` moves by at most one code (3.9 ps) per cycle, which is counted within the 30 ps
       setup uncertainty. A reset returns it to 128 while the clk logic is held in reset.
     - the testbench's check that ``pi_code`` changes by at most one per cycle, in every run, and
       rails
   * - F4
     - An LMS reference rotated by the pilot's own phase carries no training information, so
       swapped polarizations never separate.
     - serious
     - fixed
     - The reference is rotated by the joint carrier phase of the previous valid pilot, measured over
       both polarizations.
     - polswap
   * - F5
     - A frequency offset beyond +/-7.8 MHz locks to an alias 15.625 MHz away.
     - serious
     - fixed in part
     - A coarse frequency word sets the NCO at the start, and the capture range of +/-7.8 MHz about
       it is specified. The host steps the coarse word by 15.625 MHz.
     - freq (with a coarse word)
   * - F6
     - The slot parity was fixed at the start, so half of the starting phases could not reach timing
       lock.
     - serious
     - fixed
     - ``CTRL.parity`` moves the slot boundary by one sample at the next start.
     - polswap (parity 1)
   * - F7
     - ``EQ_TAPS`` = 1, the size nearest the plan, leaves only tap 0, the phase-1 sample of each
       slot. The timing loop put the phase-0 samples (then the Gardner strobes) on the symbol
       centres, so the single tap took the midpoint between symbols. The model gave a data EVM of
       4.07 against a noise limit of 0.86.
     - serious
     - fixed
     - The Gardner strobe is now the phase-1 sample and the mid sample the phase-0 sample, so the
       loop puts tap 0 on the symbol centre. The unit coefficient of the reset values is on tap 0
       for any ``EQ_TAPS``. The timing loop is 8 cycles from a strobe and 9 from a mid sample. The
       model's workload now gives a data EVM of 0.84 and 0.89 on the two polarizations.
     - model unit tests of the single tap and of the timing loop delay, and every run (all at
       ``EQ_TAPS`` = 1)
   * - F8
     - With ``pi_code`` at 250, writing ``CTRL.run`` = 0 returned it to 128 in one edge, so one clk
       period was 476 ps short or long while the shadows, the handshakes, the rail stretchers and
       the SRAMs kept running on clk.
     - serious
     - fixed
     - A clear ramps the code to 128 at one code per cycle, and the start waits until it is there.
       Only a clk-domain reset steps it, with every clk register in reset. The interpolator must
       settle within 32 cycles, inside the 40-cycle minimum of rst_n, and the blocks on the ADC clock
       are reset with rst_n.
     - the testbench's one-code rule at every edge outside rst_n (the old RTL fails it in offset,
       rails, live and the reset runs), and datapath_tb
   * - F9
     - The slice group of the phase derotator's sine and cosine registers matched 20 of its 48
       flops, because synthesis named the rest after Booth-digit aliases. Those 28 pipeline
       registers, and 24 frequency-derotator sample flops, had no slot.
     - serious
     - fixed
     - Synthesis names each flop after its register before fine mapping. The slot stage and the
       slice check count every group's bits in the elaborated RTL and fail on a shortfall, so all
       648 bits are placed on slots.
     - make check-slices and its bad input slices_short (the old naming fails with four short
       groups)
   * - F10
     - Settings reach clk through the free-running refresh while the datapath runs, but no run
       changed one during traffic, so a torn or early update would have gone unseen.
     - moderate
     - fixed
     - The interface states where each live setting is taken and that start-only settings wait for
       the next start.
     - live (loop gains, LMS step, amplitude and scale changed mid-traffic, start-only settings
       written, then a restart)
   * - F11
     - Eight mutants survived every run (86.7% and 80%).
     - moderate
     - fixed in part
     - freq ends with carrier phase steps that reach the smoother's upper carry bits, and reset_clk
       with a reset whose release meets a valid sample. The six others change no output, for the
       reasons that doc/verification.rst gives.
     - freq, reset_clk (28 of 30 and 16 of 20 caught on the same draw)
   * - A1
     - A second command that arrives between the grid switch at slot ``k_f - 31`` and the firing
       slot had no defined outcome, and three readings gave different symbols.
     - serious
     - fixed
     - An armed command commits where the grid switches. Later commands are judged on their own
       against the new grid.
     - align_passed (a repeat inside the commit window is dropped)
   * - A2
     - The rst_n step of up to 128 codes also shortens a period of the deserializer and the
       reconciliation engine, which run on the same clock.
     - serious
     - fixed
     - The specification and the integration notes require those blocks to be reset with rst_n.
     - review only (a chip-level requirement)
   * - A3
     - ``freq_locked`` and the NCO word carried on through an alignment, so a word estimated from a
       misaligned pattern (biased by about 2 MHz) stayed in use with ``freq_locked`` already 1.
     - moderate
     - fixed
     - The word reloads from the coarse word at ``c_k + 1`` of the firing slot and ``freq_locked``
       returns to 0.
     - align, datapath_tb
   * - A4
     - The clear ramp's first edge and the start test allowed three different start edges, and the
       ramp from 255 takes 127 edges, not 128.
     - moderate
     - fixed
     - Both edges are stated, as the clear is judged on the run shadow before the edge.
     - every run with a clear, datapath_tb
   * - A5
     - Whether a clear resets the stretched rail levels was not stated.
     - moderate
     - fixed
     - A clear keeps the rail stretchers and ``align_missed``; only rst_n clears them.
     - rails, align_reset
   * - A6
     - "Running" was not defined at the start edge, so a command loaded there could be armed or
       ignored.
     - moderate
     - fixed
     - Commands are judged only at loads after ``s0`` that do not clear the datapath.
     - align_reset
   * - A7
     - The host cannot read the 16-bit pilot index, only its low 8 bits in the history, so a command
       for a full index could fire 1.2 ms late.
     - moderate
     - fixed
     - ``ALIGN_INDEX`` holds the low 8 bits, and an index less than 128 pilots ahead is future.
     - align, align_passed
   * - A8
     - The history alone cannot give the transmitter's pattern position before the equalizer is
       trained, and the classical channel gives it only with the fibre delay known to 32 ns.
     - moderate
     - fixed
     - The integration notes take the count from the classical channel and try the neighbouring
       candidates, keeping the one with steady pilot phases.
     - align (the host tries the reported position and its neighbours)
   * - A9
     - The coefficient reload did not say whether the values held from the start or the current
       shadows are used.
     - moderate
     - fixed
     - The ``COEF`` shadows as they stand at ``c_k + 11`` of the firing slot.
     - align, datapath_tb
   * - A10
     - A grid moved earlier skips pilot index P-1, whose history row keeps an older entry with a
       matching index field.
     - minor
     - documented
     - The specification and the integration notes state the skip.
     - datapath_tb (offset 31 to 0)
   * - A11
     - The stated host lead was too short, and no wait before ``STATUS`` shows a command's outcome
       was given.
     - minor
     - fixed
     - The index must be 4 or more pilots ahead of the newest entry read, and a ``STATUS`` read 6
       pclk edges after the write sees the outcome.
     - align_passed
   * - A12
     - Wording: the blanked count, the ``sym_count`` step and its sign, the offset in force for a
       slot, epochs judged per pilot, and the first estimate of the new epoch.
     - minor
     - fixed
     - Restated (383 + g blanked slots, a step of 1 + d, the offset of slot k, ``c_{P+128} + 64``).
     - align, datapath_tb
   * - B1
     - The tap sum is rounded at bit 10, and its carry into bit 10 depends on bit 9. If the sum
       register held the plain sum, bit 9 would keep a flop in row -1, which has no slot, and the
       slice check would fail on all four sums.
     - minor
     - fixed
     - The sum register takes the rounding half (512) with the products, so bits 0 to 9 are read
       by nothing. The specification now says so.
     - slice check (sum bits 10 to 26 have flops and slots, 0 to 9 none)
   * - B2
     - The requirements put the NCO in the frequency derotator, but the sliced set named only
       the derotator module. The NCO's table index, a pipeline register into the table, had no
       slot, and its 32-bit accumulator would need rows beyond 24.
     - moderate
     - fixed
     - The sliced units are named by instance, ``u_datapath.u_nco`` among them. Its table index
       takes rows 0 to 9, and the rules exempt the accumulator, the frequency word and the slot
       copies of the phase, with reasons. The scaler and framer are units of their own.
     - slice check
   * - B3
     - Synthesis merges equal registers. A merged bit is neither constant nor unread, so no rule
       would let it go without a slot.
     - moderate
     - no change
     - That is the intended outcome: the slot stage and the check fail on a merge until a rule
       names it with its reason (``v_re[0]`` and ``v_im[0]``), or ``keep`` holds the copies (the
       LMS sign and step).
     - slot stage, slice check
   * - B4
     - The plan said that the gated registers change only at pilots. Read that way, a clear or a
       restart would not load the coefficients or the pilot counts.
     - moderate
     - fixed
     - Wording. Each gate's enable also holds the clear and the restart, as the RTL's do; the
       Clocking section now says so.
     - polswap, reset_clk, align
   * - B5
     - No skew rule between gated and ungated branches, though paths run every cycle between
       them. The kit's ICG adds 34 to 132 ps at SS.
     - moderate
     - fixed
     - After the tree, each gated branch more than 10 ps early on average at SS is delayed with
       root buffers in front of its gate (Clocking).
     - runs 12 and 13, clock tree stage; sign-off timing
   * - B6
     - A metal-only fix cannot add a sliced register on its slot, since spare flops stand off the
       slice lanes.
     - moderate
     - no change
     - Stated as the spares' limit: such a fix needs the base layers, or its flop lies off the slot
       and the slice check lists it.
     - none
   * - B7
     - A word-wide datapath fix needs more spare gates than the south band holds, and the spares
       are RVT only.
     - minor
     - no change
     - The spares' scope is stated (a few gates up to a few dozen). Their timing in a fix is
       judged by the fix's own sign-off.
     - none
   * - B8
     - The groups hold no AND or OR cells, and the table's per-unit counts do not add up to the
       flat count.
     - minor
     - fixed
     - AND and OR are built from a NAND2 or NOR2 and an inverter. The specification says that the
       per-unit counts come from the hierarchical statistics and differ by about 30 cells.
     - none
   * - B9
     - The plan gave two heights for the band below the SRAM row (43 and 51.04 um).
     - minor
     - fixed
     - 51.04 um (189 rows) in both places.
     - none
   * - B10
     - More than the operand bits cross the stack: the derotators' rounding, the tap sums and the
       LMS shift move bits by 9 to 15 rows.
     - minor
     - fixed
     - The specification now names them. Their wires are judged at routing.
     - runs 12 and 13, global route
   * - B11
     - An ECO that uses spares would fail the floorplan check on their ties and open outputs, and a
       used spare flop stays off the chains.
     - minor
     - open
     - An ECO lists the spares it uses and its checks take that list. No ECO exists yet, so the
       floorplan check does not read such a list.
     - none
