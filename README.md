# Ieper-DPE

Ieper-DPE is the stereo luma-transfer engine of a dual-camera ISP. It takes
rectified mono and color luma in vertical stripes of up to 640 columns, finds
one disparity per 8x8 block in both directions, checks each match both ways,
and replaces color luma with gain-corrected mono luma wherever the match
holds. It is one flat hard macro, `ieper_dpe`, in ASAP7 at 1.2 GHz, with
eight 256x128 SRAMs and a disparity range of 96.

![layout of run r20](runs/img/r20-eco.png)

Layout of run r20 before fill: SRAMs grey, lane registers in their slice
columns orange, other cells blue.

**Status: signed off on run r20 (`SIGNOFF PASS`, 30 checks; run record
r20); release 1.0 not made.** The RTL carries the mends of six faults
found by simulation against the specification (the start-of-frame hold,
bands that can never be paired, the output TUSER after 16 frames without
output, the matcher's word limit after power-up, and band tags that were
compared as 4-bit frame numbers after an output hold-off), and the
constraints carry 40 ps of pin phase error between the two clocks as
inter-clock uncertainty. Run r20 lays out the RTL of commit `cb15498`
from a fresh clone of commit `72b6bbf`. Its route ended with no marker.
The layout figures below are r20's.

Run r15 (commit `117ef3e`) is the last signed-off layout of the RTL before
the mends. The design is one level, so its own timing is its flat timing.
Runs r16 and r17 showed the flow repeating byte for byte through the route
at a fixed thread count (design review R27; run records r16 and r17); run
r19's route repeated r18's marker counts iteration for iteration. The
committed views in `views/` are r20's.

The mended RTL maps about 3% smaller, so the outline fixed at RTL freeze
starts at 54.7% utilization, outside the 56% +/- 1 band. The outline is
kept, and the miss is open (pending row `floorplan:utilization`).

The flow has a clock tree designed from the floorplan, balanced again on
global-route wires (a register that the tree builder hangs on a net of the
tree first gets a delay buffer of its own), synthesis without ABC's fanout buffers, hold margins by
path class (10 ps on register paths, 25 ps on input port paths), a fanout
limit and slew margin in placement repair, spaced rail vias, and jemalloc
for the router. It reached 37.4 ps of `core_clk` skew at SS on run r15,
40.3 ps on run r19 and 47.2 ps on run r20, against 77.2 ps with the tree builder's own tree (run
r10, the earlier signed-off run).
Runs r12 to r14 of this flow failed; each record gives its cause and the
fix that followed.

The outline was fixed at RTL freeze (commit `e138b9c`); the RTL was last changed at commit `cb15498`. The outline and measured areas are
in the specification, section RTL freeze. The outline is also a goal of the
limits (die area at most 45,426 um2; r20's die is 45,425.2 um2), and the
floorplan takes it as fixed.

## Targets and measured results

Layout figures are those of run r20, the signed-off layout of the current
RTL, unless another run is named.

| target | measured | run |
|---|---|---|
| core clock 1.2 GHz (833.3 ps) at SS, 5% OCV, 25 ps setup uncertainty | sign-off setup WNS +10.7 ps | r20 |
| register clock phase-aligned with the core clock at the pins | signed off with 40 ps of phase error as inter-clock uncertainty; `make report-clock-phase` allows `reg_clk` 51.9 ps early (FF hold, `reg_clk` to `core_clk`) and 58.3 ps late (FF hold, `core_clk` to `reg_clk`) | r20 |
| register clock 600 MHz, synchronous to the core clock | timed as a related clock; mean insertion 403.9 ps against core_clk's 398.9 ps at SS, 235.8 against 245.9 ps at FF | r20 |
| register skew within a clock, project's limit 50 ps (aim 40 ps) | core_clk 47.2 ps at SS, 29.3 ps at FF, 7.2 ps over the aim at SS; reg_clk 1.8 ps (`make check-final`) | r20 |
| hold at FF, 8 ps uncertainty | sign-off hold WNS +2.9 ps at FF, +11.5 ps at SS, after the threshold-voltage ECO (31 cells to a slower and 6 to a faster threshold voltage) | r20 |
| pixel input delay 330 ps, luma output delay 375 ps, AXI4-Lite 830 ps | in `constraints/func.sdc` against the mean clock arrival; setup and hold met at sign-off | r20 |
| scan shift at 100 MHz | shift mode setup and hold met at sign-off | r20 |
| full scan, synchronous reset, clock gating | 16 chains of 16,002 flops, 241 clock gates (r01); scan shift simulation (`make scan-sim`) and four-state reset check (`make xprop`) pass on the final database | r20 |
| 1.5:1 outline, 56% starting utilization | core 255.3 x 170.6 um, fixed at RTL freeze at 56.4% (r07); the mended RTL starts at 54.7%, outside the 56% +/- 1 band, an open item (`make check-floorplan`, pending row `floorplan:utilization`) | r07, r18 |
| pins: pixels west, luma east, AXI4-Lite north | as targeted (`make check-floorplan`) | r20 |
| signal routing M1 to M7, power M8 and M9 | signals on M2 to M7, clocks on M4 to M7, supply pins on M9; the route ended with no marker; DRC, LVS and routing checks pass | r20 |
| SLVT at most 35% of cells | 455 cells (0.5%) | r20 |
| static IR drop within 3% per rail | 2.47% on VDD, 2.36% on VSS (estimate, typical-only SRAM model) | r20 |
| power | 92.3 mW on the workload at TT (estimate, typical-only SRAM model) | r20 |
| bank address register to lane input in at most five cycles | all 1,536 lane input registers are the fourth stage after the SRAM read (`make check-final`) | r20 |
| running-minimum update in one cycle | all 42 running-minimum registers of both arrays (best cost, pass and lane) are loaded through combinational cells alone from their own output and from every best-cost and compare-key bit of their array (28 and 29 bits), longest chain 13 cells (`make check-running-min` on the final database) | r20 |
| slice registers within 1 um of their site after detailed placement | 5,352 registers, largest displacement 0.000 um | r20 |
| SRAM clocks about 50 ps ahead of their bank registers | 36.3 to 52.4 ps at FF, within the 30 to 70 ps band (`make check-final`) | r20 |
| hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC, scan chains, slice report | written by `make views`, read back by `make views-check` (pins, arcs, slew and load limits, FF faster than SS, a timed wrapper, a parent routed to the LEF pins); LEF, Liberty, SDC and slice report committed in `views/` and equal to the rebuilt ones (`signoff run --only rebuilt`) | r20 |
| one input pixel per cycle per camera | `FIGURE pixels_per_cycle 1.0000` | bench run `workload` |
| about 50,000 placed cells | 98,086 at DISPARITY_RANGE 96, of them 5,566 hold buffers (5,479 and 87 on ports). The specification gives the corrected size | r01, r20 |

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
| `doc/` | specification, interface, integration notes, design review, verification notes, release notes |
| `runs/` | run table (`runs/runs.csv`), run records and the recorded sign-off figures (`runs/signoff.csv`) |
| `tests/` | bench cases, planted faults, and the gate-level, scan and view checks |
| `views/` | committed hand-off views: LEF, Liberty at SS and FF, SDC by mode, slice report |

## Tools

The flow needs a machine with at least 32 GB of memory and 12 free cores:
the detailed route runs at 12 threads and peaked at 24.6 GB (run r15),
with spaced rail vias and jemalloc (Debian package libjemalloc2), and
nothing else of that size should run beside it. The project needs the
installed EDA tools of the machine: Yosys (with read_slang), OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog, the ASAP7 platform files of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, Python 3 with
NumPy, Tcl, `setarch` (util-linux), and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from that command counts as signed off. A whole
`make signoff` took 3 hours 52 minutes (run r15).

## Use

    make bench        # the self-checking bench on the RTL (Verilator)
    make bench-128    # the same at DISPARITY_RANGE 128, every run but backpressure
    make check-matcher  # the matcher's unit bench at DISPARITY_RANGE 128, every case from zeros, ones and random starts
    make cases        # regenerate tests/cases from the model
    make flow         # synthesis through detailed placement, with the layout picture
    make ci           # what CI runs: the README's test command
    make signoff      # every stage to GDS, the views, the sign-off command, then the own checks
    make views        # hand-off views in build/flow/views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC, scan chains, slice report
    make views-commit # copy the LEF, Liberty, SDC and slice report views into views/
    make views-manifest  # every view with its size and SHA-256 in build/flow/views.manifest
    make views-check  # the views read back against the netlist, by corner, timed in a wrapper, and routed to from a parent
    make hold-classes # worst hold by path class at global route and on the final database
    make check-running-min  # the running-minimum loops on the final database, or on CHECK_DESIGN
    make report-clock-phase  # worst paths between core_clk and reg_clk at SS and FF, and the phase error reg_clk may have at its pin
    make eco-wires ECO_DB=... ECO_EDIT=...  # a wire change on a routed database, only the changed nets routed again

The test command that CI runs is `make ci`: the schedule model check
(`make check-model`), the matcher's unit bench (`make check-matcher`), the bench at DISPARITY_RANGE 128
(`make bench-128`), the tests of the route comparison, of the wire
ECO's marker rule, of the route repair's marker list and of the clock phase report on hand-written cases, the sign-off command's lock, design, bench, coverage
and mutant checks, the flow through detailed placement (it stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database,
the floorplan and scan check (`flow/check_floorplan.tcl`), and the
running-minimum check on the placed database and on a copy of it with a
planted register stage (`make check-running-min-fault`).

Build products go to `build/`. A stage is rebuilt when the content of one of
its source files changes (stamps in `build/flow/hash`), not on file dates.

## Open items

- The router left markers in a crowd of the mono reader's pair clock
  gates on root nets that carry double spacing (5 on run r19, none on run
  r20). The flow takes markers on nets with a non-default rule to
  sign-off, whose DRC judges the GDS, and fails on any other. Taking the
  rule off the pair clocks' root nets, or padding their gates, was not
  tried at the tree stage.
- `core_clk` skew at SS is 47.2 ps on run r20, 7.2 ps over the aim and
  inside the 50 ps limit (33.8 ps at global route after the routed
  balance). Its latest registers hang on leaf nets of the mono reader's
  gated pair clocks in the same crowd (run record r20). Why they moved
  against the rest from global route to the route was not read.
- Release 1.0 is not made. It needs a release run that rebuilds r20's
  committed views from a clean clone. The release notes
  (Ieper-DPE release notes) give the tools and the known limitations that
  the release will carry.
- The outline fixed at RTL freeze starts at 54.7% utilization with the
  mended RTL, outside the 56% +/- 1 band (pending row
  `floorplan:utilization`). A new outline means a new floorplan.
- Repeatability of the fixed flow: run r17 repeated two earlier runs of
  the tree stage and global route byte for byte, as did a run of those
  stages with address randomization on, and a second detailed route from
  r17's global-route database at 12 threads wrote r17's routed database
  byte for byte (run record r17). The stages after the route were not
  repeated on r17's route.
- OpenROAD's `repair_timing -setup` crashed (signal 11) in the ECO on the
  routed databases of r12 and r13 whenever it had work. The ECO repairs
  setup by its own threshold-voltage swaps. The crash is not explained.
- The incremental wire ECO (`make eco-wires`) is shown on run r13's route
  (run r13c) and on run r15's signed-off database (run r15c: three planted
  hold buffers, 6 nets routed again, no marker on them, every other net's
  wires kept, 29 minutes at 4 threads). No sign-off was run on its result.
  Its edit file `tests/cases/eco/hold_buffers.tcl` names cells of r15's
  netlist and runs at commit `e0afed7` on r15's final database; the current
  layout does not need it, and it stays outside the build and CI. The router is shown only the nets within 30 um of the change
  and stops before the iteration that would rip up kept nets, because a
  route read back from disk carries markers of the router's own checker
  (1,196 on r13's route) that the sign-off DRC does not find. Their cause
  is not known.
- Global route reads long input wires across the empty north corners at
  about twice their routed delay, because its estimate charges one
  capacitance per um and layer, near the die's mean, while these wires
  have no neighbours (the `scan_in[14]` wire: 44.6 ps by estimate, 22.3
  ps routed at FF on run r15; specification, Clocking and test). Hold on
  such paths is read too well at global route; the 25 ps port margin
  covers it on run r15. No estimate by neighbour density is tried.
- Hold by path class on run r15 (the two commands of `make hold-classes`
  on its databases): at FF, input port paths 13.8 ps at global route and
  9.9 ps on the final database, register paths 8.0 and 4.1 ps (worst
  endpoint of each class).
- The worst SRAM clock advance at FF is 36.3 ps (run r20), 6.3 ps inside
  its 30 to 70 ps band.
- The Liberty views carry the SRAM's typical-only timing at both corners.
  Their slew and load limits (320 ps on inputs, and on each output the
  load at which its model's transition reaches 320 ps) come from the
  model's own tables, not from a characterization of the pin drivers.
- The sign-off's comparison of committed and rebuilt Liberty views reads
  entries within 1%, not the header comment, so a Liberty view with a
  stale run name in its first line passes it.
- The slow and fast SPEF views are the same file: one set of extraction
  rules serves both corners.
- The start-of-frame hold sees the other camera's start of frame one edge
  after the pins do. A start of frame accepted at the next edge after the
  other camera's, which does not put its camera two frames ahead, still
  sees TREADY low for one cycle (specification, Stalls). The bench showed
  it in `frames_ahead` segment 6; the RTL keeps it, and the bench has no
  check that TREADY is high outside the listed stalls.
