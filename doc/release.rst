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

The RTL has since been mended for six faults found by simulation against
the specification (the last at commit ``cb15498``), and the constraints
carry 40 ps of pin phase error between the clocks. Run r20 lays out the
current RTL from a fresh clone of commit ``72b6bbf`` and is signed off
(``SIGNOFF PASS`` with 30 checks, every own check passed; run record r20).
Its views are in ``views/``. Release 1.0 is to be made by a release run
that rebuilds them.

Views of run r20
----------------

The views of run r20, from ``make views-manifest`` on its build. Those in
``views/`` are committed and compared with the rebuilt ones by the
sign-off (``[[rebuilt]]``). The others are build products of ``make
views``.

=========================  ===========  ================================================================  =========
file                       bytes        SHA-256                                                           in views/
=========================  ===========  ================================================================  =========
``func.sdc``               3,593        b8c0bbfea8b53222b76c49b214089487d4520066242ff266ed20e1e8ee6cdc9d  yes
``func_views.sdc``         3,523        e058cd5b0a99c9d74a8fce0e3ccb3372e8e80aa55787a30bd4c6df4261a4fc67  no
``ieper_dpe.gds``          128,529,916  d542f305e75634632393791968f8c959df6b125dfddda15da6c28750c4d12713  no
``ieper_dpe.lef``          33,739       e59213db520516e952a3d44f66a7a989f35cf34aff16ddcf2de6066d8ba6c9a8  yes
``ieper_dpe.scan_chains``  905,554      ecb39ea7ccb6e0c681cdbedac3f6bfd29ab6d5b2a03231bd049403a435365dba  no
``ieper_dpe.slices``       620,145      abd050ca570b6fb2d750cbbf47a2c96bc58464252ecea4fa28d48cde77f7799d  yes
``ieper_dpe.v``            13,125,710   b47c19830da2c6547842c59adbedadc6b08a29216d379eb185fdae2cdc7bbcf7  no
``ieper_dpe_FF.lib``       120,877      57f1ca3a3039b1eb61a14ed440916df1a9f498bd9eb7d3ae79af59e30d67b6f7  yes
``ieper_dpe_FF.spef``      146,747,315  9c70c9759f13e79bbba77e2579e2d20b5e9f8eddfd8395fc104c66ffd611ebb9  no
``ieper_dpe_SS.lib``       121,185      10f00829e9bb2ef3bf3b0f14093c643b1e24bb86d8d1fb31cdce2ce0349c4459  yes
``ieper_dpe_SS.spef``      146,747,315  9c70c9759f13e79bbba77e2579e2d20b5e9f8eddfd8395fc104c66ffd611ebb9  no
``shift.sdc``              3,131        4a35c0a341a8d26f4049f50e9437078bc34aa8f08d2e38a24922e992da338c12  yes
=========================  ===========  ================================================================  =========

The GDS and the SPEF carry the time at which the finishing stages wrote
them, so a rebuild gives them other checksums. The GDS holds the eight
SRAMs as references to an empty cell, and the SRAM layout must be merged
at the chip level (integration notes, SRAMs).

Tools
-----

Runs r15 to r20 ran with these tools, as installed on the build machine.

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

None of the items below is a miss of the sign-off of run r20 or of the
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
- The worst SRAM clock advance at FF is 36.3 ps (run r20), 6.3 ps inside
  its 30 to 70 ps band, and rests on the typical-only SRAM model.
- ``core_clk`` skew is 47.2 ps at SS on run r20, 7.2 ps over the
  project's aim of 40 ps and inside its limit of 50 ps.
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
