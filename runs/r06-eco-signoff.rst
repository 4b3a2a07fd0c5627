Run r06: ECO on the routed database and the whole sign-off
==========================================================

The route of run r05 met every sign-off check but slack: setup -3.6 ps on
one path at SS and hold -7.8 ps at SS and -6.5 ps at FF on 59 scan and
bank-register paths. The ECO stage (``flow/eco.tcl``, ``make eco``) reads
the route's extracted parasitics for both corners, repairs setup and hold
with 5 ps margins, locks every cell that it did not add or resize before
legalization, and takes the wires off only the nets whose pins changed::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 414 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 361 hold buffers.
    eco: 420 cells added or resized
    eco: 840 nets to route again

The detailed router still worked over the whole die. It took 9,025 s and
40.9 GB, as much as a full route, with violations 2,043, 1,631, ... 11, 0.
The database was then filled and streamed, and ``signoff run`` was run on
it in full with ``--record``, which wrote ``runs/signoff.csv``.

==========================  ================  ==================
figure (sign-off)           r05 (no ECO)      r06 (ECO)
==========================  ================  ==================
setup WNS                   -3.57 ps          +7.16 ps
hold WNS                    -7.82 ps          +2.37 ps
cells (no fill or taps)     99,297            99,716
cell area                   14,021 um2        14,051 um2
power, workload at TT       97.39 mW          97.41 mW (estimate)
IR drop, VDD                2.54%             within 3%
DRC, LVS, routing           pass              pass
==========================  ================  ==================

Verdict: ``SIGNOFF FAIL`` with 27 checks passed. ``slack`` and ``record``
failed only because their pending rows had nothing left under them, and
``faults`` because the planted fault ``early_leaf`` expected the text
'skew', which the check also prints when it passes. The rows were removed
and the text was made exact ('FAIL core_clk skew'), but no sign-off run has
been made since, so the layout is not signed off yet.

Not done in this run
--------------------

- ``make signoff`` was started after this sign-off run to add the project's
  own checks. Its recursive make did not carry the ``-o`` options that kept
  the old stages, so it started the clock tree, global route and detailed
  route again, because ``flow/detail_route.tcl`` was newer than the route.
  It was stopped during the route. The own checks were run by hand on the
  r05 database (``make check-final``: every part passes but the SRAM
  clocks, 18.1, 21.0 and 21.1 ps ahead at FF against 30 to 70 ps).
  ``build/flow/8_cts.odb`` and ``9_grt.odb`` in the build folder now come
  from that restart, not from the run that routed.
- A fresh clone rebuilt the flow to global route: ``7_dpl.odb`` was equal
  byte for byte, and the clock tree stage differed from the SRAM clock
  buffers on (0.4 ps on one buffer's estimate, 99,423 cells at global route
  against 99,297). The cause was not found. Its detailed route was not
  started, since one route takes the machine's memory.
