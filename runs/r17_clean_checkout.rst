Runs 27 to 30: make signoff of both grades from a clean checkout
================================================================

Each run is ``make signoff`` (both grades side by side, eight threads each) in a clean clone
with an empty build folder, on one machine with 15 cores and 47 GB. Run 30 is the exception: it
ran in run 29's build folder after the checkout moved to the next commit.

Run 27: commit b41cfc1
----------------------

The 1.1 GHz grade stopped in detailed placement (``3_place_dp``)::

    Diamond Move Failure:              1
    Rip-up and replace Failure:        1
    [INFO DPL-0035]  wire7300
    [ERROR DPL-0036] Detailed placement failed.

repair_design had put wire7300, a BUFx24 on one of five long nets, at (151.3, 88.2) um, inside
the hard blockage of ``u_pilot_history.u_pilothist_y`` (143.0 to 163.8 um across). The
legalizer's window, DPL_MAX_DISPLACEMENT of 10 um across and 5 um up and down (185 sites and
18 rows), reaches only the blockage's west edge, and the free rows there were full. Before
legalization 103 cells of the grade and 98 of the 1.0 GHz part overlapped a macro or a hard
blockage (global placement and repair_design together); the legalizer seated all the others. The 1.0 GHz part's stage hashes up to the tree stage (1_synth.v, 3_place_dp, 4_cts)
equalled run 26's; the run was stopped during its detailed routing.

Commit 922cf3f catches DPL-0036 in place_dp.tcl, moves each cell that still overlaps a macro or
a hard blockage across the nearest edge that leaves it clear of every obstruction and inside the
core (flow/scripts/clear_obstructions.tcl), and legalizes again within the same window. On the
grade's database before legalization, the retry moved wire7300 alone, 9.9 um to x = 141.4 um,
and legalized every cell (largest move 0.5 um).

Run 28: commit 922cf3f
----------------------

Every 1.0 GHz stage hash equalled run 26's, and its sign-off gave ``SIGNOFF PASS qrx_dsp: 30
passed``. Its project checks failed on the lock-step comparison: seed 1 ended with no summary,
because the grade's checks built the same folder (build/lockstep/design) at the same time. The
grade's checks passed it.

The grade's legalization took the retry (one cell moved), its routed ECO changed one cell, and
its sign-off failed two checks:

* crossings: scan chain 7 ended on ``u_apb_regs.u_level_sync.meta[1]``, the first stage of a
  synchronizer, so that stage fed ``scan_out[7]``. flow/scripts/scan.py keeps a first stage off a
  chain's end, but took a first stage to be a flop whose D comes straight from a flop of the other
  clock. The kit's flops have only QN, so meta[1]'s D comes from ``u_cfg_sync.rail_high_held``
  through an inverter.
* rebuilt: views/1100mhz held run 24's timing models, from the RTL before release 2.0.1's mends.

Commit d3f4983 lets scan.py follow buffers and inverters back to the driving flop. On the grade's
3_place_slices database chain 7 then begins at meta[1] and ends at
``u_apb_regs.u_level_sync.q[1]``; on the 1.0 GHz part's, scan_chains.tsv was unchanged. The
same commit gives each grade its own lock-step folder (build/lockstep, build/lockstep_1100mhz).

Run 29: commit d3f4983
----------------------

The 1.0 GHz part's stage hashes again equal run 26's (1_synth.v df07b659e3b9, 6_final
58f2bbdd169f, 6_final.v c406b2416545), and its sign-off gave ``SIGNOFF PASS qrx_dsp: 30
passed`` with the same figures as run 26. Every project check passed.

The grade's legalization again took the retry (one cell moved). Its stage hashes are 1_synth.v
6526881cb491, 3_place_dp 4d77cc323685, 4_cts b97d95474bd2, 5_2_route 7cce42dc24d9, 5_3_repair
9250308b4c8c (5_4_eco and 5_4_repair equal it: the second ECO pass found nothing to repair),
6_final 743a660ccc9e and 6_final.v d9718b65545a. No clock leaf was farther than 45 um from its
sinks, so the routed ECO moved none. Global route repair ended at -2.4 ps SS and +6.6 ps FF hold;
the routed layout had +8.7 ps SS and +4.3 ps FF hold, and the ECO put one hold buffer in (FF +5.1
ps in its own session), routed 2 nets and was clean in its first round. Its sign-off failed only
rebuilt, since views/1100mhz still held run 24's models: ``SIGNOFF FAIL qrx_dsp_1100mhz (not
signed off): 29 passed; failed: rebuilt``. Every project check of the grade passed. The abstract
it wrote equals the committed one byte for byte, and commit faa2683 copies its two timing models
into views/1100mhz, as ``make GRADE=1100mhz views-commit`` does.

============================== ====================== ======================
Sign-off figure                1.0 GHz (run 29)       1.1 GHz grade (run 29)
============================== ====================== ======================
SS setup, func and shift       +1.0 ps, +524.0 ps     +8.7 ps, +488.2 ps
hold at SS, TT and FF          +14.4, +11.3, +5.6 ps  +30.2, +16.9, +5.1 ps
power (TT, workload)           34.53 mW               38.10 mW
static IR drop                 2.08% (14.5 mV)        2.28% (16.0 mV)
clock-pin slew at TT           40.1 ps                43.5 ps
port register skew             26.9 ps                31.5 ps
cells synthesized, placed      57,362, 62,680         57,362, 63,032
cell area, utilization         9,097.0 um2, 61.0%     9,144.7 um2, 61.3%
coverage, mutants              100%, 99.84%; 93.3, 80 100%, 99.84%; 93.3, 80
DRC, router violations         0, 0                   0, 0
============================== ====================== ======================

The grade's project checks on run 29: scan shift on all eight chains (1,020, six of 1,021 and 536
flops), the four-state reset on the RTL and on the netlist, slices (2,198 registers on their
slots, largest offset 0), SLVT share 0.6% (RVT 85.6%, LVT 13.8% of 63,032 cells), floorplan
figures (54.69% at the start, 61.27% final), the port clock (mean arrival +2.0 ps at SS and +1.7
ps at FF from run 21's 355.7 and 202.2 ps), the lock-step comparison and its reference, and the
pins against release 2.0's abstract.

Run 30: commit faa2683, in run 29's build folder
------------------------------------------------

No stage ran again: every stage hash of both grades equals run 29's. ``make signoff`` ended with
no error. The sign-off gave ``SIGNOFF PASS qrx_dsp: 30 passed`` and ``SIGNOFF PASS
qrx_dsp_1100mhz: 30 passed`` (``rebuilt`` now passing, and every figure as in run 29), ``make
views-check`` passed for both, and every project check of both grades passed, the lock-step
comparison included.

Not checked, or checked only in part: the retry in detailed placement was taken only by the grade,
on one cell, and the first legalization's positions of every other cell are kept, which holds for
this version of the legalizer, which writes the cells that it seated before it reports a failure;
scan.py follows only buffers and inverters, so a first stage behind other logic would still be
missed there, and sign-off's crossings check would then fail, as in run 28. Run 30 is not a run of
one commit from an empty folder: its stages were built by run 29 at d3f4983, which differs from
faa2683 only in views/1100mhz and views/README.rst.
