Run 22: the 1.1 GHz grade's first layout
========================================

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
