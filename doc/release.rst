Ieper-DPE release notes
=======================

Release 1.0 of ``ieper_dpe`` is not made yet. Its release run must be
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of the release
commit with an empty build folder, with ``SIGNOFF PASS``, and the sign-off
with ``--release`` must pass with nothing open.

Status
------

The design is signed off on run r15 (commit ``117ef3e``): ``SIGNOFF PASS``
with 29 checks passed, and every own check passed. The sign-off with
``--release`` passed on r15's build in its own checkout, with 31 checks
passed and nothing open. The first release run, r16 from commit
``7c06cbc``, failed on the rebuilt comparison of the two Liberty views
alone, because its route differed from r15's (run record r16, design
review R27). Run r17 of the current flow, from commit ``c890398``,
passed every check but the rebuilt comparison, which it made against
r15's views. Its views are now in ``views/``, and the rebuilt comparison
passes on its build (run record r17). The release run is to be made from
a commit with these views.

The RTL has since been mended for five faults found by simulation against
the specification, and the constraints carry 40 ps of pin phase error
between the clocks. Runs r18 and r19 lay out the mended RTL. Neither
reached a routed database that the flow accepts: r19's router left 5
spacing markers on double-spaced clock root nets, which its route repair
could not clear (run records r18 and r19). Release 1.0 is to be made from
the mended RTL, so r17's views below are not the release's.

Views of run r17
----------------

The views of run r17, from ``make views-manifest`` on its build. Those in
``views/`` are committed and compared with the rebuilt ones by the
sign-off (``[[rebuilt]]``). The others are build products of ``make
views``. The signed-off run r15 wrote the same LEF, SDC files and slice
report apart from their first line, and Liberty views whose entries
differ by up to 8.3 ps at SS and 7.1 ps at FF (the setup constraint of
``s_color_tdata[4]``), because its route differs from r17's.

=========================  ===========  ================================================================  =========
file                       bytes        SHA-256                                                           in views/
=========================  ===========  ================================================================  =========
``func.sdc``               3,082        61086b98a7c4fe96d11a18159ef3b67c7ced071b8e23c7789783f62e820344df  yes
``func_views.sdc``         3,012        82ec0f2a03f2d4df5fd763f857715f79aeeb6bcedde70355156ac29e78ab3643  no
``ieper_dpe.gds``          130,376,106  fe386a63989db97ada33587e7f2af2f3b670d173d2696fc4c9a78fbd587afa6c  no
``ieper_dpe.lef``          33,739       e20e433be01b3f9cc163613a092c5b26a1bb23203d7385483032bb5ea750a74c  yes
``ieper_dpe.scan_chains``  905,853      8666e1d7b2ebdd9ca2d9b553de0b717b2f2d3986d2d69c18e6d5995464671444  no
``ieper_dpe.slices``       620,145      2389f82270ccd2f859c7e16ce7ecf9aade73270475734b090119345faf47084c  yes
``ieper_dpe.v``            13,366,855   6df0b70f03f6bb9cef383a993ebb96b0d03105eb28ea835f2a08009c093ab4da  no
``ieper_dpe_FF.lib``       120,893      76916448a583b61ce378df53256c6aeedc472618c2d28d9b04fe1a055d9c34d9  yes
``ieper_dpe_FF.spef``      148,719,878  dffaa65db2cc899f6620b712837911b2d2163b815942bb232f57e8abf8d110c8  no
``ieper_dpe_SS.lib``       121,170      34073604a674a8d7c6f7e54879ffcfccdfecb112927ea2ec56c8316b0ad1a007  yes
``ieper_dpe_SS.spef``      148,719,878  dffaa65db2cc899f6620b712837911b2d2163b815942bb232f57e8abf8d110c8  no
``shift.sdc``              2,620        399554d45384894e0239950ddceed970c6f7a9a68ab271552f1ef41d36124d94  yes
=========================  ===========  ================================================================  =========

The GDS and the SPEF carry the time at which the finishing stages wrote
them, so a rebuild gives them other checksums. The GDS holds the eight
SRAMs as references to an empty cell, and the SRAM layout must be merged
at the chip level (integration notes, SRAMs).

Tools
-----

Runs r15 to r17 ran with these tools, as installed on the build machine.

=====================  =============================================
tool                   version
=====================  =============================================
``signoff``            1.6d
OpenROAD               26Q2
OpenSTA                3.1.0
Yosys                  0.69, with read_slang
KLayout                0.30.8
Verilator              5.046
Icarus Verilog         13.0
Python                 3.11.7, with NumPy 2.4.6
Tcl                    8.6.16
jemalloc               5.3.0 (Debian package libjemalloc2)
ASAP7 platform files   of OpenROAD-flow-scripts, under
                       ``$FLOW_HOME/platforms/asap7``
=====================  =============================================

Known limitations
-----------------

None of the items below is a miss of the sign-off of run r15 or of the
project's own checks.

- SRAM timing is typical only. The platform's ``fakeram_256x128`` model
  has one typical corner, so every path into and out of the SRAMs is timed
  at SS and FF with typical data and a 10% derate on the SRAM. Their slack,
  the timing models' arcs through the SRAM read path, and the SRAM clock
  advance against the model's 50 ps of input hold are estimates. A
  characterized SRAM needs the block timed again.
- Power and IR drop are estimates. They rest on the typical-only SRAM
  model and on 3.5 mW for each SRAM, the figure of the IR-drop target. The
  block's IR drop adds to the parent's, so the chip's budget must leave
  the block its share (integration notes, Power).
- The SRAM has no layout in the platform. The GDS holds the eight SRAMs as
  references to an empty cell, and the sign-off's DRC and LVS take them as
  black boxes with their LEF pins.
- The kit has no antenna rules, so the sign-off's antenna check is not
  applicable.
- The slow and fast SPEF views are one file, because the platform has one
  set of extraction rules for both corners.
- The timing models' slew and load limits come from the models' own
  tables (320 ps on inputs, and on each output the load at which its
  slowest transition reaches 320 ps), not from a characterization of the
  pin drivers.
- The sign-off's rebuilt comparison reads Liberty entries within 1% and
  not the header comment, so a stale run name in a Liberty view's first
  line would pass it.
- The worst SRAM clock advance at FF is 33.1 ps (run r15), 3.1 ps inside
  its 30 to 70 ps band, and rests on the typical-only SRAM model.
- OpenROAD's ``repair_timing -setup`` crashed in the ECO on routed
  databases whenever it had work (design review R26). The ECO repairs
  setup with its own threshold-voltage swaps, and the crash is not
  explained.
- The incremental wire ECO (``make eco-wires``) has been shown on planted
  changes (runs r13c and r15c) and not signed off on its result. Its
  router reads back markers on kept nets that the sign-off's DRC does not
  find, and their cause is not known.
- Repeatability rests on runs, not on a reading of OpenROAD's own
  orders. The fixed flow repeated byte for byte through global route in
  three runs and through the detailed route at 12 threads in two (run
  record r17). The stages after the route were not repeated on r17's
  route.
- A rebuild needs a machine with at least 32 GB of memory and 12 free
  cores, and about four hours.
