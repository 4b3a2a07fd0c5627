# Ieper-DPE

Ieper-DPE is the stereo luma-transfer engine of a dual-camera ISP. It takes
rectified mono and color luma in vertical stripes of up to 640 columns, finds
one disparity per 8x8 block in both directions, checks each match both ways,
and replaces color luma with gain-corrected mono luma wherever the match
holds. It is one flat hard macro, `ieper_dpe`, in ASAP7 at 1.2 GHz, with
eight 256x128 SRAMs and a disparity range of 96.

![layout of run r10](runs/img/r10-eco.png)

Layout of run r10 before fill: SRAMs grey, lane registers in their slice
columns orange, other cells blue.

**Status: signed off on run r10.** `make signoff` ran from a clean
checkout of commit `4844498` in one go, through every stage to GDS, the
views, the whole sign-off command (`SIGNOFF PASS`) and the project's own
checks, which all pass, and recorded `runs/signoff.csv`. The design is one
level, so its own timing is its flat timing. Later commits keep run
r10's flow as the default (run r10 record). The ECO's rule change of run
r12 rebuilt r10's ECO database byte-identical; its later setup change has
not been run on r10's database. The committed views in
`views/` are r10's.

The RTL is frozen at commit `e138b9c`. The outline and measured areas are
in the specification, section RTL freeze. The outline is also a goal of the
limits (die area at most 45,426 um2; r10's die is 45,425.2 um2), and the
floorplan takes it as fixed.

**Closure flow: not signed off after three full runs.** A clock tree
designed from the floorplan with a second balance on global-route wires,
synthesis without ABC's fanout buffers, hold margins by path class, a
fanout limit and slew margin in placement repair, spaced rail vias and
jemalloc for the router are in the flow as make variables. Run r12 failed
on hold, max slew and the clock insertion gap, and run r13 on max slew
alone. Run r14, with the fanout limit for that, met max slew and failed on
hold alone: -5.5 ps at FF on the one port path from `scan_in[14]` to the
first flop of its chain (`SIGNOFF FAIL`, 28 checks passed, every own check
passed). It reached 36.5 ps of `core_clk` skew at SS against r10's 77.2
ps, setup +12.2 ps, and a route peak of 23.6 GB against 42 GB (run r14
record). As the closure's rule asks, main keeps run r10's flow as its
default. The closure flow is selected with

    make signoff CLOCK_TREE=trunk SYNTH_ABC_SCRIPT=flow/abc.script HOLD_MARGIN=10 \
      PORT_HOLD_MARGIN=25 RAIL_CUT_PITCH=0.432 ROUTE_THREADS=8 \
      ROUTE_MALLOC=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2 CLOCK_SKEW_LIMIT=50 \
      CLOCK_ROUTED_SKEW=36 ROUTE_SLEW_MARGIN=10 REPAIR_MAX_FANOUT=64 REPAIR_SLEW_MARGIN=10

in a build folder of its own: the stage stamps follow file contents, not
make variables, so a folder built with the defaults is not rebuilt.

## Targets and measured results

| target | measured | run |
|---|---|---|
| core clock 1.2 GHz (833.3 ps) at SS, 5% OCV, 25 ps setup uncertainty | sign-off setup WNS +12.9 ps | r10 |
| register clock 600 MHz, synchronous to the core clock | timed as a related clock; insertion 308.2 ps against core_clk's 298.0 ps at SS | r10 |
| hold at FF, 8 ps uncertainty | sign-off hold WNS +4.1 ps at FF, +10.0 ps at SS, after the threshold-voltage ECO (9 cells; -0.4 ps at FF before it in the flow's own timing) | r10 |
| pixel input delay 330 ps, luma output delay 375 ps, AXI4-Lite 830 ps | in `constraints/func.sdc` against the mean clock arrival; setup and hold met at sign-off | r10 |
| scan shift at 100 MHz | shift mode setup and hold met at sign-off | r10 |
| full scan, synchronous reset, clock gating | 16 chains, 241 clock gates (r01); scan shift simulation (`make scan-sim`) and four-state reset check (`make xprop`) pass on the final database | r10 |
| 1.5:1 outline, 56% starting utilization | core 255.3 x 170.6 um, 56.4% at the floorplan (`make check-floorplan`) | r07 |
| pins: pixels west, luma east, AXI4-Lite north | as targeted (`make check-floorplan`) | r10 |
| signal routing M1 to M7, power M8 and M9 | signals on M2 to M7, clocks on M4 to M7, supply pins on M9; 0 router violations; DRC, LVS and routing checks pass | r10 |
| SLVT at most 35% of cells | 100 cells (0.1%); 9 cells on RVT from the hold ECO | r10 |
| static IR drop within 3% per rail | 2.54% on VDD, 2.41% on VSS (estimate, typical-only SRAM model) | r10 |
| power | 97.6 mW on the workload at TT (estimate, typical-only SRAM model) | r10 |
| bank address register to lane input in at most five cycles | all 1,536 lane input registers are the fourth stage after the SRAM read (`make check-final`) | r10 |
| slice registers within 1 um of their site after detailed placement | 5,352 registers, largest displacement 0.000 um | r10 |
| SRAM clocks about 50 ps ahead of their bank registers | 48.8 to 60.9 ps at FF, within the 30 to 70 ps band (`make check-final`) | r10 |
| hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC, scan chains, slice report | written by `make views`, read back by `make views-check` (pins, arcs, slew and load limits, FF faster than SS, a timed wrapper, a parent routed to the LEF pins); LEF, Liberty, SDC and slice report committed in `views/` and compared with the build by the sign-off | r10 |
| one input pixel per cycle per camera | `FIGURE pixels_per_cycle 1.0000` | bench run `workload` |
| about 50,000 placed cells | 104,913 at DISPARITY_RANGE 96, mostly hold buffers of the 15 ps margin (8,517 at the clock-tree stage, 3,112 in r04). The specification gives the corrected size | r01, r09, r10 |

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rtl/ieper_dpe.sv` |
| `tb/` | self-checking top-level testbench, simulation models of the SRAM and the clock gate, and the matcher's unit bench |
| `model/` | Python reference model, bench case generator and schedule checker |
| `tests/cases/` | bench cases generated by the model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the stage settings (`flow/config`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification notes |
| `runs/` | run table (`runs/runs.csv`), run records and the recorded sign-off figures (`runs/signoff.csv`) |
| `tests/` | bench cases, planted faults, and the gate-level, scan and view checks |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode, slice report |

## Tools

The default flow needs a machine with at least 48 GB of memory and 8 free
cores: the detailed route peaks at 42 GB at 8 threads (run r10), and
nothing else of that size can run beside it. With spaced rail vias and
jemalloc (Debian package libjemalloc2) the route peaked at 23 GB (run r12). The project needs the installed EDA tools of the machine: Yosys (with
read_slang), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, the ASAP7
platform files of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from that command counts as signed off.

## Use

    make bench        # the self-checking bench on the RTL (Verilator)
    make cases        # regenerate tests/cases from the model
    make flow         # synthesis through detailed placement, with the layout picture
    make ci           # what CI runs: the README's test command
    make signoff      # every stage to GDS, the views, the sign-off command, then the own checks
    make signoff ECO_WIRES=1   # the same, with buffers in the ECO and a new detailed route (hours)
    make views        # hand-off views in build/flow/views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, scan chains, slice report
    make views-commit # copy the LEF, Liberty, SDC and slice report views into views/
    make views-manifest  # every view with its size and SHA-256 in build/flow/views.manifest
    make views-check  # the views read back against the netlist, by corner, timed in a wrapper, and routed to from a parent
    make hold-classes # worst hold by path class at global route and on the final database

The test command that CI runs is `make ci`: the schedule model check
(`make check-model`), the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through detailed placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database,
and the floorplan and scan check (`flow/check_floorplan.tcl`).

Build products go to `build/`. A stage is rebuilt when the content of one of
its source files changes (stamps in `build/flow/hash`), not on file dates.

## Open items

- The closure flow does not sign off (runs r12 to r14). In r14 the one
  miss is hold, -5.5 ps at FF, on the port path from `scan_in[14]` to the
  first flop of chain 14. That flop is clocked 34.4 ps after the reference
  register of the port budget, both cells on the path were already RVT
  after the ECO, and global route gave the path no hold buffer despite its
  25 ps port margin. The flow's stages read the SDC, and with it choose
  the budget's reference register, before their parasitics, which is the
  likely reason why they judged the path about 7 ps better than the
  sign-off (not checked). A hold buffer on that path needs a wire change.
- OpenROAD's `repair_timing -setup` crashed (signal 11) in the ECO on the
  routed databases of r12 and r13 whenever it had work. The ECO now repairs
  setup by its own threshold-voltage swaps. The crash is not explained. The
  changed ECO has not been run on run r10's database on this machine (its
  databases are gone), so r10's byte-identical ECO result is not shown for
  it again.
- The designed tree reaches 36.5 ps of `core_clk` skew at SS on the routed
  layout of run r14, within the aim of 40 ps (40.9 ps in run r13).
- The incremental wire ECO (`make eco-wires`) is shown only on run r13's
  route, which is not signed off (run r13c). Three planted hold buffers
  routed with no router marker on the six changed nets, and every other
  net kept its wires in the routed DEF, in 33 minutes at 4 threads and
  18 GB. The router is shown only the nets within 30 um of the change and
  stops before the iteration that would rip up kept nets, because the
  route read back from disk carries 1,196 markers of the router's own
  checker (201 in that window) that the sign-off DRC does not find. No
  sign-off was run on the changed database, and the cause of those
  markers is not known.
- The worst hold path of r10 is the scan_in[14] port path, with 4.1 ps at
  FF. The flow's own timing reads it about 4.6 ps worse than sign-off
  (run r08).
- The hold ECO with buffers (`ECO_WIRES=1`) reworked the whole die in the
  router (2.5 hours in run r06). In the stopped ECO of run r07, with 44
  nets to route again, the router read 1,017,989 route guides, those of
  every net.
- A whole `make signoff` takes about 5 hours with the default flow and
  4 to 5 hours with the closure settings (runs r12 to r14).
- The 15 ps hold margin of the default flow added about 5,500 hold buffers
  (104,913 placed cells against the planned 50,000, runs r01 and r10; the
  specification carries the corrected figure). The closure flow places
  97,768 with 5 ps on register paths (run r12), 100,216 with 10 ps
  (run r13) and 100,397 with 10 ps and the fanout limit (run r14).
- The Liberty views carry the SRAM's typical-only timing at both corners.
  Their slew and load limits (320 ps on inputs, and on each output the
  load at which its model's transition reaches 320 ps) come from the
  model's own tables, not from a characterization of the pin drivers.
- The sign-off's comparison of committed and rebuilt Liberty views reads
  entries within 1%, not the header comment, so a Liberty view with a
  stale run name in its first line passes it.
