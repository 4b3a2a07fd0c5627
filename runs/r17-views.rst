Run r17: views of the fixed flow
================================

Run r17 is the first full run of the flow with the port hold buffers added
in pin-name order and OpenROAD run with address randomization off (design
review R27). Its purpose is a set of committed views that a later release
run, from the same stage inputs, can rebuild byte for byte. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``c890398`` with an
empty build folder, through every stage to GDS, the ECO, the views, the
whole sign-off command and the project's own checks, in 3 hours 56
minutes. That commit differs from the release run r16's flow only by the
fix and by ``VIEWS_RUN`` naming r17.

The committed views were still r15's, with r15 in their first lines, so
the rebuilt comparison failed as expected, and nothing else did::

   FAIL  rebuilt      0 of 6 items passed, 0 s
         fail views/ieper_dpe.lef: differs from build/flow/views/ieper_dpe.lef
         fail views/ieper_dpe_SS.lib: 143 entries differ from build/flow/views/ieper_dpe_SS.lib: ieper_dpe/core_rst_n/timing/rise_constraint/values (54.69487 against 52.59086), ...
   SIGNOFF FAIL ieper_dpe (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The LEF, the two SDC files and the slice report differ from r15's in
their first line alone. The two Liberty views differ in their arcs,
because r17's route is its own. Every own check passed: the floorplan and
scan check, the scan shift simulation of all 16 chains, the four-state
reset check, ``check-final`` and ``views-check``.

r17's views are now in ``views/`` (commit ``a293f02``), and ``signoff run
--only rebuilt`` on r17's build passed 6 of 6 against them.

Repeatability
-------------

Synthesis through detailed placement are byte-identical to r15's and
r16's. The tree stage and global route are byte-identical, with every
report, to those of the two side-by-side runs of the fixed flow in run
record r16, which ran in another clone and another session. A third run
of these two stages from the same placement, at 8 threads and with
address randomization left on, also wrote the same two databases byte for
byte. With the port hold buffers in pin-name order, no order in these
stages was seen to follow memory addresses. Address randomization stays
off, since it costs nothing.

Route repeat
------------

The detailed route ran a second time from r17's global-route database,
in a scratch build folder at the same 12 threads, while r17's later
stages and sign-off ran beside it for its first 50 minutes. It wrote the
same ``10_route.odb`` byte for byte, and its log gives the same lines
apart from times and memory: the same track assignment, the same
violations in every iteration, 594,821 um of wire. It took 2 h 5 min of
router time against 2 h 9 min in r17. The stage's extraction and reports
that follow were the same too: its SPEF differs from r17's in the date
line alone, and its cell, clock, corner and router reports are the same
bytes. So the route at a fixed thread
count repeats from the same database, and with the stages before it
repeating as well, a release run from r17's stage inputs is expected to
rebuild r17's views byte for byte.

::

   r17:    [INFO DRT-0186] Done with 55458 vertical wires in 10 frboxes and 68566 horizontal wires in 7 frboxes.
   repeat: [INFO DRT-0186] Done with 55458 vertical wires in 10 frboxes and 68566 horizontal wires in 7 frboxes.
   r17:    [INFO DRT-0267] cpu time = 16:36:09, elapsed time = 02:08:52, memory = 5426.42 (MB), peak = 24061.29 (MB)
   repeat: [INFO DRT-0267] cpu time = 15:27:22, elapsed time = 02:05:27, memory = 5465.12 (MB), peak = 24043.11 (MB)

Run
---

::

   9_grt: 0 hold endpoints under 0 ps; 4995 hold buffers, 85 port hold buffers
   10_route: slow setup WNS 6.0 ps, TNS 0.0 ps; hold WNS 24.8 ps, TNS 0.0 ps
   10_route: fast setup WNS 71.5 ps, TNS 0.0 ps; hold WNS -0.3 ps, TNS -0.3 ps
   eco: round 1, cells changed, added and removed by hold swaps 6 0 0, by setup repair 0 0 0
   eco: round 2, cells changed, added and removed by hold swaps 0 0 0, by setup repair 0 0 0
   11_eco: fast setup WNS 71.5 ps, TNS 0.0 ps; hold WNS 5.3 ps, TNS 0.0 ps

The route took 8,051 s and peaked at 24.6 GB at 12 threads. Its
violations by iteration were 23,565, 3,144, 2,411, 115, 50, 6, 1 and 1
(one M4 spacing marker), and the router's count after its post-processing
was 0. The sign-off's routing and DRC checks passed. The ECO moved 6 cells
to RVT, and its second round was empty.

Results
-------

.. image:: img/r17-eco.png

Layout of run r17 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

=============================================  ==============  ==============
figure                                         r16             r17
=============================================  ==============  ==============
sign-off verdict                               FAIL (rebuilt)  FAIL (rebuilt,
                                                               r15's views)
placed cells                                   100,402         100,403
hold buffers, tree stage and global route      4,996 + 85      4,995 + 85
cells moved to RVT by the ECO                  10              6
core_clk skew routed, SS / FF                  37.4 / 29.8     37.1 / 29.7
core_clk mean insertion, SS / TT / FF          391.9 / 295.5   392.3 / 295.8
                                               / 240.4         / 240.6
reg_clk mean insertion, SS / TT / FF           404.2 / 299.0   404.5 / 299.2
                                               / 236.0         / 236.2
setup WNS func, SS / TT / FF                   +8.6 / +56.9    +6.0 / +52.7
                                               / +78.1         / +71.5
hold WNS func and shift, SS / TT / FF          +24.1 / +13.0   +21.5 / +11.1
                                               / +4.7          / +5.3
SRAM clocks ahead of bank registers, FF        33.0 to 53.7    33.3 to 53.6
wire length                                    594,745 um      594,822 um
vias                                           979,217         979,381
router violations, DRC                         0, 0            0, 0
DRC markers in rules that stock blocks break   44,450          44,570
power on the workload, TT (estimate)           93.2 mW         93.2 mW
static IR drop VDD / VSS (estimate)            2.48% / 2.36%   2.48% / 2.36%
route time, peak memory                        7,836 s,        8,051 s,
                                               24.6 GB         24.6 GB
=============================================  ==============  ==============

Times are in ps unless given. The worst setup path is again on lane 0 of
the color-to-mono array at SS. The worst hold path at FF is a scan path
inside the mono reader (``pair_q`` to the next flop's scan input), at +5.3
ps. Power and IR drop rest on the typical-only SRAM model.

Not checked
-----------

* Orders inside OpenROAD's own commands were not read. The evidence above
  is three equal runs of the tree stage and global route and two equal
  routes, not a proof.
* The stages after the route (ECO, finishing, views) were not run a second
  time on r17's route. On run r10's routed database an ECO rerun wrote
  r10's database byte for byte, and views built twice from r10's final
  database were the same bytes.
* The sign-off was not run with the committed views equal to r17's in the
  same run. Only its rebuilt check ran again, on r17's build.
