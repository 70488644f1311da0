# qrx_dsp

qrx_dsp is the receive DSP of a continuous-variable QKD receiver. It takes four 10-bit ADC lanes
(X-I, X-Q, Y-I, Y-Q) at 1 GS/s, two samples per symbol, recovers symbol timing with a Gardner loop
that steers the ADC clock phase (pi_code), removes the carrier frequency offset with an NCO, separates
the polarizations with a 2x2 equalizer trained on pilots, removes the laser phase noise with a
pilot-aided phase smoother, and sends one dual-polarization symbol every two cycles in shot-noise
units to the east. It is one flat block on ASAP7 at 1.0 GHz with four SRAM macros.

![layout](doc/layout.png)

The design is not yet signed off. Only one `make signoff` from a clean checkout counts, and none has
passed yet. The layout of run 6 (RTL d813568) gave SIGNOFF PASS, but that run started from stage
databases copied from earlier runs, and the RTL has changed since (the pilot pattern alignment
command and the `pi_code` ramp at a clear).

## Targets and results

Figures come from the whole sign-off run on run 6 (runs/runs.rst): RTL d813568, the layout built
by `make final FLOW_BUILD=build/run3`, judged by `signoff run signoff/qrx_dsp.toml -D
flow=build/run3 --record` with the flow scripts of commit 30901af (runs/signoff.csv holds its figures).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz, SS 0.63 V 100 C, 5% OCV | setup slack +8.1 ps (SS func), +476 ps (SS shift) | sign-off, run 6 |
| Hold | met at every corner | +12.4 ps SS, +5.8 ps TT, +1.3 ps FF (both modes) | sign-off, run 6 |
| Clock-pin slew | 60 ps at TT | 42.6 ps | sign-off, run 6 (76.6 ps in run 5) |
| Port registers | within 5% of the period (50 ps) of the mean arrival | 43.3 ps at the worst corner | sign-off, run 6 |
| Throughput | 0.5 symbols a cycle | 5,837 symbols in 11,674 cycles (0.5) | bench workload |
| West-to-east latency | constant, at most 504 cycles | 502 in every run | bench |
| Sample port to pi_code | at most 12 cycles | 8 from a strobe sample, 9 from a midpoint sample | bench workload, model unit test |
| Cells | about 50,000 (synthesis ceiling 100,000) | 56,756 synthesized, EQ_TAPS = 1 | sign-off size, run 6 |
| Outline | 2:1, 54% starting utilization | 198.72 x 99.36 um die, 53.8% at the floorplan, 59.4% routed | run 6 |
| SLVT share | at most 25% of cells | 0% (LVT 7.6%) | make checks, run 6 |
| Slices | every sliced register within 2 rows and 2 um | 596 registers on their slots, largest offset 0 | make checks, run 6 |
| Scan | 8 chains, 0 to 6 on clk, 7 on pclk | 7 x 996/997 and 468 flops, every chain shifts clean | make checks, run 6 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.07% (14.5 mV) at 38.8 mW | sign-off, run 6 |
| DRC, LVS, routing | no error beyond a stock block's | 0 DRC, LVS clean, 0 router violations | sign-off, run 6 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.3% and 99.3%; 86.7% and 80% | sign-off, run 6 |

Figures that involve the SRAMs rest on their abstract, typical-only models and are estimates.
The design is flat, so the flat-timing script of a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit d813568. The frozen netlist synthesizes to 56,839 cells and
7,722 um2 of cells; with the macros' LEF area of 2,107 um2 at 54% starting utilization the 2:1 die
is 198.72 x 99.36 um, 19,745 um2 (runs/r03_path_fixes.rst). After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open items stand in `signoff/pending`, each with its reason.

## Closed and open

Closed: the specification, model, RTL and testbench at full size; the flow to GDS; the whole
sign-off run (SIGNOFF PASS on run 6); RTL freeze at d813568; the review findings R1 to R11 and F1,
F3 to F7 (doc/design_review.rst).

Open:

* F2, alignment of the pilot pattern with a transmitter already inside its pattern, is not built
  (doc/integration.rst lists it as a limitation).
* `make signoff` has not been run end to end from a clean checkout. Runs 5 and 6 started from
  stage databases of earlier runs of the same RTL and scripts, in separate build folders.
* The post-route repair stage did not converge and is off by default (runs/r04_first_full_pass.rst).
* The hand-off views are built by `make views` but not yet compared with the layout by the
  sign-off command, and the hold margin at FF is 1.3 ps.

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

build/ is a scratch folder. It may be a link to a cache folder outside the checkout.
