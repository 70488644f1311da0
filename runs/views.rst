Hand-off views of run 6
=======================

The views were built from the run 6 layout (RTL d813568) with the view rules of flow/views.mk,
in a build folder of their own that held copies of run 6's 6_final.odb, 6_final.gds, 6_final.v
and 6_final.def. Make was told to take those as they were, so no stage of the flow ran again.
``make views``, ``make views-check`` and ``make views-commit`` each ran with these arguments::

    NUM_CORES=4 -o build/flow/6_final.odb -o build/flow/6_final.gds -o build/flow/6_final.v -o build/flow/6_final.def

The earlier rules extracted one SPEF and timed the FF model on it too, handed over the func SDC
only, and wrote the abstract in the extraction session, after extract_parasitics had changed the
database. Now each corner gets its SPEF, each mode its SDC, and the abstract is written from a
session of its own. The kit has one set of extraction rules, so the SS and FF SPEF carry the same
parasitics, as sign-off's do. The model script refuses a session with more than one corner loaded
and reports the parasitic annotation (713 drivers without parasitics, every one of them without a
load: clock tree load cells, unused SRAM read bits and the six unread APB inputs). The abstract and
both timing models came out byte for byte as the earlier rules had written them for run 6, and the
GDS is the file that sign-off judged (SHA-256 39177233...).

.. list-table::
   :header-rows: 1

   * - View
     - Earlier rules
     - Now
   * - SPEF
     - qrx_dsp.spef, extracted once
     - qrx_dsp_ss.spef and qrx_dsp_ff.spef
   * - SDC
     - func only
     - qrx_dsp_func.sdc and qrx_dsp_shift.sdc
   * - LEF
     - written after extraction
     - own session, read back against the layout
   * - Liberty
     - one corner a session
     - the same, and a session with two corners stops

Abstract against the layout
---------------------------

``make views-check`` reads the abstract beside the final database (flow/scripts/views_lef.py). It
compares every pin with its port, the pin sides and layers with the plan, and every wire, special
wire, via and cell shape of each metal layer with the abstract's obstructions::

    ok    236 pins in the abstract, 236 ports in the layout
    ok    0 pins differ from the layout in direction, use, layer or shape
    ok    signal pins on their planned edge and layer: 49 west on M4, 82 east on M4, 103 north on M5
    ok    supply pins VDD (POWER) 9 shapes on M9, VSS (GROUND) 9 shapes on M9
    ok    0 signal nets with shapes on M8 or M9
    ok    M1: 1993805 shapes, 0 outside the abstract's obstructions and pins (lowest shape at y 2.151, obstruction 0 1.921 198.72 99.36)
    ok    M3: 606082 shapes, 0 outside the abstract's obstructions and pins (lowest shape at y 1.921, obstruction 0 1.921 198.72 99.36)
    ok    M9: 108 shapes, 0 outside the abstract's obstructions and pins (lowest shape at y 2.151, obstruction 0 1.921 198.72 99.36)

Each of M1 to M9 has one obstruction from y = 1.921 um to the north edge, over the whole width.
The strip of 1.92 um along the south edge is open on every layer, because the block has no
metal there. The same script failed, as it should, on a copy of the abstract with ``adc_valid``
moved by 48 nm and the M3 obstruction starting at y = 2.5 um::

    FAIL  1 pins differ from the layout in direction, use, layer or shape: adc_valid
    FAIL  M3: 606082 shapes, 843 outside the abstract's obstructions and pins (lowest shape at y 1.921, obstruction 0 2.5 198.72 99.36), first 25.56 2.466 25.578 2.826

Port budgets through the views
------------------------------

flow/scripts/views_budgets.tcl times every port group in three ways at each corner, one session
each: the netlist view with its SPEF under the func SDC view (netlist), the same with the driving
cells and derates taken out as the models are written (bare), and the timing model as the one
instance of a chip, in OpenSTA (model). The chip of the last session sees the block's clock at the
arrival that the bare netlist gives its reference register, early and late. That arrival differs
by corner, so each model is read in a session of its own. A trial with both models in one OpenSTA
session, as two scenes with a mode each, timed only the mode defined last. Slack in ps, setup at
SS and hold at FF first:

.. list-table::
   :header-rows: 1

   * - Ports (outside delay)
     - Setup SS
     - Hold FF
     - Hold SS
     - Setup FF
     - Model setup SS, from bare
     - Model hold FF, from bare
   * - ADC inputs (400 ps)
     - 312.4
     - 13.2
     - 57.7
     - 439.4
     - +0.1
     - -0.1
   * - ``pi_code`` (450 ps)
     - 226.0
     - 89.0
     - 183.9
     - 360.2
     - +0.2
     - +11.1
   * - symbol port (550 ps)
     - 209.1
     - 60.7
     - 128.2
     - 317.2
     - +0.2
     - +7.1
   * - APB inputs (5 ns)
     - 4109.7
     - 13.3
     - 33.0
     - 4516.0
     - 0.0
     - 0.0
   * - APB outputs (5 ns)
     - 4672.9
     - 61.9
     - 138.3
     - 4838.3
     - +0.3
     - +4.6
   * - ``scan_in`` 0 to 6 (500 ps)
     - 189.8
     - 1.3
     - 12.4
     - 342.9
     - 0.0
     - 0.0
   * - ``scan_out`` 0 to 6 (500 ps)
     - 169.6
     - 56.0
     - 133.6
     - 316.1
     - +0.3
     - +10.0

The netlist figures equal sign-off's for run 6 where sign-off names the same path (169.6 ps to
``scan_out[2]`` at SS, 1.3 ps from ``scan_in[2]`` at FF, 4672.9 ps to ``apb_prdata[10]`` at SS).
Every port budget is met at both corners. The six APB inputs that no register reads have no arc
in either model and no path in the netlist.

Through the models, setup and the hold of every input agree with the bare netlist within 0.3 ps.
Hold at the outputs reads better in the models, by up to 11.1 ps at FF and 22.0 ps at SS
(``pi_code``). OpenSTA writes a clock-to-output arc from the late arrival only, and even without
derates the netlist's early and late clock arrivals differ (251.8 and 263.6 ps at the SS reference
register). The chip should therefore keep 12 ps of hold margin at the block's outputs at FF, or time
them on the netlist. The FF netlist leaves 56.0 ps or more there.

The models carry no derates, because OpenSTA sets them aside while it writes a model, and they
count the clock from an ideal edge at the pin. With the sign-off's BUFx2 driving the 11.3 fF clk
pin, the mean register arrival at SS is 310.3 ps, and from an ideal edge it is 257.7 ps. The chip
has to apply its own derates and its own clock driver.

The same script failed on a bad model: the SS model put in place of the FF one, with the hold arc
of ``adc_valid`` removed::

    ff model FAIL adc_valid has a setup check and no hold check
    ff model FAIL adc over its budget
    ff model FAIL pi_code: -232.4 and 218.5 ps from the netlist

Committed copies
----------------

``make views-commit`` copied qrx_dsp.lef, qrx_dsp_ss.lib and qrx_dsp_ff.lib into views/, and
``signoff run signoff/qrx_dsp.toml --only rebuilt -D flow=build/flow`` compared them with the
built ones: 3 of 3 items passed.

No port path runs through an SRAM, so none of the figures above rests on the SRAMs' typical-only
models. Not run here: ``make views`` from a clean checkout (the flow was not run again), DRC and
LVS of the GDS (sign-off judged the same file for run 6), a timing model of the shift mode, and
any chip-level timing with a real clock tree.
