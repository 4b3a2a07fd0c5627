Ieper-DPE integration notes
===========================

Ieper-DPE is delivered as one flat hard macro, ``ieper_dpe``, built in
ASAP7 with eight ``fakeram_256x128`` SRAMs inside. The ports and their
behaviour are in the Ieper-DPE interface specification.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views`` from the
final database, and ``make views-check`` reads them back.

=============================  ====================================================
file                           content
=============================  ====================================================
``ieper_dpe.gds``              layout, standard cells merged, filler cells included
``ieper_dpe.lef``              abstract: size, signal and supply pins, obstructions
``ieper_dpe_SS.lib``           timing model at SS, 0.63 V, 100 C
``ieper_dpe_FF.lib``           timing model at FF, 0.77 V, 0 C
``ieper_dpe.v``                gate-level netlist without fill, tap and other
                               physical cells
``ieper_dpe_SS.spef``          parasitics of the final route, for the SS model
``ieper_dpe_FF.spef``          the same extraction, for the FF model, since the
                               platform has one set of RC rules
``func.sdc``, ``shift.sdc``    the block's own constraints by mode, as signed off
``func_views.sdc``             the functional constraints without driving cells,
                               as used to write the timing models
``ieper_dpe.scan_chains``      the 16 chains, flops from scan_in to scan_out,
                               with each chain's length and inversion parity
``ieper_dpe.slices``           each lane register against its site on the final
                               database, then the count and the largest
                               displacement
=============================  ====================================================

The LEF, the two timing models, the two mode SDC files and the slice report
are also committed in ``views/``. These and ``func_views.sdc`` begin with a
comment that names the make target, the script and the run they were built
from (``VIEWS_RUN`` in the Makefile). A committed copy is the same bytes as
the built view, and the sign-off compares the two (``[[rebuilt]]`` in
``signoff/ieper_dpe.toml``). After a new run, set ``VIEWS_RUN``, run
``make views-commit`` and commit ``views/``.

``make views-manifest`` lists every view with its size and SHA-256 in
``build/flow/views.manifest``, for the release record. Built twice from
one database (run r10), the views are the same bytes. Runs with the same
synthesis and placement but different routes gave timing models that
differ by up to 5.3 ps at SS and 2.9 ps at FF (r15 and r16) and by up to
8.3 ps at SS and 7.1 ps at FF (r15 and r17, the setup constraint of
``s_color_tdata[4]``) on the port constraints, so a figure of the models
carries a few ps of the route. The committed models are r20's. The GDS
and the SPEF are copies of ``final.gds`` and ``final.spef`` and keep the time at which
the finishing stages wrote them, so a rerun of those stages changes their
checksums.

The platform has no layout for ``fakeram_256x128``. The GDS holds the eight
SRAM instances as references to an empty cell of that name, so the SRAM
layout must be merged at the chip level before DRC and LVS.

The timing models are written one corner per OpenROAD session, because with
both corners loaded the fast model takes the slow clock-to-output delays.
They carry the SRAM's typical timing at both corners, so their arcs through
the SRAM read path are estimates.

Placement and routing
---------------------

- The macro is 259.632 x 174.960 um (CLASS BLOCK). The route check below
  places it in R0, on the parent's row grid.
- Signal pins are 24 nm wide and sit on M4 on the west and east edges and
  on M5 on the north edge. The south edge has no pins. The LEF gives each
  pin's position; the groups are:

  ============================================  =====  =====  ===================
  pins                                          edge   layer  span (um)
  ============================================  =====  =====  ===================
  ``s_mono_*``, ``s_color_*`` (40 pins)         west   M4     y 144.6 to 170.9
  ``m_luma_*`` (20 pins)                        east   M4     y 144.6 to 146.4
  ``core_clk``, ``reg_clk``                     north  M5     x 128.844, 130.764
  ``core_rst_n``, ``reg_rst_n``                 north  M5     x 129.804, 125.388
  ``s_axil_*`` (98 pins)                        north  M5     x 125.6 to 255.6
  ``scan_en``, ``scan_out[15:0]``               north  M5     x 125.5 to 134.2
  ``scan_in[15:0]``                             north  M5     x 251.6 to 253.1
  ============================================  =====  =====  ===================

- The LEF blocks M1 to M9 over the whole footprint. The parent must not
  route across the macro, and reaches each signal pin from outside along
  the pin's own track. No halo is needed beyond the footprint: a parent
  placed and routed around the abstract with OpenROAD reaches every
  sampled pin with no violation (runs r08, r10 and r15,
  ``tests/views/lef_route.tcl``, part of ``make views-check``).
- VDD and VSS are 12 stripes each on M9, 1.6 um wide and 21.6 um apart,
  each VSS stripe 3.2 um west of a VDD stripe, from 2.151 to 172.809 um in
  height. They are the top of the block's M8 and M9 mesh. The parent's M9
  straps over the macro should take the x positions of the LEF, so that
  they join the block's stripes.

Clocks
------

Both clocks enter at the middle of the north edge. ``reg_clk`` is divided
from ``core_clk`` outside the block and must arrive at the block's pin in
phase with ``core_clk`` (rising edges aligned, every second ``core_clk``
edge), within the phase error given below, because every path between the
two clocks is timed as a synchronous path. Inside, each clock has its own
tree, and both are built to one mean insertion delay. The timing models
include the insertion in their port arcs, so the parent times the block
with propagated clocks and needs no latency of its own for it. On the
signed-off layout (run r20) the mean insertion is:

==============  ==============  ==============
clock           SS              FF
==============  ==============  ==============
``core_clk``    398.9 ps        245.9 ps
``reg_clk``     403.9 ps        235.8 ps
==============  ==============  ==============

So ``reg_clk`` reaches its registers 5.0 ps after ``core_clk`` at SS and
10.1 ps before it at FF, with both pins driven in phase. ``core_clk`` has
47.2 ps of register skew at SS and 29.3 ps at FF, ``reg_clk`` 1.8 ps.

Phase error at the pins
~~~~~~~~~~~~~~~~~~~~~~~

The paths between the clocks are the per-frame capture of the register
values into ``core_clk`` registers, the phase detector of the status
hand-over, and the status hand-over and status read back to ``reg_clk``.
When ``reg_clk`` arrives late by t, the setup slack from ``reg_clk`` to
``core_clk`` and the hold slack from ``core_clk`` to ``reg_clk`` both lose
t. When it arrives early, the hold slack from ``reg_clk`` to ``core_clk``
and the setup slack from ``core_clk`` to ``reg_clk`` lose it instead.

Hold repair meets its 10 ps margin on these short paths and no more, which
would leave the parent almost no phase error. The block's SDC therefore
carries 40 ps of phase error between the clocks as inter-clock uncertainty
(48 ps hold and 65 ps setup, the clocks' own 8 and 25 ps plus 40 ps), and
run r20 is signed off with it. ``reg_clk`` may therefore arrive up to 40 ps
early or late at its pin against ``core_clk``.

``make report-clock-phase`` times these paths on the final database with
its SPEF, at SS and FF in separate OpenROAD sessions with propagated
clocks, adds the inter-clock uncertainty above the clocks' own back to the
slack, and writes the worst paths and the phase error that each direction
allows to ``build/flow/reports/final.clock_phase``. On run r20:

======  ====================  =====  =========  ========  =========
corner  paths                 check  endpoints  slack     allows
======  ====================  =====  =========  ========  =========
SS      reg_clk to core_clk   setup  83         377.8 ps  417.8 ps
SS      reg_clk to core_clk   hold   83         91.1 ps   131.1 ps
SS      core_clk to reg_clk   setup  11         401.5 ps  441.5 ps
SS      core_clk to reg_clk   hold   11         67.8 ps   107.8 ps
FF      reg_clk to core_clk   setup  83         574.4 ps  614.4 ps
FF      reg_clk to core_clk   hold   83         11.9 ps   51.9 ps
FF      core_clk to reg_clk   setup  11         559.6 ps  599.6 ps
FF      core_clk to reg_clk   hold   11         18.3 ps   58.3 ps
======  ====================  =====  =========  ========  =========

The binding paths are hold at FF: the register values into the per-frame
capture (``reg_config[22]`` to ``config_odd[22]``) when ``reg_clk`` is
early, and the status hand-over (``status_clear_q`` to ``status_q[5]``)
when it is late. They allow 51.9 ps early and 58.3 ps late, so the 40 ps
that the block is signed off with leaves about 12 ps in hand.

Port budgets
------------

The block's own SDC counts each port budget from the mean clock arrival at
the port registers, with the procedure ``at_mean_arrival`` of the sign-off
installation. It is given for reference and for a rerun of the block's
sign-off, not for use in the parent. The budgets that the block was signed
off with are:

==================================================  ==============  ==============
ports                                               func            shift
==================================================  ==============  ==============
pixel inputs and ``m_luma_tready`` (``core_clk``)   330 ps max      3,000 ps max
luma outputs and stream readies (``core_clk``)      375 ps max      3,000 ps max
``scan_in``, ``scan_out`` (clock of the chain)      330 / 375 ps    3,000 ps
AXI4-Lite inputs and outputs (``reg_clk``)          830 ps max      3,000 ps max
``core_rst_n``, ``reg_rst_n``                       250 ps max      3,000 ps max
every input and output, min                         0 ps            0 ps
==================================================  ==============  ==============

The shift budgets are those of a 100 MHz test clock.

Resets
------

Both resets are synchronous and active low, and each can be asserted alone
(specification, Reset of one domain). ``core_rst_n`` clears the bands,
the pipeline, the status bits and the frame counters and leaves the
registers as they are. ``reg_rst_n`` restores the register defaults and
clears the status bits, and frames in flight keep their captured
configuration. Each reset also gates the ready and valid outputs of its own
interfaces without a register (``core_rst_n`` the stream readies and
``m_luma_tvalid``, ``reg_rst_n`` the register interface's readies and
valids), so the models have combinational arcs from the reset pins to
those outputs. These outputs are low while the pin is low and in the first
cycle after it rises, and from the second cycle transfers are accepted
(interface specification, Clocks and resets), so a reset needs its clock
running.

Slew and load limits are in the models: 320 ps on every input, the
standard cells' own limit, and on each timed output the load at which its
slowest transition reaches 320 ps, at most the model's last load point.

Test
----

Scan shift runs at 100 MHz (``shift.sdc``), with ``scan_en`` high. The
scan flops have only an inverted output, so a chain inverts its data once
per flop:

=========  ==========  ======  ========================
chains     clock       flops   inversions from in to out
=========  ==========  ======  ========================
0 to 14    core_clk    1,061   odd (chains 0, 3, 6, 9, 12)
           or 1,062            even (the others)
15         reg_clk     84      even
=========  ==========  ======  ========================

``ieper_dpe.scan_chains`` lists every chain's flops in shift order.
``scan_en`` is also the clock gates' test enable and must be held low in
functional mode. No chain mixes the clocks, so the block has no lockup
latch.

Power
-----

The workload run draws 92.3 mW at TT (estimate, run r20). With 3.5 mW for
each SRAM, the worst static IR drop inside the block is 2.47% of the supply
on VDD and 2.36% on VSS (estimate, run r20). The drop of the parent's grid
adds to the block's, so the chip's IR budget must leave the block that
share, and the specification's 3% limit is met only if the parent's
own drop at the block's M9 stripes stays under the difference.

SRAMs
-----

The eight ``fakeram_256x128`` instances come from the platform: its LEF and
its Liberty, which has only a typical corner. The parent must merge the
SRAM layout into the GDS, where the block holds only references to an empty
cell of that name, and use the same LEF for its own checks. Paths into and
out of the SRAMs are timed at SS and FF with the typical SRAM data and a
10% derate on the SRAM (against 5% on the cells), so their slack is an
estimate. The SRAM clocks are taken 36.3 to 52.4 ps ahead of their bank
registers at FF (run r20), for the SRAM model's 50 ps of input hold, and a
real SRAM with other hold needs this checked again.
