Run r14: the third closure run
==============================

Run r14 is the third full run of the closure flow. Run r13 failed on max
slew alone, on one net of 110 loads that placement repair had built with a
single BUFx10. Its slew was 195 ps by the placement estimate, 288 ps at
global route and 342 ps at FF once routed. We compared every load pin over
200 ps on r13 at sign-off with its estimate at global route. Apart from
that net the worst pin at sign-off was 281 ps, 39 ps under the limit. The
estimate was up to 31% low on other pins too (201 ps at global route, 264
ps at sign-off), but only that net came near the limit at global route, so
a larger slew margin there would mostly have buffered nets with room. The
fix is made where such nets are made. Placement repair now has a
fanout limit of 64 (``REPAIR_MAX_FANOUT``). On r13's placement 304 nets had
more than 48 loads and 31 more than 64.

The first start of r14 stopped at detailed placement: repair to the slew
limit itself left 102 scan-enable and fanout-tree pins up to 1.5 ps over it
after legalization. Placement repair therefore keeps a 10% slew margin
(``REPAIR_SLEW_MARGIN``), as global route does, and the run was started
again from an empty build folder.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``b370807``, where the closure settings are the defaults, with an empty
build folder. Every other setting is as in r13.

Placement repair and the tree
-----------------------------

Synthesis and global placement are byte-identical to r13's. Placement
repair found 15 slew and 30 fanout violations and put 937 buffers on 44
nets (358 on 14 nets in r13), and resized 280 cells. No net has more than
64 loads after it. Setup after the repair was -2.8 ps at SS, as in r13,
and -1.2 ps after legalization, with no slew, capacitance or fanout
violation.

=============================================  ==============  ==============
figure                                         r13             r14
=============================================  ==============  ==============
cells at detailed placement                    92,593          93,172
cells at the tree stage                        99,510          99,959
cells at global route                          100,216         100,397
hold buffers at the tree stage                 4,599 + 74      4,584 + 76
hold buffers added at global route             712 + 6         412 + 4
core_clk skew, tree stage, SS / FF             43.6 / 26.1     51.9 / 27.6
core_clk skew, global route before the         57.0 / n. r.    60.6 / 36.4
balance, SS / FF
core_clk skew, global route, SS / FF           39.0 / 32.0     34.1 / 27.3
core_clk minus reg_clk at global route, SS     10.1            8.9
setup WNS at global route, SS                  +0.3            +0.1
hold WNS at global route, FF                   +9.4            +9.8
global-route overflow                          0               0
global-route wire length                       759,650 um      766,212 um
=============================================  ==============  ==============

The global-route balance took ``core_clk`` from 60.6 to 34.1 ps of skew at
SS with 12 changes of delay buffers, and the gap step removed one buffer of
the ``reg_clk`` chain, which took the gap from -16.4 ps to 8.9 ps.

Route, ECO and sign-off
-----------------------

The route stage asked for 12 threads and ran at 8, since the stage scripts
set their thread count from ``THREADS``. Runs r12 and r13 routed at 8 for
the same reason. The router's iterations left 23,257, 3,398, 2,335, 167,
29, 5, 5 and 0 violations, over 3 h 29 min of its own time (12,946 s for
the stage) with a peak of 23.6 GB.

On the routed layout ``core_clk`` has 36.5 ps of skew at SS and 29.9 ps at
FF, under the aim of 40 ps, and ``core_clk`` minus ``reg_clk`` is -11.3 ps
at SS. Setup was +12.2 ps at SS. Hold was -9.2 ps at SS and -4.9 ps at FF
on two endpoints in the flow's own timing.

The ECO swapped 9 cells to a slower threshold voltage in its first round
and found nothing in its second, and no wire changed. In the flow's own
timing that left hold at +7.9 ps at SS and +1.3 ps at FF, under its 5 ps
margin, with no further swap available.

The sign-off failed on hold alone, on one input port path::

    fail hold/func/FF: -0.005507 ns (at least 0), scan_in[14] to color_pair_config[62]$_DFFE_PP_/SI; 1 of 33315 endpoints miss, by 0.005507 ns in all
    fail hold/func/TT: -0.000555 ns (at least 0), scan_in[14] to color_pair_config[62]$_DFFE_PP_/SI; 1 of 33315 endpoints miss, by 0.000555 ns in all

The same path fails in shift mode. Max slew, which failed r12 and r13,
passes: no net is near the limit. The path is the port buffer (19.8 ps at
FF, already moved to RVT by the ECO) and the first flop of chain 14 (also
RVT), with no hold buffer between them. The port budget counts from the
mean clock arrival of the port registers, 224.9 ps at FF, and this flop is
clocked at 259.3 ps, on a leaf of the north-east quadrant, 34.4 ps late.
The flow's own timing read the path about 7 ps better than the sign-off.
A likely cause, not checked: the port budget is given against one
reference register, the one whose clock arrival is nearest the mean when
the SDC is read (``at_mean_arrival``). The flow's stages read the SDC
before their parasitics, so they can pick another reference register than
the sign-off, which reads it with the route's parasitics. The same would
explain why global route, with its 25 ps port margin, put no hold buffer
on this path. With the
wires kept, the ECO has no further step on this path, as on run r10's
``scan_in[14]`` path.

Results against r10 and r13
---------------------------

.. image:: img/r14-eco.png

Layout of run r14 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

=============================================  ==============  ==============  ==============
figure                                         r10             r13             r14
=============================================  ==============  ==============  ==============
synthesis buffers / INVx1                      4,729/13,125    43/13,243       43/13,243
cells at detailed placement                    92,888          92,593          93,172
placed cells at sign-off                       104,913         100,216         100,397
cell area at sign-off                          14,431 um2      14,021 um2      14,078 um2
hold buffers at the tree stage                 8,517           4,599 + 74      4,584 + 76
hold buffers added at global route             445             712 + 6         412 + 4
core_clk skew, final, SS / FF                  77.2 / n. r.    40.9 / 32.7     36.5 / 29.9
core_clk insertion, final, SS / FF             298.0 / n. r.   398.9 / 245.2   392.8 / 241.1
reg_clk insertion, final, SS / FF              308.2 / n. r.   404.4 / 236.2   404.1 / 236.0
core_clk minus reg_clk, final, SS / FF         -10.2 / n. r.   -5.5 / +9.0     -11.3 / +5.1
setup WNS, func, SS / TT / FF                  +12.9 / +56.8   +5.4 / +50.1    +12.2 / +58.0
                                               / +78.1         / +68.9         / +77.2
hold WNS, func and shift, SS / TT / FF         +10.0 / n. r.   +10.1 / +12.5   +4.3 / **-0.6**
                                               / +4.1          / +5.1          / **-5.5**
setup WNS, shift, SS                           +3,755          +3,757          +3,759
max slew                                       met             **342 ps at     met
                                                               FF, 20 pins**
SRAM clocks ahead of bank registers, FF        48.8 to 60.9    38.4 to 55.3    33.5 to 53.6
routed wire length / vias                      630,093 um /    589,876 um /    594,721 um /
                                               1,003,853       975,765         979,440
ECO swaps to a slower / faster threshold       9 / 0           42 / 1          9 / 0
voltage
power on the workload (estimate)               97.6 mW         93.3 mW         93.2 mW
IR drop (estimate)                             2.54%           2.48%           2.48%
detailed route, router's own time              3 h 38 min      2 h 51 min      3 h 29 min
route stage, elapsed / peak memory (RSS)       13,492 s /      10,649 s /      12,946 s /
                                               42.2 GB         23.4 GB         23.6 GB
=============================================  ==============  ==============  ==============

The r14 timing, electrical, power and IR figures are the sign-off's. Power
and IR drop rest on the typical-only SRAM model and are estimates. All
three runs have the frozen outline, die 45,425.2 um2, and pass the die
area goal.

What failed or was not run
--------------------------

The verdict is ``SIGNOFF FAIL``: 28 checks passed and ``slack`` failed on
the one hold path above, so ``--record`` wrote no figures. DRC, LVS,
routing, electrical, equivalence, RTL, gate simulation, power, IR drop,
coverage, mutants, faults and the goals pass. The own checks pass:
floorplan and pins, scan shift through all 16 chains, four-state reset,
the views check, and ``check-final`` with 36.5 ps of ``core_clk`` skew at
SS against the designed tree's 50 ps and the SRAM clocks 33.5 to 53.6 ps
ahead at FF.

The flow's global-route and ECO stages read the port budgets before their
parasitics. Whether reading the SDC again after them brings the flow's
port hold to the sign-off's was not tried. ``make hold-classes`` was not
run on this run. The route took 38 minutes longer than r13's, in its late
iterations (167 violations left after iteration 3, 73 in r13).
