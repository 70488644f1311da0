# qrx_dsp

qrx_dsp is the receive DSP of a continuous-variable QKD receiver. It takes four 10-bit ADC lanes
(X-I, X-Q, Y-I, Y-Q) at 1 GS/s (1.1 GS/s in the faster grade), two samples per symbol, recovers
symbol timing with a Gardner loop that steers the ADC clock phase (pi_code), removes the carrier
frequency offset with an NCO, separates the polarizations with a 2x2 equalizer trained on pilots,
removes the laser phase noise with a pilot-aided phase smoother, and sends one dual-polarization
symbol every two cycles in shot-noise units to the east. It is one flat block on ASAP7 with four
SRAM macros. It is built in two speed grades from the same RTL, outline and pins: the 1.0 GHz part
and a 1.1 GHz grade (clk 0.909 ns), which the specification describes under Speed grades.

![Placement of run 26: cells coloured by unit, bit-slice registers in black, the four SRAMs in the north-east row](doc/layout.png)

The 1.0 GHz part is signed off as release 2.0.1, which mends two RTL faults of release 2.0 (a
history fetch open at presetn, and a smoothed phase taken from a stale ring entry after two
offset-lowering alignments) on a new layout. Run 26, `make signoff GRADES=1000mhz NUM_CORES=8
SIGNOFF_FLAGS=--record` at commit 2f09b7c, gave `SIGNOFF PASS qrx_dsp: 29 passed`, every
project check passed on the same build, and `signoff run --release` on that build gave `SIGNOFF
PASS qrx_dsp: 30 passed` (runs/r16_mends.rst). Its build began empty in a clean
clone of 24b7adb, and the checkout moved forward while it ran through commits that change only
the routed ECO's scripts and the views, so it is a whole build from committed files but not one
commit's run from start to end, as release 2.0's run 21 was. Its stage hashes equal those of run
25, built in another folder, and those of runs 28 and 29, `make signoff` of both grades in clean
clones of 922cf3f and d3f4983 (runs/r17_clean_checkout.rst). `signoff/pending` is empty. The 1.1
GHz grade is in work and is not released: run 29 rebuilt it on the mended RTL in a clean clone of
d3f4983, and run 30, `make signoff` at faa2683 in run 29's build folder, gave `SIGNOFF PASS
qrx_dsp: 30 passed` and `SIGNOFF PASS qrx_dsp_1100mhz: 30 passed`, with every project check of
both grades passing. Release 2.1 still needs `signoff run --release` on both grades and the
grade's rows of runs/signoff.csv renewed with `--record`; they hold run 24's figures. The
release history, with each release's notes and figures, is in doc/releases.rst.

## Targets and results

The 1.0 GHz part's figures come from run 26 (runs/runs.rst, runs/r16_mends.rst), built and
judged by `make signoff`, which also wrote runs/signoff.csv; runs 29 and 30 repeated every one of
them. Bench figures come from the same run's bench on the RTL. The 1.1 GHz column gives the
sign-off figures of run 29 (layout of d3f4983 from a clean clone, RTL of release 2.0.1) and the
project's checks on the same layout (runs/r17_clean_checkout.rst); run 30 judged the same build at
faa2683.

| Target | Limit, 1.0 GHz | Release 2.0.1 (run 26) | Limit, 1.1 GHz | 1.1 GHz grade | Source |
|---|---|---|---|---|---|
| Clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV | setup slack +1.0 ps (SS func), +524.0 ps (SS shift) | 0.909 ns, the same corner and OCV | +8.7 ps (SS func), +488.2 ps (SS shift) | sign-off |
| Hold | met at every corner | +14.4 ps SS, +11.3 ps TT, +5.6 ps FF | the same | +30.2 ps SS, +16.9 ps TT, +5.1 ps FF | sign-off |
| Power | at most 35.6 mW (10% below release 1.2), typical corner, workload run, 3 mW per SRAM | 34.53 mW | at most 40.0 mW, 3.3 mW per SRAM | 38.10 mW on the 11:1 workload | sign-off power and goals |
| Clock-pin slew | 60 ps at TT | 40.1 ps | the same | 43.5 ps | sign-off |
| Port registers | within 5% of the period (50 ps) of the mean arrival | 26.9 ps | within 45 ps, mean within 10 ps of run 21's (355.7 ps SS, 202.2 ps FF) | 31.5 ps (sign-off); mean +2.0 ps SS and +1.7 ps FF from run 21's (make checks) | sign-off, make checks |
| Throughput | 0.5 symbols a cycle | 5,837 symbols in 11,674 cycles (0.5) | the same | 5,835 symbols in 11,670 cycles (0.5) at 11:1 | bench workload |
| West-to-east latency | constant, at most 504 cycles | 502 in every run | the same | 502 in every run | bench |
| Sample port to pi_code | at most 12 cycles | 8 from a strobe sample, 9 from a midpoint sample | the same | 8 (bench) | bench workload, model unit test |
| Cells | about 50,000 (synthesis ceiling 100,000) | 57,362 synthesized, EQ_TAPS = 1, and 544 spare cells | the same | 57,362 synthesized, 63,032 placed besides taps and fill | sign-off size |
| Outline | 2:1, 54% starting utilization, fixed at RTL freeze | 198.72 x 99.36 um die (19,745 um2), 54.61% at the start, 61.0% routed | the 1.0 GHz outline | the same die, 54.69% at the start, 61.3% routed | sign-off placement and goals, make checks |
| SLVT share | at most 25% of cells | 0% (RVT 92.3%, LVT 7.7% of 62,680 cells) | at most 25%, placed by setup repair after the clock tree only | 0.6% (RVT 85.6%, LVT 13.8% of 63,032 cells) | make checks |
| Slices | every sliced register within 2 rows and 2 um | 2,198 registers on their slots, largest offset 0 | the same | 2,198 on their slots, largest offset 0 | make checks |
| Scan | 8 chains, 0 to 6 on clk, 7 on pclk | 1020, 6 x 1021 and 536 flops, every chain shifts clean | the same | the same chains, every one shifts clean | make checks |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.08% (14.5 mV) at 34.5 mW | 3% per rail, 3.3 mW per SRAM | 2.28% (16.0 mV) at 38.1 mW | sign-off |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC, LVS clean, 0 router violations | the same | 0 DRC, LVS clean, 0 router violations | sign-off |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.84%, 93.3% and 80% | the same | 100% and 99.84%, 93.3% and 80% on the 11:1 runs | sign-off |
| Pins | names, layers and positions of release 1.2 | the abstract is release 1.2's byte for byte, 236 pins equal (tools/lef_pins.py) | those of the 1.0 GHz part | 236 pins equal to release 2.0's (tools/lef_pins.py, make checks) | views/README.rst |
| Hand-off views | equal to the ones the layout gives | LEF equal, Liberty within tolerance, hand-off SDC at equal slack to the constraints | the same | views/1100mhz equal to the built ones (sign-off rebuilt), make views-check passes | sign-off rebuilt, make views-check |

Figures that involve the SRAMs rest on their abstract, typical-only models and are estimates.
The design is flat, so the flat-timing script of a hierarchy does not apply.

## Closed and open

Closed: the specification, model, RTL and testbench at full size; the flow to GDS with an ECO stage
that routes only the nets it changed and checks them round by round (runs/r06_eco.rst); the review
findings R1 to R11, F1 to F10, A1 to A12, B1 to B11, C1 to C7 and G1 to G11 (doc/design_review.rst);
the pilot pattern alignment command with its runs align, align_passed and align_reset; the
`pi_code` ramp at a clear, asserted by the testbench at every edge outside rst_n; every register of
the derotators and the equalizer on its slot (2,198), with the slice check taking them from the RTL;
the LMS sign and step copies kept through synthesis; the spare cells; the gated clock branches
delayed to the register tree; a run that changes live settings in traffic; the surviving mutants
(all killed or listed as equivalent in doc/verification.rst); the hand-off views with `make views`,
`make views-check` and the [[rebuilt]] comparison; hand-off SDC files that read alone; the
integration notes; CI judging every goal, the outline included; a build that repeats across
machines, with stage hashes in each run record (runs/r11_repeatable_build.rst); the four-state
reset simulation on a netlist (`check-reset_x_netlist`); the metal-only ECO of release 1.2 and the
project's checks with its list of used spares (review row B11); revision 2.0 with the LMS hold in
the RTL and its flops on the scan chains, the power breakdown, the pilot history SRAM clock gates,
the gated SRAM pins buffered and balanced in the tree stage, a register left on an inner tree net
moved to a leaf, the lock-step comparison with release 1.2's RTL in CI and `make checks`, and the
power goal (34.56 mW against 35.6 mW); release 2.0.1 with the two RTL mends (a history fetch open
at presetn, a stale smoother ring entry after two lowering alignments), their vector sets
reset_pclk_fetch and align_chain, the routed ECO's threshold-voltage swaps first, its move of a
clock leaf buffer far from its registers and its second pass; and a `make signoff` of every
release (runs 10, 14, 16, 19, 21 and 26, doc/releases.rst); `make signoff` of both grades side by
side from a clean clone, which runs through detailed placement where a repair buffer lies deep in
a macro's blockage, keeps synchronizer first stages behind an inverter off a chain's end, and
gives each grade its own lock-step folder (runs 28 to 30, runs/r17_clean_checkout.rst). For the 1.1 GHz grade, its
specification and review (rows H1 to H6), locked limits, constraints, design file and sign-off
configuration, the model, vectors and testbench at 11:1, its own build folder, Vt list and
mapping target, the port clock check against run 21's mean arrival, the pin check against release
2.0's abstract, and CI's checks of the grade are in place.

The RTL was frozen at commit d813568, and the outline with it. Since then an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Open items stand in
`signoff/pending`, each with its reason.

Open:

* The 1.1 GHz grade is in work and not released. Run 29 rebuilt it on the mended RTL from a clean
  clone of d3f4983, and every project check passed; its sign-off failed only `rebuilt`, since
  views/1100mhz then held run 24's models. Run 30 judged the same build at faa2683, which holds
  run 29's models (`SIGNOFF PASS qrx_dsp_1100mhz: 30 passed`). No clean clone of faa2683 itself has run. Release 2.1 still
  needs `signoff run --release` on both grades and the grade's rows of runs/signoff.csv, which
  hold run 24's figures, renewed with `--record`. Setup in run 29 has +8.7 ps at SS, and hold
  +5.1 ps at FF.
* Detailed placement retries where the legalizer's window holds no free site for a cell inside a
  macro's blockage (DPL-0036): the cells still inside macros and hard blockages are moved across
  the nearest edge and legalized again. Only the grade takes the retry, on one cell
  (runs/r17_clean_checkout.rst). It keeps the first legalization's positions of every other
  cell, which holds because this version of the legalizer writes the cells that it seated before
  it reports the failure.
* The scan stitcher keeps a synchronizer's first stage off a chain's end only where the stage's
  D comes from a flop of the other clock straight or through buffers and inverters. A first stage
  behind other logic would end up at a chain's end unseen, and sign-off's crossings check would
  fail, as it did in run 28.
* The integration notes' table of clock insertion at the port registers comes from run 14's
  layout and was not measured again on later ones. The hand-off timing models carry release
  2.0.1's own insertion.
* Run 26 is not one commit's run from start to end: its checkout moved forward through commits
  that change only the routed ECO's scripts and the views while it ran (runs/r16_mends.rst). Its
  stage hashes equal run 25's, built in another folder, and those of runs 28 and 29, each one
  commit's run from an empty folder.
* Setup in release 2.0.1 has +1.0 ps at SS (8.1 ps in release 2.0), since global route repair
  ended 8 ps further from zero on the mended netlist and the routed ECO stops at a margin of 0.
* The tree stage can place a clock leaf buffer far from its registers (61.8 um in run 25). Only the
  routed ECO moves it, so the stages before it time that leaf's slow edge, and the move's own
  timing effect is seen only by the second ECO pass.
* The routed ECO's own session timed a gated SRAM's write data pin 10 ps better than the final
  extraction did (run 22), and release 2.0's ECO showed the same drift, smaller. The cause in the
  resizer was not found.
* The ECO router's round check runs the DRC check net by net, which took 38 minutes for the 898
  nets of run 23's first round.
* The flow's own shift-mode timing report sees no path into a scan input, because the kit's scan
  flop makes its scan-input checks conditional on the scan enable. Sign-off times shift mode
  itself (hold +10.0 ps at FF in run 14), so the flow's report is only advisory there.
* The lock-step comparison is a two-state simulation with `scan_en` at 0, so it sees no unknown
  value and no shift. The four-state reset simulation and the scan shift check cover those in
  part. It compares with release 1.2's RTL, not its netlist.
* The metal-only ECO stages in eco/ (`make eco ECO=NAME`), with release 1.2's hold fix
  eco/hold.tcl, last ran at commit e66d743 (release 1.2, run 19), and they run there. Neither the
  build nor CI uses them. At later commits eco/eco.mk calls the flow's round check with settings
  that it no longer takes, so a later metal-only ECO needs that mended and its own wiring script.
* The ECO router's third pass stops with DRT-1231 on an untouched flop's scan input, so each
  routing round runs two passes and leaves the rest to the round check, six rounds at most. The
  router does not keep corner spacing against wires it did not route in that round, so the round
  check compares each round with the same areas before the ECO routing and routes the routed net
  of each new violation again.
* On the 163 clock nets that carry a non-default rule, the detailed router's write-back drops the
  TAPER mark at their pins when the metal-only ECO stage routes (seen in release 1.2's ECO). Their
  shapes do not change (every held net's shapes are compared before and after), and sign-off's
  `nets_rerouted` read 187 against the 56 nets that release 1.2's ECO routed. The ECO router also
  reads these wires without the mark, so it reports 544 spacing markers at their pins, where it
  checks the rule's double spacing on the tapered wire (tools/router_marks.py,
  runs/r12_lms_hold_eco.rst). Neither the round check nor sign-off finds them, and the DRC deck
  judged only the windows that it sampled.
* The release's ECO router (flow/scripts/eco_route.py, the repair stage of `make final`) holds the
  untouched nets as special wiring, against which the detailed router skips some rules. The round
  check catches violations between a rerouted and a held net, and the sign-off routing check and
  DRC have the last word. The metal-only ECO stage uses its own router (eco/route.py) for that
  reason.

What no release checks (the SRAMs' typical-only models, LVS and antennas on ASAP7, the sampled DRC
windows, the shift mode in equivalence and crossings, glitch power) is listed under Release 1.0 in
doc/releases.rst.

## What is where

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `qrx_dsp` |
| model/ | Python reference model, cycle-accurate at every port |
| tests/ | channel generator, case generator, model unit tests, bench vectors in tests/cases/ (those at 11:1 in tests/cases/ratio_11/), the lock-step comparison in tests/lockstep/ with release 1.2's RTL in tests/fixtures/ |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by mode (func, shift), the 1.1 GHz grade's in constraints/1100mhz/ |
| flow/ | OpenROAD and Yosys stages under make, OpenDB scripts for floorplan, pins, macros, slices and scan |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configuration and locked limits of each grade, and the list of open items |
| doc/ | specification, interface, integration notes, verification plan, design review, release history |
| runs/ | table and records of the implementation runs |
| views/ | the hand-off abstract and timing models of the signed-off layout (generated), the 1.1 GHz grade's to go in views/1100mhz/ |
| tools/ | the landing checks that `make ci` runs, the sine table's generator, the power breakdown, the gate path report, the slack profile, a LEF pin comparison, a sorter of the ECO router's markers by non-default-rule net, and a net-by-net DEF comparison |
| eco/ | the stages of a later metal-only ECO: its router, the hold fix with spare buffers, the changed-register proof and the mask-layer comparison |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest and docutils,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. A grade is signed
off only when `make signoff` gives SIGNOFF PASS for it and the project's checks pass.

## Test command

    bash .ci/run

It installs pytest and docutils where they are missing, fails if one of the EDA tools or the ASAP7
platform is missing, and runs `make ci` (tools/ci.sh). That runs every step even after a failure,
with the logs in build/ci/, and fails if any step failed:

1. The model's unit tests, a check that the committed vectors of both ratios equal the
   generator's output, and the syntax of the documents in doc/.
2. The lock-step comparison of the RTL with release 1.2's RTL, and its failure on a planted
   missed load.
3. The 1.0 GHz flow through global placement and a legal placement of it, with the constraint,
   supply and floorplan checks.
4. `signoff run signoff/qrx_dsp.toml --only lock,design,bench,coverage,mutants,placement,goals -D
   goals=placed` on that placement, and `signoff run --early` on the placed database.
5. The same for the 1.1 GHz grade: `make GRADE=1100mhz flow-ci`, then `signoff run
   signoff/qrx_dsp_1100mhz.toml --only lock,design,bench,placement,goals -D goals=placed`, whose
   bench runs the vectors at 11:1 (design_1100mhz.json), and its early sign-off of the placed
   database.

CI judges every goal but `power_mw`, which needs the routed layout's parasitics. `-D goals=placed`
includes each grade's placed goals in place of its routed ones, which hold the power goal, and
`make signoff` judges it.

## Build

Every flow target builds the 1.0 GHz part by default. `make GRADE=1100mhz TARGET` builds the same
target for the 1.1 GHz grade from constraints/1100mhz/, with its own mapping target and Vt list.

| Grade | Command | Flow | Sign-off run | Committed views |
|---|---|---|---|---|
| 1.0 GHz | make TARGET | build/flow/ | build/signoff/qrx_dsp/ | views/ |
| 1.1 GHz | make GRADE=1100mhz TARGET | build/flow_1100mhz/ | build/signoff/qrx_dsp_1100mhz/ | views/1100mhz/ |

| Target | Result |
|---|---|
| make synth | build/flow/1_synth.v and per-unit cell counts |
| make floorplan | outline, pins, macros, taps, power grid and spare cells |
| make place | global placement, slices, scan, detailed placement, timing at SS |
| make final | clock tree, routing, the ECO (setup and hold repair on the routed layout, then routing of the changed nets alone), fill, GDS |
| make views | LEF, SS and FF Liberty, netlist, SPEF per corner, SDC per mode |
| make views-check | the views read as the chip reads them: the abstract against the layout, the port budgets through the models and the netlist, each hand-off SDC against the project's constraints |
| make picture | doc/layout.png from the final layout: cells by unit, the SRAM row and the slice rows |
| make views-commit | copies the LEF and both Liberty models into the grade's views folder, which the sign-off run compares with the ones it has just built |
| make checks | the project's own checks |
| make lockstep, lockstep-fault | the lock-step comparison of the RTL with release 1.2's at every port and edge, and its run on a planted missed load, which must fail (tests/lockstep/) |
| make lockstep-reference | the committed copy of release 1.2's RTL (tests/fixtures/release_1_2/) against the release commit, which a shallow clone lacks |
| make power-breakdown | power of the last sign-off run by kind and by unit, with the registers' clock pins apart (tools/power_breakdown.py) |
| make gate-paths | the worst setup paths at SS and hold paths at FF launched and captured under different clock gates, and those at the SRAMs (tools/gate_paths.tcl) |
| make slack-profile | every setup endpoint of a routed layout up to +100 ps under another SDC (PROFILE_SDC), by unit and path group, and hold at FF (runs/r14_grade_measure.rst) |
| make eco ECO=NAME | a later metal-only ECO on the final database, from NAME's own patch and wiring files: spares wired, hold met with spare buffers, the changed nets routed in rounds, final database and GDS in build/eco/flow; eco-source, eco-views, eco-checks, eco-masks and eco-signoff are its other stages |
| make signoff | both grades side by side from a clean checkout, each to GDS, then its views check, sign-off run, checks, power breakdown and gate path report; `GRADES=1000mhz` builds one grade, and `SIGNOFF_FLAGS=--record` renews each grade's rows of runs/signoff.csv |

build/ is a scratch folder. It may be a link to a cache folder outside the checkout. `make signoff
NUM_CORES=8` of the 1.0 GHz part alone took 1 hour 42 minutes from an empty build/ in run 21: the
GDS came after 64 minutes (detailed routing took 39 of them), the sign-off run ended after 92, and
the checks, the power breakdown and the gate path report took the rest. Detailed routing, the
largest stage, needs about 20 GB for each grade, and `make signoff` can route both grades at once.
Keep NUM_CORES at 8 to repeat the committed layout and views exactly (doc/releases.rst, Release
1.1.1, says on which machines that has been seen).
