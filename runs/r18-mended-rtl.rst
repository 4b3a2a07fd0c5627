Run r18: the mended RTL laid out
================================

Run r18 lays out the RTL with the mends of five faults that simulation
against the specification had shown: a start of frame that escaped the
two-frames-ahead hold, a held start of frame that let one more beat in, bands
that could never be paired and stalled both inputs, the output TUSER lost
after 16 frames without output, and the matcher's word limit read before it
was written after power-up. It also carries the constraints' 40 ps phase
error between ``core_clk`` and ``reg_clk`` as inter-clock uncertainty, and
two new own checks: the running-minimum loops and the report of the paths
between the two clocks.

``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone of commit
``a01d750`` with an empty build folder, at 12 threads for the route and 8
for the other stages, as before.

Synthesis
---------

The mended RTL maps to 86,097 cells and 22,199 um2 with the SRAMs, against
89,077 cells and 22,585 um2 for the RTL before the mends (commit
``5f949fa``), although it adds logic. Trial syntheses of the old RTL with
one change each gave 85,351 cells with only the matcher's word limit, 82,588
with that limit taken through a multiplexer instead, and 88,982 with only
the band writer and sequencer changes. ABC maps the flattened design as one
network, and small changes move its area by several percent. The outline,
fixed at RTL freeze, now starts at 54.7% utilization, outside the 56% +/- 1
band of ``make check-floorplan``. The outline is kept, and the miss stands
in the pending list as ``floorplan:utilization``.

First global route
------------------

At the tree stage ``core_clk`` had 76.9 ps of skew at SS, against about 50
ps on earlier runs, and the routed balance at global route left 79.4 ps::

   9_grt routed clock balance: round 3, skew 79.4 ps, window 398.9 to 434.9 ps, 2 register groups outside
   9_grt: core_clk slow, 15918 registers, insertion 413.3 ps (355.2 to 434.6), skew 79.4 ps

The two early registers, ``u_cross_check.check_high_q[15]`` and
``u_color_writer.queue_data_q[0][2]``, were the only registers that the
tree builder had put on nets that also drive tree buffers (four and six of
them). The balance moves a register group by changing the highest net whose
pins fit the window, and these two had no net of their own, so no change
could reach them. The detailed route had started on this database and was
stopped after about 10 minutes.

Fix: before its rounds the routed balance gives each register on a net of
the tree a delay buffer in front of its clock pin, in order of name
(commit ``b4b9310``). The clone was brought to that commit, which changes
no other stage input, and the flow went on from global route.

Second global route
-------------------

::

   9_grt routed clock balance: 2 registers on nets of the tree get a net of their own
   9_grt routed clock balance: round 1, skew 54.0 ps, window 398.9 to 434.9 ps, 28 register groups outside
   9_grt routed clock balance: round 8, skew 34.5 ps, window 398.9 to 434.9 ps, 0 register groups outside
   9_grt routed clock balance: 8 delay buffers added, 29 removed, 16 resized
   9_grt routed clock gap: round 2, core_clk minus reg_clk 6.6 ps at the slow corner, target 8 ps, 14 chain buffers
   9_grt: core_clk slow, 15918 registers, insertion 421.5 ps (400.4 to 434.9), skew 34.5 ps
   9_grt: core_clk fast, 15918 registers, insertion 259.6 ps (242.2 to 270.2), skew 28.0 ps
   9_grt: slow setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 18.9 ps, TNS 0.0 ps
   9_grt: fast setup WNS 73.1 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps
   9_grt: 0 hold endpoints under 0 ps; 5413 hold buffers, 79 port hold buffers

Global route has no overflow on any layer. The balance needed all eight
rounds. ``make check-running-min`` passes on this database for both arrays,
with a longest chain of 13 cells.

==============================================  ==============  ==============
figure at global route                          r18 first       r18 second
==============================================  ==============  ==============
core_clk skew, SS / FF                          79.4 / 44.9     34.5 / 28.0
core_clk insertion at SS, earliest register     355.2 ps        400.4 ps
setup WNS at SS                                 0.0 ps          0.0 ps
hold WNS at FF                                  9.7 ps          7.8 ps
hold buffers, tree stage and global route       5,023 + 73      5,413 + 79
==============================================  ==============  ==============

.. image:: img/r18-grt.png

Global-route database of r18 after the fix: SRAMs grey, lane registers in
their slice columns orange, other cells blue.

Detailed route
--------------

The route ran at 12 threads from the second global-route database. Its
violations after each iteration::

   24689, 3894, 2679, 281, 99, 42, 25, 7, 5, 5

   Viol/Layer          M3     M4
   Metal Spacing        2      3

The eleventh iteration was running with the same 5 violations when the
session stopped, after about 3 h 25 min of routing. Run r17's route went
23565, 3144, 2411, 115, 50, 6, 1, 1 and 0 in 8,051 s, so this route
converged more slowly from the fourth iteration on and then stalled at 5
spacing violations. Where they lie was not read.

Not done
--------

The session ended before the sign-off. Not run on the mended RTL's layout:
the threshold-voltage ECO, finishing, the views, the sign-off command, the
scan and reset simulations of the final netlist, ``make check-final``,
``make check-running-min`` and ``make report-clock-phase`` on a final
database, and ``views-check``. The views in ``views/`` are r17's, of the RTL
before the mends. The next run must be made from a clean clone of a commit
with these stage inputs, followed by ``make views-commit`` and a sign-off
against the committed views.
