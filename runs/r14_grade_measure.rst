The 1.1 GHz grade: release 2.0's layout timed at 0.909 ns
=========================================================

Before planning the faster grade we timed release 2.0's routed layout (run 21, build of 4fafd6e)
against the grade's functional SDC, ``constraints/1100mhz/func.sdc``, which differs from the
1.0 GHz one only in the clk period (909 ps) and the crossing bounds that follow it. The parasitics
are sign-off's SS and FF files of run 21. ``make slack-profile`` lists every setup endpoint up to
+100 ps at SS (tools/slack_profile.tcl) and summarizes it (tools/slack_profile.py); a second
session reads hold at FF.

::

    make slack-profile PROFILE_SDC=constraints/1100mhz/func.sdc PROFILE_OUT=build/profile_r21_909

Setup at SS
-----------

831 endpoints fail, with a WNS of -82.9 ps and a TNS of -32.1 ns. At 1.0 GHz the same layout has
+8.1 ps, so the loss is the 91 ps of the shorter period and nothing else. Every failing path is a
register-to-register path or a path into a clock gate's enable. No SRAM path, port path or
crossing fails. The tightest port is ``sym_count[0]`` at +73.8 ps and the tightest SRAM path has
more than 100 ps.

========================= ======== ======== ==========
Unit                      Failing  WNS ps   TNS ps
========================= ======== ======== ==========
u_pol_equalizer           353      -82.9    -15,817.5
u_freq_derotator          121      -81.8     -5,320.2
u_phase_derotator         107      -74.6     -3,737.4
u_snu_scaler               98      -77.5     -3,445.3
u_lms_reference            52      -66.9     -1,612.9
u_pilot_extract            71      -53.7     -1,393.4
u_timing_recovery          20      -60.2       -593.2
u_adc_capture               4      -63.2       -164.3
u_phase_smoother            2      -24.9        -42.8
u_freq_estimator            2       -8.2        -14.6
u_output_framer             1       -3.1         -3.1
========================= ======== ======== ==========

========================= ======== ======== ==========
Path group                Failing  WNS ps   TNS ps
========================= ======== ======== ==========
register to register      813      -82.9    -31,876.7
register to clock gate     18      -36.7       -268.0
========================= ======== ======== ==========

The failing endpoints are spread evenly down to -80 ps, about 100 to 140 in each 10 ps bin,
and the same density continues above zero (106 endpoints between 0 and +10 ps, 120 between +90
and +100). Closing the grade therefore means speeding up about 1,000 paths by up to 100 ps, not
mending a few.

The failing paths are logic, not wire: cells give 96.8% of their data-path delay and wires 3.2%.
A failing path has 13.9 cells on average, of which 19.1% are LVT and none SLVT. The worst one runs
from an LMS coefficient bit to a partial-product carry of the equalizer's multiplier (13 cells,
one LVT, 718.8 ps in cells and 15.8 ps in wires). Placement and routing therefore have little to
give, while the flavour of the cells on these paths has a lot: the same cell in LVT is faster
than in RVT by a good share of its delay, and four in five cells on the failing paths are still
RVT.

Hold at FF
----------

Hold does not depend on the period. It stays at +2.6 ps, at the address pin of the gated pilot
history SRAM (Y), followed by the other SRAM's address and write data pins and a few scan shift
paths at +7 to +11 ps. Faster cells on those paths would take from this margin, so the grade
must leave SLVT out of hold-critical cones.

What follows
------------

The grade gets its own mapping target and Vt list (the specification's speed grade section):
ABC maps for 560 ps instead of 650, and SLVT joins RVT and LVT for setup repair only, after the
clock tree is built. Flops, clock buffers, ties and taps keep their flavours.
