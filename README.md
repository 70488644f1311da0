# qrx_dsp

qrx_dsp is the receive DSP of a continuous-variable QKD receiver. It takes four 10-bit ADC lanes
(X-I, X-Q, Y-I, Y-Q) at 1 GS/s, two samples per symbol, recovers symbol timing with a Gardner loop
that steers the ADC clock phase (pi_code), removes the carrier frequency offset with an NCO, separates
the polarizations with a 2x2 equalizer trained on pilots, removes the laser phase noise with a
pilot-aided phase smoother, and sends one dual-polarization symbol every two cycles in shot-noise
units to the east. It is one flat block on ASAP7 at 1.0 GHz with four SRAM macros.

![Placement of run 21: cells coloured by unit, bit-slice registers in black, the four SRAMs in the north-east row](doc/layout.png)

The design is signed off as release 2.0, commit 4fafd6e. Revision 2.0 folds release 1.2's LMS
hold (`CTRL.lms_hold`) into the RTL, model and bench, with its three flops on the scan chains,
and gates the clock pins of the two pilot history SRAMs. Its function, clock, outline and pins
are those of release 1.2, and a lock-step comparison with release 1.2's RTL at every port and
edge runs in CI. It draws 34.56 mW on the sign-off workload against release 1.2's 39.58 mW, 12.7%
less, within the 35.6 mW goal. Run 21, one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`
from a clean checkout of 4fafd6e with build/ empty, gave `SIGNOFF PASS qrx_dsp: 29 passed`, every
project check passed, and `signoff run --release` on the same build passed with 30 checks
(runs/r13_power.rst). `signoff/pending` is empty. The commits after 4fafd6e change only
documents, run records and runs/signoff.csv, which run 21 renewed. The release before it is
release 1.2, commit e66d743.

## Targets and results

Revision 2.0's figures come from run 21 (runs/runs.rst, runs/r13_power.rst): a clean checkout of
commit 4fafd6e, built and judged by `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, which also
wrote runs/signoff.csv. Run 20, the first build of revision 2.0, gave the same stage hashes from
the netlist to the final DEF. Release 1.2's come from run 19 (runs/r12_lms_hold_eco.rst), the ECO
layout where the two differ, and its power from the release layout, to which the ECO adds only
the hold's few cells. Bench figures come from the same runs' benches on the RTL.

| Target | Limit | Release 1.2 (run 19) | Revision 2.0 (run 21) | Source |
|---|---|---|---|---|
| Clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV | setup slack +3.0 ps (SS func), +480.2 ps (SS shift) | +8.1 ps (SS func), +483.3 ps (SS shift) | sign-off |
| Hold | met at every corner | +26.2 ps SS, +14.7 ps TT, +9.5 ps FF | +25.9 ps SS, +17.8 ps TT, +2.6 ps FF | sign-off |
| Power | at most 35.6 mW, 10% below release 1.2, typical corner, the run named workload, 3 mW per SRAM | 39.58 mW | 34.56 mW | sign-off power and goals |
| Clock-pin slew | 60 ps at TT | 52.9 ps | 42.6 ps | sign-off |
| Port registers | within 5% of the period (50 ps) of the mean arrival | 30.5 ps at the worst corner | 27.4 ps | sign-off |
| Throughput | 0.5 symbols a cycle | 5,837 symbols in 11,674 cycles (0.5) | the same | bench workload |
| West-to-east latency | constant, at most 504 cycles | 502 in every run | 502 in every run | bench |
| Sample port to pi_code | at most 12 cycles | 8 from a strobe sample | 8 from a strobe sample, 9 from a midpoint sample | bench workload, model unit test |
| Cells | about 50,000 (synthesis ceiling 100,000) | 57,446 synthesized, and 544 spare cells, 30 of them used by the ECO | 57,379 synthesized, EQ_TAPS = 1, and 544 spare cells | sign-off size |
| Outline | 2:1, 54% starting utilization, fixed at RTL freeze | 198.72 x 99.36 um die (19,745 um2), 54.66% at the start (spares and taps included), 61.2% routed | the same outline, 54.61% at the start, 61.0% routed | sign-off placement and goals, make checks |
| SLVT share | at most 25% of cells | 0% | 0% (RVT 92.4%, LVT 7.6% of 62,540 cells) | make checks |
| Slices | every sliced register within 2 rows and 2 um | 2,198 registers on their slots, largest offset 0, no register of the sliced units without a slot | the same, 2,198 registers, largest offset 0 | make checks |
| Scan | 8 chains, 0 to 6 on clk, 7 on pclk | 5 x 1020, 2 x 1021 and 534 flops, the hold's three flops off the chains | 4 x 1020, 3 x 1021 and 536 flops, every chain shifts clean | make checks |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.09% (14.6 mV) at 39.6 mW | 2.08% (14.5 mV) at 34.6 mW | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC, LVS clean, 0 router violations | 0 DRC, LVS clean, 0 router violations | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.8%; 93.3% and 80% | 100% and 99.8%; 93.3% and 80% | sign-off |
| Pins | names, layers and positions of release 1.2 | | the abstract is release 1.2's byte for byte, 236 pins equal (tools/lef_pins.py) | views/README.rst |
| Hand-off views | equal to the ones the layout gives | LEF equal, Liberty within tolerance; hand-off SDC equal slack to the constraints | the same | sign-off rebuilt, make views-check |

Figures that involve the SRAMs rest on their abstract, typical-only models and are estimates.
The design is flat, so the flat-timing script of a hierarchy does not apply.

## Release 2.0

Revision 2.0 has the LMS hold in the RTL and gates the clock pin of each pilot history SRAM.
Release 1.2's power was split by kind and unit first (runs/r13_power.rst, `make
power-breakdown`). Besides the 3 mW per SRAM that sign-off adds, the SRAMs' own models drew
11.31 mW, nearly all of it 1.345 pJ at each clock edge whether the SRAM was enabled or not. The
symbol buffer's SRAMs are enabled at 97% of the edges, but the pilot history's only at 3.0%, so
the plan (specification, Power) gates those two clock pins and nothing else. The equalizer's
multipliers, the largest logic share, would have needed operand holds on paths with 3 ps of
slack (review row G1). The plan's review (rows G6 to G11) found that the tree builder leaves a
single-sink gated net unbuffered and the gated SRAM's clock point unset, so the tree stage now
buffers such a pin and balances its gate like the other gated branches.

| Power (mW, sign-off, typical corner, workload) | Release 1.2 (run 19) | Revision 2.0 (run 21) |
|---|---|---|
| power_mw | 39.57 | 34.56 |
| internal | 20.86 | 15.89 |
| switching | 6.18 | 6.14 |
| leakage | 0.53 | 0.53 |
| clock group | 3.81 | 4.03 |
| sequential group | 4.19 | 4.19 |
| combinational group | 8.27 | 8.22 |
| macro group (with 12.00 added for the SRAMs) | 23.31 | 18.11 |

| By kind, then by unit with the clock tree apart (mW, tools/power_breakdown.py, without the 12.00 added) | Release 1.2 (run 19) | Revision 2.0 (run 21) |
|---|---|---|
| SRAM models, pins | 10.79 | 5.60 |
| SRAM models, leakage | 0.52 | 0.52 |
| clock tree buffers | 3.75 | 3.98 |
| register clock pins | 2.55 | 2.55 |
| registers, besides the clock pin | 1.64 | 1.64 |
| clock gates | 0.05 | 0.05 |
| logic | 8.27 | 8.22 |
| u_symbol_buffer | 5.97 | 5.97 |
| u_pilot_history | 5.70 | 0.50 |
| u_pol_equalizer | 4.52 | 4.47 |
| u_freq_derotator | 2.51 | 2.48 |
| u_phase_derotator | 1.38 | 1.38 |
| u_timing_recovery | 1.13 | 1.13 |
| u_snu_scaler | 0.86 | 0.86 |
| other units and ports | 1.76 | 1.78 |

The clock tree draws 0.23 mW more. It now holds five root buffers in front of each new gate and
a buffer at each gated SRAM pin, and its other branches follow the new placement. Setup at SS is +8.1 ps (+3.0 in release 1.2). Hold at FF is
+2.6 ps (+9.5), and its worst path now ends at a gated SRAM's address pin, which has a 50 ps
hold time. The gate path report (`make gate-paths`) lists the worst paths across gates before
and after.

Run 21 is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean checkout of 4fafd6e with
build/ an empty cache folder, and the checkout stayed at that commit until the run had ended (1
hour 42 minutes). Its stage hashes equal run 20's, from 1_synth.v 18c0e2742d1c to 6_final.def
17768f104018, and its views equal the committed ones. It gave `SIGNOFF PASS qrx_dsp: 29 passed`,
and every project check passed: scan shift, the four-state reset on the RTL and on the netlist,
slices, SLVT share, floorplan figures, the port clock, the lock-step comparison and its
reference. Then `signoff run signoff/qrx_dsp.toml --release` on the same build gave `SIGNOFF
PASS qrx_dsp: 30 passed`, nothing open, `record` included.

## Release 1.2

Revision 1.2 adds `CTRL.lms_hold` (bit 2 of `CTRL`), with which the host holds the equalizer's
coefficients over a key block (specification, LMS hold; integration notes, LMS hold). The frozen
RTL, model, bench and flow stay as they are, so `make` still builds release 1.1.1's layout. The
change is a patch in eco/ that `make eco-source` applies to a copy, and `make eco` makes it in the
metal layers of the release's routed database from 30 spare cells: 3 flops, 18 gates and 6
buffers that meet hold at FF. It routes 56 nets again, and every other net keeps its shapes. The
masks that change are M1 to M6 and V1 to V5; the base layers and V0, V6, M7, V7, M8, V8 and M9
do not (`make eco-masks`). The views of revision 1.2 are in views/lms_hold/ beside the release's.

Release 1.2 is rebuilt from its own commit only: check out e66d743 into a clean folder with an
empty build/, and run `make signoff NUM_CORES=8`. That builds release 1.1.1, then the ECO, and
judges both, signoff/qrx_dsp_lms_hold.toml against the views in views/lms_hold/ of that commit
(3 hours 14 minutes in run 19). `signoff run signoff/qrx_dsp.toml --release` and `signoff run
signoff/qrx_dsp_lms_hold.toml --release` then run on the same build. The checkout after it no
longer holds the patches, the ECO's configuration or its views.

Release 1.2 is commit e66d743. Run 19 is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from
a clean checkout of it, with build/ an empty cache folder, and the checkout stayed at that commit
until the run had ended. Its release part repeated run 16 stage for stage and gave SIGNOFF PASS
with 29 checks. Its ECO part gave `SIGNOFF PASS qrx_dsp-lms_hold: 30 passed`. Every project check
passed on both layouts: the floorplan check (on the ECO with the list of used spares), scan
shift, the four-state reset on the RTL and on the netlist, slices, SLVT share, floorplan figures
and the port clock. The mask comparison found M1 to M6 and V1 to V5 changed. The ECO's
final DEF and its list of used spares are byte for byte those of runs 17 and 18, and `--record`
left runs/signoff.csv as committed. On the same build, `signoff run --release` gave SIGNOFF PASS
for signoff/qrx_dsp.toml (30 checks) and for signoff/qrx_dsp_lms_hold.toml (31 checks). The run
took 3 hours 14 minutes, with the release's `--release` run beside the ECO.

Run 17 was the first `make signoff` to build both, and it passed the same way, but its checkout
was moved forward while it ran (629f2d5 to 48d4a23, each time before the step that reads the
changed files), so it was no run of one commit. Run 18, the same ECO stage on run 15's build,
gave the same layout. The ECO's sign-off on an earlier trial layout found a fault in the first
patch (the read-back of bit 2), which was fixed before run 17's ECO began.

Not checked, or checked only in part, for revision 1.2 beyond the list under Release 1.0:

* The three flops of the hold stay off the scan chains, so scan never shifts their bits
  (specification, Spare cells, Revision 1.2).
* Sign-off's routing check holds the 163 clock nets with a non-default rule to the LEF's spacing,
  not to the rule's. The ECO router reports 544 markers of the rule's spacing at those nets'
  tapered pins. They were sorted by net and pin (tools/router_marks.py), and the DRC deck judged
  only the ones in its sampled windows.
* `nets_rerouted` is 187, though the ECO routes 56 nets. A comparison of the release's and the
  ECO's DEF net by net (tools/def_nets.py, run 19) finds 224 nets that differ: the 61 that the
  ECO changed (30 of them new) and 163 clock nets whose shapes are equal but whose TAPER mark the
  router's write-back dropped. How the sign-off command arrives at 187 from them was not found.

## Release 1.1.1

Release 1.1.1 is commit 7dcf172. From a clean checkout of it, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` (run 16) gave SIGNOFF PASS with 29 checks and passed every project
check, and `signoff run signoff/qrx_dsp.toml --release` on the same build then gave SIGNOFF PASS
with 30 checks, nothing open (runs/r11_repeatable_build.rst). The targets table's release column is run 16's.

A clean build of release 1.1 on another machine failed `rebuilt`: its Liberty models differed from
the committed ones. The cause was the placer's mirroring step (optimize_mirroring), which visits
nets of equal length in the order of a hash table keyed by object address, so its flips changed
with each process's heap layout, and from them the route guides, the detailed route and the
views. The flow now mirrors cells with the same rule in a fixed order (flow/scripts/mirror.tcl).
The design, the RTL and the constraints are those of release 1.1. The layout differs from run 14's
in the orientation of a few cells and in the detailed route that follows: setup at SS is +3.1 ps
(+4.9 in run 14) and hold at FF +9.5 ps (+10.0).

Each run record now gives the hash of every stage's result (`make stage-hashes`,
build/flow/reports/stage_hashes.tsv), so that a rebuild can be compared stage by stage. The build
has been seen to repeat, stage for stage from the detailed placement on, on this machine (AMD
EPYC family 25 model 17, 15 cores, with AVX-512) with 8 of its cores, with 4 or 5 cores under
load, and with AVX-512 masked in the C library; and from the global route on, the other machine's
build (AMD EPYC family 25 model 1, AVX2 without AVX-512) gave the same hashes as run 15 and run 16.
No other kind of machine was tried. Keep NUM_CORES at 8: the detailed router's result depends on
its thread count.

## Release 1.1

Release 1.1 is commit fcf7c32. From a clean checkout of it, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` (run 14) gave SIGNOFF PASS with 29 checks and passed every project
check, and `signoff run signoff/qrx_dsp.toml --release` on the same build then gave SIGNOFF PASS
with 30 checks, nothing open (runs/r10_bit_slices.rst). Its figures are in that record and in
runs/signoff.csv of commit 121c160. A clean build of it on another machine does not give its
committed views (Release 1.1.1).

Changes since release 1.0:

* Every register of the NCO, the frequency derotator, the equalizer and the phase derotator has a
  slot, bar the commit counter and the NCO's phase accumulator with its word and slot copies:
  2,198 flops in 25 slice rows of three cell rows each (648 in 20 rows in 1.0). The slice
  check takes its registers from the elaborated RTL and the rules of flow/slice_rules.tsv, and
  finds 1,550 register bits without a slot on release 1.0's layout.
* Synthesis keeps the LMS sign and step copies of each tap, and each has a slot in its tap's
  column.
* 32 groups of spare cells (544 cells), fixed before placement, tied and off the scan chains.
* Gated clock branches that arrive early against the register tree get root buffers in front
  of their gate, and any hold endpoint that repair leaves short is padded.
* The hand-off SDC files are resolved on the final layout and read without the sign-off
  command's helper, and `make views-check` times them against the project's constraints.
* The layout picture shows the placement by unit, the SRAM row and the slice rows.

Not checked, or checked only in part, beyond release 1.0's list below: no metal-only ECO has
used the spares yet, so the checks of such an ECO (review row B11) are not written; the hand-off
SDC names one reference register per clock, which sign-off's per-corner sessions may pick
differently (port slack up to 0.7 ps apart on run 10's layout and 1.1 ps on run 14's); and the clock report, not the tree builder,
guards against a register hung on a high-level tree net (run 12).

## Release 1.0

Release 1.0 is commit e9a12a6. From a clean checkout of it, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` (run 10) gave SIGNOFF PASS with 29 checks and passed every project check,
and `signoff run signoff/qrx_dsp.toml --release` on the same build then gave SIGNOFF PASS with 30
checks, nothing open (runs/r09_signoff_pass.rst). Its figures are in that record and in
runs/signoff.csv of commit 19c0e25. The commits after it up to 19c0e25 add the run records,
runs/signoff.csv and the views of that run, and change no design or flow file.

Not checked, or checked only in part, in every release:

* The SRAMs are fakeram abstracts with typical-only timing, so figures that involve them are
  estimates, and their layout is empty in the GDS.
* ASAP7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells' pins
  and extracted no device. It has no antenna rules either.
* The DRC deck ran on 40 of the die's 200 windows, and markers of rules that stock blocks also
  break are not judged.
* The timing models read output hold up to 11 ps (release 1.0) and 12 ps (release 1.1) better at FF
  than the netlist does, and there is no model of the shift mode (doc/integration.rst).
* Equivalence was compared with scan_en = 0 only, and the crossings check did not search the
  shift mode. The scan chains are covered by the project's scan shift simulation.
* Power comes from a zero-delay simulation of the workload, so glitch power is left out, and the
  static IR drop assumes ideal supplies at the block's M9 pins. ASAP7 has one set of RC rules for
  the slow and the fast corner.
* No chip-level timing with a real clock tree, and no flat timing across blocks, since the block is
  flat on its own.
* The open items listed below.

## RTL freeze

The RTL was frozen at commit d813568. The frozen netlist synthesizes to 56,839 cells and
7,722 um2 of cells; with the macros' LEF area of 2,107 um2 at 54% starting utilization the 2:1 die
is 198.72 x 99.36 um, 19,745 um2 (runs/r03_path_fixes.rst). The outline stays fixed since, and the
flow stops if the netlist would start above 58%. After freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The changes since are the alignment
command (review row F2), the `pi_code` ramp at a clear (F8) and the RTL of their review rows A1 to
A12, in commit 907953f. Release 1.1 changes no RTL: synthesis keeps the LMS copies, and the
spare cells are added by the flow.

Open items stand in `signoff/pending`, each with its reason.

## Closed and open

Closed: the specification, model, RTL and testbench at full size; the flow to GDS with an ECO stage
that routes only the nets it changed and checks them round by round (runs/r06_eco.rst); the review
findings R1 to R11, F1 to F10, A1 to A12, B1 to B11 and C1 to C7 (doc/design_review.rst); the pilot pattern
alignment command with its runs align, align_passed and align_reset; the `pi_code` ramp at a clear, asserted
by the testbench at every edge outside rst_n; every register of the derotators and the equalizer
on its slot (2,198), with the slice check taking them from the RTL; the LMS sign and step copies
kept through synthesis; the spare cells; the gated clock branches delayed to the register tree;
a run that changes live settings in traffic; the surviving mutants (all killed or listed as
equivalent in doc/verification.rst); the hand-off views with `make views`, `make views-check` and
the [[rebuilt]] comparison; hand-off SDC files that read alone; the integration notes; CI judging
every goal, the outline included; the clean `make signoff` (run 10, SIGNOFF PASS, release 1.0,
run 14, release 1.1, and run 16, release 1.1.1); a build that repeats across machines, with stage
hashes in each run record (runs/r11_repeatable_build.rst); revision 1.2's `CTRL.lms_hold` in the
specification, interface and integration notes, its design review (rows C1 to C7), and its model,
RTL and bench as patches in eco/ that `make eco-source` applies to a copy, which passes lock,
design and bench in CI (coverage 100% and 99.8%, mutants 93.3% and 80% on the copy); revision
1.2's ECO stage, views, mask-layer report and sign-off configuration, and release 1.2 (run 19,
one `make signoff` of commit e66d743: SIGNOFF PASS for the release and the ECO, and `--release`
passes on both); the project's checks with the list of used spares (review row
B11); the four-state reset simulation on a netlist (`check-reset_x_netlist`); revision 2.0: the
LMS hold in the RTL with its flops on the scan chains, the power breakdown of release 1.2, the
pilot history SRAM clock gates planned from it and reviewed (rows G1 to G11), the lock-step
comparison with release 1.2's RTL in CI and `make checks`, the gated SRAM pins buffered and
balanced in the tree stage, a register left on an inner tree net moved to a leaf, the power goal
(34.56 mW against 35.6 mW) and the release run of commit 4fafd6e (run 21).

Open:

* The flow's own shift-mode timing report sees no path into a scan input, because the kit's scan
  flop makes its scan-input checks conditional on the scan enable. Sign-off times shift mode
  itself (hold +10.0 ps at FF in run 14), so the flow's report is only advisory there.
* Hold at FF is +2.6 ps on revision 2.0's layout (+9.5 ps in release 1.2), and its worst paths
  end at the gated pilot history SRAMs' address and write-data pins, whose hold time is 50 ps.
  It is met at every corner, but with less margin than before (runs/r13_power.rst).
* The lock-step comparison is a two-state simulation with `scan_en` at 0, so it sees no unknown
  value and no shift. The four-state reset simulation and the scan shift check cover those in
  part. It compares with release 1.2's RTL, not its netlist.
* Of the ECO scripts kept for a later metal-only ECO, eco/hold.tcl (release 1.2's hold fix,
  renamed and made general) has not run since, and a later ECO needs its own wiring script.
* The ECO router's third pass stops with DRT-1231 on an untouched flop's scan input, so each
  routing round runs two passes and leaves the rest to the round check; three rounds at most.
* On the 163 clock nets that carry a non-default rule, the detailed router's write-back drops the
  TAPER mark at their pins when the metal-only ECO stage routes (seen in release 1.2's ECO). Their
  shapes do not change (every held net's shapes are compared before and after), and sign-off's
  `nets_rerouted` read 187 against the 56 nets that release 1.2's ECO routed. The ECO router also reads these wires without the mark, so it reports
  544 spacing markers at their pins, where it checks the rule's double spacing on the tapered wire
  (tools/router_marks.py, runs/r12_lms_hold_eco.rst). Neither the round check nor sign-off finds
  them, and the DRC deck judged only the windows that it sampled.
* The release's ECO router (flow/scripts/eco_route.py, the repair stage of `make final`) holds the
  untouched nets as special wiring, against which the detailed router skips some rules. The round
  check catches violations between a rerouted and a held net, and the sign-off routing check and
  DRC have the last word. The metal-only ECO stage uses its own router (eco/route.py) for that
  reason.

## What is where

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `qrx_dsp` |
| model/ | Python reference model, cycle-accurate at every port |
| tests/ | channel generator, case generator, model unit tests, bench vectors in tests/cases/, the lock-step comparison in tests/lockstep/ with release 1.2's RTL in tests/fixtures/ |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by mode (func, shift) |
| flow/ | OpenROAD and Yosys stages under make, OpenDB scripts for floorplan, pins, macros, slices and scan |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | table and records of the implementation runs |
| views/ | the hand-off abstract and timing models of the signed-off layout (generated) |
| tools/ | the landing checks that `make ci` runs, the sine table's generator, the power breakdown, the gate path report, a LEF pin comparison, a sorter of the ECO router's markers by non-default-rule net, and a net-by-net DEF comparison |
| eco/ | the stages of a later metal-only ECO: its router, the hold fix with spare buffers, the changed-register proof and the mask-layer comparison |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It installs what it needs and runs `make ci`: the model's unit tests, a check that the committed
vectors equal the generator's output, the documents' syntax, the lock-step comparison of the RTL
with release 1.2's RTL (and its failure on a planted missed load), the flow through global
placement and a legal placement of it with the constraint, supply and floorplan checks, `signoff
run signoff/qrx_dsp.toml --only lock,design,bench,coverage,mutants,placement,goals -D
goals=placed` on that placement, and `signoff run --early` on the placed database. CI judges
every goal but `power_mw`, which needs the routed layout's parasitics: `-D goals=placed` includes
signoff/goals_placed.toml in place of signoff/goals_routed.toml, which holds the power goal, and
`make signoff` judges it.

## Build

| Target | Result |
|---|---|
| make synth | build/flow/1_synth.v and per-unit cell counts |
| make floorplan | outline, pins, macros, taps, power grid and spare cells |
| make place | global placement, slices, scan, detailed placement, timing at SS |
| make final | clock tree, routing, the ECO (setup and hold repair on the routed layout, then routing of the changed nets alone), fill, GDS |
| make views | LEF, SS and FF Liberty, netlist, SPEF per corner, SDC per mode |
| make views-check | the views read as the chip reads them: the abstract against the layout, the port budgets through the models and the netlist, each hand-off SDC against the project's constraints |
| make picture | doc/layout.png from the final layout: cells by unit, the SRAM row and the slice rows |
| make views-commit | copies the LEF and both Liberty models into views/, which the sign-off run compares with the ones it has just built |
| make checks | the project's own checks |
| make lockstep, lockstep-fault | the lock-step comparison of the RTL with release 1.2's at every port and edge, and its run on a planted missed load, which must fail (tests/lockstep/) |
| make lockstep-reference | the committed copy of release 1.2's RTL (tests/fixtures/release_1_2/) against the release commit, which a shallow clone lacks |
| make power-breakdown | power of the last sign-off run by kind and by unit, with the registers' clock pins apart (tools/power_breakdown.py) |
| make gate-paths | the worst setup paths at SS and hold paths at FF launched and captured under different clock gates, and those at the SRAMs (tools/gate_paths.tcl) |
| make eco ECO=NAME | a later metal-only ECO on the final database, from NAME's own patch and wiring files: spares wired, hold met with spare buffers, the changed nets routed in rounds, final database and GDS in build/eco/flow; eco-source, eco-views, eco-checks, eco-masks and eco-signoff are its other stages |
| make signoff | everything from a clean checkout, then the views check, the sign-off run and the checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

build/ is a scratch folder. It may be a link to a cache folder outside the checkout. `make signoff
NUM_CORES=8` took 1 hour 42 minutes from an empty build/ in run 21: the GDS came after 64
minutes (detailed routing took 39 of them), the sign-off run ended after 92, and the checks, the
power breakdown and the gate path report took the rest. Detailed routing, the largest stage,
needs about 20 GB. Keep NUM_CORES at 8 to repeat the committed layout and views exactly
(Release 1.1.1 says on which machines that has been seen).
