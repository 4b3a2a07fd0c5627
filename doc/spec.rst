Ieper-DPE specification
=======================

Ieper-DPE is the stereo luma-transfer engine of a dual-camera ISP. It takes
rectified luma from the mono and the color camera in vertical stripes, finds
one disparity per 8x8 block in both directions, checks each match both ways,
and replaces color luma with gain-corrected mono luma wherever the match holds.
It is one flat hard macro, ``ieper_dpe``, in ASAP7 at 1.2 GHz, with eight
256x128 SRAMs and a disparity range of 96.

The planned size was about 50,000 placed cells. The first synthesis counted
93,695 cells at a range of 96 and 109,396 at 128 (run r01), so the range was
set to 96, the accepted value nearest the plan, and the planned size is
corrected to about 93,000 placed cells (run r02). The clock trees, hold
buffers and tie cells bring the routed layout to 100,402 cells (run r15).

This document is the specification that the reference model, the RTL and the
testbench are written from. The ports, registers and handshake rules are in
the Ieper-DPE interface specification.

Stripe geometry
---------------

A stripe is ``W`` columns wide, where ``W`` is the register ``STRIPE_WIDTH``:
a multiple of 8 from 136 to 640. Columns 0 to 127 are the search margin and
columns 128 to W-1 are the output columns, so every line gives W-128 output
pixels. A band is 8 lines, and a block is 8 lines by 8 columns. Block ``b``
covers columns 8b to 8b+7, so a band holds ``NB = W/8`` blocks, of which
blocks 0 to 15 are margin blocks.

The color camera is the left one, so a color pixel at column x is matched with
mono at column x - d. The disparity ``d`` runs from 0 to ``D - 1``, where ``D``
is the RTL parameter ``DISPARITY_RANGE`` (96, 112 or 128). The lanes of an
array are ``LANES = D/8``.

Pixels outside the stripe take the value of the edge pixel:
p(c) = p(0) for c < 0 and p(c) = p(W-1) for c > W-1.

Arithmetic
----------

All values below are integers. ``>>>`` is an arithmetic shift (rounding toward
minus infinity).

Gradient of line r at column c, for each camera:

    g(r, c) = sat8((p(r, c+1) - p(r, c-1)) >>> 2)

where sat8 limits to -128..127. Gradients are formed for columns 0 to W-1 with
the edge rule above.

Color-to-mono cost of color block b at disparity d (``gc`` color, ``gm`` mono)::

    Ccm(b, d) = sum over r = 0..7, i = 0..7 of |gc(r, 8b+i) - gm(r, 8b+i-d)|

Mono-to-color cost of mono block m at disparity d::

    Cmc(m, d) = sum over r = 0..7, i = 0..7 of |gm(r, 8m+i) - gc(r, 8m+i+d)|

A mono-to-color candidate is excluded when 8m+7+d > W-1, because it reaches
past the stripe. An excluded candidate never wins. Candidate d = 0 is never
excluded.

Each array keeps the lowest cost over its candidates, and a tie keeps the
lower disparity:

- ``dcm(b)`` is the d with the lowest Ccm(b, d), for every output block
  (b >= 16). For b >= 16 no candidate reaches past column 0, so none is
  excluded. Color-to-mono results of margin blocks are not used.
- ``dmc(m)`` is the d with the lowest Cmc(m, d) over the candidates that are
  not excluded, for every block of the band, margin blocks included.
- The texture of color block b is ``T(b) = sum of |gc(r, 8b+i)|`` over the block.

Costs fit in 14 bits (64 x 255 = 16,320) and so does the texture (64 x 128).

Cross-check. Output block b (b >= 16) is valid when both hold:

- Ccm(b, dcm(b)) x 16 <= T(b) x THRESHOLD, and
- ``|dmc(m) - dcm(b)| <= 1``, where m = floor((8b - dcm(b)) / 8), the mono
  block that holds column 8b - dcm(b).

A block with zero texture is valid only when its best cost is zero.

Luma transfer. For output pixel (r, x) of block b = floor(x/8):

- valid block: Y = clip10(((pm(r, x - dcm(b)) x GAIN + 512) >> 10) + OFFSET),
  with the occlusion flag 0;
- otherwise: Y = pc(r, x), the color pixel, with the occlusion flag 1.

GAIN is unsigned 12 bits and OFFSET signed 10 bits. clip10 limits to 0..1023.
The output word is TDATA[9:0] = Y, TDATA[10] = occlusion flag, TDATA[15:11] = 0.

Frames, bands and output order
------------------------------

Each camera's stream is taken apart into frames, lines and bands by counting:

- After reset, each input accepts and discards pixels until its first pixel
  with TUSER high.
- A pixel with TUSER high is column 0 of line 0 of a new frame.
- A line is exactly W pixels of the frame's width. TLAST is checked only: a
  TLAST on another column than W-1, or a missing TLAST on column W-1, sets the
  camera's line-error status bit, and the pixel counts as usual.
- Every 8 complete lines form a band. Bands are numbered from 0 within a
  frame.
- A start of frame that arrives while a band is partly received drops that
  partial band and sets the camera's start-of-frame-drop status bit. A
  partial band at the end of the input is held until the next start of frame
  or reset, which drops it.

A band is identified by its tag, the pair (frame, band number), where frames
are counted by start of frame on each input from reset. A band is matched and
output only when both cameras have received it complete. A band that only one
camera completed is discarded, and the unpaired-band status bit is set. The
output is therefore, in order, every band whose tag both cameras completed.

A complete band is discarded as soon as the other camera has started a later
frame or completed a later band. The status bit is recorded 3 ``core_clk``
edges after the edge that accepts the other camera's TUSER of the later
frame, or 5 edges after the edge that accepts the last pixel of the band or
of the other camera's later band (6 when W mod 10 = 2), whichever is later.
This holds when both inputs' beats go straight to the head of their inputs
and the last words are written without waiting for their bank pair. A match
or discard started in the same cycle delays the decision by one edge.

The output carries W-128 pixels per line, columns 128 to W-1 in order, lines 0
to 7 of each band, bands in order. TLAST is high on column W-1 of every line.
TUSER is high on the first pixel of the first band of each frame that is
output.

Configuration
-------------

The registers STRIPE_WIDTH, THRESHOLD, GAIN and OFFSET are captured once for
each frame, at the edge where the first of the two TUSER beats of that frame
is accepted. The camera
whose start of frame comes second uses the same captured copy for the same
frame. The copy travels with each band of the frame through matching and
output, so a register write never changes a band that is already in flight.

A camera can be at most one frame ahead of the other. A start of frame that
would put it two frames ahead waits, with TREADY low, until the other camera's
start of frame arrives.

Reset of one domain
-------------------

Both resets are synchronous and active low. Each reset pin is registered once
next to its pin, and the registered copy resets the logic. The readies and
valids of the reset's own interfaces are forced low, without a register, by
the pin and by the registered copy, so that no port accepts or presents a
transfer while any logic behind it is in reset.

``core_rst_n`` alone:

- clears every band, the pipeline, the status bits and the frame counters;
- holds ``s_mono_tready``, ``s_color_tready`` and ``m_luma_tvalid`` low while
  the pin is low and in the cycle after;
- leaves the registers unchanged;
- after it, each input discards pixels until its next TUSER, and the output
  resumes with the first band of that frame, with TUSER. A line that was being
  sent when the reset came is not completed.

``reg_rst_n`` alone:

- restores the register defaults and clears the status bits;
- holds the AXI4-Lite ready and valid outputs low while the pin is low and in
  the cycle after; a transaction that was started before is lost;
- leaves the frames in flight unchanged, since they keep their captured
  configuration.

Stalls
------

With both inputs offered one pixel per cycle, with their starts of frame
within 32 cycles of each other, and with TREADY high on the output, the
inputs never stall. This skew tolerance has a small margin. In a frame of
four bands at W = 320, started from idle, the first stall cycle comes with
mono 40 cycles ahead or color 41 cycles ahead at DISPARITY_RANGE 96, and
with mono 37 or color 38 cycles ahead at 128. These were measured with the
testbench's ``skew`` run and ``+skew_small`` at commit ``cda07da``, as the
Verification document describes in its section Running.

An input stalls (TREADY low) only:

- while the bank pair it would write still holds a band whose matching or
  output has not passed the words to be written, for example when the output
  is held off;
- when the other camera lags by more than the skew tolerance;
- at a start of frame that would put it two frames ahead. The TUSER beat
  itself is accepted and held, and TREADY is low from the next beat. TREADY
  is high again in the third cycle after the edge that accepts the other
  camera's TUSER, and later only while that TUSER waits behind a stalled beat
  of its own input. The hold sees the other camera's start of frame one edge
  after the pins do, so a start of frame accepted at the next edge after the
  other camera's, which does not put its camera two frames ahead, still sees
  TREADY low for one cycle;
- after a change to a narrower stripe width, until the last wide band has
  been output. The total stall on each input after a width change from W1 is
  at most 16 x W1 cycles.

Bank words and addresses
------------------------

Each camera has four ``fakeram_256x128`` banks. The bank index is {band pair,
line parity}. Bands of a camera alternate between pair A and pair B; the pair
toggles once for every band received complete and is never reset by a start
of frame. Pair A is first after ``core_rst_n``.

Word ``w`` of a line holds:

=========  ==========================================
bits       content
=========  ==========================================
99:0       p(10w+i) in bits 10i+9 to 10i, i = 0..9
109:100    p(10w-1)
119:110    p(10w+10)
127:120    zero
=========  ==========================================

with the edge rule for columns outside the stripe. So every word forms its
ten gradients without the next word. A line has ``NW = ceil(W/10)`` words,
and the address of word w of line l of a band is {l[2:1], w[5:0]}: four lines
of 64 words fill the 256 words. No read address passes word NW-1.

The writer writes word w when pixel 10w+10 arrives, and the last word of a
line when its last pixel arrives.

Matching engine interface
-------------------------

The matching engine (``dpe_matcher``: schedule, two gradient readers and two
SAD arrays) is started by the sequencer once for each band, and reads both
cameras' banks through ``dpe_bank_ctrl``.

Each camera has two matching read channels, even and odd, for the even and
odd lines of the band pair being matched. A request is presented in cycle t
(enable and 8-bit address); the bank control registers it in the bank address
register at edge t+1, the SRAM is accessed at edge t+2, and the word is in the
channel's read-data register, on the channel's read data, during cycle t+3.
Matching reads have priority; the bank pair being matched is never written or
read for output.

Each band is matched in NB x 64 cycles. Both arrays report one result per
block of the band, in block order: color-to-mono gives dcm(b), the best cost
and the texture; mono-to-color gives dmc(m). Results of color-to-mono margin
blocks are not defined.

Matching schedule
-----------------

A lane evaluates one disparity for one block row per cycle. A pass covers
LANES consecutive disparities, so a block takes 8 rows of 8 passes, 64
cycles, whatever the range. Rows are the outer loop and passes the inner loop.

Block b, row r is read from the bank of line parity r mod 2 as one stream of
at most S words (below) in 15 cycles, and lands in row buffer r mod 2 of its camera:

- mono, for the color-to-mono window: the words that hold columns
  max(0, 8b-D+1) to 8b+7, from the highest word down, because the
  color-to-mono passes move left;
- color, for the mono-to-color window: the words that hold columns 8b to
  min(W-1, 8b+D+6), from the lowest word up.

A row stream has at most ``S = floor((D + 15)/10) + 1`` words (12 at
D = 96, 15 at D = 128). Consumption of a row starts S - 7 cycles after its
first word lands (5 at D = 96), so pass 7 of the longest stream reads its
last word in the cycle after it lands, and every earlier pass finds its
gradients loaded. The next row of the same buffer lands 16 cycles after the
first, when consumption has ended, so two row buffers per camera suffice.

The bank address register to lane input register path counts five clock
edges: the SRAM access, the read-data register, the row buffer (gradients
formed on its input), the window register and the lane input register.

Clocking and test
-----------------

``core_clk`` runs every unit except the register file, which runs on
``reg_clk``. The two clocks are phase aligned, so every path between them is
timed as a synchronous path, with the difference of their insertion delays as
skew and 40 ps of phase error at the pins as inter-clock uncertainty. Both
enter at the middle of the north edge and both trees are built to
one latency target.

The trees are held to these targets on the routed layout
(``flow/check_final.tcl``, ``make check-final``):

=============================================  ====================
item                                           target
=============================================  ====================
skew within a clock, at SS and at FF           at most 50 ps
core_clk minus reg_clk mean insertion          within 25 ps
SRAM clock ahead of its bank registers, FF     30 to 70 ps
=============================================  ====================

The skew bar is set from the designed tree below, which reached 37.4 ps at
SS on the signed-off run r15, with 10 ps of room for a different route. The
tree builder's own tree gave 77.2 ps (run r10), under a bar of 83 ps, a
tenth of the core_clk period. The insertion bar is the
setup uncertainty. The SRAM model needs 50 ps of hold on its inputs, so each
SRAM clock is taken from the tree about 50 ps ahead of the registers that
drive it, and 20 ps either side is allowed. The SRAM's clock buffer is tried
on the four tree nets that come nearest by estimate, and the one that
measures nearest 50 ps is kept, since the estimate leaves out the wire to
the buffer.

Clock gates (``dpe_clock_gate``, the kit's integrated clock gate) sit in front
of each lane group, the row buffers and the accumulator rings, enabled by the
matching schedule, with ``scan_en`` as their test enable. The color-to-mono
lanes are gated off during the 16 margin blocks of every band.

The clock tree is designed from the floorplan (``flow/clock_trunk.tcl``,
``CLOCK_TREE=trunk``); ``CLOCK_TREE=stock`` gives the tree builder's own
tree below the pin, as on run r10. An H-tree runs from the ``core_clk`` pin to 16 taps,
three buffers and the same wire length each from the root, with the lower
taps in the bank-register channels, the upper ones over the slice-column
groups and the east column on the east strip. The tree builder makes only
the local trees below the taps and the clock gates. Clock gates sit at the
centre of their registers and are copied per tap when their registers
spread over several taps. At the tree stage every group of registers that
is early on the latest by more than a buffer's delay is delayed in front of
its branch. At global route the tree is balanced again on the routed
estimate, into a 36 ps window at SS (``CLOCK_ROUTED_SKEW``), by resizing,
removing or adding delay buffers with measured steps of 2 to 25 ps.

``reg_clk`` has its own small tree with a chain of delay buffers at its pin
that matches its mean insertion to ``core_clk``'s. After the balance at
global route the chain is set again so that ``core_clk`` minus ``reg_clk``
lies at 8 ps (``CLOCK_ROUTED_GAP``), because the route moves ``core_clk``
earlier than ``reg_clk`` along its long trunk wires (16.6 ps more on run
r12). Global route charges every wire its layer's mean capacitance per um,
and the trunk wires, with few neighbours, extract about a quarter lower
(0.183 against 0.139 fF/um on run r15), which lightens the load on the
trunk buffers.

=============================================  ==============  ==============
designed tree, run r15 (signed off)            SS              FF
=============================================  ==============  ==============
``core_clk`` skew, tree stage                  51.9 ps         27.6 ps
``core_clk`` skew, global route                34.1 ps         27.3 ps
``core_clk`` skew, routed                      37.4 ps         29.7 ps
``core_clk`` mean insertion, routed            392.4 ps        240.9 ps
``reg_clk`` mean insertion, routed             404.1 ps        235.9 ps
SRAM clocks ahead of their bank registers      46.4 to 85.7    33.1 to 53.7
=============================================  ==============  ==============

The aim was 40 ps of skew at SS, which runs r14 and r15 meet and run r13
missed by 0.9 ps. What is left sits between register groups that no change of
their branch brings into the window at global route, and in the route's
shift of whole branches against the estimate.

On a common tree the bank registers would give about 25 ps of hold at the
SRAM inputs at FF (an estimate, from the typical-only SRAM model, found in the
design review, item R9). The SRAM-to-read-data stage has the slack to absorb
the early clock.

The design is full scan with synchronous resets and clock gating. Flops are
the kit's SDFH scan flops, which have only an inverting output, so chains
invert. There are 16 chains: 15 on ``core_clk`` balanced by length and one
holding the ``reg_clk`` flops. No chain mixes the clocks, so no lockup latch
is needed. Scan shift runs at 100 MHz.

Flops, clock buffers and port buffers are LVT, and timing repair may pick
SLVT for up to 35% of the cells. The hold ECO on the routed database uses RVT
as well. A cell on a path with less than 5 ps of hold slack moves one
threshold voltage slower (SLVT to LVT, LVT to RVT). Its layout differs only
in the threshold implant, so no wire changes. The
flop at the end of the path is moved only when no cell before it can be, and
only where setup keeps 30 ps at SS. A path under the 5 ps setup margin
gets faster twins (RVT to LVT, LVT to SLVT, flops excepted), one cell at a
time until it meets the margin, and a swap is undone where hold falls under
its margin. In run r08 this put 54 logic cells (44 of
them buffers) and 4 flops on RVT, on the paths with less than 5 ps of hold
slack in the flow's own timing, in run r10 7 buffers and 2 flops, and in
run r15 4 cells. An ECO route of this die took 9,025 s (run
r06) against 10,739 s for the first route (run r05), which is why the ECO
does not add hold buffers. The hold swaps and the setup repair run in
rounds until a round changes no cell, at most four, and the stage fails if
the fourth still changes one.

Hold delay is added at the tree stage and again at global route, to
``HOLD_MARGIN`` on every path and to ``PORT_HOLD_MARGIN`` on input port
paths, whose budgets move with the route more than register paths do. A
port path gets its delay buffer in front of the register pin that ends it.
Each port budget counts from the register nearest the mean clock arrival
at the time the SDC is read, and sign-off reads it after extraction. Global
route therefore reads the SDC again on its own parasitics and after the
clock balance, and the ECO after the route's extraction. Read at load,
before any parasitics, the budget of ``scan_in[14]`` counted from a
register 6.8 ps later at FF than sign-off's (run r14).

Long input wires that cross the empty north corners of the core read about
twice their routed delay at global route. The estimate charges one
capacitance per um on each layer, 0.189 fF/um on M4, near the routed
die's mean of 0.175 fF/um, while a wire without neighbours extracts at 0.07
to 0.10 fF/um. The wire from the ``scan_in[14]`` port buffer to its chain's
first flop reads 44.6 ps by estimate and 22.3 ps routed at FF (26.7 fF
against 13.3 fF, run r15). Hold on such a path is read that much too well
at global route, and the 25 ps port margin covered it on run r15.

A change that needs wires, such as a hold buffer or a metal fix, is made by
the wire ECO stage (``make eco-wires``) from a Tcl file of edits on a routed
database, in a folder of its own. Every placed cell is locked while the
new cells are legalized, and only the nets whose pins changed or whose
cells are new lose their wires. The router sees only the nets within 30 um
of those, and its route ends after iteration 1, because the later
iterations rip up nets that have wires. The stage fails on a router marker
that involves a changed net or a new cell, and the routed DEF is compared
with the one before, net by net. Three hold buffers on run r13's route
routed this way in 33 minutes at 4 threads (run r13c), and three on the
signed-off final database in 29 minutes, with its fill taken out and put
back (run r15c).

Band timeline
-------------

Band k fills during period T(k) of 8W cycles, is matched during T(k+1), and
is sent out from early in T(k+2), while band k+2 writes into the same pair.
The latencies below are in core cycles.

==============================================  ===============================================================
step                                            latency
==============================================  ===============================================================
pixel 10w+10 accepted to SRAM write of word w   5 edges (queue empty)
last pixel of a band to start of matching       5, or 6 when W mod 10 = 2 (W = 152, 192, ..., 632)
start of matching to request of block b row r   2 + 64b + 8r
request to word in the read-data register       3
first word landed to pass 0 of the row          S - 7 (5 at D = 96)
start of matching to result of block b          82 + 64b (D = 96)
last result to output start                     12
output start to first output beat               9, counted to the edge at which the beat is taken (TREADY high)
==============================================  ===============================================================

Write queues. Each writer passes its words through a short queue, and a word
leaves the queue only when its bank slot may be written: the pair is free, or
it is held for output and the output has passed that word. The output of
band k starts its fetch about 34 cycles after band k+2's first pixel
arrives, and it reads mono words down to D-1 columns left of the block being
sent, so the first mono words of line 0 may have to wait. With aligned
cameras at D = 96 the schedule checker finds no wait needed (4 words at
D = 128). A camera that leads adds one queued word per 10 cycles of lead. The
mono queue has 7 entries and the color queue 6, which hold the skew
tolerance above. Color words 0 to 2 can arrive while their pair is still
being matched, which is never written, so color needs a queue as well. Color
words below column 128 are never read by the output, so up to 12 of them may
enter a held pair before its output starts.

Overwrite safety. A word of a pair under output is written only when the
output has passed it, so no word is overwritten before its last read, for any
disparity. The schedule checker (``model/schedule.py``) asserts this, the
bank slots and the five-edge path cycle by cycle for every disparity, and
fails on the unsafe schedule that starts consumption one cycle after the
first word lands.

Floorplan
---------

The outline is derived from the measured cell area, at 56% starting
utilization and a 1.5:1 core with the long edge horizontal. At the placement
run at DISPARITY_RANGE 96 (run r03):

=====================================  =============
item                                   value
=====================================  =============
standard cells after synthesis, scan   13,097 um2
eight SRAMs (16.72 x 84 um)            11,236 um2
core at 56% (24,332 / 0.56)            43,451 um2
core (on the site grid)                255.3 x 170.6 um
die (2.16 um pin margin each side)     259.6 x 175.0 um
=====================================  =============

RTL freeze
~~~~~~~~~~

The outline was fixed at RTL freeze (commit ``e138b9c``) from the measured
area, at 56.4% starting utilization. The RTL has changed since, last at
commit ``5467c04`` to mend faults that failing tests showed, and fills 54.7%
of the outline at the floorplan of run r18. Synthesis maps it about 3%
smaller although it adds logic: in trial syntheses, single changes to the
matcher's word limit moved the mapped cell area by 3 to 6%. The 56% target
is open, since a new outline means a new floorplan. Later RTL changes need a reason from a
report, a review or a failing test.

The outline above is the frozen one, and can join the limits as a goal.
Measured areas at freeze:

=====================================  ==============  ======
item                                   area            run
=====================================  ==============  ======
standard cells after synthesis, scan   13,097 um2      r03
standard cells routed                  14,021 um2      r05
standard cells after the ECO           14,051 um2      r06
standard cells routed, hold margin 15   14,432 um2      r07
eight SRAMs                            11,236 um2      r03
core (255.312 x 170.640 um)            43,566 um2      r05
die (259.632 x 174.960 um)             45,425 um2      r05
=====================================  ==============  ======

- The eight SRAMs stand upright in one row on the south core edge, the four
  mono banks on the west half and the four color banks on the east half.
  Their pins are all on one vertical edge, so each pair is placed facing
  (the west one mirrored, MY, the east one R0) around a 12 um channel that
  holds the bank registers. Pairs are 8 um apart.
- The row buffers sit above the banks of their camera. The color-to-mono
  array sits above the mono banks, because its window comes from mono, and
  the mono-to-color array above the color banks. The 64-bit target crosses
  between the arrays.
- The lane registers are placed by script in bit-slice columns, one column
  group per lane, the lane input register at the bottom and the accumulator
  ring at the top, and fixed; the rest of the logic is placed around them.
- Cross-check, sequencer and luma transfer take the east strip next to the
  output pins.
- Pins: the pixel inputs on the west edge and the luma output on the east
  edge, both in the upper 35% of their edge, above the SRAMs; the register
  interface, ``reg_rst_n`` and the scan ports on the north edge; both clocks
  and ``core_rst_n`` at the middle of the north edge. ``core_rst_n`` gates
  the stream readies on the west edge and the output valid on the east edge
  without a register, within 833 - 250 - 375 - 25 = 183 ps, which a pin on
  the west edge missed by 40 ps (run r02).
- Signals route on M2 to M7. The grid has M1 and M2 rails, M5, M6 and M7
  straps, and an M8 and M9 mesh that carries the supply pins; the SRAMs' M4
  supply pins are strapped on M5. The M1 and M2 rails are joined by via
  arrays along their length, 3.03 million cuts packed at 36 nm (run r10), or
  about 0.25 million at a 0.432 um pitch (``RAIL_CUT_PITCH``, run r12, IR
  drop 2.46%).

``flow/place_slices.tcl`` writes the site of each lane register to
``4_slices.sites``, an instance and its x and y in database units a line.
``flow/slice_report.tcl`` measures every register against its site after
detailed placement and on the final database, and writes
``reports/7_dpl.slices`` (``make flow``, CI) and ``reports/final.slices``
(``make views``, ``make signoff``). A report has a line a register, then a
summary::

    <instance> <lane> <column> <bit> <site x> <site y> <x> <y> <displacement>
    slices: <n> registers, <n> missing, largest displacement <d> um, <n> over the limit of <limit> um

Places and displacements are in um. The lane is the array and lane number,
such as ``cm[3]``, the column counts from 0 at the west of the lane's group,
and the bit is the register and its index, such as ``acc_q[17]``. A register
that is gone reads ``- - missing`` in place of its position and displacement.
The script fails when a register is missing or more than
``SLICE_DISPLACEMENT_LIMIT`` (1 um) from its site, and when the sites file is
missing, empty or has a line it cannot read. A failing report is left as
``<report>.failed``, so that make builds it again.
