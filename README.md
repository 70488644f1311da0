# qrx_dsp

qrx_dsp is the receive DSP of a continuous-variable QKD receiver. It takes four 10-bit ADC lanes
(X-I, X-Q, Y-I, Y-Q) at 1 GS/s, two samples per symbol, recovers symbol timing with a Gardner loop
that steers the ADC clock phase (pi_code), removes the carrier frequency offset with an NCO, separates
the polarizations with a 2x2 equalizer trained on pilots, removes the laser phase noise with a
pilot-aided phase smoother, and sends one dual-polarization symbol every two cycles in shot-noise
units to the east. It is one flat block on ASAP7 at 1.0 GHz with four SRAM macros.

![layout](doc/layout.png)

Release 1.0 (commit e9a12a6) passed sign-off in run 10, one `make signoff` from a clean checkout
with build/ empty: SIGNOFF PASS with 29 checks, and the project's own checks passed on its layout
(runs/r09_signoff_pass.rst). That layout meets the bit-slice rule only in part: the slice check
of the current main finds 1,540 register bits of the derotators and the equalizer without a
slot on it, which `signoff/pending` lists. The current main gives every one of them a slot and
keeps the LMS sign and step copies, but has not yet been through `make signoff`, so it is not
signed off.

## Targets and results

Figures come from run 10 (runs/runs.rst): a clean checkout of commit e9a12a6 (RTL of 907953f, with
the pilot pattern alignment command and the `pi_code` ramp at a clear), built and judged by `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`, which also wrote runs/signoff.csv. Bench figures come
from the same run's bench on the RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV | setup slack +12.2 ps (SS func), +482 ps (SS shift) | sign-off, run 10 |
| Hold | met at every corner | +26.5 ps SS, +18.2 ps TT, +8.1 ps FF | sign-off, run 10 |
| Clock-pin slew | 60 ps at TT | 40.7 ps | sign-off, run 10 |
| Port registers | within 5% of the period (50 ps) of the mean arrival | 30.7 ps at the worst corner | sign-off, run 10 |
| Throughput | 0.5 symbols a cycle | 5,837 symbols in 11,674 cycles (0.5) | bench workload, run 10 |
| West-to-east latency | constant, at most 504 cycles | 502 in every run | bench, run 10 |
| Sample port to pi_code | at most 12 cycles | 8 from a strobe sample, 9 from a midpoint sample | bench workload, model unit test |
| Cells | about 50,000 (synthesis ceiling 100,000) | 57,504 synthesized, EQ_TAPS = 1 | sign-off size, run 10 |
| Outline | 2:1, 54% starting utilization, fixed at RTL freeze | 198.72 x 99.36 um die (19,745 um2), 54.5% at the floorplan, 60.4% routed | sign-off placement and goals, run 10 |
| SLVT share | at most 25% of cells | 0% | make checks, run 10 |
| Slices | every sliced register within 2 rows and 2 um | 648 registers on their slots, largest offset 0 | make checks, run 10 |
| Scan | 8 chains, 0 to 6 on clk, 7 on pclk | 7 x 1018 and 534 flops, every chain shifts clean | make checks, run 10 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.09% (14.6 mV) at 39.0 mW | sign-off, run 10 |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC, LVS clean, 0 router violations | sign-off, run 10 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 99.8%; 93.3% and 80% | sign-off, run 10 |
| Hand-off views | equal to the ones the layout gives | LEF equal, Liberty within tolerance | sign-off rebuilt, run 10 |

Figures that involve the SRAMs rest on their abstract, typical-only models and are estimates.
The design is flat, so the flat-timing script of a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit e9a12a6. From a clean checkout of it, `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` (run 10) gave SIGNOFF PASS with 29 checks and passed every project check,
and `signoff run signoff/qrx_dsp.toml --release` on the same build then gave SIGNOFF PASS with 30
checks, nothing open (runs/r09_signoff_pass.rst). The targets table above is that run's. The later
commits add the run records, runs/signoff.csv and the views of that run, and change no design or
flow file.

Not checked, or checked only in part:

* The SRAMs are fakeram abstracts with typical-only timing, so figures that involve them are
  estimates, and their layout is empty in the GDS.
* ASAP7 has no LVS deck: the sign-off command traced the GDS's metal and vias to the cells' pins
  and extracted no device. It has no antenna rules either.
* The DRC deck ran on 40 of the die's 200 windows, and markers of rules that stock blocks also
  break are not judged.
* The timing models read output hold up to 11 ps better at FF than the netlist does, and there is
  no model of the shift mode (doc/integration.rst).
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
A12, in commit 907953f.

Open items stand in `signoff/pending`, each with its reason.

## Closed and open

Closed: the specification, model, RTL and testbench at full size; the flow to GDS with an ECO stage
that routes only the nets it changed and checks them round by round (runs/r06_eco.rst); the review
findings R1 to R11, F1 to F10 and A1 to A12 (doc/design_review.rst); the pilot pattern alignment
command with its runs align, align_passed and align_reset; the `pi_code` ramp at a clear, asserted
by the testbench at every edge outside rst_n; every sliced register named and placed from the RTL
(648); a run that changes live settings in traffic; the surviving mutants (all killed or listed as
equivalent in doc/verification.rst); the hand-off views with `make views`, `make views-check` and
the [[rebuilt]] comparison; the integration notes; CI judging every goal, the outline included;
the clean `make signoff` (run 10, SIGNOFF PASS).

Open:

* The flow's own shift-mode timing report sees no path into a scan input, because the kit's scan
  flop makes its scan-input checks conditional on the scan enable. Sign-off times shift mode
  itself (hold +8.1 ps at FF), so the flow's report is only advisory there.
* Release 1.0's bit slices cover the derotator's data, table and output registers, but not its
  index registers, its multipliers' carry-save and product registers or the equalizer's tap sums
  (1,540 register bits without a slot, slice check of commit 29f984f on run 10's layout). The
  current main slices all of them in 25 slice rows, not yet signed off.
* Release 1.0's synthesis merges the per-tap LMS sign and step registers that the specification
  places at each tap column. The current main keeps them.
* The ECO router skips some rules against the nets it holds. The round check catches violations
  between a rerouted and a held net, and the sign-off routing check and DRC have the last word.

## What is where

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `qrx_dsp` |
| model/ | Python reference model, cycle-accurate at every port |
| tests/ | channel generator, case generator, model unit tests, bench vectors in tests/cases/ |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by mode (func, shift) |
| flow/ | OpenROAD and Yosys stages under make, OpenDB scripts for floorplan, pins, macros, slices and scan |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | table and records of the implementation runs |
| views/ | the hand-off abstract and timing models of the signed-off layout (generated) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It installs what it needs and runs `make ci`: the model's unit tests, a check that the committed
vectors equal the generator's output, the documents' syntax, the flow through global placement and
a legal placement of it with the constraint, supply and floorplan checks, `signoff run
signoff/qrx_dsp.toml --only lock,design,bench,coverage,mutants,placement,goals` on that placement
(so every goal is judged, the outline included), and `signoff run --early` on the placed database.

## Build

| Target | Result |
|---|---|
| make synth | build/flow/1_synth.v and per-unit cell counts |
| make floorplan | outline, pins, macros, taps and power grid |
| make place | global placement, slices, scan, detailed placement, timing at SS |
| make final | clock tree, routing, the ECO (setup and hold repair on the routed layout, then routing of the changed nets alone), fill, GDS |
| make views | LEF, SS and FF Liberty, netlist, SPEF per corner, SDC per mode |
| make views-check | the views read as the chip reads them: the abstract against the layout, the port budgets through the models and the netlist |
| make views-commit | copies the LEF and both Liberty models into views/, which the sign-off run compares with the ones it has just built |
| make checks | the project's own checks |
| make signoff | everything from a clean checkout, then the views check, the sign-off run and the checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

build/ is a scratch folder. It may be a link to a cache folder outside the checkout. `make signoff
NUM_CORES=8` took 96 minutes from an empty build/ in run 10, and detailed routing, the largest
stage, needs about 20 GB. Keep NUM_CORES at 8 to repeat the committed layout and views exactly.
