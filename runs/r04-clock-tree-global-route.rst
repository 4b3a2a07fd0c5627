Run r04: clock trees and global route
=====================================

The r03 placement went through the clock-tree stage (``flow/cts.tcl``) and
global routing (``flow/global_route.tcl``), eight threads. Both trees start at
the middle of the north edge and are built to one latency target. The SRAM
clock pins are taken off the tree before it is built and hung on it one level
above their bank registers afterwards. The SDC is read again once the tree is
built, so the port budgets count from the mean clock arrival, and timing is
then repaired at both corners.

==========================================  ==============================
item                                        result
==========================================  ==============================
cells after the tree and repair             99,039 (14,000 um2)
hold buffers inserted                       3,112 (2,010 endpoints)
core_clk insertion, SS                      313 ps (284 to 354), skew 70 ps
core_clk insertion, FF                      188 ps (169 to 219), skew 50 ps
reg_clk insertion, SS / FF                  317 / 184 ps, skew 2.5 ps
SRAM clock ahead of its bank registers, SS  30 to 75 ps (plan: about 50)
after repair, estimated parasitics          setup WNS +1.0 ps (SS),
                                            hold WNS +4.6 ps (FF)
global route overflow                       0 (M2 35%, M3 38%, M4 26%)
after global route, route parasitics        setup WNS -43.6 ps, TNS
                                            -5,089 ps (SS); hold WNS
                                            -15.8 ps, TNS -93 ps (FF)
SLVT share                                  95 cells (0.1%)
==========================================  ==============================

Before repair, right after the tree, the slow corner read setup WNS -42.5 ps
and hold WNS -40.1 ps (TNS -6,114 ps), and the fast corner hold WNS -38.7 ps.

Diagnosis
---------

With global-route parasitics the worst setup paths all start at the
mono-to-color array's shared target register and end at the first adder
stage of the lanes furthest from it::

    Startpoint: u_matcher.u_mc_array.g_lane[0].u_lane.target[22]$_DFF_P_
    Endpoint: u_matcher.u_mc_array.g_lane[11].u_lane.sum_a_q[16]$_DFF_P_

The target register feeds all 12 lanes of an array, whose slice columns span
about 120 um, and the path then holds the absolute difference and a 9-bit
add. The RTL change that this calls for is a copy of the target register for
each group of lanes, loaded in the same cycle, which shortens the broadcast
without adding a stage. It is not made yet, so the RTL is not frozen.

The SRAM clock advance is uneven: banks 0 and 1 of each camera get about
30 ps, the others 57 to 75 ps. The SRAM hold needs at FF are not judged
until the routed run.

Detailed routing was started on this database, with no overflow and setup
within 5% of the period.
