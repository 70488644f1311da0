Run 8: the alignment RTL from a clean checkout
==============================================

Run 8 was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 396c0ae,
with the RTL of 907953f (the pilot pattern alignment command, the ``pi_code`` ramp at a clear) and
every sliced register on a slot. The checkout was brought forward twice while the run went on, to
commits 086b550 and 1d8a1fb, which changed only the ECO scripts that the run had not yet reached.
The ECO repair first crashed in the global router's callback on a threshold-voltage swap
(``GlobalRouter::addDirtyNet``), and make was started again from that stage once the script had
put the router in incremental mode.

Synthesis gave 57,504 cells (run 6: 56,756), a starting utilization of 54.5% in the frozen
outline. The 52 extra slots and the added logic cost setup before repair, which the tree and the
global-route repair took back:

.. list-table::
   :header-rows: 1

   * - Stage (flow, SS setup WNS / FF hold WNS, ps)
     - Run 6
     - Run 8
   * - clock tree, repaired
     - -1.6 / -16.9
     - -12.9 / +3.1
   * - global route, repaired
     - 0.0 / +9.8
     - +0.3 / +15.0
   * - routed, extracted
     - +8.1 / +1.5
     - -0.8 / +8.1
   * - after the ECO
     - \-
     - +12.2 / +8.1

The routed layout missed setup by 0.8 ps on one equalizer path, and the ECO's setup repair
swapped one cell to a faster threshold voltage, which gave +12.2 ps. The 15 ps hold margin of the
earlier stages left 8.1 ps at FF, so the ECO added no hold buffer.

The whole sign-off run gave SIGNOFF FAIL with 26 checks passed::

    fail routing  rules/Corner_Spacing/M2: 6, rules/Corner_Spacing/M3: 3
    fail drc      rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (68.70, 43.64)
    fail rebuilt  views/qrx_dsp.lef, views/qrx_dsp_ss.lib, views/qrx_dsp_ff.lib differ

The views failed because the committed ones came from run 6. All ten other misses were corner
spacings between the 11 nets that the ECO had routed again and held nets next to them, and the
DRC marker is one of them (``net5000`` and ``net5351`` at 68.70, 43.64). Yet the ECO's only change
was the threshold-voltage swap, which keeps the footprint: its nets, and the held nets whose lower
layers crossed the cell, were routed again for nothing. The ECO now keeps the wires of cells
swapped in place, and checks its routing round by round (runs/r06_eco.rst).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 6
     - Run 8
   * - setup slack, SS func
     - +8.1 ps
     - +12.8 ps
   * - hold slack, FF
     - +1.3 ps
     - +8.1 ps
   * - clock-pin slew, TT
     - 42.6 ps
     - 40.7 ps
   * - port skew
     - 43.3 ps
     - 30.7 ps
   * - IR drop
     - 2.07%
     - 2.09%
   * - power (workload)
     - 38.84 mW
     - 39.01 mW
   * - cell area
     - 8,798 um2
     - 8,991 um2
   * - mutants
     - 86.7%, 80%
     - 86.7%, 80%

Coverage reached 100% of lines and 99.8% of branches. The project's checks ran on the layout
after the sign-off run.
