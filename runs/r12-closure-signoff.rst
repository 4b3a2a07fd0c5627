Run r12: the closure flow through sign-off
==========================================

Run r12 takes the closure flow of run r11 through every stage to GDS, the
views, the sign-off command and the project's own checks: the designed
clock tree, synthesis without ABC's fanout buffers (``flow/abc.script``),
hold margins of 5 ps on register paths and 25 ps on input port paths, and
two changes for the router, M1-M2 rail vias at a 0.432 um pitch and the
router on jemalloc at 12 threads (8 in fact, see below).

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``9197cb4``, where these settings were the defaults, with an empty build
folder. The verdict is ``SIGNOFF FAIL``: 25 checks passed, and ``slack``,
``electrical`` and ``faults`` failed. This is the first of the two full
runs that the closure allows. Main keeps run r10's flow as its default, and
the settings of this run are make variables (README, Use).

.. image:: img/r12-eco.png

Layout of run r12 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

Results against r10
-------------------

=============================================  ==================  ==================
figure                                         r10                 r12
=============================================  ==================  ==================
synthesis buffers / INVx1 (run r01 record)     4,729/13,125        43/13,243
cells at detailed placement                    92,888              92,593
cells at the tree stage                        104,444             97,478
placed cells at sign-off                       104,913             97,768
cell area at sign-off                          14,431 um2          13,844 um2
hold buffers at the tree stage                 8,517               2,560 + 81 port
hold buffers added at global route             445                 265 + 17 port
delay buffers of the clock balance             none                384
core_clk skew, tree stage, SS / FF             69.5 / 48.7         43.6 / 26.1
core_clk skew, global route, SS / FF           77.6 / 63.1         56.2 / 38.5
core_clk skew, final, SS / FF                  77.2 / not read     49.7 / 35.1
core_clk insertion, final, SS / FF             298.0 / n. r.       399.4 / 245.9
reg_clk insertion, final, SS / FF              308.2 / n. r.       429.3 / 250.7
setup WNS, func, SS / TT / FF                  +12.9 / +56.8       +12.6 / +55.5
                                               / +78.1             / +76.9
hold WNS, func and shift, SS / TT / FF         +10.0 / n. r.       +7.5 / +2.7
                                               / +4.1              / **-6.8**
setup WNS, shift, SS                           +3,755              +3,761
max slew                                       met                 **338 ps at
                                                                   FF, 36 pins**
global-route overflow                          0                   0
global-route wire length                       not read            755,486 um
routed wire length / vias                      630,093 um /        586,646 um /
                                               1,003,853           961,207
ECO cells to a slower threshold voltage        9                   425
power on the workload (estimate)               97.6 mW             93.2 mW
IR drop (estimate)                             2.54%               2.46%
detailed route, router's own time              3 h 38 min          2 h 10 min
route stage, elapsed / peak memory (RSS)       13,492 s /          8,198 s /
                                               42.2 GB             23.3 GB
router peak (its own figure)                   41.2 GB             22.7 GB
=============================================  ==================  ==================

Power and IR drop rest on the typical-only SRAM model and are estimates.
Both runs have the frozen outline, die 45,425.2 um2, and pass the die area
goal.

What failed, and why
--------------------

1. **Hold at FF, -6.8 ps on 37 scan paths** (func and shift). Each is a
   direct QN to SI connection between two flops of one chain, whose
   launching flop sits on an early leaf and whose capturing flop on a late
   one (239.4 against 279.9 ps of clock at FF)::

       fail hold/func/FF: -0.006772 ns (at least 0), ...pair_q[3]$_DFF_P_/QN to ...pair_q[4]$_DFF_P_/SI; 37 of 33315 endpoints miss

   The route took 10.4 ps of the worst hold at FF (+4.4 ps at global
   route, -6.0 ps after the route). The ECO swapped 425 cells to a slower threshold voltage.
   On these paths no cell lies between the flops, so its rule swapped the
   capturing flop, which did not help (the worst path went from -6.0 to
   -6.8 ps). Swapping the launching flops instead, tried on the final
   database, brought all but one path to 0 ps in one pass. The ECO now
   swaps the launching flop (``flow/eco.tcl``). On run r10's routed
   database the changed ECO writes a database byte-identical to r10's.
2. **Max slew, 338 ps at FF against 320 ps**, on 36 inputs of one net with
   110 loads, driven by a BUFx10 that placement repair put in. At global
   route it was within the limit by estimate, and the route lengthened it.
   The ECO keeps wires, so it makes no slew repair. An SLVT driver, tried on
   the final database, brings the worst pin to 335.7 ps only: the wire
   dominates. The fix is a slew margin in the global-route repair
   (``repair_design -slew_margin``), which needs a new placement of that
   net, so it waits for the second run.
3. **Own check, insertion gap**: ``core_clk`` minus ``reg_clk`` mean
   insertion is -29.9 ps at SS, against 25 ps. It was -13.3 ps at global
   route. From global route to the extracted route ``core_clk`` got 26.5 ps
   earlier, along its long trunk wires, and ``reg_clk`` 9.9 ps, along its
   short local tree. The balance holds ``core_clk`` groups to the latest one
   and leaves ``reg_clk`` out. The sign-off's ``faults`` check fails
   through this, since its ``early_leaf`` fault runs the skew part of the
   check on the design, which then fails without the fault.

The ECO with the launching-flop rule, run again on this run's routed
database (r12b), swapped 433 cells in four passes (376, 56, 1 and 0) and
then stopped in its setup repair with a segmentation fault inside
OpenROAD's ``repair_timing`` (signal 11), which found one endpoint 1.1 ps
under the 5 ps setup margin. Each swap is allowed while its cell has 30 ps
of setup room, read before the swap, so several swaps on one path can
together use more than that. The crash itself is not explained. Fill,
views and sign-off were not run on r12b.

The ECO now undoes a swap that leaves its path under the setup margin.
Run again on this run's routed database (r12c, ECO stage only), it swapped
432 cells in three passes, its setup repair found nothing to do, and the
flow's timing read::

    11_eco: slow setup WNS 8.5 ps, TNS 0.0 ps; hold WNS 7.6 ps, TNS 0.0 ps
    11_eco: fast setup WNS 76.9 ps, TNS 0.0 ps; hold WNS -1.0 ps, TNS -1.0 ps
    11_eco: 1 hold endpoints under 0 ps; 2825 hold buffers, 98 port hold buffers

One hold endpoint is left at -1.0 ps at FF, where no cell was left to swap.
On run r12 the flow's hold figure equalled the sign-off's (-6.77 ps), so
sign-off would read this miss too. Fill, views and sign-off were not run on
r12c.

Hold by path class (``make hold-classes``)
------------------------------------------

Worst hold at FF and endpoints under 5 ps, global route (estimate, route
built again from the saved database) against the final database::

    9_grt: fast input to register, worst hold 7.8 ps at u_mono_writer.new_word[116]$_DFFE_PP_/D, 0 endpoints under 5 ps, 0 under 0
    9_grt: fast register to register, worst hold 1.5 ps at config_odd[24]$_DFFE_PP_/SI, 51 endpoints under 5 ps, 0 under 0
    final: fast input to register, worst hold 5.6 ps at luma_tvalid$_SDFFE_PN0P_/D, 0 endpoints under 5 ps, 0 under 0
    final: fast register to register, worst hold -6.8 ps at ...g_pair[3].g_used.pair_q[4]$_DFF_P_/SI, 213 endpoints under 5 ps, 37 under 0

With the designed tree the port paths kept their hold (the 25 ps port
margin covered the route), and the loss came on register-to-register
scan paths, about 8 ps. No output path has under 30 ps of hold.

Router
------

The spaced rail vias (254,478 cuts against 3,033,001) and jemalloc took the
router from a 41.2 GB peak to 22.7 GB, and memory fell back between batches
(17.5, 9.5, 16.7 and 6.5 GB at the 50 to 80% marks of the first iteration).
Iteration 0 left 22,656 violations and iteration 3 156 (r10: 364), and the
route ended with 0. At 12 threads the first two iterations took as long as
at 8 in run r10 (26 and 37 minutes), so the thread count gained little; the
late iterations took less time because fewer violations were left. (Found
in run r14: the router ran at 8 threads here, since the stage scripts set
the thread count from ``THREADS``, which overrode the 12 of
``ROUTE_THREADS``. That is why the first iterations took as long as in
r10.) A
placement-stage analysis with OpenROAD's own drop analysis (uniform
activity, supplies on all straps) read 24.0 mV mean drop with spaced vias
against 24.5 mV on run r10's placement. The sign-off IR check reads 2.46%.

Other checks
------------

DRC, LVS, routing, equivalence, RTL, gate simulation, power, IR drop,
coverage, mutants and the goals (die area) pass. Own checks: floorplan and
pins, scan shift (16 chains), four-state reset and the views check pass;
``check-final`` fails on the insertion gap only. Skew at 49.7 ps is within
the designed tree's 66 ps, and all eight SRAM clocks are 36.9 to 51.2 ps
ahead at FF.

Clock skew study at global route
--------------------------------

A study on this run's databases found where the 56.2 ps of global-route
skew comes from. Nearly all of it is between register groups (group means
399.3 to 453.6 ps; the widest group spreads 6.3 ps). The tree-stage balance
steps by one BUFx4 (about 32 ps) and leaves any group less than 24 ps early,
and the global router builds the trunk's centre net, one BUFx12 with four
loads over 221 um, as one Steiner tree that reaches the east quadrants
about 9 ps later than the west. A balance on global-route parasitics, with
measured steps of 2 to 25 ps from added and resized delay buffers, reached
34.9 ps at SS and 27.7 ps at FF at global route on this run's tree, with
setup +0.3 ps, hold +4.9 ps at FF and no overflow after the stage's repair
(45 cell changes). It was not routed. It moves some SRAM clocks (color bank
3 to 38.2 ps ahead at FF), and it does not address the insertion gap.
