Run r16: the first release run
==============================

Run r16 was to be the release run of Ieper-DPE 1.0. ``make signoff
SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``7c06cbc`` with an
empty build folder, through every stage to GDS, the ECO, the views, the
whole sign-off command and the project's own checks, in 3 hours 50
minutes. That commit changes no stage input from run r15's commit
``117ef3e``. It named r16 in ``VIEWS_RUN`` and in the first line of each
committed view, and left the views otherwise r15's, on the expectation
that the run would repeat r15 and rebuild them byte for byte.

The run did not repeat r15, and the sign-off failed on the rebuilt
comparison alone::

   fail views/ieper_dpe_SS.lib: 98 entries differ from build/flow/views/ieper_dpe_SS.lib: ieper_dpe/m_luma_tready/timing/rise_constraint/values (-38.72925 against -38.14802), ieper_dpe/m_luma_tready/timing/fall_constraint/values (-39.94664 against -39.36762), ieper_dpe/reg_rst_n/capacitance (0.8943 against 0.9046), ...
   fail views/ieper_dpe_FF.lib: 90 entries differ from build/flow/views/ieper_dpe_FF.lib: ieper_dpe/reg_rst_n/capacitance (0.9702 against 0.9805), ...
   SIGNOFF FAIL ieper_dpe (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

Every other check of the sign-off passed, the lock, the outline goal and
the 11 planted faults included, and so did every own check. The LEF, the
two SDC files and the slice report rebuilt equal to r15's. The Liberty
views differ from r15's in 625 lines at SS and 617 at FF, by at most 5.3
ps at SS and 2.9 ps at FF (the ``reg_rst_n`` setup constraint, 177.6
against 182.9 ps at SS).

Cause
-----

Synthesis, floorplan, power grid, slice placement, global placement,
repair and detailed placement are byte-identical to r15's. The tree stage
is not. It has the same cells at the same places as r15's, but 13 of its
76 port hold buffers stand under each other's names, and 23 nets with
them. ``repair_port_hold`` in ``flow/back_end.tcl`` added the buffers in
the order of ``lsort`` over OpenSTA's pin handles, and a handle's text
holds the pin's memory address, which can differ from one session to the
next. Runs r14 and r15 happened to get the same order. Global route's
reports are identical to r15's line for line, but the route's track
assignment saw another net order::

   r15: [INFO DRT-0186] Done with 55498 vertical wires in 10 frboxes and 68660 horizontal wires in 7 frboxes.
   r16: [INFO DRT-0186] Done with 55608 vertical wires in 10 frboxes and 68709 horizontal wires in 7 frboxes.

From there on r16 is a route of its own, and the timing models, which
depend on the routed wires at the ports, moved with it.

Fix
---

Port hold buffers are now added in the order of their pin names. Two
sessions of the tree stage at one thread from r16's placement, side by
side, wrote the same database byte for byte, with r16's cell, clock and
corner reports. With address randomization off as well (below), two more
side-by-side runs of the tree stage and global route at the flow's 8
threads, from a clone of commit ``eec6a68``, again wrote the same
databases byte for byte at both stages, and their tree stage equals the
one-thread sessions'. Their global route differs from r16's, since the net
order differs::

   r16:
   9_grt: 100402 cells, 14078.6 um2, 8 macros, SLVT 76 (0.1%)
   9_grt: fast setup WNS 67.9 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps
   9_grt: 0 hold endpoints under 0 ps; 4996 hold buffers, 85 port hold buffers
   fixed flow:
   9_grt: 100403 cells, 14079.2 um2, 8 macros, SLVT 76 (0.1%)
   9_grt: fast setup WNS 67.9 ps, TNS 0.0 ps; hold WNS 9.9 ps, TNS 0.0 ps
   9_grt: 0 hold endpoints under 0 ps; 4995 hold buffers, 85 port hold buffers

The fixed flow has not been through a detailed route. Its tree
stage names the port hold buffers in another order than r16's, so its
route and its Liberty views will again differ from the committed ones.
The release run must therefore come from a commit whose views are those
of a run of the fixed flow.

OpenROAD's own commands may also keep orders that follow memory
addresses. Every OpenROAD stage now runs with address randomization off
(``setarch -R``), so that such an order repeats from one run to the next
as long as the allocations do. That this matters for this flow has not
been shown.

Run
---

::

   9_grt: 0 hold endpoints under 0 ps; 4996 hold buffers, 85 port hold buffers
   10_route: fast setup WNS 78.1 ps, TNS 0.0 ps; hold WNS -1.8 ps, TNS -1.8 ps
   eco: round 1, cells changed, added and removed by hold swaps 10 0 0, by setup repair 0 0 0
   eco: round 2, cells changed, added and removed by hold swaps 0 0 0, by setup repair 0 0 0
   11_eco: fast setup WNS 78.1 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps

The route took 7,836 s and peaked at 24.6 GB at 12 threads. Its
violations by iteration were 23,119, 3,600, 2,381, 212, 72 and 0 (r15:
23,164, 3,399, 2,454, 148, 42 and 0). The ECO moved 10 cells to RVT, and
its second round was empty.

Results
-------

.. image:: img/r16-eco.png

Layout of run r16 after the ECO, before fill: SRAMs grey, lane registers
in their slice columns orange, other cells blue.

=============================================  ==============  ==============
figure                                         r15             r16
=============================================  ==============  ==============
sign-off verdict                               PASS            FAIL (rebuilt)
placed cells                                   100,402         100,402
hold buffers, tree stage and global route      4,996 + 85      4,996 + 85
cells moved to RVT by the ECO                  4               10
core_clk skew routed, SS                       37.4            37.4
core_clk mean insertion, SS / TT / FF          392.4 / 296.0   391.9 / 295.5
                                               / 240.9         / 240.4
reg_clk mean insertion, SS / TT / FF           404.1 / 298.8   404.2 / 299.0
                                               / 235.9         / 236.0
setup WNS func, SS / TT / FF                   +8.8 / +56.5    +8.6 / +56.9
                                               / +78.0         / +78.1
hold WNS func and shift, SS / TT / FF          +24.6 / +12.4   +24.1 / +13.0
                                               / +4.1          / +4.7
SRAM clocks ahead of bank registers, FF        33.1 to 53.7    33.0 to 53.7
wire length                                    594,687 um      594,745 um
vias                                           978,983         979,217
router violations, DRC                         0, 0            0, 0
DRC markers in rules that stock blocks break   44,515          44,450
power on the workload, TT (estimate)           93.2 mW         93.2 mW
static IR drop VDD / VSS (estimate)            2.48% / 2.36%   2.48% / 2.36%
route time, peak memory                        7,386 s,        7,836 s,
                                               24.6 GB         24.6 GB
=============================================  ==============  ==============

Times are in ps unless given. The worst paths are the same in both runs:
setup on lane 0 of the color-to-mono array at SS, hold from that lane into
the mono reader at FF. Power and IR drop rest on the typical-only SRAM
model.

The sign-off with ``--release`` ran on r15's build in r15's checkout
while this run began: ``SIGNOFF PASS ieper_dpe: 31 passed; not applicable:
frozen, antenna, levels``, so the release bars hold on the signed-off
database with nothing open.

Not checked
-----------

* Whether the detailed route at 12 threads repeats exactly from the same
  database. This run had other inputs from r15 and gives no evidence
  either way.
* Other places where the flow's order may follow memory addresses. The
  flow's scripts were searched for ``lsort``, and ``repair_port_hold``
  held the only sort over tool handles. Loops over dictionaries and the
  orders inside OpenROAD's own commands were not read.
