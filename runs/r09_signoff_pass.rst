Run 10: SIGNOFF PASS from a clean checkout
==========================================

Run 10 was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit e9a12a6
(RTL of 907953f), with build/ an empty cache folder, untouched while it ran. It repeated run 9 up
to routing (13,016 router violations after the first iteration, 0 at the end). The ECO made the
same single threshold-voltage swap (setup -0.8 to +12.2 ps in the flow), now with every wire kept,
so no net was routed again::

    cells swapped in place 1, cells changed 0, nets to route 0

Before the run, the same repair was tried on run 9's routed database in a folder of its own: the
61,536 routed nets kept their wires, and the sign-off routing and LVS checks passed on the result.

The views check passed, and the whole sign-off run gave::

    SIGNOFF PASS qrx_dsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check found the abstract equal and no Liberty figure outside its tolerance, although
the committed models came from run 9, whose five open nets had no parasitics (the largest
difference was 0.08%). The run recorded its figures into runs/signoff.csv, and the views were then
copied from its build folder.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 9
     - Run 10
   * - setup slack, SS func / SS shift
     - +13.2 / +481.7 ps
     - +12.2 / +481.7 ps
   * - hold slack, SS / TT / FF
     - +26.5 / +18.2 / +8.1 ps
     - +26.5 / +18.2 / +8.1 ps
   * - clock-pin slew, TT
     - 40.7 ps
     - 40.7 ps
   * - port skew
     - 30.7 ps
     - 30.7 ps
   * - open nets, router violations, DRC
     - 5, 0, 0
     - 0, 0, 0
   * - IR drop, power
     - 2.09%, 39.00 mW
     - 2.09% (14.6 mV), 39.01 mW
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants, all and control
     - 86.7%, 80%
     - 93.3%, 80%

The mutant figures differ because run 10's checkout holds the runs that kill two more mutants
(commit d32495b). The project's checks ran after the sign-off run on the same layout.

Release run
-----------

On the same checkout and build folder, once run 10 had ended, `signoff run signoff/qrx_dsp.toml
--release -j 8` ran every check again with the release bars and nothing open. It also compared the
figures with those that run 10 had just recorded::

    SIGNOFF PASS qrx_dsp: 30 passed; not applicable: frozen, antenna, levels, faults
