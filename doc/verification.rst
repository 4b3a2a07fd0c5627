Verification
============

The top-level testbench ``ieper_dpe_tb`` drives both cameras and the register
port of one ``ieper_dpe`` and compares every output beat with the reference
model's expectation. It is written from the specification and the interface
specification alone. Each run takes a test name (``+test=NAME``), reads its
case from ``tests/cases/NAME`` (``frames_ahead`` reuses ``arith``, and
``axil`` has no case folder) and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Bench
-----

``core_clk`` runs at ``+period_ns`` (0.8333 ns by default), and ``reg_clk`` is
divided from it by two with every rising edge on a ``core_clk`` rising edge.
Both resets start low and rise together just before the fourth ``reg_clk``
rising edge. ``scan_en`` and ``scan_in`` stay at 0.

A case holds one or more segments, and a core reset of four cycles separates
them. Each segment runs in these steps:

- Frame 0's registers are written and both inputs start.
- Frame f's registers are written after the first start of frame of frame
  f-1 has been taken. Each start of frame of frame f is held back until they
  are written, so every frame is captured with its own values.
- After the last input beat and the last expected output beat we wait
  8 x W + 1000 more cycles, in which no further beat may come.
- STATUS is read and compared with the case, then cleared by writing ones
  and read as zero.

Only registers whose value changes are written, except in the first frame
of a run.

The register port is driven and sampled on the ``core_clk`` falling edge
before each ``reg_clk`` rising edge. We do this because Verilator runs a
process woken by a rising edge before the clocked logic, which then sees the
process's writes at that same edge. The pixel drivers and monitors are
clocked blocks and run on the rising edge.

Checks in every run
-------------------

- Every output beat is compared, in order, with ``s<k>_expect.hex``. A
  mismatch reports the segment, beat index, line, beat within the line,
  expected and seen values.
- No beat may come after the expected ones.
- TDATA[15:11] is zero on every beat. TDATA, TUSER and TLAST hold their
  values while TVALID is low, and a beat stays unchanged until it is taken.
- The readies and valids of each reset's interfaces are low while its pin is
  low and in the cycle after.
- A write response comes in the cycle after the later of address and data is
  taken, and read data in the cycle after the address. Each response holds
  until taken. No response comes without a transfer. No new address or data
  is taken while a response waits.
- With both streams carrying their starts of frame at the same beats, full
  rate and TREADY high, each input may stall at most 16 x W1 cycles for each
  change to a narrower width, and otherwise not at all.
- A watchdog ends a run that stops making progress, with the phase it was in.

Runs
----

==================  ===============================================================  ==============================================================
run                 drives                                                           checks besides the above
==================  ===============================================================  ==============================================================
``workload``        one pixel a cycle on both inputs, TREADY high                    prints ``FIGURE pixels_per_cycle``, the lower of the two inputs
``reset_core``      ``core_rst_n`` low in mid-segment 0 with both inputs offering,   segment 0 output is a prefix of its expectation, first segment 1
                    segment 1 offered from the first cycle after the pin rises       beat taken in the second cycle, registers unchanged
``reset_reg``       ``reg_rst_n`` in mid-frame 0 with a write address taken and      write offered after the reset taken in the second cycle,
                    its data not sent, a new write in the first cycle after          defaults restored, frame 1 written again, frames in flight exact
``backpressure``    25% random input gaps, output hold-off redrawn every 256         output exact under input stalls
                    cycles from 50, 80, 90 and 100%
``skew``            color 32 cycles behind mono, then mono 12 x W cycles behind      no stall at 32 cycles, exact output in both
``regs_midframe``   new THRESHOLD, GAIN and OFFSET written in mid-frame              each frame uses its captured values
``width_change``    W = 640 then W = 136                                             measured stall against 16 x W1 on each input
``line_errors``     early, missing and extra TLAST                                   STATUS line-error bits
``sof_midband``     restarts inside a band and a band only color completes           STATUS drop and unpaired bits, only paired bands output
``arith``           W = 136 and 640 frames of edge, boundary and disparity scenes    every luma and occlusion flag
``axil``            register reads and writes only, and short streams that set the   see below
                    status bits
``frames_ahead``    the ``arith`` case with color a frame and a half behind, then    mono waits at its third start of frame; TREADY low from the
                    the eight directed segments of case ``frames_ahead`` after       beat after a start of frame two frames ahead, and high again
                    core resets: starts of frame in consecutive cycles, bands that   in the third cycle after the other camera's start of frame;
                    can never be paired with either camera ahead, 15 and 31 frames   UNPAIRED recorded by the stated edge and within 8 x W cycles
                    without output, starts of frame up to two cycles apart, a band   of a band becoming unpairable; no stall of both inputs;
                    left without a partner by a later start of frame, then the six   output and STATUS exact
                    segments of case ``held_output``
==================  ===============================================================  ==============================================================

The ``axil`` run checks every register's reset value and read-back, byte
strobes, address bits 1:0 being ignored, unmapped addresses (SLVERR, read
zero, nothing changed), every rejected STRIPE_WIDTH value kept with
WIDTH_REJECT set, write 1 to clear, a read and a write taken at the same edge
(the read returns the old value), address before data and data before
address, held write responses and read data, and 60 random transfers against
a register model. Short streams with a TLAST on the wrong column and a start
of frame inside a band then set STATUS bits 0 to 3. They must be cleared by
writing ones, by a core reset and by a register reset.

Frame hold and UNPAIRED timing
------------------------------

The ``frames_ahead`` run checks two timing figures of the Ieper-DPE
specification, given in its sections "Stalls" and "Frames, bands and output
order". A release is counted from the edge that accepts the other camera's
TUSER to the end of the first cycle with the held TREADY high, so a TREADY
high in the third cycle gives 3, and a larger figure fails. A start of frame
taken at the same edge as the other camera's start that evens the count, or
one or two edges after it, counts as held by that start, because the third
cycle after it can still lie ahead. The bench cannot see a TUSER wait behind a
stalled beat inside its input. It takes the other input's TREADY low in the
cycle after that TUSER as the sign and leaves such a release unchecked. No run
has one so far.

For UNPAIRED the bench follows the interface specification, section
Registers: a read at a ``reg_clk`` edge returns the events recorded before
that edge. STATUS is read at every second ``reg_clk`` edge, and one read falls
on the first ``reg_clk`` edge after the stated edge and must return the bit.
When the stated edge is itself a ``reg_clk`` edge, that read comes one edge
later, and a delay of one edge goes unseen. A read that can no longer be
placed at the first ``reg_clk`` edge after the stated edge fails the run. The
bound is checked only when each watched beat is followed by a cycle with
TREADY high, since the stated edge assumes beats that go straight to the head
of their inputs. The four directed bands without a partner meet no other
match or discard near the decision. In segments 2 to 4 the band's last pixel
is the later event. In segment 7 it is the other camera's start of frame,
which the bench takes once at an odd and once at an even edge, so that one
of the two runs reads at the edge after the stated one.

Held output
-----------

The segments of case ``held_output`` check that a band whose last word waits
for its bank pair is still paired by its own frame after both cameras have
passed up to 16 frames without a band. Both inputs are offered a beat in every
cycle, and TREADY follows each segment's hold-off schedule. In segments 0 to
3, TREADY falls after 27 beats, in line 3 of band 0, when the output fetch
stands at line 7, and rises when both cameras have taken the start of the last
frame. Color writes its band 2 of frame 0 up to the last two words and goes on
to the short frames. The bench fails a segment whose output never reaches the
hold-off or whose inputs stop before it ends.

A hold-off from 23 to 30 beats gives the same at both ranges. One of 22 or
fewer stops both inputs, so TREADY never rises, and one of 31 or more lets the
fetch end first, so the band is discarded at once.

A mono band cannot wait in this way within one stripe width. A mono word of a
held pair is written only once the output fetch is 13 words past it, and the
mono queue holds 7 words, so mono stops in line 7 of the band until the fetch
ends. With both cameras sending band 2 of frame 0, a hold-off of 30 beats or
fewer stopped both inputs, and one from 31 to 64 let band 2 be matched before
the short frames. Segment 4 therefore lets both cameras complete band 1 of a
W = 136 frame while the output of a W = 640 band is fetched, which outlasts 15
short frames without any hold-off. That band must be output without TUSER.

Segment 5 checks the frame order that the sequencer takes when a band is
tagged. For every mono pair against every color pair it keeps whether the two
bands are of one frame and which is older, computed from the ages when the
later band is tagged. Both cameras send a W = 640 frame of two bands, and
TREADY falls after 3,784 beats, in line 7 of band 0, and rises when both
cameras have taken six starts of frame. Mono completes band 0 of frame 1 and
color band 0 of frame 3, and both last words wait for pair 0. Mono waits at
its start of frame 5, so color's band is tagged with mono one frame ahead and
the mono band's age at 3. Both bands are written in the same cycle, and
neither may be matched. With bit 1 of mono pair 0's age held at 0 in the
compare against color pair 0, the two bands are taken for one frame, paired
and output with TUSER, and the run fails at output beat 8,192 at both ranges.
The segment covers mono pair 0 against color pair 0 alone, where the drawn
mutant lies. The same bit in the other three compares is not covered.

A mono age of 2 at such a tag is not reached. It needs mono level with color
when color's band is tagged, and mono takes its next start of frame at once
unless its input stops. If it stops, the hold-off ends with the later of the
two cameras' starts of that frame, and the fetch then frees the pair within
one output line. Color takes its start no earlier than mono's start of the
frame before, and mono sends at most a few words between the two, because its
queue stops behind the waiting last word. Color's band then takes 1,088
beats, so the mono band is written and discarded before color's tag. This is
argued, not simulated.

The RTL before commit ``cb15498`` tagged bands with a 4-bit frame number and
fails this part at both ranges. In segments 0 and 1 both inputs stop for good
once TREADY rises. In segment 2 the first band of the last frame is mono
band 2 paired with color's band 2 of frame 0, with TUSER. In segment 4 band 1
of the W = 136 frame carries TUSER and the first band of the last frame has
none. Segment 3 passes. Segment 5 was not run on that RTL.

Results
-------

All twelve runs pass on the RTL of commit ``cb15498`` with the cases of commit
``1b4c459``, at DISPARITY_RANGE = 96, and the eleven runs of ``make
bench-128`` pass at 128. Together the twelve runs take 6 to 8 s of processor
time, depending on the load of the machine, and ``make bench`` takes 2 min
with four Verilator jobs.

==================  ==============  =======  ============  =============
run                 beats checked   cycles   mono stalls   color stalls
==================  ==============  =======  ============  =============
``workload``        16,384          35,918   0             0
``reset_core``      4,096           17,956   0             0
``reset_reg``       4,096           14,414   0             0
``backpressure``    3,072           23,250   3,098         2,254
``skew``            12,288          39,836   0             3,800
``regs_midframe``   4,096           14,414   0             0
``width_change``    8,384           27,936   6,990         7,000
``line_errors``     1,152           8,078    0             0
``sof_midband``     704             17,336   742           249
``arith``           45,184          73,934   0             0
``axil``            0               2,436    0             0
``frames_ahead``    65,408          244,482  23,852        17,513
==================  ==============  =======  ============  =============

``workload`` gives ``FIGURE pixels_per_cycle 1.0000``. The width change stall
is 6,990 and 7,000 cycles against a bound of 10,240. In ``reset_core`` the
core reset lasts 22 cycles, because segment 1's frame 0 registers are written
while the core is in reset, and 1,024 beats of segment 0 came out before it.
In the ``arith`` part of ``frames_ahead`` mono stalls 1,593 cycles, where at
least 544 are needed. All 17 releases of the run see TREADY high again in the
third cycle after the other camera's start of frame, 7 of them in the
``arith`` part and the first six directed segments and 10 in segment 6. With
the release cycle set to 2 in a copy of the bench, the check failed in the
``arith`` part, in segments 0 to 3 and at each offset of segment 6 that
stalls. UNPAIRED is recorded 3 to 7 edges after a band becomes unpairable in
segments 2 to 4 and by the third edge after the TUSER in segment 7. The
first version of the check took the bound after the last pixel one edge
shorter (4) and failed in segments 2, 3 and 4, because the sequencer's
discard flag rises at that edge and the event is recorded one edge later,
where STATUS reads it. Before segment 7, the last pixel decided every
watched band, so the bound after the TUSER was never tried. With that bound
set to 2 in a copy of the bench, segment 7 fails at the read after its even
TUSER edge. In segment 6 the lead camera's TREADY is low for two cycles after a
start of frame taken at the same edge as the other camera's, and for one
cycle after one taken an edge after it. The second case is the one-cycle stall that
the specification, section Stalls, states for a start of frame that does not
put its camera two frames ahead. The bench has no check that TREADY is high
outside the listed stalls. Backpressure runs with seeds 1 to 6 all stall both inputs and pass (commit ``ab2c0e7``).

Running
-------

From the repository root::

    mkdir -p build/tb
    verilator --binary --timing -Wno-fatal --top-module ieper_dpe_tb -Itb \
        --Mdir build/tb/obj <RTL files of design.json> tb/models/*.v tb/ieper_dpe_tb.sv
    build/tb/obj/Vieper_dpe_tb +test=skew +period_ns=0.8333

``+seed=N`` seeds the random pacing, ``+case_dir=DIR`` reads another case
folder and ``+skew_small=N`` changes the short skew. ``+test=held_output`` runs
the ``held_output`` segments alone, and ``+segment=k`` only segment k of them. A negative N puts color
ahead by -N cycles in place of mono. The bench sets no parameter of the
design, so a build at a range of 128 takes a copy of ``rtl/ieper_dpe.sv``
with its default changed, while the case files keep their expectation at 96.

The first stall of the Ieper-DPE specification, section Stalls, is found with
the ``skew`` run on either side of the lead that first stalls::

    for skew in 39 40 -40 -41; do
      build/tb/obj/Vieper_dpe_tb +test=skew +skew_small=$skew +period_ns=0.8333 | grep -m 1 'segment 0 done'
    done

The first run of each skew prints the stalls of the leading input, 0, 1, 0
and 1 cycles at a range of 96. At 128 the bench is built into
``build/tb128/obj`` from a copy of the top made by
``sed 's/DISPARITY_RANGE = 96/DISPARITY_RANGE = 128/' rtl/ieper_dpe.sv``, in
place of the top in the file list, and run with the skews 36, 37, -37 and
-38. A skew that stalls makes the run fail, as it should.

``make bench-128`` builds the bench in the same way into ``build/bench128``
and runs every run but ``backpressure``, whose expected output differs at 128
from beat 1,064 in the reference model. CI runs it after the matcher's unit
bench.

Function checks of the sign-off command
---------------------------------------

``signoff run signoff/ieper_dpe.toml --only lock,design,bench,coverage,mutants``
passes lock, design, bench and coverage. The mutant check first caught 25 of
30 (bar 26). The survivors were answered with sharper cases (exact matches
at threshold 0, runner-ups one count away at every lane, costs exactly on
the threshold, saturating gradients at every word position, valid blocks at
every mono word offset, three configurations under backpressure) and with
noise on the stream sideband while TVALID is low. The score is then 28 of 30
over all modules and 19 of 20 in control logic (whole sign-off of run r08,
the same on runs r15, r16 and r17, and on the mended RTL with the directed
``frames_ahead`` segments, ``make signoff-function`` at commit ``cda07da``),
and 27 of 30 with two other draws (seeds 3 and 7, commit ``6acce9e``). On
the RTL with the band tag mend (commit ``cb15498``) and ``held_output``
segments 0 to 4, the default draw gave 27 of 30 and 19 of 20 (also in the
whole sign-off of run r20). With segment 5,
``make signoff-function`` at commit ``1b4c459`` gives 28 of 30 over all
modules and 19 of 20 in control logic.

The remaining survivors of the default draw cannot be caught in a zero-delay
simulation of the RTL:

- an inverted clock on one row-buffer clock gate (positions 96 and 97) loads
  the same data half a cycle early, and those positions are read only two
  cycles later;
- the pixel pick for word offset 0 and pixel 4 from the second word: offsets
  below 3 fetch a single word, so no second word ever arrives there;
- (control) a read stream that runs past its last word only fills buffer
  positions that excluded candidates read.

Checks of the project's own
---------------------------

Each was seen to fail once on a planted fault: a script under
``tests/faults/`` (first line 'deliberate test bug') for the layout and
gate-level checks, an edit of a view for ``make views-check``, and
``python3 -m model.schedule --unsafe`` for ``make check-model``. All but the
last stand under ``[[fault]]`` in the sign-off configuration, which plants
them in a copy of the build on every whole sign-off run. The running-minimum
fault (``tests/faults/running_min_stage.tcl``) is not in the sign-off
configuration. ``make check-running-min-fault`` plants it in a copy of the
placed database, and CI runs it after detailed placement. It passes only when
the check fails on the faulted register and still passes the other array.

=========================== ==========================================  =========================================
check                       what it holds                               seen to fail on
=========================== ==========================================  =========================================
``make check-floorplan``    outline, starting utilization, SRAM row     one SRAM turned upright (orientation,
                            and orientation, keep-outs, pin sides,      channel and halo misses reported); the
                            pin layers, scan chains traced from         utilization miss without its pending
                            ``scan_in`` to ``scan_out``; a utilization  row, with the row and the band met, and
                            miss listed in ``signoff/pending`` is       with an unreadable pending list
                            printed as open
``make scan-sim``           every chain shifts a pattern with its       one flop's scan enable tied low
                            length and inversion (Icarus, placed        (chain 9 reported)
                            netlist)
``make xprop``              no control output unknown in the 200        the ``bvalid`` flop fed its own output
                            cycles after both resets (Icarus,           (three outputs reported)
                            placed netlist)
``make check-model``        model against the written formulas, cases   the schedule with consumption one cycle
                            rebuild exactly, schedule checker           after the first word lands
``make check-matcher``      matcher unit bench at DISPARITY_RANGE 128   the color word limit of row 0 of block 0
                            against the golden script, each case from   taken a cycle late from the unreset width
                            zeros, ones and eight random starts, cases  (``power_up_shift`` with seeds 8, 34, 44
                            rebuild exactly                             and 74, ``bands`` with seed 44)
``make check-final``        SLVT at most 35% of logic cells             two of every five cells swapped to SLVT
(part ``slvt``)                                                         (40.1% reported)
``make check-final``        slice registers within 1 um of their site   one lane input register moved 2 um
(part ``slices``)
``make check-final``        every lane input register is the fourth     one register added in front of a lane
(part ``path``)             register stage after the SRAM read, so      input register (stage 5 reported)
                            the bank address reaches it in five edges
``make check-final``        skew within each clock at most 50 ps, the   one lane register clocked from the port
(part ``skew``)             two clocks' mean insertion within 25 ps     (skew 331 ps at SS reported)
``make check-final``        each SRAM clock 30 to 70 ps ahead of its    fails on the design itself: 18.1, 21.0
(part ``sram``)             bank registers at FF                        and 21.1 ps on three SRAMs (run r05),
                                                                        22.8 ps on mono bank 0 (run r07)
slice reports               each lane register's site, place and        a site moved by 2 um (2.000 um over 1 um
(``slice_report.tcl``)      displacement, and the largest against 1 um  reported), the planted ``slice_moved``
                            after detailed placement and on the final   fault, a missing, an empty and an
                            database                                    unreadable sites file, and a renamed
                                                                        register (reported missing)
``make check-floorplan``    pin sides on the final database             ``m_luma_tvalid`` moved to the west edge
``make views-check``        hand-off views read back: LEF size and      the SS model copied over the FF model
                            pins, Liberty pins and arcs against the     (FF view not faster than SS reported),
                            netlist, FF faster than SS, slew and load   and an output load limit of 500 fF in
                            limits within the model's tables, and a     the FF model (past the slew limit or
                            wrapper timed with each model               the table reported)
``make views-check``        a parent that places the LEF abstract and   the first west pin set back 0.216 um
(``lef_route.tcl``)         routes to ten pins of each edge and         into the die, inside the obstruction
                            ``core_clk`` (M2 to M7), with no router     (DRT-0073, no access point, reported)
                            violation and no pin without access
``make check-running-min``  each running-minimum bit (best cost, pass   one register put behind ``best_cost_q[5]``
                            and lane) loaded through combinational      of the color-to-mono array (21 of its 21
                            cells alone from its own output, every      registers reported, the other array
                            best-cost bit and every compare key bit     passes), a renamed register (reported
                            of its array, with no other register        missing), an empty and an unreadable
                            stage in the loop                           database
``make report-clock-phase`` worst setup and hold between ``core_clk``   the placed database without its SPEF (no
                            and ``reg_clk`` at SS and FF, and the       parasitics reported), an SDC without
                            phase error that ``reg_clk`` may have at    ``reg_clk`` (STA-0138 reported)
                            its pin
``make check-clock-phase``  the phase report's reading of corner        a missing hold section, a slack given as
                            reports and its arithmetic, on              ``INF``, a crossing without endpoints;
                            hand-written reports                        also a reader that skips the section
                                                                        check, and one that takes ``INF``
=========================== ==========================================  =========================================

The reset check first failed on the design itself: TUSER, TLAST, BRESP and
RRESP came from registers without reset, which were given one. On runs r06,
r07 and r08, ``make check-floorplan``, ``make scan-sim``, ``make xprop`` and
``make check-final`` pass except the SRAM clock part of ``make
check-final`` (one SRAM left in runs r07 and r08). The clock-tree stage of
run r09 chooses those taps by measurement, and on run r10 every check
passes, the SRAM part included (48.8 to 60.9 ps). On runs r15, r16 and
r17 every check of this table passes, the SRAM part at 33.1, 33.0 and
33.3 ps for mono bank 3. ``make views-check`` passes on the views of runs
r08, r10, r15, r16 and r17. The SRAM part has no planted
fault of its own, because it failed on the design itself before.
``make check-running-min`` came after run r17. On the mended RTL it passes
for both arrays on the placed database of CI and on run r18's global-route
database, with a longest chain of 13 cells. It has not yet run on a final
database.

Open points
-----------

- No run checks WIDTH_REJECT across a core reset (interface
  specification, section Registers).
- ``scan_out`` is not checked by this bench. It is tied low in the RTL and
  carries chain data in the stitched netlist, which the scan shift
  simulation checks.
- A register reset also clears status events from before it. The
  ``reset_reg`` case has none, and a case with such events would need a
  different expectation.
- No run writes STRIPE_WIDTH with bits above 9 set, although the interface
  specification leaves them out of the range check.
- The gate-level runs of the sign-off command (gatesim) on the
  synthesized and the routed netlist are part of the sign-off verdicts of
  runs r05, r07 and r08, none of which lists a gatesim failure.
- The views check first failed on the views themselves: the timing model
  writer gave VDD and VSS as signal inputs, which no netlist port matches.
  ``flow/views.tcl`` now writes them as supply pins (``pg_pin``) and gives
  the macro's footprint as its area. It failed again when it learned to
  read slew and load limits, on the views of run r08, which had none
  (no default_max_transition, 51 outputs without max_capacitance). The
  models now take the standard cells' 320 ps transition limit, and each
  output a load limit at which its slowest transition reaches 320 ps,
  never past the model's last load point. The check does not judge the
  SRAM's typical-only timing inside the FF model.
- The LEF abstract covers the die on M1 to M9 with one obstruction per
  layer, and the signal pins lie inside it on M4 and M5. The parent route
  of ``tests/views/lef_route.tcl`` reaches every sampled pin of the
  abstracts of runs r08, r10 and r15 with no violation, because each pin touches the die edge. A pin set back from the edge cannot be
  reached. The parent has no power grid, so the M9 supply pins are not
  exercised, and routers other than OpenROAD's were not tried. The
  obstruction starts 0.085 um above the die's south edge, as the abstract
  writer gives it, and a parent route in that strip was not tried.
- The wire ECO's rule that counts a router marker against the change
  (``flow/eco_markers.tcl``) is tested on a hand-written report
  (``make check-eco-markers``): one marker on a new cell and two on
  rerouted nets, one with an escaped bus name, must count, and one on kept
  nets must not. The test failed when the rule was changed to ignore cell
  sources. Dropping the unescaping of bus names did not fail it, because
  the list parsing already removes the backslashes, so that step is
  redundant rather than untested.
- ``make report-clock-phase`` has run only on the placed database, with
  ideal clocks and placement estimates, and not yet on a routed database
  with its SPEF. With an SDC that adds inter-clock uncertainties of 40 ps
  setup and 20 ps hold from ``reg_clk`` to ``core_clk`` and 5 ps hold back,
  the slacks fell by 15 and 12 ps and rose by 3 ps, and the limits took
  back only the 15 and 12 ps above the clocks' own 25 and 8 ps. A SPEF
  written for another database is read with warnings only, and the report
  does not check that every net is annotated. Paths start at register and
  SRAM clock pins, so a path from an input port on one clock to a register
  on the other is not counted (the functional SDC has none).
