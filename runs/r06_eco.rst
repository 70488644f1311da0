Run 7 and the ECO stage: why the post-route repair did not converge
====================================================================

Run 7 was the first `make signoff` from a clean checkout (commit 33df4ff, the frozen RTL d813568,
build/ an empty cache folder, eight threads). It reproduced run 5's figures through global
routing to the tenth of a picosecond, so the flow repeats from a clean checkout::

    cts_repaired   ss  setup_wns_ps     -1.6 setup_tns_ps       -3.1 hold_wns_ps   -11.5
    grt_repaired   ss  setup_wns_ps      0.0 setup_tns_ps        0.0 hold_wns_ps    28.0
    grt_repaired   ff  setup_wns_ps    297.4 setup_tns_ps        0.0 hold_wns_ps     9.8

It was stopped in the second iteration of detailed routing, once the new RTL was ready, to free
the machine for run 8. Its routed layout would have been run 6's.

The old repair stage
--------------------

The post-route repair of run 5 had added hold buffers on 9 endpoints and then run the router
again on the whole die, which stayed at 546 violations. The router's first iteration already gave
them, on layers that only the untouched nets use::

    [INFO DRT-0199]   Number of violations = 547.
    Viol/Layer          M1     M2     M3
    Metal Spacing      221    324      1
    Short                0      1      0

The repair was repeated on run 6's layout, where it added one hold buffer and resized 11 cells,
and its router stood at 216 violations at 30% of the first iteration, 486 at 80% and 560 at the
end, against 204, 475 and 547 in run 5. Then `detailed_route` was run alone on run 6's routed
database, with no cell, net or guide changed, and it also stood at 212 violations at 30% of the
first iteration (it was stopped there). So the violations come from running the router over a
routed block, not from the repair's edits, and the later iterations, which rip up nets only in
small windows around each violation, did not reduce them. No router setting was changed.

The ECO stage
-------------

The stage is now an ECO that routes only what it changed (flow/scripts/eco_repair.tcl and
eco_route.py). The first session repairs setup and hold on the extracted parasitics at SS and FF
(5 ps hold margin), legalizes only the new and resized cells, finds pin access for every pin, and
removes the wires of the changed nets. The second session turns every other routed net into a
special net, with its wire copied into special boxes that the router only avoids, and sets its
own wire aside. The router then routes the changed nets, together with any held net whose M1 to
V2 shapes lie within 0.1 um of a new cell, and the held wires are put back.

Three tool faults were met on the way, each fixed in the script:

* The router read the first routing's guides of every net (``DRT-0218 Guide is not connected to
  design``), so all guides are dropped before the new global route.
* The router rewrote the wires of the special nets too, which left 60,054 nets without a wire, so
  each held wire is detached from its net while the router runs.
* Finding pin access again with most nets held crashed the router's write-back
  (``dbITerm::setAccessPoint``), so pin access is found in the first session, while every net is
  ordinary, and the router runs with ``-no_pin_access``.

On run 6's layout the ECO added 3 hold buffers, routed 16 nets (10 of them held nets over the new
cells) and reached 0 violations in its third iteration, in about 3 minutes::

    nets held 60054 with 995977 shapes, nets to route 16, 10 of them over the 3 changed cells
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    router_violations 0, nets unrouted 0, held nets rewired 0

.. list-table::
   :header-rows: 1

   * - Routed, extracted (flow)
     - Before the ECO
     - After the ECO
   * - SS setup WNS
     - +8.1 ps
     - +8.1 ps
   * - FF hold WNS
     - +1.5 ps
     - +5.4 ps

The router does not check every rule against special wiring. On the same layout the sign-off
routing check found one corner spacing on M3 between a rerouted net and a held one, which the
router had passed::

    fail rules/Corner_Spacing/M3: 1 in violations.txt: _015951_ and _020487_ at 33.147 43.535 um

So the route stage now runs in rounds (at most three). After each, ``drt::check_drc`` checks the
area of every routed net (eco_check.tcl), and both nets of each violation between two nets are
routed again in the next round. The checker also marks 24 single shapes against cells and rails
in those areas (M2 end-of-line keep-out and spacing). It marks the same 24 on the untouched
routed layout, and the sign-off routing check, which judged that layout clean, does not, so they
are counted apart and not routed again. They are the same kind of mark that held the old repair
at 546. On run 6's layout the first round left the corner spacing, and the second routed both
nets again.
