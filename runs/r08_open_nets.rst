Run 9: five nets opened by the ECO's global route
=================================================

Run 9 was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit 53d61de,
untouched while it ran. It repeated run 8 exactly up to routing (13,016 router violations after
the first iteration, 0 at the end, the same clock tree and global-route figures), and its ECO made
the same single threshold-voltage swap, now without routing any net again. The views it built were
byte for byte the committed ones, so the rebuilt check passed.

The whole sign-off run gave SIGNOFF FAIL with 26 checks passed, and the three misses had one cause::

    fail routing     opens: 5 of 61542 signal nets open: _016560_ (place4990/A on M1 at 53.109
                     54.405 um does not reach place4989/A), net9918, net5333, net5351, _021477_
    fail lvs         opens: 5 of 61544 nets open
    fail parasitics  SS, TT, FF: 5 of 61536 loaded nets have no or partial parasitics

The five nets are those of the swapped cell (``_079458_``, OA22x2 from RVT to LVT). Their wires
were in the routed database and gone in the ECO repair's output, before the route stage, which had
nothing to route. The repair runs inside the global router's incremental mode, because a swap
outside it crashed the router's callback in run 8, and at its end the global router removes the
wires of every net on an edited cell. The ECO used to remove those wires itself, so the loss showed
only once it kept them.

The repair session now detaches every wire before the global router starts and attaches it again
afterwards, and it routes again every net whose pins the repair changed (a buffer added or
removed), besides the nets of new and moved cells. Run 10 checks it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 8
     - Run 9
   * - setup slack, SS func
     - +12.8 ps
     - +13.2 ps
   * - hold slack, FF
     - +8.1 ps
     - +8.1 ps
   * - router violations, DRC
     - 9, 1
     - 0, 0
   * - open nets
     - 0
     - 5
   * - IR drop, power
     - 2.09%, 39.01 mW
     - 2.09%, 39.00 mW
