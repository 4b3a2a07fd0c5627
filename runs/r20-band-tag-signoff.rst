Run r20: the band tag mend signed off
=====================================

The RTL of commit ``cb15498`` tags each complete band with the number of
frames that its camera has started since, saturating at 3, in place of the
4-bit frame number of its start. Before it, a band whose last word waited
for its bank pair while the output was held off could be completed with a
tag 8 or more frames old, which the sequencer read as equal or newer: the
band was paired with a band of another frame, or both inputs stopped until
a core reset (design review R28). The ``held_output`` segments of bench run
``frames_ahead`` fail on the RTL before the mend and pass on it.

Run r20 is ``make views``, ``make views-commit`` and ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit ``72b6bbf`` with an
empty build folder. The flow, its settings and the outline are r19's, so
the layout differs from r19's through the netlist alone. The whole run took
4 h 42 min.

Route
-----

Global route ended without overflow, with ``core_clk`` skew 33.8 ps at SS
after the routed balance and setup WNS -1.4 ps at SS on global-route
estimates. The detailed route at 12 threads took 9,476 s and peaked at
24.2 GB. It ended with no marker, where r19's kept 5 on double-spaced pair
clock root nets::

   violations after iterations 0 to 8: 24045, 3724, 2680, 291, 113, 22, 1, 1, 0
   10_route: 0 router markers taken to sign-off, 0 refused
   10_route: slow setup WNS 0.5 ps, TNS 0.0 ps; hold WNS -6.7 ps, TNS -6.7 ps
   10_route: fast setup WNS 90.5 ps, TNS 0.0 ps; hold WNS -3.8 ps, TNS -3.9 ps

From iteration 4 on, the markers lay in the same crowd of the mono reader's
pair clock gates as on r19 (x = 103 to 111 um, y = 99 to 106 um).

The ECO repaired the two hold misses by threshold voltage alone::

   eco: round 1, cells changed, added and removed by hold swaps 31 0 0, by setup repair 6 0 0
   eco: 0 nets to route again
   final: slow setup WNS 10.7 ps, TNS 0.0 ps; hold WNS 7.0 ps, TNS 0.0 ps
   final: fast setup WNS 90.5 ps, TNS 0.0 ps; hold WNS 0.7 ps, TNS 0.0 ps

.. image:: img/r20-eco.png

Layout of run r20 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

Clock skew
----------

``core_clk`` skew at SS grew from 33.8 ps at global route to 47.2 ps routed,
7.2 ps over the project's aim of 40 ps and inside its limit of 50 ps. The
registers' arrivals were read at SS on the final database with its SPEF.
The latest, up to 420.5 ps, hang on the leaf nets of the mono reader's gated
pair clocks (channel 1, slots 4 and 6) in the crowd above, while the tree's
mean insertion fell by 23.6 ps from global route. Why these branches moved
against the rest was not read. The earliest is the one register
that the routed balance gives a delay buffer of its own (373.3 ps), and then
the leaves of the north-east trunk branch near x = 135 to 155 um (377 ps
on). Without that one register the skew is 43.4 ps. No fix was tried.

Results
-------

=============================================  ==============  ==============
figure                                         r19             r20
=============================================  ==============  ==============
RTL                                            before band     band tag
                                               tag mend        mend
placed cells                                   98,027          98,086
hold buffers and port hold buffers             5,413 + 79      5,479 + 87
cells on another threshold voltage by the ECO  35              37
router markers taken to sign-off               5               0
core_clk skew routed, SS / FF                  40.3 / 32.2     47.2 / 29.3
core_clk mean insertion, SS / FF               391.6 / 240.7   398.9 / 245.9
reg_clk mean insertion, SS / FF                404.7 / 236.2   403.9 / 235.8
sign-off setup WNS func, SS                    +5.2            +10.7
sign-off hold WNS, FF / SS                     +4.2 / +14.0    +2.9 / +11.5
SRAM clocks ahead of bank registers, FF        40.0 to 56.3    36.3 to 52.4
phase error allowed, early / late              56.1 / 58.1     51.9 / 58.3
static IR drop VDD / VSS (estimate)            2.46% / 2.44%   2.47% / 2.36%
power on the workload at TT (estimate)         92.4 mW         92.3 mW
route time, peak memory                        13,434 s,       9,476 s,
                                               24.2 GB         24.2 GB
=============================================  ==============  ==============

Times are in ps unless given. The worst hold path at FF and SS runs from
the ``scan_in[15]`` port to a scan input, and the worst setup path at SS
is in the color-to-mono array's lanes. The sign-off ended::

   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 672 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ieper_dpe: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed on the final database: floorplan and scan (the
starting utilization printed as open, 54.7%, pending row
``floorplan:utilization``), the scan shift simulation of all 16 chains,
the four-state reset check, ``check-final``, ``check-running-min`` (both
arrays, longest chain 13 cells), ``views-check`` and
``report-clock-phase``. The views were committed from this run.

Not checked
-----------

- The sign-off's bench ran the cases of commit ``72b6bbf``. Segment 5 of
  ``held_output`` came later (commit ``1b4c459``) and ran in ``make
  signoff-function`` and in CI, not in this run.
- The route was not repeated, and no release run rebuilt these views.
- Power and IR drop rest on the typical-only SRAM model.
