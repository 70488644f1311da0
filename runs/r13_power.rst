Revision 2.0: power of release 1.2 and the plan to cut it
=========================================================

Revision 2.0 folds the LMS hold into the RTL and must draw at most 35.6 mW on the sign-off
workload, 10% below release 1.2. Before any change we split release 1.2's power by kind and by
unit, on run 19's release layout (the ECO changes only the LMS hold's few cells, and sign-off
gives both layouts 39.6 mW).

Breakdown of release 1.2
------------------------

Sign-off's power figures of run 19 (build/signoff/qrx_dsp/report.json), at the typical corner on
the workload (13.0 us):

======================== =======
Figure                   mW
======================== =======
power_mw                 39.57
internal_power_mw        20.86
switching_power_mw        6.18
leakage_power_mw          0.53
clock_power_mw            3.81
sequential_power_mw       4.19
combinational_power_mw    8.27
macro_power_mw           23.31
======================== =======

The macro figure has two parts: the 3 mW per macro that the configuration adds
(12.00 mW) and the 11.31 mW that the macros' own Liberty models draw, 10.79 mW of it on their
pins (nearly all on the clock) and 0.52 mW leakage. So the
standard cells draw 16.26 mW, and a 3.97 mW cut is 24% of them unless the SRAMs give some up.

``make power-breakdown`` splits power/instances.tsv by kind and unit (tools/power_breakdown.py).
Registers' clock pins come from tools/power_clock_pins.tcl, which repeats sign-off's power session
with every register pin but the clock held still. A cell without a unit in its name (the
flattened logic and buffers) goes to the first unit that its fan-out reaches, and the clock
tree, from the clock ports through buffers and gates, is a row of its own.

================== =======
Kind               mW
================== =======
SRAM models, pins  10.79
SRAM leakage        0.52
Logic               8.27
Clock tree          3.75
Register clocks     2.55
Registers           1.64
Clock gates         0.05
SRAMs, added       12.00
================== =======

========================== ====== ========= ========= ====== ======= ======
Unit                       SRAM   Registers Reg. clk  Gates  Logic   Total
========================== ====== ========= ========= ====== ======= ======
u_symbol_buffer            5.669  0.076     0.111     0.003  0.107   5.966
u_pilot_history            5.641  0.005     0.039     0.002  0.008   5.695
u_pol_equalizer                   0.404     0.447     0.005  3.660   4.517
clock tree                                                           3.754
u_freq_derotator                  0.378     0.515            1.619   2.512
u_phase_derotator                 0.200     0.274     0.003  0.905   1.382
u_timing_recovery                 0.210     0.235     0.003  0.680   1.128
u_snu_scaler                      0.125     0.171     0.003  0.562   0.861
u_output_framer                   0.088     0.147     0.002  0.193   0.430
u_pilot_extract                   0.057     0.090     0.010  0.253   0.410
u_adc_capture                     0.048     0.116     0.003  0.099   0.266
u_phase_smoother                  0.027     0.095     0.006  0.067   0.194
u_nco                             0.009     0.130     0.004  0.022   0.164
other units and ports                                                0.361
========================== ====== ========= ========= ====== ======= ======

Each SRAM model draws 1.345 pJ at each clock edge, whether ``ce_in`` is high or not, so 2.7 mW
at 1 GHz. The symbol buffer's macros are enabled at 96.9% of the edges of the workload, the pilot
history's at 3.0% (the duty of ``enable_q`` in the activity file). The largest share that can
go is therefore the pilot history macros' clock, about 5.2 mW, and the specification's Power
section gates it.

The other large shares were left alone. The symbol buffer's macros are busy at nearly every edge,
and the equalizer's multipliers (3.66 mW of logic) could be held between symbols only by operand
registers under gates, which cost 35 to 55 ps on paths with about 3 ps of slack (review row G1).

Changes for revision 2.0
------------------------

* The LMS hold is in the RTL, model and bench cases (commits 41f16a2 and 068684e), and its
  three flops are on the scan chains (4 x 1020 and 3 x 1021 on clk, 536 on pclk). Synthesis
  gives 57,379 cells. The bench's latency and timing-loop figures stay 502 and 8.
* Each pilot history SRAM's clock pin is gated (commit 87e8d51). A lock-step comparison with
  release 1.2's RTL at every port and edge (tests/lockstep/) passes on six seeds and fails on a
  planted missed load.
* The review of the plan (rows G6 to G11) found that the tree builder skips a one-sink gated
  net, so a gate alone drove the SRAM pin at 183 ps of slew at TT. The tree stage now puts a
  BUFx12 beside each gated SRAM pin and balances the gate's branch like the others (5 root
  buffers in front of each gate in run 20).
* Run 20's first tree hung ``eq_strobe`` of the ADC capture on a level-3 tree net 70 um from its
  driver, at 156 ps of clock slew at TT (the flow's clock report). The tree stage now moves a
  register on an inner tree net to the nearest leaf of its own tree. Two registers moved, and
  the worst clock-pin slew at TT after the tree is 46.2 ps.

Run 20: the first layout of revision 2.0
----------------------------------------

Run 20 built revision 2.0 on a copy of the checkout whose RTL differed from commit 4fafd6e's in
comments only (the synthesized netlists are equal, MD5 18c0e274), with the flow of commit
03b488c, through ``make route`` at eight threads, and then ``make signoff`` with the sign-off
configuration and checks of the later commits. The first tree gave the two faults above (SRAM
pin slew, a register on an inner net), so its tree stage was run three times. Judged at global
route, the third matched release 1.2's run: no overflow, and setup slack after repair at SS
-2.4 ps against -0.7 ps. The routed layout had no router violation, and the flow's repair left
+8.1 ps of setup at SS.

Sign-off failed only ``rebuilt``, since the committed views were still release 1.1.1's, and
``record``, on the power and on the excepted endpoints (1,264 against 1,260). Its three new
view files are the ones committed in 4fafd6e.

================================ ============== ==============
Figure                           Release 1.2    Run 20
================================ ============== ==============
power_mw                         39.57          34.56
SRAM models (pilot history)      5.64           0.45
clock tree                       3.75           3.98
setup slack at SS (func)         +3.1 ps        +8.1 ps
hold slack at FF                 +9.5 ps        +2.6 ps
worst clock-pin slew at TT       52.9 ps        42.6 ps
static IR drop                   2.09%          2.08%
================================ ============== ==============

The gate path report (``make gate-paths``) shows where the new clock points bite. Of the
release's worst 16,055 setup endpoints at SS, 9,461 are launched and captured under different
gates or the tree, and the worst is the release's worst path (+3.1 ps, a Booth register of the
frequency derotator on the tree into the equalizer's multiplier on its clk_odd gate). In run 20,
9,309 of 16,064 are, and the worst (+8.1 ps) runs from a coefficient on the equalizer's coef
gate into the same multiplier. Hold is where the SRAM gates cost. The worst hold path at FF of
run 20 ends at a gated SRAM's address pin (+2.6 ps, ``address_q[2]`` of the Y history on the
tree into the macro under ``u_macro_gate``), and the next ones at the other SRAM's address and
write-data pins (+5.3 and +9.2 ps). The macro's pins have a 50 ps hold time, and the balanced
gate clocks the macro at about the register tree's mean, where release 1.2's leaf was. In
release 1.2 the worst hold path across gates was +9.5 ps and the worst at an SRAM +9.8 ps. The
20 worst hold paths at the SRAMs in run 20 all end at macro pins (up to +11.6 ps), so no path
from a macro's read data to its read register is among them.

Run 21: the release run of revision 2.0
---------------------------------------

Run 21 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
4fafd6e (run 20's views committed), with build/ an empty cache folder. The checkout stayed at
that commit until the run had ended, 1 hour 42 minutes later. Its stage hashes equal run 20's::

    1_synth.v       18c0e2742d1c    4_cts           1894296ea1f5
    2_floorplan     d2f21ad23572    5_1_grt         39e1d0fcdf96
    2_5_spares      658fb5945935    5_1_grt guides  d5bcdbceca23
    3_place_gp      5a46a67fb3db    5_2_route       4293b38a9f1f
    3_place_slots   ad79880ea0ab    5_3_eco         0380bc6a7c01
    3_place_dp      a6bc3504461a    5_3_repair      0380bc6a7c01
    6_final         17768f104018    6_final.v       3decaf665e10

The ECO repair on the routed layout changed nothing, so 5_3_eco and 5_3_repair are equal. The
run gave::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qrx_dsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed (scan shift on all eight chains, the four-state reset on the RTL
and on the netlist, slices, SLVT share, floorplan figures, the port clock, the lock-step
comparison and its reference). Its figures, its power breakdown and its gate path report are
run 20's to the digit. On the same build, ``signoff run signoff/qrx_dsp.toml --release --out
build/signoff/qrx_dsp_release`` then gave ``SIGNOFF PASS qrx_dsp: 30 passed``, with ``record``
passing against the runs/signoff.csv that run 21 had written.

Not checked, or checked only in part, for revision 2.0: the lock-step comparison is two-state
with ``scan_en`` at 0; the SRAMs' power rests on their abstract models, whose clock energy the
gates save; the power breakdown gives flattened logic to the first unit in its fan-out; no
post-route sizing for power was tried, since the goal was met with the first change.
