Runs 22 to 24: the 1.1 GHz grade's first layouts
================================================

Run 22 is the grade's first build, ``make GRADE=1100mhz final views`` on 8 threads in
build/flow_1100mhz, from the flow of commit 24d31ca. It meets setup at 0.909 ns with the
grade's mapping target and flavour list alone, and no further timing idea was needed. Its one
miss was hold at FF at the pilot history SRAMs' write data pins after the routed ECO.

Stage by stage
--------------

The grade follows release 2.0's build (run 21) closely. The shorter mapping target gives the same
57,379 cells and 14 um2 more area, but 9,632 LVT cells after synthesis instead of 5,448. Setup
repair after the tree, the first stage that may use SLVT, placed only 279 SLVT cells.

============================ ====================== ======================
Stage (SS setup, FF hold)    Run 21, 1.000 ns       Run 22, 0.909 ns
============================ ====================== ======================
tree built                   -125.0 ps, -62.0 ps    -135.9 ps, -61.5 ps
tree repaired                -13.5 ps, +2.6 ps      -9.0 ps, +3.8 ps
global route                 -47.1 ps, +3.0 ps      -54.6 ps, -1.0 ps
global route repaired        -2.4 ps, +9.3 ps       -1.0 ps, +11.0 ps
routed                       +8.1 ps, +2.6 ps       +7.0 ps, -4.8 ps
final (flow's own timing)    +8.1 ps, +2.6 ps       +7.0 ps, see below
============================ ====================== ======================

Global routing had no overflow (17.2% of the tracks used), and detailed routing ended with no
violation after 34 minutes, as in run 21.

After the tree the grade is 85.8% RVT, 13.8% LVT and 0.4% SLVT, against 92.6% and 7.4% for run
21. The review's trial swap on release 2.0's layout had shown that LVT alone can close 0.909 ns
(review row H4), and the flow agrees: SLVT stays a small reserve.

Hold at FF after the ECO
------------------------

The routed layout missed hold at FF by 4.8 ps at ``wd_in[23]`` of the Y pilot history SRAM. Its
write data register sits on the write gate's branch and launches 36 ps before the gated SRAM's
clock pin, and the macro wants 50 ps of hold. The ECO found nine endpoints below its 5 ps margin
and reported them all repaired::

    0 |  0 |  0 | 0 | +0.0% | -4.812 | -5.081 | u_pilot_history.u_pilothist_y.u_macro/wd_in[23]
    final |  0 |  5 | 0 | +0.0% |  5.186 |  0.000 | u_pilot_history.u_pilothist_x.u_macro/wd_in[62]

The final layout still had -4.9 ps at the same pin. None of the five buffers that the ECO kept
was on that pin's path, and timing the routed database before the ECO and the final one, each
with its own extraction, gives -4.8 and -4.9 ps there. So the ECO's own session saw the path about
10 ps better than it is. Release 2.0's ECO had shown the same drift, smaller (+5.3 ps in the ECO,
+2.6 ps at sign-off). We did not find the cause in the resizer.

A second ECO repaired to a 15 ps margin. It found 188 endpoints, nearly all write data pins of
the two pilot history SRAMs, and inserted 107 hold buffers, leaving +15.0 ps at FF and +7.0 ps of
setup at SS in its own session. They could not be routed clean: the ECO router's check found 880
violations between nets after the first round, 224 after the second and 196 after the third
(mostly end-of-line keep-out and corner spacing on M2 and M3), and the stage stopped::

    nets checked 89, violations between nets 196, single-net marks 959, nets to route again 68
    the ECO routing still has violations after three rounds

The cause lies before the ECO. At the SRAM write data pins, detailed routing took about 20 ps of
FF hold against the global route's estimate (+15.0 ps in the global route's repair, -4.8 ps
routed), and release 2.0 lost about 7 ps there (+9.3 to +2.6). A hold margin of 30 ps for every
endpoint at global route was tried first and stopped at once: 6,301 endpoints were below it, and
buffering them all would have cost area and power everywhere for a fault at two SRAMs. The grade
now pads only the SRAMs' input pins to 30 ps at global route (flow/scripts/route_global.tcl,
SRAM_HOLD_MARGIN_PS), where the buffers are placed and then routed by the full detailed router,
and the routed ECO keeps its 5 ps margin. The 1.0 GHz build pads none. Padded ahead of the
global router's incremental mode, the new nets crashed the detailed placement that follows
(a segmentation fault in ``grt::GlobalRouter::addDirtyNet``), so the padding runs inside it, as
the routed ECO's repair does.

The 1.0 GHz build
-----------------

The grade's flow settings leave the 1.0 GHz part's stamps as they were, except at global route,
whose script gained the SRAM padding (skipped where SRAM_HOLD_MARGIN_PS is 0). A copy of run 21's
build, rebuilt with the flow of commit 6b2e4ba from the floorplan on, gave run 21's hashes at
every stage that it reached before it was stopped to free the cores for the grade::

    1_synth.v    18c0e2742d1c   (kept)
    2_floorplan  d2f21ad23572
    2_5_spares   658fb5945935
    3_place_gp   5a46a67fb3db
    3_place_slots ad79880ea0ab
    3_place_dp   a6bc3504461a
    4_cts        1894296ea1f5

Global route and the stages after it were not rebuilt for the 1.0 GHz part in this run.

Run 24: SRAM pins padded at global route
----------------------------------------

Run 24 rebuilt the grade from global route with the flow of commit 6b2e4ba. The padding put 301
buffers on SRAM input pins in up to six rounds. Detailed routing ended clean after 56 minutes
(slower than run 22's 34 because other builds shared the cores for part of it).

============================ ====================== ======================
Stage (SS setup, FF hold)    Run 22                 Run 24
============================ ====================== ======================
global route repaired        -1.0 ps, +11.0 ps      -1.0 ps, +11.0 ps
routed                       +7.0 ps, -4.8 ps       +2.0 ps, +3.0 ps
routed ECO (own session)     +7.0 ps, +5.2 ps       +2.0 ps, +5.4 ps
final, flow's timing         +7.0 ps, -4.9 ps       +2.0 ps, +5.4 ps
============================ ====================== ======================

The ECO found three endpoints below 5 ps and routed its three buffers in one round. The final
layout has 63,339 cells besides taps and fill, 85.4% RVT, 13.7% LVT and 0.9% SLVT, 61%
utilization, a worst clock-pin slew of 49.0 ps at TT, and an abstract whose 236 pins equal
release 2.0's. The padding cost 5 ps of setup at SS, which still passes.

Sign-off of run 24
------------------

``signoff run signoff/qrx_dsp_1100mhz.toml -j 8`` on run 24's layout, with views/1100mhz/ copied
from it, passed every check but ``record``, which needs a first run with ``--record``. A second
run with ``--record`` wrote the grade's rows of runs/signoff.csv::

    SIGNOFF FAIL qrx_dsp_1100mhz (not signed off): 29 passed; failed: record; not applicable:
    frozen, antenna, levels, faults
    SIGNOFF PASS qrx_dsp_1100mhz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 24 is not a release: it was built in the working build folder from global route on, after
runs 22 and 23, and not from a clean checkout.

Setup is +2.0 ps at SS (+386.1 ps in shift mode), hold +25.0 ps at SS, +18.7 ps at TT and +5.4 ps
at FF, the worst clock-pin slew 49.0 ps, the port registers within 33.6 ps of the mean, the
static drop 2.28% (15.9 mV), and DRC and LVS are clean. Every project check passed on the same
layout, the grade's pin check among them. The mean clk arrival is 3.4 ps (SS) and 3.6 ps (FF)
later than release 2.0's.

Power is 38.07 mW against the 40.0 mW goal, inside the plan's estimate of 38 to 39 mW. By kind
(``make GRADE=1100mhz power-breakdown``), against release 2.0 (run 21):

=========================== ============ ============
Kind                        Run 21 (mW)  Run 24 (mW)
=========================== ============ ============
SRAMs, the figure added     12.00        13.20
SRAM models, pins           5.60         6.16
SRAM models, leakage        0.52         0.52
logic                       8.22         9.33
clock tree                  3.98         4.23
register clock pins         2.55         2.80
registers                   1.64         1.78
clock gates                 0.05         0.06
=========================== ============ ============

Everything that switches at clk grew by about the 10% of the clock, and logic by 13.5%, since
the grade's cells are faster and larger. Leakage stays small at the typical corner: the cells
leak 27 uW in all (7 uW in 56,453 RVT cells, 13 uW in 8,680 LVT and 7 uW in 558 SLVT), beside the
SRAM models' 0.52 mW.

``make GRADE=1100mhz views-check`` first failed on the FF model view with every clk port 91 ps off
the netlist, because its script gave the bare netlist a 1,000 ps clk. The period now comes from
the grade (CLK_PERIOD_PS), and the check passes. The gate path report (``make GRADE=1100mhz
gate-paths``) gives the worst setup path across gates as +2.0 ps, from the LMS reference's index
register under its index gate into its cosine table register under the table gate, followed by
the frequency derotator's Booth registers on the tree into the equalizer's multipliers.
