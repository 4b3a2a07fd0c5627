Run r15: the fourth closure run
===============================

Run r15 is the fourth full run of the closure flow. Run r14 failed on hold
alone, -5.5 ps at FF on the port path from ``scan_in[14]`` to
``color_pair_config[62]``, the first flop of chain 14. Global route had
given the path no hold buffer although input port paths get 25 ps there
(``PORT_HOLD_MARGIN``), and after the ECO the flow's own timing read it at
+1.3 ps. We read the cause on r14's databases before this run.

Cause
-----

Each port budget in ``constraints/func.sdc`` counts from the register
nearest the mean clock arrival, and the sign-off procedure
``at_mean_arrival`` picks that register when the SDC is read. Sign-off
reads the SDC after the extracted parasitics. The flow's stages read it
when they load their database, before any parasitics, so they took another
register. On r14's final database, with the flow's extraction read for
both corners, the order alone decides the path:

=========================================  ==================  ==============
order in the session                       reference register  hold at FF
=========================================  ==================  ==============
SDC, then SPEF (the flow's stages)         ``u_color_banks``   +1.3 ps
                                           ``.bank_addr_q``
                                           ``[3][1]``, 231.7
SPEF, then SDC                             ``u_color_writer``  -4.3 ps
                                           ``.skid_q[1]``,
                                           226.2
sign-off (one corner a session)            ``g_pair[2]``       -5.5 ps
                                           ``.pair_q[3]``,
                                           224.9
=========================================  ==================  ==============

The arrivals are the reference clock pins at FF, in ps. The last 1.2 ps
comes from the corners: sign-off times one corner a session and picks the
register nearest that corner's mean, while the flow has both corners
loaded and picks the register nearest both.

The same path on r14's global-route database, with the SDC read after the
global-route parasitics, read +19.3 ps at FF, under the port margin, so it
would have been buffered. From there to the final database it lost 23.6
ps. The reference moved 2.6 ps in its favour, and the data path from the
input buffer to the flop's SI pin fell from 63.5 ps by estimate to 38.1 ps
routed, 22.7 ps of it on the one wire into the SI pin. Why the estimate of
that wire is twice the routed delay was not checked. The next worst port
path, ``scan_in[11]``, went from +17.2 ps to +5.4 ps.

Fix
---

Global route reads the SDC again once its parasitics are estimated, and
again after the clock balance. The ECO reads it again after the extracted
parasitics, and so does ``make hold-classes``. When the same clock edge is set again,
OpenSTA replaces the input delay and its reference pin. On r14's final
database the written SDC then names only the new reference register, and
both short runs below ran to their end.

Two short runs on r14's databases, before the full run:

* Global route from r14's tree database added 9 port hold buffers instead
  of 4, one of them in front of ``color_pair_config[62]/SI`` and one in
  front of ``acc_q[50]/SI`` of lane 9 (the ``scan_in[11]`` path).
  Everything else matched r14: setup +0.1 ps at SS, hold +9.8 ps at FF,
  412 register hold buffers.
* The ECO on r14's routed database read the path at -4.3 ps after its
  swaps, where r14's ECO read +1.3 ps. Both cells on the path were RVT
  already, so the swaps could not reach it, and only a wire change could.

Hold by path class on r14 (``make hold-classes``, with the SDC read after
the parasitics):

==================================  ==================  ==================
worst hold at FF                    global route        final database
==================================  ==================  ==================
input to register                   +11.0 ps            -4.3 ps
register to register                +8.0 ps             +5.1 ps
==================================  ==================  ==================

The global-route figures come from a second global route on r14's
global-route database, which is what ``make hold-classes`` runs there, so
they are not exactly those of the stage.

Run
---

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``117ef3e`` with an empty build folder. That commit holds the fix above
and makes the closure settings the defaults. The router ran at 12 threads
(``ROUTE_THREADS``), where r14 routed at 8. Every other setting is as in
r14. The run took 3 hours 52 minutes from synthesis to the last own check.

Synthesis, placement, repair, legalization and the tree stage are
byte-identical to r14's. Global route is byte-identical to the short run on
r14's tree database above: 9 port hold buffers, 85 in all, and 412
register hold buffers.

::

   9_grt: slow setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 27.1 ps, TNS 0.0 ps
   9_grt: fast setup WNS 67.9 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps
   9_grt: 0 hold endpoints under 0 ps; 4996 hold buffers, 85 port hold buffers
   eco: round 1, cells changed, added and removed by hold swaps 4 0 0, by setup repair 0 0 0
   eco: round 2, cells changed, added and removed by hold swaps 0 0 0, by setup repair 0 0 0
   SIGNOFF PASS ieper_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check_final: core_clk slow insertion 392.4 ps, skew 37.4 ps, limit 50 ps
   check_final: pass

The route took 7,386 s and peaked at 24.6 GB (r14: 12,946 s and 23.6 GB
at 8 threads). Its violations by iteration were 23,164, 3,399, 2,454, 148,
42 and 0. The ECO moved 4 cells to RVT and its second round was empty.
Every own check passed: floorplan and scan check, scan shift simulation,
four-state reset check, ``make check-final`` and ``make views-check``.

Results
-------

=============================================  ==============  ==============
figure                                         r14             r15
=============================================  ==============  ==============
sign-off verdict                               FAIL (hold)     PASS
placed cells                                   100,397         100,402
hold buffers, tree stage                       4,584 + 76      4,584 + 76
hold buffers added at global route             412 + 4         412 + 9
cells moved to RVT by the ECO                  9               4
core_clk skew routed, SS / FF                  36.5 / 29.9     37.4 / 29.7
core_clk mean insertion routed, SS / FF        392.8 / 241.1   392.4 / 240.9
reg_clk mean insertion routed, SS / FF         404.1 / 236.0   404.1 / 235.9
core_clk minus reg_clk, SS / FF                -11.3 / +5.1    -11.6 / +5.0
SRAM clocks ahead of bank registers, FF        33.5 to 53.6    33.1 to 53.7
setup WNS func, SS / TT / FF                   +12.2 / +58.0   +8.8 / +56.5
                                               / +77.2         / +78.0
hold WNS func, SS / TT / FF                    +4.3 / -0.6     +24.6 / +12.4
                                               / -5.5          / +4.1
shift mode setup WNS, SS                       +3,758.8        +3,759.3
shift mode hold WNS, FF                        -5.5            +4.1
wire length                                    594,721 um      594,687 um
vias                                           979,440         978,983
router violations, DRC                         0, 0            0, 0
power on the workload, TT (estimate)           93.2 mW         93.2 mW
static IR drop (estimate)                      2.48%           2.48%
route time, peak memory                        12,946 s,       7,386 s,
                                               23.6 GB         24.6 GB
=============================================  ==============  ==============

Times are in ps unless given. The worst hold at FF is now a register path
in lane 0 of the color-to-mono array (+4.1 ps); the ``scan_in[14]`` path
is no longer among the three worst. Setup lost 3.4 ps at SS against r14,
on a different route. Power and IR drop rest on the typical-only SRAM
model.

The views of this run are committed in ``views/``. ``signoff run --only
rebuilt`` on this build with the committed views passed 6 of 6. The slow
and fast SPEF views are the same file, since one set of extraction rules
serves both corners.

Hold by path class on r15, from the two commands of ``make hold-classes``
run on its databases after the run:

==================================  ==================  ==================
worst hold at FF                    global route        final database
==================================  ==================  ==================
input to register                   +13.8 ps            +9.9 ps
register to register                +8.0 ps             +4.1 ps
==================================  ==================  ==================

Not checked
-----------

* The worst SRAM clock advance is 33.1 ps at FF (mono bank 3), 3.1 ps
  inside the 30 ps edge of its band.
* The route at 12 threads has been run once. Repeats at a fixed thread
  count were shown for the stages up to global route, not for this route.
* Why global route overestimates the wire into ``color_pair_config[62]/SI``
  (about 145 um from the north-east corner) was not read.
