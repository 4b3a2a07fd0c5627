Run r13c: incremental wire ECO on run r13's route
=================================================

Run r13c tries the wire ECO stage (``make eco-wires``) on run r13's routed
database, ``10_route.odb``, with the planted change in
``tests/cases/eco/hold_buffers.tcl``: a BUFx2 in front of the register pin
at the end of each of the three worst hold paths at FF. Run r13 is not
signed off, and run r10's databases were no longer on the machine, so r13
is the routed database that the stage was shown on. The run decided how
the stage limits the router.

The stage locks every placed cell, applies the change, legalizes (only the
three buffers move), and takes the wires off the nets whose pins changed or
whose cells are new or moved. Here those are the three new buffer outputs
and the three nets that now end at the buffers. Everything else keeps its
wires. The stage writes the DEF before and after, and
``flow/compare_routes.py`` checks that every other net has the same
routing statements.

What the router did with the whole die in view
----------------------------------------------

With every wire and every route guide in view (the first trial, at 4
threads), the router's pin access took 10 minutes, and its first iteration
had not ended after 44 minutes. It was stopped at the hour. In the earlier
r13b run, with 8 threads, the same first pass reported 784 and later 1,683
violations on wires that had been kept.

These markers are not made by the ECO. ``drt::check_drc`` on r13's route,
read back from disk with no change at all, reports 1,196 markers (837 EOL
keep-out, 197 metal spacing, 71 end-of-line spacing, 64 corner spacing, 27
min width), although the router that wrote the route ended at 0 and the
sign-off DRC of r13 passed. In an incremental route the router then rips
up the untouched nets that carry them. With the view limited to the change
but the iterations left to run, the third iteration stopped on DRT-1231 (a
pin without an access point) on such a net.

The router view
---------------

The stage now shows the router only the nets that come within
``ECO_WINDOW_MARGIN`` (30 um) of a rerouted net, by the box of their
guides and pin cells. The margin covers a router worker at its largest clip
(25 gcells of 0.57 um) around the rerouted net. The wires and guides of all
other nets are detached for the route and attached again afterwards. The
route ends after iteration 1 (``ECO_ROUTE_END_ITER``), since iterations 0
to 2 route only the nets without wires, and a later one would rip up kept
nets. A router marker counts against the change only when one of its
sources is a rerouted net or a new or moved cell.

The router writes back every wire that it has read, and on nets with a
non-default rule it drops the TAPER of their default-width pieces (60 clock
nets of r13 differed in the DEF). Each wire in view is therefore kept as a
detached copy and attached again after the route, in place of the one
written back.

Result
------

``make eco-wires ECO_DB=.../10_route.odb ECO_SPEF=.../10_route.spef`` at 4
threads (commit ``b73452f``)::

    nets routed again: 6
    router view window: route guides of 214498 seen, 771021 held back; wires of 79471 nets held back, 21377 kept as copies
    router violations: 0 on rerouted nets or new cells, 201 other markers (markers.txt)
    design_is_routed: 1
    compare_routes: 100953 nets compared, 100950 kept, 3 rerouted, 3 new, 0 changed outside the rerouted set, 0 missing
    compare_routes: PASS

=================================  =====================================
figure                             r13c
=================================  =====================================
nets routed again                  6 (3 new)
route guides read by the router    214,498 (985,507 in the route)
router pin access                  9 min 33 s
iterations 0 and 1                 10 min 41 s and 10 min 18 s
detailed route step                1,854 s
whole stage, elapsed / peak RSS    1,982 s / 18.0 GB
markers on the change              0
other markers                      201 metal spacing, all on kept nets
untouched nets with other wires    0 of 100,947
=================================  =====================================

The 201 other markers are the read-back markers of the window, the same
kind that ``drt::check_drc`` finds on the untouched route.

What was not run
----------------

No fill, GDS, extraction or sign-off was run on the changed database, so
the sign-off DRC has not judged the new wires, and the timing effect of the
three buffers was not read. The router still builds its pin access and its
workers over the whole die, which is most of the 31 minutes. The rule that
sorts markers into the change's and the others has not been seen to fail
on a planted marker. The cause of the read-back markers is not known.
