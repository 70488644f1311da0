Implementation runs
===================

Every run is ASAP7 with the SS libraries (0.63 V, 100 C), the func SDC and eight threads, at
1.0 GHz up to run 21 and at the 1.1 GHz grade's 0.909 ns from run 22. Setup and hold are in ps at SS func. Placement figures use placement parasitics and
ideal clocks, and no timing repair runs before the clock tree. A dash means the run did not
reach that stage. Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Record
   * - 1
     - abae4da, EQ_TAPS = 2
     - detailed placement
     - 84,662
     - 11,589
     - -203.3
     - -10,881
     - -4.9
     - \-
     - \-
     - r01_eq_taps.rst
   * - 1r
     - abae4da, EQ_TAPS = 2
     - routed, GDS
     - 84,662
     - 13,393
     - +3.5
     - 0
     - -12.9
     - 0
     - 0
     - r01_eq_taps.rst
   * - 2
     - aeba6c2, EQ_TAPS = 1
     - detailed placement
     - 57,770
     - 7,840
     - -195.4
     - -15,302
     - -4.9
     - \-
     - \-
     - r02_abc_target.rst
   * - 3
     - aeba6c2, ABC at 650 ps
     - detailed placement
     - 57,192
     - 7,751
     - -23.0
     - -279
     - -4.9
     - \-
     - \-
     - r02_abc_target.rst
   * - 4
     - d813568
     - detailed placement
     - 56,839
     - 7,722
     - +1.0
     - 0
     - -4.8
     - \-
     - \-
     - r03_path_fixes.rst
   * - 5
     - d813568
     - routed, GDS, sign-off
     - 56,756
     - 8,804
     - +6.5
     - 0
     - +0.13
     - 0
     - 0
     - r04_first_full_pass.rst
   * - 6
     - d813568
     - routed, GDS, sign-off PASS
     - 56,756
     - 8,798
     - +8.1
     - 0
     - +1.3
     - 0
     - 0
     - r05_clock_slew.rst
   * - 7
     - d813568, clean checkout
     - detailed route (stopped)
     - 56,756
     - \-
     - 0.0
     - 0
     - +9.8
     - 0
     - \-
     - r06_eco.rst
   * - 8
     - 907953f, clean checkout
     - routed, ECO, GDS, sign-off
     - 57,504
     - 8,991
     - +12.8
     - 0
     - +8.1
     - 0
     - 9 + 1
     - r07_alignment_rtl.rst
   * - 9
     - 907953f, clean checkout
     - routed, ECO, GDS, sign-off
     - 57,504
     - 8,991
     - +13.2
     - 0
     - +8.1
     - 0
     - 0 (5 open nets)
     - r08_open_nets.rst
   * - 10
     - 907953f, clean checkout
     - routed, ECO, GDS, sign-off PASS
     - 57,504
     - 8,991
     - +12.2
     - 0
     - +8.1
     - 0
     - 0
     - r09_signoff_pass.rst
   * - 11
     - 907953f, 25-row stack (29f984f)
     - global route
     - 57,450
     - 7,853
     - +0.1
     - 0
     - +14.8
     - 0
     - \-
     - r10_bit_slices.rst
   * - 12
     - 907953f, spares, gated branches (7fe2c67)
     - routed (clock slew check failed)
     - 57,450
     - 7,853
     - +6.7
     - 0
     - +6.6
     - 0
     - 0 router violations
     - r10_bit_slices.rst
   * - 13
     - 907953f, NCO index sliced (67c51c9)
     - routed, ECO, GDS, sign-off (views of 1.0)
     - 57,446
     - 9,126
     - +4.9
     - 0
     - +10.0
     - 0
     - 0
     - r10_bit_slices.rst
   * - 14
     - 907953f, clean checkout (fcf7c32)
     - routed, ECO, GDS, sign-off PASS
     - 57,446
     - 9,126
     - +4.9
     - 0
     - +10.0
     - 0
     - 0
     - r10_bit_slices.rst
   * - 15
     - 907953f, mirroring in a fixed order (e9c3580)
     - routed, ECO, GDS, sign-off PASS
     - 57,446
     - 9,126
     - +3.1
     - 0
     - +9.5
     - 0
     - 0
     - r11_repeatable_build.rst
   * - 16
     - 907953f, clean checkout (7dcf172)
     - routed, ECO, GDS, sign-off PASS
     - 57,446
     - 9,126
     - +3.1
     - 0
     - +9.5
     - 0
     - 0
     - r11_repeatable_build.rst
   * - 17
     - 907953f and revision 1.2's patch, clean checkout (629f2d5, moved to 48d4a23 while it ran)
     - release and ECO: routed, GDS, sign-off PASS for both
     - 57,446
     - 9,126
     - +3.1
     - 0
     - +9.5
     - 0
     - 0
     - r12_lms_hold_eco.rst
   * - 18
     - revision 1.2 (f96fd95), ECO on run 15's layout
     - ECO routed, GDS, sign-off 30 of 31 (record)
     - 57,375
     - 9,126
     - +3.0
     - 0
     - +9.5
     - 0
     - 0
     - r12_lms_hold_eco.rst
   * - 19
     - 907953f and revision 1.2's patch, clean checkout of e66d743
     - release and ECO: routed, GDS, sign-off PASS for both, ``--release`` PASS for both
     - 57,446
     - 9,126
     - +3.1
     - 0
     - +9.5
     - 0
     - 0
     - r12_lms_hold_eco.rst
   * - 20
     - revision 2.0, netlist of 4fafd6e, flow of 03b488c
     - routed, GDS, sign-off 28 of 30 (rebuilt, record)
     - 57,379
     - 9,090
     - +8.1
     - 0
     - +2.6
     - 0
     - 0
     - r13_power.rst
   * - 21
     - revision 2.0, clean checkout of 4fafd6e
     - routed, GDS, sign-off PASS, ``--release`` PASS
     - 57,379
     - 9,090
     - +8.1
     - 0
     - +2.6
     - 0
     - 0
     - r13_power.rst
   * - 22
     - 1.1 GHz grade, flow of 24d31ca
     - routed, GDS (hold ECO at 5 ps)
     - 57,379
     - \-
     - +7.0
     - 0
     - -4.9
     - 0
     - 0
     - r15_grade_first.rst
   * - 23
     - 1.1 GHz grade, run 22 from the ECO
     - routed ECO at 15 ps, stopped after three rounds
     - 57,379
     - \-
     - +7.0
     - 0
     - \-
     - 0
     - 196
     - r15_grade_first.rst
   * - 24
     - 1.1 GHz grade, flow of 6b2e4ba
     - routed, GDS, sign-off PASS (with ``--record``)
     - 57,379
     - \-
     - +2.0
     - 0
     - +5.4
     - 0
     - 0
     - r15_grade_first.rst
   * - 25
     - bfaf67b, the two mends, working build
     - routed, GDS; ECO routing stopped (flow of bfaf67b), then clean (6c6c3a6)
     - 57,362
     - \-
     - +1.0
     - 0
     - -1.0
     - 0
     - 0
     - r16_mends.rst
   * - 26
     - the two mends, clean clone, flow of d10518e
     - routed, GDS, sign-off PASS (with ``--record``)
     - 57,362
     - 9,097
     - +1.0
     - 0
     - +5.6
     - 0
     - 0
     - r16_mends.rst
   * - 27
     - clean clone of b41cfc1, both grades
     - 1.1 GHz grade: stopped in detailed placement (DPL-0036); 1.0 GHz stopped during detailed routing
     - 57,362
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r17_clean_checkout.rst
   * - 28
     - clean clone of 922cf3f, both grades
     - routed, GDS; 1.0 GHz sign-off PASS, lock-step check failed; 1.1 GHz sign-off FAIL (crossings, rebuilt)
     - 57,362
     - \-
     - +5.8
     - 0
     - +5.7
     - 0
     - 0
     - r17_clean_checkout.rst
   * - 29
     - clean clone of d3f4983, both grades
     - routed, GDS; 1.0 GHz sign-off PASS as run 26; 1.1 GHz sign-off FAIL (rebuilt only)
     - 57,362
     - 9,145
     - +8.7
     - 0
     - +5.1
     - 0
     - 0
     - r17_clean_checkout.rst
   * - 30
     - faa2683 in run 29's build, both grades
     - no stage rebuilt; 1.0 GHz and 1.1 GHz sign-off PASS, every project check passed
     - 57,362
     - 9,145
     - +8.7
     - 0
     - +5.1
     - 0
     - 0
     - r17_clean_checkout.rst

Cells are synthesized standard cells. The cell area of a placed run is the synthesized area, and
of a routed run the placed cell area that the sign-off command reports (no fill, decap or
tap). Routed slack is the sign-off command's, at its worst corner. Run 7's slack and hold are the
flow's at global routing (SS setup, FF hold), where it stopped. Runs 11 and 12 did not reach
sign-off: their slack and hold are the flow's (SS setup, FF hold), at global route for run 11 and
on the routed layout for run 12, and their cell area is the synthesized one. Run 8's DRC column gives the
sign-off routing check's violations and the DRC deck's. Run 18's cells are those synthesized
from the patched RTL, for equivalence; its layout keeps run 15's cells. The rows of runs 17 and 19
give the release's figures, and their ECO's figures equal run 18's. Runs 22 and 23 did not reach
sign-off: their slack and hold are the flow's (SS setup, FF hold) on the final layout of run 22,
run 23's DRC column counts the ECO router's last check, and their cell count is the synthesized
one. Run 25's slack is the flow's on its final layout of 6c6c3a6, and its hold is sign-off's on
the same layout (the first sign-off of run 26), which the flow's own report, with ``scan_en`` at
0, does not time. Its cell count is the synthesized one. Runs 28 to 30 give the 1.1 GHz grade's figures in their
columns; the 1.0 GHz part's in runs 28 to 30 equal run 26's, since every stage hash did. Run 28's
cell area is not given, and its slack and hold are sign-off's on a layout that later commits
replaced (scan chain 7 reordered).
