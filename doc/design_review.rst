Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation at full rate, limits, errors and mode changes, and the area,
timing, pin and power budgets. Each fault below was shown with a failing case
and the plan was changed as stated. The budget part of that review is not
complete: its report ends after its fourth fault, so the budgets that it
did not reach were not reviewed.

A second reading of the plan added R12 to R16. Each was turned into a directed
test or an assertion and run on the design as it stands. R17 was found by the
first placement run. R18 to R22 came from reading the signed-off run r10, its
records and its stage scripts, and R23 to R26 from the closure runs r12,
r13 and r14, R27 from the release run r16, and R28 from simulating the RTL
against the specification with the output held off.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Uniform scene at d = 40. Color block at column 128 looks up mono
       column 88, in the margin, where no mono-to-color result was computed,
       so 40 of 512 output columns always passed color through.
     - high
     - Both arrays match all W/8 blocks, margin blocks included, in exactly
       one band period. Color-to-mono lanes are clock gated in margin blocks.
     - bench run ``arith`` (textured scenes at d = 40, 90 and 95, left
       output blocks valid and equal to the model)
   * - R2
     - Output of band k against band k+2's writes into the same pair. At
       line 0 and d = 127 the mono writer reaches column x - d before the
       output has read it.
     - high
     - Mono line-0 words wait in a short queue, and every write to a pair
       under output waits until the output has passed that word.
     - schedule checker (``model/schedule.py``) for every d; bench runs
       ``workload`` and ``arith`` (d = 95, the largest at a range of 96)
   * - R3
     - Gradient at a word boundary: g(130) needs p(131) from word 13 and
       p(129) from word 12, an extra register stage.
     - high
     - Each word stores its two outer neighbours in bits 119 to 100 and is
       written one pixel after its last own pixel.
     - bench run ``arith`` (steps at columns 10w - 1 and 10w + 10); the
       five-edge count in the specification, Matching schedule
   * - R4
     - Gradient at column W - 1 needs p(W): at W = 640 that is word 64,
       which aliases to line + 2, at W = 136 an unwritten word.
     - high
     - Edge rule p(-1) = p(0), p(W) = p(W - 1), carried in the neighbour
       fields. No read passes word ceil(W/10) - 1.
     - bench run ``arith`` at W = 640 and W = 136 with distinct edge pixels
   * - R5
     - A 1,080-line frame has 135 bands. If a start of frame clears the band
       parity, the next frame's band 0 writes the pair still being matched.
     - high
     - The pair toggles once per band received and is never cleared by a
       start of frame.
     - bench run ``sof_midband`` (back-to-back frames of 3 bands)
   * - R6
     - ``core_rst_n`` falls while ``s_mono_tvalid`` is high and the
       registered TREADY still accepts a beat that the reset loses; with
       ``reg_rst_n`` alone an AXI4-Lite write waits for BRESP forever.
     - high
     - Each reset pin forces its interfaces' readies and valids low without
       a register. The reset pins have a 250 ps input budget.
     - bench runs ``reset_core`` and ``reset_reg``
   * - R7
     - Stripe width 640 followed by 136: the inputs stall for about 6,200
       cycles while the wide bands drain.
     - medium
     - The specification bounds the stall at 16 x W1 cycles.
     - bench run ``width_change`` (measured stall against the bound)
   * - R8
     - Frame height not a multiple of 8 leaves a partial band with no
       stated outcome.
     - medium
     - A start of frame in mid-band drops the partial band and sets a
       status bit; a partial band at the end of input waits for the next
       start of frame or reset.
     - bench run ``sof_midband`` (status checked), which passes in the
       bench and gate-level checks of the whole sign-off runs r06 and r08
   * - R9
     - SRAM input hold at FF: the model needs 50 ps plus 8 ps uncertainty,
       the bank registers give about 25 ps on the same tree.
     - medium
     - SRAM clock pins taken about 50 ps ahead of the bank registers.
     - clock-tree run record r04 (SRAM clocks 30 to 75 ps ahead, 3,112
       hold buffers); run r06, where hold at FF passes at sign-off with
       extracted parasitics, SRAM pins included, although three SRAM clocks
       are only 18 to 21 ps ahead (run r05); run r07, with a wider choice
       of tree nets, puts seven SRAMs 33 to 58 ps ahead and mono bank 0
       22.8 ps (an open item), and sign-off hold at the SRAM pins passes
       there and in run r08 (an estimate, as the SRAM's hold requirement
       comes from its typical-only model); run r09 tries the nearest taps
       with the buffer in place and puts all eight 48.6 to 60.2 ps ahead at
       the tree stage; run r10, from a clean checkout, keeps them 48.8 to
       60.9 ps ahead after the route, with sign-off hold met at FF
   * - R10
     - Flop recount at 128 disparities gives about 15,600, so the cell count
       is likely above 50,000.
     - medium
     - Size set at the first synthesis from the measured count.
     - first synthesis run record r01 (cells at each range, flops per
       unit)
   * - R11
     - ``core_clk`` entering on the west edge puts the east output registers
       and the ``reg_clk`` tree far apart in insertion delay.
     - medium
     - Both clocks enter at the middle of the north edge and share one
       latency target.
     - clock-tree run record r04 (core_clk 313 ps and reg_clk 317 ps of
       insertion at SS, 188 and 184 ps at FF); hold between the clocks
       passes at FF in the sign-off of runs r06, r08 and r10, and ``make
       check-final`` gives core_clk 297.4 ps (r06), 297.6 ps (r08) and
       298.0 ps (r10), and reg_clk 308.4 ps (r08) and 308.2 ps (r10) of
       insertion at SS
   * - R12
     - Color is 100 pixels ahead of mono when both are cut and restarted
       with TUSER. Color keeps band 10, mono drops it, and every later band
       is matched against the wrong partner until reset.
     - high
     - Every band carries a tag (frame, band number). Only bands with equal
       tags are matched; a band whose partner was dropped is discarded with
       the UNPAIRED status bit.
     - bench run ``sof_midband`` (cameras cut at different points), and the
       directed segments of run ``frames_ahead`` (bands that can never be
       paired, with either camera ahead)
   * - R13
     - ``core_rst_n`` low for one cycle: with the pin registered, the ready
       flop still holds 1 in the cycle after the pin rises, and a beat is
       accepted by logic that is still in reset.
     - high
     - Readies and valids are gated by the pin and by the registered reset.
     - bench run ``reset_core`` (TREADY low in reset and in the cycle
       after)
   * - R14
     - A register write lands between the two cameras' starts of frame, so
       each camera could capture a different width for one frame.
     - high
     - One configuration is captured per frame, at the first start of
       frame; the other camera uses that copy.
     - bench run ``frames_ahead`` (color a frame and a half behind, so
       every frame's registers are rewritten before color's start of
       frame) and ``regs_midframe``
   * - R15
     - After ``core_rst_n`` in mid-line, the first pixel accepted could be
       taken as column 0 of line 0.
     - medium
     - Each input discards pixels until its next TUSER; the output resumes
       with a start of frame.
     - bench run ``reset_core``
   * - R16
     - Row consumption starting one cycle after the first word lands reads
       words that have not landed (pass 7 of a 15-word row needs word 14).
     - high
     - Consumption starts S - 7 cycles after the first word lands (5 at
       D = 96, 8 at D = 128). The output latency and the mono queue follow
       from that schedule.
     - schedule checker (consumption delay; it fails with a delay of 1)
   * - R17
     - ``core_rst_n`` on the west edge, as planned, gates ``m_luma_tvalid``
       on the east edge without a register: 250 ps input and 375 ps output
       delay leave 183 ps, and the wire across the die takes 175 ps of it.
     - medium
     - ``core_rst_n`` moves to the middle of the north edge beside the
       clocks, and the stream pins to the upper part of their edges.
     - placement run records r02 (-40 ps from the west) and r03
   * - R18
     - The clock tree is the tree builder's own: 77.2 ps of ``core_clk``
       register skew at SS on the signed-off layout (run r10), against the
       project's own limit of 83 ps, so every short register path needs hold
       delay.
     - medium
     - An H-tree trunk from the ``core_clk`` pin to 16 taps, clock gates at
       their registers and copied per tap when spread, and delay buffers on
       early branches (``CLOCK_TREE=trunk``). The aim is 40 ps at SS.
     - run r11: 44.8 ps at the tree stage and 55.8 ps at global route.
       Run r12, routed: 49.7 ps at SS and 35.1 ps at FF. The limits were
       the balance's 32 ps step and the trunk's centre net, which the
       global router reaches the east quadrants with 9 ps late. A second
       balance on global-route wires, with 2 to 25 ps steps
       (``CLOCK_ROUTED_SKEW``), gave 39.0 ps at global route and 40.9 ps
       at SS and 32.7 ps at FF on the routed layout (run r13). The aim of
       40 ps is missed by 0.9 ps. The lane 8 and 9 leaves of the
       color-to-mono array stay 3 to 4 ps late, where no change of their
       branch fits the window. The designed tree's skew limit is 50 ps.
       Run r14: 34.1 ps at global route, 36.5 ps at SS and 29.9 ps at FF
       routed, within the aim. Run r15, signed off: 37.4 ps at SS and
       29.7 ps at FF. The designed tree is the default and the skew limit
       is 50 ps
   * - R19
     - Hold is repaired with a 15 ps margin on every path: 8,517 hold
       buffers at the tree stage (run r10), while the loss from global route
       to sign-off came on the scan-in port paths (22.9 ps, run r07).
     - medium
     - 5 ps on all paths and 25 ps on input port paths
       (``PORT_HOLD_MARGIN``), the rest by the ECO on the routed database.
       After run r12's measured loss, 10 ps on register paths.
     - run r11: 2,545 + 84 hold buffers at the tree stage. Run r12,
       measured by path class (``make hold-classes``): port paths kept their
       hold (+7.8 to +5.6 ps at FF), and register-to-register scan paths
       lost about 8 ps, to -6.8 ps on 37 direct QN to SI paths. Run r13,
       with 10 ps: 4,599 + 74 hold buffers at the tree stage, hold +9.4 ps
       at FF at global route and -0.0 ps on one endpoint after the route,
       which the ECO's 42 swaps took to +5.1 ps. Run r14: hold +9.8 ps at
       FF at global route, but -5.5 ps at FF at sign-off on the port path
       from ``scan_in[14]``, whose flop is clocked 34.4 ps after the port
       budget's reference register and got no hold buffer at global route.
       Checked on r14's databases: the flow picked that reference
       register when it read the SDC, before its parasitics, and took one
       6.8 ps later at FF than sign-off, which reads the SDC after
       extraction. Global route and the ECO now read the SDC again on their
       parasitics. Run r15: the path got a port hold buffer at global
       route and is no longer among the worst; worst hold +4.1 ps at FF
       on a register path, signed off
   * - R20
     - Synthesis leaves 4,729 buffers (run r01 counted about 4,400), which
       serve no function: fanout trees from ABC's ``buffer -c``.
     - low
     - ``flow/abc.script`` drops ``buffer -c``; repair buffers from placed
       loads. The flop-output inverters are classified in the run r01 record.
     - run r11: 43 buffers left (tie cells to constant ports), 295 fewer
       cells at detailed placement, sign-off ``equiv`` and ``rtl`` pass
   * - R21
     - The ECO repairs setup after its hold swaps and never repeats the hold
       swaps, so it does not converge by construction.
     - low
     - Hold swaps and setup repair run in rounds until a round changes no
       cell, at most ``ECO_ROUNDS``, and the stage fails at the bound.
     - ECO stage on run r10's routed database: the same 9 swaps as r10 and
       an empty second round; with ``ECO_ROUNDS=1`` the stage fails
   * - R22
     - The detailed route takes 41.2 GB of the machine's 47 GB and 3.7 hours
       (run r10); one parallel route was killed for memory.
     - medium
     - Cause read from the router log and from routes of a band of the die:
       each batch of workers holds a copy of the shapes in its boxes until
       the batch ends, and 3.03 million M1-M2 rail cuts are half of those
       shapes. A 0.432 um cut pitch on the rail vias (``RAIL_CUT_PITCH``)
       and jemalloc for the router (``ROUTE_MALLOC``).
     - run r12: router peak 22.7 GB against 41.2 GB, route stage 8,198 s
       against 13,492 s, 0 violations, IR drop 2.46% at sign-off
   * - R23
     - The ECO swaps the flop that ends a hold path when no cell lies
       before it. On a direct QN to SI scan path that changes nothing: the
       capturing flops of 37 such paths were swapped and stayed at -6.8 ps
       at FF (run r12).
     - medium
     - The launching flop is swapped instead, which delays the data.
     - on r12's final database 37 launching flops to RVT gave 0 ps; on run
       r10's routed database the ECO is byte-identical. The ECO's own rerun
       on r12 (r12b) ended in a crash of the setup repair, not explained.
       With swaps undone below the setup margin (r12c) one endpoint is left
       at -1.0 ps at FF. Run r13: hold +5.1 ps at FF after 42 swaps
   * - R24
     - A net of 110 loads left by placement repair was within the slew
       limit by global-route estimate and 338 ps at FF after the route,
       against 320 ps (run r12). The ECO keeps wires, so it repairs no slew.
     - medium
     - A slew margin in the global-route repair (``ROUTE_SLEW_MARGIN``),
       for the second run. On r13's route the ECO with wires
       (``ECO_WIRES=1``) split the net with one buffer, but the router's
       first pass then found 1,683 violations on kept wires, and the run
       was stopped.
     - an SLVT driver on r12's final database gave 335.7 ps, so the wire
       needs splitting; a 10% margin at global route on r12's tree split
       the net on r12's tree. On run r13's tree the margin left it whole,
       and it reached 342 ps at FF on 20 pins. The net comes from placement
       repair, where its fanout should be split. Run r14, with a fanout
       limit of 64 and a 10% slew margin in placement repair
       (``REPAIR_MAX_FANOUT``, ``REPAIR_SLEW_MARGIN``): 937 buffers on 44
       nets, no net over 64 loads, and max slew met at sign-off
   * - R25
     - With the designed tree, ``core_clk``'s mean insertion fell 26.5 ps
       from global route to the routed layout and ``reg_clk``'s 9.9 ps, so
       the gap between them reached -29.9 ps at SS against the 25 ps of the
       project's check (run r12). The balance leaves ``reg_clk`` out. A
       likely cause, not checked: 583 clock nets of r12's tree carry the
       tree builder's double-spacing rule, whose lower coupling the
       global-route estimate does not see. Which of them belong to
       ``reg_clk`` was not counted.
     - medium
     - After the balance on global-route wires, the ``reg_clk`` delay chain
       at its pin is set again so that the gap lies at 8 ps within 8 ps at
       global route (``CLOCK_ROUTED_GAP``), about half of r12's shift over
       the route above 0.
     - run r13: -15.1 ps after the ``core_clk`` balance, 10.1 ps at global
       route after one chain buffer was removed, and -5.5 ps at SS and
       +9.0 ps at FF on the routed layout. Cause read on run r15's
       databases, with each group's routed parasitics put in one at a
       time: global route charges each layer's mean capacitance per um,
       while the trunk wires have few neighbours (0.183 fF/um estimated,
       0.139 routed) and the double-spaced nets none (0.196 and 0.136;
       ``reg_clk``'s delay chain 0.240 and 0.117). Of ``core_clk``'s
       -30.3 ps at SS the trunk gives -24.0 ps, mostly as lighter load on
       its buffers, and of ``reg_clk``'s -9.7 ps its chain gives -9.1 ps
   * - R26
     - OpenROAD's ``repair_timing -setup``, with the wires kept and only
       same-footprint moves, stopped with a segmentation fault on the
       routed databases of r12 and r13 whenever it found an endpoint under
       the ECO's 5 ps setup margin (one at 1.1 ps in r13), so the record run
       of r13 stopped in the ECO.
     - high
     - With the wires kept, the ECO repairs setup by faster
       threshold-voltage twins in its own script, one cell at a time until
       the path meets the margin, undone where hold falls under its margin.
       The crash itself is not explained.
     - run r13: one cell swapped, setup +1.1 to +5.4 ps at SS in the flow's
       timing
   * - R27
     - The release run r16, from stage inputs identical to the signed-off
       run r15, routed differently and failed the sign-off's comparison of
       the committed Liberty views with its rebuilt ones (98 entries at SS
       and 90 at FF outside 1%, such as a ``reg_rst_n`` setup constraint of
       177.6 ps against 182.9 ps). The tree stage had the same cells at the
       same places as r15's, but 13 of its 76 port hold buffers under each
       other's names, because they were added in the order of OpenSTA's
       pin handles, whose text holds memory addresses. The route's track
       assignment then saw another net order.
     - high
     - Port hold buffers are added in the order of their pin names, and
       OpenROAD runs with address randomization off. The release run is
       made again from a commit whose views come from a run of this flow.
     - two tree-stage sessions at one thread from r16's placement gave
       the same database byte for byte, with r16's reports, and two runs
       of the tree stage and global route at 8 threads with address
       randomization off gave the same databases byte for byte. Run r17,
       the full flow from a clean checkout, repeated both byte for byte,
       and so did a run of the two stages with address randomization on.
       r17 passed every sign-off check but the rebuilt comparison against
       r15's views, and its views are committed. A second detailed
       route from r17's global-route database at the same 12 threads
       wrote the same database byte for byte
   * - R28
     - Frame f: mono completes bands 0 and 1, color bands 0, 1 and 2, with
       W = 136. The output is held off after 24 beats of band 0, and both
       cameras send 15 frames of one pixel, then a frame of three bands.
       Color's band 2 of frame f waits for its bank pair and completes with
       the 4-bit frame number of f, which the sequencer reads as that of
       the new frame. It is paired with mono's new band 2 and output with
       TUSER. With 7 or 11 short frames it reads as newer, and both inputs
       stop until a core reset.
     - high
     - Each writer keeps, per bank pair, the number of frames its camera
       started since the band was tagged, saturating at 3. The cameras'
       counts never differ by more than one frame, so the order of a new
       band against every stored band of the other camera is exact when it
       is tagged, and the sequencer keeps it. Each color pair keeps whether
       its band is of the last matched band's frame, for TUSER.
     - the ``held_output`` segments of bench run ``frames_ahead`` (segments
       0 to 3 with 7, 11, 15 and 16 short frames during an output hold-off,
       segment 4 with a band that both cameras complete behind a long output
       fetch, and segment 5 with a color band tagged while a mono band two
       frames older waits for the same bank pair, its age 3 with mono one
       frame ahead). A reading of the change
       with a directed bench against the reference model (output holds of
       up to 90,000 cycles, 2 to 22 short frames, core resets in
       mid-traffic, tags at the same edge as matches and starts of frame)
       found no fault. A tag at the same edge as the end of an output fetch
       was argued, not simulated
