Run r01: first synthesis and the sizing parameter
=================================================

The whole design was synthesised with the flow's synthesis stage
(``flow/synth.tcl``: Yosys with read_slang, flat, LVT cells at SS, flops
mapped to DFFHQN for the later scan swap) at each accepted value of
``DISPARITY_RANGE``, before scan, taps and repair.

=====================  ==========  =======  =================
DISPARITY_RANGE        cells       flops    cell area (um2)
=====================  ==========  =======  =================
128                    109,396     not read 25,000
112                    101,436     17,488   23,939
96                     93,695      16,009   22,900
=====================  ==========  =======  =================

The cell counts include the eight SRAMs. Macro area is 11,236 um2 in every
case.

Diagnosis
---------

The plan expected 50,000 to 55,000 placed cells at 128. The measured count is
about twice that, for three reasons that the report shows:

- about 13,400 single inverters, most of them on flop outputs, because the
  kit's scan-compatible flops have only an inverting output and a flop that
  feeds another flop directly (the accumulator rings, row buffers and
  pipelines) keeps its inverter;
- about 4,400 two-input buffers, most of them in chains that the synthesis
  script's final buffering left behind;
- the control units (band writers with their write queues, the
  cross-check's disparity tables and the luma transfer) take about 4,800
  flops against the plan's 3,000 or so.

Decision
--------

``DISPARITY_RANGE`` is set to 96, the accepted value nearest 50,000 placed
cells. The planned size of about 50,000 cells is corrected in the
specification to the measured figure; nothing was padded or cut to reach it.
The buffer chains and flop-output inverters are left to the synthesis script
as an open item.

Flops at 96 by unit, counted from the instance names of the flat netlist:
color-to-mono array 3,077, mono-to-color array 2,837, gradient readers 1,749
and 1,748, the matcher's own window, target and schedule registers about 520,
cross-check 1,441, band writers 1,111 and 1,018, luma transfer 847, bank
control 173 and 183, sequencer 116 and registers 36. Another 1,148 flops lost
their names in synthesis. There are 241 clock gates.
