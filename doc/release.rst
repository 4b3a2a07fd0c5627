Ieper-DPE release notes
=======================

Release 1.0 of ``ieper_dpe`` is not made yet. Its release run must be
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of the release
commit with an empty build folder, with ``SIGNOFF PASS``, and the sign-off
with ``--release`` must pass with nothing open.

Status
------

The RTL before the mends was signed off on run r15 (commit ``117ef3e``): ``SIGNOFF PASS``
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
between the clocks. Run r19 lays out that RTL and is signed off (run
record r19). A sixth mend followed (commit ``cb15498``: band tags that
were compared as 4-bit frame numbers after an output hold-off), so
release 1.0 is to be made from a commit with the views of a signed-off
layout of the current RTL, by a release run that rebuilds them.

Views of run r19
----------------

The views of run r19, from ``make views-manifest`` on its build. Those in
``views/`` are committed and compared with the rebuilt ones by the
sign-off (``[[rebuilt]]``). The others are build products of ``make
views``.

=========================  ===========  ================================================================  =========
file                       bytes        SHA-256                                                           in views/
=========================  ===========  ================================================================  =========
``func.sdc``               3,593        e3e278ad264433bf32b21e326d063514d271b37ff66c0f655a58f67d792c3632  yes
``func_views.sdc``         3,523        70f4a113536bce8ae020a65ae565beaee8c641e449e6a915d2bedd8c85a27c33  no
``ieper_dpe.gds``          128,209,860  82f61405a46a0984defa33204a1a0a21174bcfe90c806d23443c3bad368e2c88  no
``ieper_dpe.lef``          33,739       f4cac7cef84c72dc5924f32f7ae4a17a4571a5e842f1008195951d11ba5ccbbb  yes
``ieper_dpe.scan_chains``  905,527      de89b504dc420dada0ec8ebcf8f95a19ea8a7d545012992364144e45550ad0e4  no
``ieper_dpe.slices``       620,145      38e178d02a9257c117cbed629f2297f23de83298599cae0b26d991841ec2e2a6  yes
``ieper_dpe.v``            13,118,232   6e1cf96670f9a70da3119cc1d5fbf98375e847cc24ccd61963b044b1a6bbcdd4  no
``ieper_dpe_FF.lib``       120,674      9f36da00be54fba4a43839fd92b1103c98888d5dfd31f7e6c09255bd4255fadf  yes
``ieper_dpe_FF.spef``      146,610,338  099d056cd8c1a7fbfff839718a5d039cf894a403c3d2858f0746ea6be23e3832  no
``ieper_dpe_SS.lib``       120,978      5982332b4d41df057a8df6bebc5b8b67665ca3241ad7bb738f64594aa8055e5d  yes
``ieper_dpe_SS.spef``      146,610,338  099d056cd8c1a7fbfff839718a5d039cf894a403c3d2858f0746ea6be23e3832  no
``shift.sdc``              3,131        858582c4400f1fcd611d42250fca9ccaa718c030dd8172a1dbf16c72f79d4fb9  yes
=========================  ===========  ================================================================  =========

The GDS and the SPEF carry the time at which the finishing stages wrote
them, so a rebuild gives them other checksums. The GDS holds the eight
SRAMs as references to an empty cell, and the SRAM layout must be merged
at the chip level (integration notes, SRAMs).

Tools
-----

Runs r15 to r19 ran with these tools, as installed on the build machine.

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

None of the items below is a miss of the sign-off of run r19 or of the
project's own checks, apart from the starting utilization, which
``make check-floorplan`` prints as open.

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
- The worst SRAM clock advance at FF is 40.0 ps (run r19), 10.0 ps inside
  its 30 to 70 ps band, and rests on the typical-only SRAM model.
- The router's last 5 markers on run r19 lie on root nets of gated pair
  clocks whose non-default rule asks for double spacing. They are taken to
  sign-off, whose DRC passes on the GDS, so the double spacing is not kept
  at those 5 spots.
- The outline fixed at RTL freeze starts at 54.7% utilization with the
  mended RTL, outside the 56% +/- 1 band (pending row
  ``floorplan:utilization``).
- A start of frame accepted at the edge after the other camera's start of
  frame sees TREADY low for one cycle although it does not put its camera
  two frames ahead (specification, Stalls).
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
