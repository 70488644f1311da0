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
specification were reviewed the same way, and their findings are rows B1 to B11. Revision 1.2
adds the LMS hold (``CTRL.lms_hold``), made as a metal-only ECO from the spare cells. Its
specification was reviewed the same way, and its findings are rows C1 to C7. Revision 2.0 folds
the LMS hold into the RTL and gates the pilot history SRAM clocks to save power. Rows G1 to G5
are faults found in the general approach of gating more of the design, and rows G6 to G11 the
findings of a review of the power plan (specification, Power) before its RTL change, which
worked the plan through a trial clock tree on release 1.2's placement and through the lock-step
comparison. The plan of the 1.1 GHz speed grade (specification, Speed grades) was read the same
way before its flow changes, from the requirements, the specification and the timing record of
release 2.0's layout at 0.909 ns. Its findings are rows H1 to H5, and row H6 is a fault that the
grade's first layout showed.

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
     - fixed
     - An ECO lists the spares it uses (``spares_used.tsv``) and its checks take that list. The
       floorplan check holds every unused spare to its ties and open outputs and each used one to
       its wiring, and the scan shift check fails a used spare that a chain passes through.
       Revision 1.2's ECO is the first to use spares (see C2 and C4).
     - the floorplan and scan shift checks of the ECO layout, and the scan shift check's bad input
       (a chain flop listed as a used spare)
   * - C1
     - With ``CTRL.lms_hold`` set, rst_n alone in mid-traffic returns the coefficients to their
       initial values, and the datapath restarts by itself because ``run`` is still 1. If the pclk
       side kept the bit, the first refresh after the reset would load run = 1 and the hold at one
       edge, so no pilot would update the coefficients again, and ``STATUS.clk_reset``, a level,
       leaves no sign once the reset is over. With the clear taken out, the model keeps one
       accumulator value over the 20 pilots after the restart and ``CTRL`` reads 5, and the RTL
       fails a vector set of this case with 3,160 mismatches at the ports.
     - serious
     - fixed
     - The pclk side clears the bit at every pclk edge at which it sees the clk domain in reset,
       and the clear wins over a ``CTRL`` write that completes at that edge. The first refresh
       after the reset then carries 0, and the restarted equalizer adapts. The specification (LMS
       hold, Resets), the interface description, the model and the RTL say so, and the revision
       1.2 RTL passes the same vector set.
     - lms_hold_clk_reset (hold set, rst_n alone in mid-traffic, then the coefficients adapt again
       and ``CTRL`` reads lms_hold = 0, and a reset in each cycle of a refresh), and the model unit
       tests of the clear
   * - C2
     - The hold's transfer copy and shadow are spare flops (``spare_<group>_sdfh_<n>``) on new
       nets, so none of the release's crossing entries matches them. A spare's scan enable stays on
       its group's TIELO unless the ECO moves it, and in shift mode ``scan_en`` holds the shadows'
       clock gate open, so a shadow built that way samples the pclk-domain transfer copy at every
       clk edge with no handshake. The crossings check cannot show this. It leaves scan enables on
       tie cells out when it decides whether a mode only shifts, so it skips the shift mode, as it
       did for the release, and in func mode the spare's scan enable is 0 either way.
     - serious
     - fixed
     - The three flops take their scan enable from ``scan_en`` although they stay off the chains,
       with the scan input on TIELO, so each loads 0 in shift mode (Spare cells, Revision 1.2).
       The ECO's sign-off configuration lists the new transfer copy and shadow in a qualified
       crossing entry with the refresh's reason. It names them by the output nets that the ECO
       gives them, so that the entry holds whichever spare the query picks. Because the shift mode
       is not searched, the ECO's floorplan check also holds each used spare flop's scan enable to
       ``scan_en`` and its scan input to TIELO. The configuration (signoff/qrx_dsp_lms_hold.toml)
       has the entry, and the floorplan check reads the ECO's list of used spares.
     - the ECO configuration's crossings check (in func mode one new crossing beside the release's
       363, the shift mode skipped as for the release), and the ECO's floorplan check of the used
       spare flops' scan pins
   * - C3
     - A hold write that completes at the first pclk edge after the last one at which the pclk
       side sees a clk reset is kept. A host that decided on the hold before a reset it did not
       see then holds the restarted equalizer on its initial coefficients, as in C1, while
       ``CTRL`` reads 5 and ``STATUS.clk_reset`` reads 0. In the model the pclk side sees a 40-cycle
       reset at four edges, a write that completes at the fourth is lost, one at the fifth is kept,
       and the accumulators then stay put over 20 pilots. Only ``STATUS.freq_locked``, 0 for about
       8.3 us after the restart, and the restarted pilot index show the reset. A write during the
       reset completes without an error although its hold is lost. The interface's advice to set
       the hold again once ``STATUS`` reads clk_reset = 0 invites this.
     - moderate
     - fixed
     - The integration notes give the host's sequence for a key block. The host sets the hold by
       a read-modify-write of ``CTRL``, judges convergence from history entries written after the
       write, and reads ``CTRL`` at the end, discarding the block if lms_hold reads 0. Every pilot
       whose row still holds an older entry at a ``HIST`` read whose setup ends 6 or more pclk
       edges after the write was equalized with the held coefficients. After a clk-domain reset the
       host sets the hold again only once the equalizer has converged again, and the interface
       says so.
     - lms_hold_in_reset (hold writes that complete at the last edge that sees the reset and at the
       next one, then ``CTRL`` and ``STATUS`` reads and traffic), and the model unit test of the
       lost write
   * - C4
     - The integration notes (Spare cells) tell an ECO to clock a spare flop from the nearest
       ungated clk leaf and to leave tied every input that the fix does not need, and their Scan
       section still lists all 64 spare flops off the chains. Built that way, the hold's three flops
       run on clk, the hold reaches the equalizer a few clk edges after its write instead of at a
       refresh and without a handshake, and the scan enables stay on TIELO (C2). A hold that should
       load at ``c_p + 11`` then arrives before pilot p's decision and skips it, and in the model one
       skipped update changes 432 of the next 3,005 symbols.
     - moderate
     - fixed
     - The integration notes say that a used spare flop takes the clock net, gated or not, of the
       registers that it joins (pclk, the transfer register's gated clock and the shadows' gated
       clock for the hold), its scan enable from ``scan_en`` and its scan input from its group's
       TIELO. Their Scan section lists the three flops that revision 1.2 uses.
     - equiv and the crossings check of the ECO configuration (an ungated shadow matches neither
       the synthesized clock gate nor the qualified scheme), and lms_hold_edge on the ECO netlist
       (gate-level run)
   * - C5
     - Scan shifts 0 into the hold's three flops, so the hold input of the update decision is 0 in
       every capture, and a stuck-at-0 fault there or at the shadow's output passes every pattern.
       On such a die ``CTRL`` still reads back 1, the coefficients cannot be read, and the
       equalizer adapts through every key block with no sign to the host. The specification leaves
       such faults to the functional tests, but the block delivers no test patterns and no test for
       silicon. It also says that scan cannot observe the three bits, but the ``CTRL`` bit reaches
       the chained read data register and the shadow reaches ``update_1``.
     - moderate
     - fixed
     - The integration notes (Scan) list the hold's flops and the faults that scan cannot reach,
       and give a check through the ports for the chip's test program. A start with ``CTRL`` = 5
       on an input with mixed polarizations gives the symbols of the fixed initial coefficients,
       which the model gives bit for bit, and a die whose hold does not act departs from them after
       its first valid pilot. The specification's sentence on what scan observes is corrected.
     - review only (a requirement on the chip's test program), and lms_hold_start for the check
   * - C6
     - The committed ``apb_map`` vectors write all ones and 0xA5A5A5A5 to ``CTRL`` and expect reads
       of 3 and 1. The revision 1.2 RTL returns 7 and 5, so ``apb_map`` fails with 2 mismatches
       (pclk cycles 36 and 88), and CI's check that the vectors match the generator fails on
       ``apb_map.pclk.hex``. The other 15 vector sets regenerate unchanged from the revision 1.2
       model and pass on its RTL. A sign-off configuration that keeps ``design.json`` would judge
       the frozen RTL and bench, so ``rtl`` would fail on ``update_1``'s next state, gatesim would
       fail ``apb_map`` on the ECO netlist, and no run would check what the hold does.
     - moderate
     - fixed
     - The patch in eco/ carries the ``apb_map`` vectors regenerated from the revision 1.2 model,
       and the ECO's configuration names a design file of the patched copy (RTL, bench and
       vectors). CI's vector check and the ECO's bench, gatesim, coverage, mutants and rtl checks
       run on that copy. The checkout keeps the release's vectors.
     - apb_map on the patched RTL and the ECO netlist, and the vector check on the patched copy in
       CI
   * - C7
     - The bench already has the twelve runs that sign-off allows, so a run of its own for the hold
       fails the design check of the ECO's configuration.
     - minor
     - fixed
     - The hold's vector sets join existing runs as further sets of their ``+test`` lists (at most
       eight in a run), the reset cases for example with ``reset_clk,reset_pclk,reset_both``. The
       release's runs take 0.1 to 0.5 s each on the RTL, so the 40 s limit still holds.
     - the design and bench checks of the ECO's configuration
   * - G1
     - Stage k and stage k+1 of a symbol-rate pipeline load on opposite slot parities, so they sit
       under two gates and lose their common clock point. An ICGx4 into a 48-flop column (23 fF)
       takes about 66 ps at SS, so 5% OCV costs about 6.6 ps of setup and 3.3 ps of hold at FF,
       against +3 ps on the butterfly and phase-derotator paths. An operand hold with a gate in the
       data path costs 35 to 55 ps.
     - serious
     - fixed
     - Each gate is charged its derated cost. Revision 2.0 adds gates only at the pilot history
       SRAMs' clock pins, so no register moves under a new gate, and no operand hold is added.
     - sign-off setup at SS and hold at FF; the worst paths launched and captured under different
       gates, and those at the SRAMs, before and after (``make gate-paths``, run record r13)
   * - G2
     - The host clears ``CTRL.run`` in traffic and sets it later. A register that loaded every
       cycle flushed to invalid during the stop. Gated by the symbol strobe, it keeps its last
       symbol with valid high, and stale symbols reach the east port after the restart.
     - serious
     - fixed
     - Every new gate's enable is ORed with every clear, the stopped slot counter and the reset.
       The SRAM gates hold no register, and the macro sees a clear or a stop only through its
       request.
     - the lock-step comparison (stops and restarts of ``CTRL.run`` in traffic)
   * - G3
     - Folded into a gated pclk register file whose gate opens only on a ``CTRL`` write or
       presetn, ``CTRL.lms_hold`` is not cleared while the pclk side sees the clk domain in reset,
       so after rst_n alone the equalizer stays on its initial coefficients (row E1).
     - serious
     - fixed
     - The ``lms_hold`` flop stays on pclk itself, outside the register file's gate, so its clear
       by the clk-domain reset needs no write.
     - lms_hold_clk_reset; the lock-step comparison (rst_n alone with the hold set)
   * - G4
     - A stage added to recover slack makes the latency 503, inside 504, but every symbol then
       arrives a cycle after the model's. A stage in the timing loop moves ``pi_code``.
     - minor
     - fixed
     - No stage is added. The latency stays exactly 502 cycles and every unit keeps its depth.
     - bench figures latency_cycles and timing_loop_cycles equal to release 1.2's (502 and 8)
   * - G5
     - A gate enable forced to 1 reloads a held value or one that nothing samples, so every port
       stays the same and the mutant survives the locked testbench file.
     - minor
     - fixed
     - A survivor gets a better test where one can see it (new bench cases, unit tests), and
       otherwise is shown equivalent at the ports and listed. Thresholds stay. On revision 2.0's
       RTL the draw catches 28 of 30 and 16 of 20, and its six survivors (11, 20, 99, 100, 102,
       107) are release 1.2's, listed in the verification plan. None lies in a new gate.
     - sign-off mutants (CI on commit 9ce3f5f and the release run), survivors read against the
       verification plan's list
   * - G6
     - Each ``macro_clk`` net has one sink, so the tree builder skips it (CTS-0041), and the ICGx1
       drives the SRAM's 25 fF clock pin alone: 183 ps of slew at the pin at TT against the
       60 ps limit, 393 ps at the gate's output at SS against the 320 ps maximum transition, and
       194 ps of gate delay at SS against the plan's 40 ps. ``make cts`` stops on the clock-pin
       slew.
     - serious
     - fixed
     - After the tree, flow/scripts/cts.tcl puts a BUFx12 beside each SRAM clock pin that a gate
       drives alone. Gate and buffer then cost about 60 ps at SS and the slew is under 30 ps.
     - the TT clock report of ``make cts``; sign-off clocks and electrical
   * - G7
     - Nothing sets the gated SRAM's clock point. The balancing of gated branches leaves SRAMs out,
       and only SRAM pins on the clk net are moved to a register leaf. The gate hangs above the
       register tree's root delay buffers and, with G6's buffer, clocks the SRAM 137 ps (SS) and
       81 ps (FF) before the register mean, which cuts the hold slack from the read data to the
       read register from +180 ps to +6 ps at SS before repair.
     - minor
     - fixed
     - The balancing counts a gated SRAM's clock pin as its gate's branch, so root buffers in
       front of the gate bring it to the register tree's mean (flow/scripts/balance_gates.tcl).
       The Power section gives the budget.
     - the SRAM rows of the gate path report; sign-off hold at FF
   * - G8
     - The gate path report read the SS parasitics into every corner, so its FF hold rows were
       timed with SS wires.
     - minor
     - fixed
     - tools/gate_paths.tcl reads each corner's own parasitics.
     - the report's worst FF hold row against sign-off's FF hold
   * - G9
     - The power table counted the SRAMs' 0.52 mW leakage with their clock-pin power, though no
       gate saves it.
     - minor
     - fixed
     - tools/power_breakdown.py gives the SRAM models' pins and leakage as two rows. The saving per
       gate (2.6 mW) was worked from the clock energy alone and stands.
     - ``make power-breakdown`` on revision 2.0's layout
   * - G10
     - The lock-step comparison still passes with the SRAM gate's enable cut to ``enable_q`` alone,
       forced to 1, or with ``rst_n`` in place of ``!rst_n``. The plan did not say why the enable
       leaves out the clear and the stopped slot counter.
     - minor
     - fixed
     - The reset term stays, as for every new gate, and the Power section says why no clear or
       stop term is needed. A mutant there is equivalent at the ports, as in G5.
     - the lock-step comparison (four wrong enables fail at the first history read); sign-off
       mutants
   * - G11
     - The read register loads one edge after the SRAM's capture edge, so a single-capture scan
       pattern never sees a stuck-at-0 on the gate's enable, and a stuck-at-1 on the enable, its
       SE or its reset term only costs power.
     - minor
     - limitation
     - The integration notes (Scan) list these faults, with a pilot history read as the functional
       check for the stuck-at-0.
     - review only, and history_sweep
   * - H1
     - The testbench made pclk ten clk periods, and the model fixed that ratio. At
       ``+period_ns=0.909`` pclk would run at 9.09 ns, faster than the 10 ns of its SDC, and
       sign-off's power run allows no clock faster than its SDC, so ``power_mw``, the 40 mW goal
       and the IR drop would go unjudged. A 454.5 ps half period also drifts at the bench's 1 ps
       precision, and the chip's 11:1 ratio was never simulated (at 11:1 a write reaches the
       shadows 14 to 36 clk edges after it, not 13 to 33).
     - serious
     - fixed
     - The model takes the ratio as a setting and the testbench as ``+ratio`` (default 10). The
       grade's vector sets are written at 11:1 and run at clk 0.910 ns and pclk 10.01 ns, and the
       specification (Resets) gives the crossing figures at 11:1.
     - the grade's twelve bench runs and its power run in sign-off; every 10:1 run unchanged
   * - H2
     - Inside the block only 479, 429 and 329 ps are left behind the ADC, ``pi_code`` and symbol
       ports after the 30 ps uncertainty, and every port slack of release 2.0 shrinks by the
       91 ps of the period. The tightest port at 0.909 ns is ``sym_count[0]`` at +73.8 ps.
     - minor
     - fixed
     - The symbol port keeps the least, so no hold buffer goes on its launch paths.
     - the grade's port budgets in sign-off
   * - H3
     - The port budgets and the port-register skew count from the mean arrival of the 7,145 clk
       registers that the port clock report of run 21 counts (the 7,744 registers of the Power
       table include those on pclk). At FF the port registers sit up to 27.4 ps after that mean (27.1 ps for the symbol port).
       Advancing 3,000 registers by 39 ps moves the mean 16.4 ps, to 43.8 ps of the 45.45 ps
       limit, and a move of 18.1 ps breaks it. The same move takes 16.4 ps from the symbol
       port's slack.
     - minor
     - fixed
     - The mean stays within 10 ps of release 2.0's at SS and FF (355.7 and 202.2 ps), which
       keeps the port registers within 37.4 ps of it, and the port figures are read again after
       each skew step.
     - the port clock check (``CLK_MEAN_REFERENCE``) and the grade's port budgets
   * - H4
     - Both RVT and LVT are already offered to every stage, and release 2.0 is 7.6% LVT (4,729 of
       62,540 cells). Flops, ties and taps are RVT, clock buffers LVT, and SLVT is not in the
       flow, so adding it to the shared Vt list would change the 1.0 GHz build. The SLVT lever was
       not sized. On release 2.0's layout at 0.909 ns, moving only the cells on failing paths to
       their LVT twins (5,632 cells in four rounds, same sizes and places) gives +0.2 ps at SS
       with no SLVT, and moving them to SLVT takes 5,987 cells (9.6%) for +0.1 ps. Hold at FF
       stays +2.6 ps either way. Mapping at 560 ps alone gives 9,632 LVT cells of 57,379 against
       5,448 at 650 ps, with the same cell count.
     - minor
     - fixed
     - The grade has a Vt list of its own (flow settings), and the specification records the flop
       decision. Run 22 bore the sizing out: the grade's first layout met setup at SS with 13.8%
       LVT and 0.4% SLVT after the tree, so SLVT stayed a reserve.
     - the grade's timing record before and after repair, and its Vt counts; the 1.0 GHz stage
       hashes equal to release 2.0's
   * - H5
     - The plan keeps fill RVT, but the flow lists every flavour's fillers. Release 2.0's layout
       has 14,118 LVT fillers beside 217,877 RVT ones, and the grade's list adds the SLVT
       fillers.
     - minor
     - fixed
     - The specification (Speed grades) says that fill comes in every flavour of the grade's list,
       as in the 1.0 GHz part. Fillers have no function, so the SLVT count leaves them out.
     - the grade's DRC and its Vt counts
   * - H6
     - Found by the grade's first layout (run 22): detailed routing took about 20 ps of FF hold
       from the gated pilot history SRAMs' write data pins against the global route's estimate
       (+15.0 ps repaired at global route, -4.8 ps routed), and the routed ECO's own session saw
       the worst pin 10 ps better than the final extraction, so it left -4.9 ps at
       ``wd_in[23]``. An ECO margin of 15 ps needed 107 hold buffers beside the SRAMs' pin edge,
       which the ECO router could not route clean in three rounds.
     - minor
     - fixed
     - The grade pads every SRAM input pin to 30 ps of FF hold at global route, inside the global
       router's incremental mode, so the full detailed router routes the buffers
       (flow/scripts/route_global.tcl, SRAM_HOLD_MARGIN_PS). The 1.0 GHz part pads none.
     - the grade's sign-off hold at FF (run 24 onwards); runs/r15_grade_first.rst
