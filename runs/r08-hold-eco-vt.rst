Run r08: hold ECO by threshold-voltage swaps
============================================

Run r07 missed hold at sign-off by 3.5 ps at SS and 3.4 ps at FF, on paths
from ``scan_in`` ports to the first flop of a chain. A hold ECO with
buffers needs a new detailed route, and the router works over the whole die
for that (2.5 hours in run r06, stopped in run r07). This run repairs the
misses on the routed database of run r07 without touching a wire.

Cause
-----

The worst path at FF in the r07 sign-off report has a single buffer between
the port and the flop, and its input delay counts from a register whose clock
arrives 33 ps before the capturing flop's::

    0.1688 ^ color_even_rd_data[41]$_DFFE_PP_/CLK   (port budget reference)
    0.1863 v input9983/Y (BUFx2_ASAP7_75t_L)
    0.2065 v u_luma.offset_q[1][1]$_DFFE_PP_/SI
    0.2014 ^ u_luma.offset_q[1][1]$_DFFE_PP_/CLK
    -0.0034   slack (VIOLATED)

Fix
---

The ASAP7 RVT cells have the same layout as their LVT twins apart from the
threshold implant layers (the LEF macros differ only there), so a swap
keeps every pin shape and wire. The ECO stage (``flow/eco.tcl``, hold by
threshold voltage) now moves each cell on a path with less than
``ECO_HOLD_MARGIN`` (5 ps) of hold slack one step slower, SLVT to LVT or LVT
to RVT, as long as the worst setup path through it keeps
``ECO_VT_SETUP_ROOM`` (30 ps) at SS. The flop at the end of the path is
swapped only when no cell before it can be. ``ECO_WIRES`` now defaults to 0,
so the stage adds no buffers and runs no router.

A trial on the r07 database with the flow's own timing (extracted
parasitics, both corners in one session), hold slack in ps::

    scan_in[14]  SS -8.9  FF -8.1   as routed
    scan_in[14]  SS  3.6  FF -4.3   input buffer on RVT
    scan_in[14]  SS 10.5  FF -0.6   input buffer and first flop on RVT
    scan_in[14]  SS -3.8  FF -10.7  input buffer on RVT, first flop on SLVT

Three problems were found and fixed on the way:

- The swaps made inside the incremental global route were taken for
  changed nets, and their wires were dropped (``design_is_routed`` reported
  unrouted nets). The swaps now come before it.
- A timing query drops the paths that an earlier one returned, which
  crashed the stage (signal 11 in ``Properties::getProperty``). Each path
  is read out before any swap.
- Fill stopped on ``No fillers found for RVTN`` (DPL-0050). RVT fillers
  and the RVT layouts for the GDS are added in ``flow/eco.config``.

Run
---

``make signoff SIGNOFF_ARGS=--record`` on the build folder of run r07. Only
the ECO stage and the stages after it were rebuilt, since only their
sources changed. The ECO took 203 s, fill and extraction 206 s, and the
GDS 11 s::

    eco: hold round 1, 58 cells swapped to a slower threshold voltage
    eco: hold round 2, 0 cells swapped to a slower threshold voltage
    eco: 0 cells added or resized, 58 cells changed only their threshold voltage
    eco: no net to route again, detailed route skipped
    11_eco: slow setup WNS 12.3 ps, TNS 0.0 ps; hold WNS 10.5 ps, TNS 0.0 ps
    11_eco: fast setup WNS 75.9 ps, TNS 0.0 ps; hold WNS -0.6 ps, TNS -0.6 ps

The 58 cells are 44 BUFx2 (40 hold buffers and 4 port buffers on
``scan_in``), 10 other logic cells and 4 scan flops (SDFHx1). The flow's
own FF hold report stays 0.6 ps short. Sign-off reads the same path 4.6 to
4.7 ps better than the flow, at r07 as here. An OpenSTA session of the final
database with the FF corner alone also gives -0.6 ps, so the two corners in
one session are not the cause. The gap is in the port's reference arrival:
sign-off puts ``color_even_rd_data[41]$_DFFE_PP_/CLK`` at 168.8 ps and the
flow at 164.2 ps, while both put the capturing clock at 201.4 ps.

Sign-off
--------

``SIGNOFF PASS ieper_dpe: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record`` (record written to ``runs/signoff.csv``). The
worst hold path is still ``scan_in[14]`` to
``u_luma.offset_q[1][1]$_DFFE_PP_/SI``, now +4.0 ps at FF.

=============================  ==================  ==================
figure (sign-off)              r07                 r08
=============================  ==================  ==================
setup WNS (SS)                 +7.21 ps            +7.21 ps
hold WNS at FF                 -3.40 ps            +4.04 ps
hold WNS at SS                 -3.48 ps            +15.83 ps
hold WNS at TT                 -2.08 ps            +7.67 ps
cells (no fill or taps)        104,937             104,937
cell area                      14,432 um2          14,432 um2
wire length                    630,267 um          630,267 um
power, workload at TT          97.63 mW            97.63 mW (estimate)
IR drop, worst rail            2.54%               2.54% (estimate)
clock slew at TT               40.2 ps             40.2 ps
core_clk port skew             23.1 ps             23.1 ps
DRC, LVS, routing, faults      pass                pass
verdict                        SIGNOFF FAIL        SIGNOFF PASS
=============================  ==================  ==================

Power and IR drop rest on the typical-only SRAM model and are estimates.
Hold is the same in modes func and shift.

Own checks on the final database, run by ``make signoff`` after the
command::

    check_floorplan: PASS floorplan
    check_floorplan: PASS placed (8 SRAMs, 16 chains)
    scan-sim: PASS 16 chains, 16009 flops, 251 s in all
    xprop: PASS 28 s in all
    check_final: SLVT 95 of 104937 cells (0.1%), limit 35%
    check_final: 5352 slice registers, largest displacement 0.000 um, limit 1.0 um
    check_final: 1536 lane input registers by stage after the SRAM read: 4 1536
    check_final: core_clk slow insertion 297.6 ps, skew 79.3 ps, limit 83 ps
    check_final: core_clk minus reg_clk insertion -10.8 ps at the slow corner, limit 25 ps
    check_final: FAIL u_mono_banks.u_bank0.u_ram clock 22.8 ps ahead of its bank registers

The SRAM clock miss is the one of run r07. Mono bank 0's clock comes from
a BUFx4 that drives only the SRAM. Moving that buffer to SLVT would put the
clock 27.8 ps ahead at FF, still under the 30 ps floor, so it was left as
it is.

Hand-off views
--------------

``make views`` wrote the views from the r08 database after the sign-off
run, one corner a session. A new read-back (``make views-check``) first
failed on them: both Liberty models had VDD and VSS as signal inputs, which
no netlist port matches. ``flow/views.tcl`` now turns them into supply pins
and gives the footprint as the area. Then::

    views_check: liberty SS: library ieper_dpe_SS, 195 pins (117 in, 78 out), setup and hold on 43 core_clk and 33 reg_clk inputs, clock-to-output on 31 core_clk and 20 reg_clk outputs, pg_pin VSS, VDD: ok
    views_check: corners: SS 0.63 V 100 C, FF 0.77 V 0 C, 51 clock-to-output arcs in both, largest SS 851.5 ps (s_axil_awready from reg_clk), FF 452.9 ps (m_luma_tvalid from core_clk): ok
    views_check: consumer SS: worst setup slack core_clk 233.5 ps (dpe to m_luma_tvalid), reg_clk 1049.5 ps (dpe to s_axil_awready), 0 warnings, 0 s: ok
    views_check: PASS (2 s)

With the SS model copied over the FF one it fails (``FF view not faster than
SS``), and that fault stands under ``[[fault]]``. ``signoff run --only
faults`` on the r08 build: ``PASS faults 9 of 9 items passed``. The
recorded whole run above had the other eight.

What was not done
-----------------

- The stages up to the route were not rebuilt. They come from run r07,
  whose clock-tree and global-route databases came from side runs (see
  that record). The clock-tree stage of that flow turned out not to repeat
  itself (run r09), so this database cannot be built again from the
  committed files. It is kept in the build folder.
- The RVT FF library of the kit lacks a few arcs of the SS one (STA-1111 on
  HAxp5, XNOR2 and XOR2), which the ECO does not use.

.. image:: img/r08-eco.png
   :alt: layout of run r08 after the ECO, before fill
