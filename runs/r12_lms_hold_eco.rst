Runs 17 to 19: revision 1.2's ECO on the release's routed database
==================================================================

Revision 1.2 adds ``CTRL.lms_hold`` as a metal-only ECO on release 1.1.1's routed database. The
ECO stage (``make eco``) finds the patch's boundary nets by query, maps the patch logic onto
spare gates near the logic that each piece joins, meets hold of the new paths with spare
buffers, routes the changed nets and writes the final database and GDS. Getting the routing of
the changed nets clean took several attempts, and the ECO's own sign-off found a fault in the
patch. Run 17 is the first ``make signoff`` that builds the release and then the ECO, and
run 19 is the one of a fixed commit, release 1.2.

Routing the changed nets
------------------------

The wiring changes about 60 nets: the patch's own nets, the nets whose loads or drivers moved
to a spare, the group tie nets from which spare inputs were taken, and two gated clock leaves, a
pclk leaf and a ``scan_en`` branch that gain a spare flop. Every other net (62,077) must keep
its wire. Attempts 4 to 7 ran on run 15's layout, which is run 16's hash for hash, with the
first version of the patch (below); attempts 1 to 3 on run 14's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - How the other nets were held
     - Result
   * - 1
     - special wiring (the release's ECO router, flow/scripts/eco_route.py)
     - 0 router violations, but the round check found 165 violations between a rerouted and a
       held net after round 1 and 129 after round 2, mostly corner spacing on M2 and M3, and the
       sign-off routing check failed on 19 corner-spacing markers
   * - 2
     - as 1, with a non-default rule of double spacing on the changed nets
     - worse: shorts and minimum-area markers
   * - 3
     - as 1, every held shape 2 nm wider on each side
     - 98 router violations left after 20 passes
   * - 4
     - ordinary nets with their own wires and no guides (eco/route.py)
     - after two passes, 556 router markers: 544 between held nets, 12 on routed nets. The third
       pass stopped with DRT-1231
   * - 5
     - as 4 within 3 um of the changed nets' guides, special wiring further away
     - after two passes, 362 markers, with 27 end-of-line and 111 end-of-line keep-out markers on
       M3 where the two kinds of held net meet. Stopped with DRT-1231 as well
   * - 6
     - as 4, with pin access found again
     - as 4, and DRT-1231 on the same pin and on one more
   * - 7
     - as 4, two passes a round, then the round check
     - round 1: 12 markers on routed nets, and the round check found the same 9 between
       ``eco_lms_hold_hold_next`` and two held nets and nothing else. Round 2 routed those three
       nets, and the check found 0 violations between nets

Against special wiring, the router's routes passed its own check and failed the check that reads
the restored wires: corner spacing in attempt 1, end-of-line rules at the seam in attempt 5.
eco/route.py keeps every other net an ordinary net with its wire and clears its guides. The
detailed router rips up no net that has no guides, so it routes the changed nets against the
real shapes of the others, and its checker sees all of them. A net whose wire the router
changed would fail the stage: each held net's shapes are hashed before and after routing, and
in every round all of them came back unchanged.

Two costs remain. With routed nets in the database the router runs incrementally, and its first
three passes each go over the whole die, 12 to 15 minutes at eight threads. And its third pass
stopped twice with::

    [ERROR DRT-1231] Pin u_phase_smoother.offset\[0\]\[128\]$_DFF_P_/SI does not have access point

on the scan input of an untouched flop that has an access point in the database. Finding pin
access again (3 minutes more) did not change that. So each round stops after two passes
(``-droute_end_iter 1``), and the release's round check (flow/scripts/eco_check.tcl) reads every
routed net's area afresh and sends both nets of each violation to the next round.

The 544 markers between held nets are M1 and M2 metal spacing, the same count in every attempt
that kept ordinary nets. Neither the round check nor the sign-off routing check finds them. Each
names one of the 163 clock nets with a non-default rule, and 541 of them touch a pin of that net
(the other three lie within 5 nm of one), where the release's DEF marks the wire TAPER. The
router reads those wires without the mark and checks the rule's double spacing there, which the
default-width taper does not keep (``tools/router_marks.py`` on run 18's database and marker
report)::

    nets_with_ndr 163
    markers 544
    markers_naming_an_ndr_net 544
    markers_on_an_ndr_pin 541
    largest_distance_to_ndr_pin_um 0.005

A fault in the patch
--------------------

The ECO sign-off of attempt 7's layout failed ``equiv`` and ``rtl`` on one register and
``gatesim`` in four runs on the ECO netlist::

    registers: 1 of 7683 registers' next states differ from the synthesised netlist: u_apb_regs.read_data_q[2]
    final/test=apb_map,history_sweep: BENCH FAIL, after: mismatch at pclk cycle 37: apb_prdata expected 0x0 seen 0x4

The patch's read condition took the inverted output of ``ready_q`` the wrong way round, so it
loaded the hold into read data bit 2 also in the access cycle that completes a read, and the bit
read 1 on the idle bus after it. eco/lms_hold_patch.v was fixed (``!penable || ready_n``), which
costs one inverter more (30 spares in all). The bench on the patched RTL could not see this,
since the patch logic exists only in the ECO netlist.

The supply net in a round
-------------------------

With the fixed patch, the round check of round 1 found 14 violations between ``net6604`` (a
``scan_en`` branch that gains a spare flop's scan enable) and VSS, at one spot on M3 beside a via
stack of the grid. The check sends both nets to the next round, and the router cannot route a
supply net, so eco/route.py now keeps supply nets out of later rounds and reroutes the signal net
alone. Round 2 routed ``net6604`` with 0 violations between nets.

Run 18: the ECO on run 15's layout
----------------------------------

Run 18 is the ECO stage with the fixed patch on run 15's build: round 1 by ``make eco`` at commit
7994ad9, round 2 by the same script with the supply-net change of f96fd95, then the final stage,
``make eco-views``, the ECO's sign-off run and its checks. The wiring used 30 spares (3 SDFHx1,
5 NAND2x1, 5 NOR2x1, 3 AOI21x1, 8 INVx1 and 6 BUFx2 in groups 13, 21 to 23 and 26 to 30,
build/eco/flow/spares_used.tsv), and the timing stage put the six buffers in front of the patch
gates on the paths from the APB ports::

    u_apb_regs.read_data_q\[2\]$_SDFF_PN0_/D: hold -30.8 ps, spare_28_buf_0 in front of spare_28_aoi21_0/A2
    u_apb_regs.read_data_q\[2\]$_SDFF_PN0_/D: hold 8.8 ps, spare_22_buf_0 in front of spare_28_aoi21_0/A2
    u_apb_regs.read_data_q\[2\]$_SDFF_PN0_/D             ff setup    788.4 hold   13.5
    spare_28_sdfh_0/D                                    ff setup   4715.7 hold   18.9

Those figures use placement parasitics. The routing::

    round 1: nets held 62077, nets to route 61, 56 of them with guides
             router_violations 5, marks between held nets 544, nets unrouted 0, held nets rewired 0
             nets checked 56, violations between nets 14, single-net marks 358, nets to route again 2
    round 2: supply net VSS is not routed again
             router_violations 0, marks between held nets 544, nets unrouted 0, held nets rewired 0
             nets checked 1, violations between nets 0, single-net marks 16, nets to route again 0

Of the 61 nets, 56 were routed, and five tie-high nets lost their wire along with their one load
(the group's NOR2). Sign-off counts 187 nets as rerouted. A comparison of the release's and the
ECO's DEF net by net (``tools/def_nets.py`` on run 19's build) finds 224 nets that differ: the 61, 30 of them new, and 163
clock nets with a non-default rule whose DEF lost the TAPER mark at their pins in the router's
write-back, with every coordinate and via the same. How sign-off arrives at 187 was not found.

``signoff run signoff/qrx_dsp_lms_hold.toml -j 8`` on the result passed 30 checks and failed
``record`` alone, since runs/signoff.csv had no row for ``qrx_dsp-lms_hold`` yet; ``frozen``
passed with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0.
Timing before and after, at sign-off:

============================== ================ ================
Figure                         Release (run 16) Revision 1.2
============================== ================ ================
setup, SS func                 +3.1 ps          +3.0 ps
setup, SS shift                +485.7 ps        +480.2 ps
hold, FF                       +9.5 ps          +9.5 ps
hold, SS                       +26.3 ps         +26.2 ps
hold, TT                       +14.7 ps         +14.7 ps
clock-pin slew                 52.9 ps          52.9 ps
port skew                      30.5 ps          30.5 ps
IR drop                        2.09%            2.09%
power                          39.57 mW         39.58 mW
wire length                    266,552 um       267,481 um
timed endpoints                31,572           31,578
crossings                      363              364
============================== ================ ================

The project's checks on the ECO layout, with the list of used spares, all passed: the floorplan
check (30 used spares wired, 514 unused ones on their ties with open outputs), scan shift (eight
chains, no used spare on a chain), the four-state reset simulation on the patched RTL and on the
ECO's netlist, slices, SLVT share, floorplan figures and the port clock. The mask comparison
against the release's GDS found M1 to M6 and V1 to V5 changed and every other layer equal.

Run 17: the release and the ECO in one ``make signoff``
-------------------------------------------------------

Run 17 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
629f2d5 with build/ an empty cache folder. The checkout was moved forward while it ran, each time
before the step that reads the changed files, and the release's stages read none of them:

* to 5edf6d1 (two routing passes a round) and 7994ad9 (the patch fix) before the ECO began,
* to f96fd95 (supply nets kept out of later rounds) during the ECO's first routing round, so
  its second round read the new router, and
* to 48d4a23 (views/lms_hold) before the ECO's views were built.

The stamp of the routing stage holds the router's content, so the move to f96fd95 made
``make eco-views`` route the ECO again from its first round. The release's part repeated run 16
stage for stage (1_synth.v 174975e489f4 to 6_final.def c98309772843, the same hashes) and gave::

    SIGNOFF PASS qrx_dsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

and all seven project checks passed, the new ``reset_x_netlist`` among them. The ECO then gave
run 18's figures line for line in both routing rounds, and its final DEF, spare list and views
equal run 18's (the same 6_final.def byte for byte, MD5 2dfb4ed1ee46). Its sign-off run and checks::

    SIGNOFF PASS qrx_dsp-lms_hold: 30 passed; not applicable: antenna, levels, faults, record
    PASS floorplan
    PASS scan_shift
    PASS reset_x
    PASS reset_x_netlist
    PASS slices
    PASS vt_share
    PASS floorplan_figures
    PASS port_clock

and the mask comparison found M1 to M6 and V1 to V5 changed, the same shape counts as run 18. The
ECO's ``--record`` wrote revision 1.2's rows of runs/signoff.csv (the release's rows repeated
run 16's). The whole run took 4 hours 37 minutes from an empty build, with other runs beside it
and the ECO routed twice. On the same build, with revision 1.2's rows committed (d1be59f), ``--release`` gave::

    SIGNOFF PASS qrx_dsp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS qrx_dsp-lms_hold: 31 passed; not applicable: antenna, levels, faults

Run 17 was no ``make signoff`` of one fixed commit, because its checkout moved. Run 19 is.

Run 19: release 1.2, one ``make signoff`` of commit e66d743
-----------------------------------------------------------

Run 19 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
e66d743 with build/ an empty cache folder. The checkout stayed at that commit until the run had
ended, and the run took 3 hours 14 minutes. The release's stage hashes
(build/flow/reports/stage_hashes.tsv) equal runs 16 and 17 from 1_synth.v 174975e489f4 to
6_final.def c98309772843, and its sign-off run and checks gave::

    SIGNOFF PASS qrx_dsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

with all seven project checks passing. The ECO found the same two changed and three new
registers, used the same 30 spares (spares_used.tsv equal to run 18's) and routed in two rounds
with the same lines as runs 17 and 18::

    round 1: router_violations 5, marks between held nets 544, nets unrouted 0, held nets rewired 0
             nets checked 56, violations between nets 14, single-net marks 358, nets to route again 2
    round 2: router_violations 0, marks between held nets 544, nets unrouted 0, held nets rewired 0
             nets checked 1, violations between nets 0, single-net marks 16, nets to route again 0

Its final DEF and netlist are byte for byte those of runs 17 and 18 (6_final.def MD5
2dfb4ed1ee46), and the views that it built equal views/lms_hold/. Its sign-off run and checks::

    SIGNOFF PASS qrx_dsp-lms_hold: 30 passed; not applicable: antenna, levels, faults, record
    PASS floorplan
    PASS scan_shift
    PASS reset_x
    PASS reset_x_netlist
    PASS slices
    PASS vt_share
    PASS floorplan_figures
    PASS port_clock

Every sign-off figure in the table above came out the same (setup +3.0 ps at SS func, hold
+9.5 ps at FF, 267,481 um of wire, ``nets_rerouted`` 187, ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0), the mask comparison again found M1 to M6 and V1 to V5
changed with run 18's shape counts, and ``--record`` left runs/signoff.csv as committed. On the
same build, ``signoff run --release`` on each configuration gave::

    SIGNOFF PASS qrx_dsp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS qrx_dsp-lms_hold: 31 passed; not applicable: antenna, levels, faults

The release's ``--release`` run went beside the ECO's stages, once the release's checks had
passed, and the ECO's after ``make signoff`` had ended.
