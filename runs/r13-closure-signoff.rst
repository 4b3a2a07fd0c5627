Run r13: the second closure run
===============================

Run r13 is the second full run of the closure flow, with the fixes that
run r12 called for: hold margins of 10 ps on register paths and 25 ps on
input port paths, a second clock balance on global-route wires to a 36 ps
window (``CLOCK_ROUTED_SKEW``), the ``reg_clk`` delay chain set again at
global route so that ``core_clk`` minus ``reg_clk`` lies at 8 ps
(``CLOCK_ROUTED_GAP``), a 10% slew margin in the global-route repair, and
the ECO's launching-flop swaps. Synthesis, the designed tree, the spaced
rail vias and the router on jemalloc are as in r12.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``c95cdb7``, where these settings were the defaults, with an empty build
folder. Every stage up to the route was built there. The ECO stage then
stopped with a segmentation fault inside OpenROAD's ``repair_timing
-setup``, as in r12b. The ECO now repairs setup by threshold-voltage swaps
of its own (commit ``6d7b65e``), and ``make signoff SIGNOFF_ARGS=--record``
was started again in the same build folder at commit ``fcf5025``. The
stamps showed stages 1 to 10 unchanged, so only the ECO and the later
stages ran again. The verdict is ``SIGNOFF FAIL``, with 28 checks passed and
``electrical`` failed on max slew, so ``--record`` wrote no figures.

The ECO with wires (``ECO_WIRES=1``, commit ``842c29f``) was then tried on a
copy of r13's route database, as r13b. Its slew repair split the 110-load
net with one buffer, so two nets lost their wires. The router's first pass,
in which it skips nets that already have wires, reported 784 violations at
30% of the die and 1,683 at 80% to 90%, on wires that the ECO had kept.
Since only its later passes can move kept wires, and the first had taken 25
minutes at 8 threads and 27.6 GB, r13b was stopped there. Fill, views and
sign-off were not run on it.

.. image:: img/r13-eco.png

Layout of run r13 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

Results against r10 and r12
---------------------------

=============================================  ==============  ==============  ==============
figure                                         r10             r12             r13
=============================================  ==============  ==============  ==============
synthesis buffers / INVx1                      4,729/13,125    43/13,243       43/13,243
cells at detailed placement                    92,888          92,593          92,593
cells at the tree stage                        104,444         97,478          99,510
placed cells at sign-off                       104,913         97,768          100,216
cell area at sign-off                          14,431 um2      13,844 um2      14,021 um2
hold buffers at the tree stage                 8,517           2,560 + 81      4,599 + 74
hold buffers added at global route             445             265 + 17        712 + 6
delay buffers of the tree-stage balance        none            384             384
global-route balance: added / removed /        none            none            8 / 24 / 50
resized
core_clk skew, tree stage, SS / FF             69.5 / 48.7     43.6 / 26.1     43.6 / 26.1
core_clk skew, global route, SS / FF           77.6 / 63.1     56.2 / 38.5     39.0 / 32.0
core_clk skew, final, SS / FF                  77.2 / n. r.    49.7 / 35.1     40.9 / 32.7
core_clk insertion, final, SS / FF             298.0 / n. r.   399.4 / 245.9   398.9 / 245.2
reg_clk insertion, final, SS / FF              308.2 / n. r.   429.3 / 250.7   404.4 / 236.2
core_clk minus reg_clk, final, SS              -10.2           **-29.9**       -5.5
setup WNS, func, SS / TT / FF                  +12.9 / +56.8   +12.6 / +55.5   +5.4 / +50.1
                                               / +78.1         / +76.9         / +68.9
hold WNS, func and shift, SS / TT / FF         +10.0 / n. r.   +7.5 / +2.7     +10.1 / +12.5
                                               / +4.1          / **-6.8**      / +5.1
setup WNS, shift, SS                           +3,755          +3,761          +3,757
max slew                                       met             **338 ps at     **342 ps at
                                                               FF, 36 pins**   FF, 20 pins**
global-route overflow                          0               0               0
global-route wire length                       not read        755,486 um      759,650 um
routed wire length / vias                      630,093 um /    586,646 um /    589,876 um /
                                               1,003,853       961,207         975,765
ECO swaps to a slower / faster threshold       9 / 0           425 / 0         42 / 1
voltage
power on the workload (estimate)               97.6 mW         93.2 mW         93.3 mW
IR drop (estimate)                             2.54%           2.46%           2.48%
detailed route, router's own time              3 h 38 min      2 h 10 min      2 h 51 min
route stage, elapsed / peak memory (RSS)       13,492 s /      8,198 s /       10,649 s /
                                               42.2 GB         23.3 GB         23.4 GB
router peak (its own figure)                   41.2 GB         22.7 GB         22.9 GB
=============================================  ==============  ==============  ==============

The r13 timing and electrical figures are the sign-off's. Power and IR drop
rest on the typical-only SRAM model and are estimates. All three runs have
the frozen outline, die 45,425.2 um2, and pass the die area goal.

Clock tree and hold
-------------------

The global-route balance took ``core_clk`` from 57.0 ps to 39.0 ps of skew
at SS, with 82 changes of delay buffers, and the gap step then removed one
of the 15 buffers of the ``reg_clk`` chain (25.2 ps)::

    9_grt routed clock gap: round 1, core_clk minus reg_clk -15.1 ps at the slow corner, target 8 ps, 15 chain buffers
    9_grt routed clock gap: 1 changes, remove reg_clk_delay_1412720 {}
    9_grt routed clock gap: round 2, core_clk minus reg_clk 10.1 ps at the slow corner, target 8 ps, 14 chain buffers

From global route to the routed layout ``core_clk`` moved 25.2 ps earlier
and ``reg_clk`` 9.5 ps, so the gap went from 10.1 to -5.5 ps at SS, close to
the 16.6 ps shift of r12 that the target allowed for. Routed skew is 40.9 ps
at SS, 0.9 ps over the aim of 40 ps. The balance left the lane 8 and 9 leaves
of the color-to-mono array 3 to 4 ps over its window, where no change of
their branch fit. All eight SRAM clocks are 38.4 to 55.3 ps ahead of their
bank registers at FF.

With 10 ps on register paths the tree stage added 4,599 hold buffers (2,560
at 5 ps in r12). Hold at FF was +9.4 ps at global route and -0.0 ps on one
endpoint after the route. The ECO swapped 42 cells to a slower threshold
voltage and one to a faster one, for +5.1 ps at FF at sign-off.

What failed, and why
--------------------

1. **The ECO stopped in OpenROAD's setup repair** (signal 11 in
   ``rsz::RepairSetup::repairSetup``), after its hold swaps, with two
   endpoints under the 5 ps setup margin at SS (+1.1 ps after the route).
   The same crash stopped r12b. The ECO now makes its own setup repair
   when the wires are kept: faster threshold-voltage twins, one cell at a
   time until the path meets the margin, undone where hold falls under its
   margin. On r13's route one LVT cell went to SLVT, and setup went from
   +1.1 to +5.4 ps at SS. The crash itself is not explained.
2. **Max slew, 342 ps at FF against 320 ps**, on 20 inputs of ``net11239``,
   the same 110-load net, driven by a BUFx10 from placement repair, that
   broke the limit in r12. At global route it was within the limit with the
   10% margin by estimate, so the repair left it whole, and the route
   lengthened it. The net comes from placement repair, which is where its
   fanout should be split.

Sign-off figures::

    SIGNOFF FAIL ieper_dpe (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record
    fail slew/func/FF: 20 pins over; worst _133170_/A1 0.3421 ns (at most 0.32), _133177_/A1 0.3421 ns (at most 0.32)

The ``[[rebuilt]]`` entries were left out of the run's configuration, since
the views committed then were run r10's.

Router
------

The route took 10,649 s and peaked at 23.4 GB, with violations of 23,033,
3,354, 2,263, 73, 7, 5 and 0 after iterations 0 to 6. The third iteration
left more than r12's (156 after iteration 3 there), and the route took 41
minutes longer.

Other checks
------------

DRC, LVS, routing, equivalence, RTL, gate simulation, power, IR drop,
coverage, mutants, faults and the goals (die area) pass. The own checks
pass: floorplan and pins, scan shift, four-state reset, the views check,
and ``check-final`` with skew 40.9 ps against the designed tree's 50 ps,
the insertion gap at -5.6 ps at SS and +9.0 ps at FF, and the eight SRAM
clocks 38.4 to 55.3 ps ahead at FF. ``make hold-classes`` was not run on
this run.
