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
review R27). The release run is to be made again once the views in
``views/`` come from a run of the current flow.

Views of run r15
----------------

The views of the signed-off run r15, from ``make views-manifest`` on its
build. Those in ``views/`` are committed and compared with the rebuilt
ones by the sign-off (``[[rebuilt]]``). The others are build products of
``make views``.

=========================  ===========  ================================================================  =========
file                       bytes        SHA-256                                                           in views/
=========================  ===========  ================================================================  =========
``func.sdc``               3,082        aacc69babf066da7f3d03e860833d4f241fbcd117b289981809d056e680423ce  yes
``func_views.sdc``         3,012        5f08b2a8b8b547bb4e2528a3a7aa8eb40e5b3945c3933fed266e11ddec46a022  no
``ieper_dpe.gds``          130,329,020  41a235d6bd12aa7fcd58ac610ca2d82ec1251a1d6abf5669107846c35ac4f6a2  no
``ieper_dpe.lef``          33,739       515eae51bbb4909d8eacbccf3e4f7aafc75e1000d82edd35e4ae4aaa6f0e6c9d  yes
``ieper_dpe.scan_chains``  905,853      8666e1d7b2ebdd9ca2d9b553de0b717b2f2d3986d2d69c18e6d5995464671444  no
``ieper_dpe.slices``       620,145      b4cc034f1a29da9384d59fc2341b8bc7d4dfa123bb34ddc6257ae0ce54295212  yes
``ieper_dpe.v``            13,366,762   eb3baaef5fdf1ee7b2a4446e0f8f16ff9bbaed9e6914b5d8479281ec092ed5a6  no
``ieper_dpe_FF.lib``       120,890      104accb18ce1bdc36a56d33b9ecdbca6e04b8c1724a481dd4aee072812d9e941  yes
``ieper_dpe_FF.spef``      148,666,026  6786b28c6450ad3e011b462f3f66bf5044e1c1d318c714349ae47e1d2a6be85d  no
``ieper_dpe_SS.lib``       121,171      ca8d46ce3e8fa42fc9b780d3018ed38536f9188510079412c57e52b703ba8c92  yes
``ieper_dpe_SS.spef``      148,666,026  6786b28c6450ad3e011b462f3f66bf5044e1c1d318c714349ae47e1d2a6be85d  no
``shift.sdc``              2,620        b3784a38a14ce8c51ef30dfe6313c6a6006032dacd5811c9eea13016b6b10ab0  yes
=========================  ===========  ================================================================  =========

The GDS and the SPEF carry the time at which the finishing stages wrote
them, so a rebuild gives them other checksums. The GDS holds the eight
SRAMs as references to an empty cell, and the SRAM layout must be merged
at the chip level (integration notes, SRAMs).

Tools
-----

Runs r15 and r16 ran with these tools, as installed on the build machine.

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
- The detailed route at 12 threads has not been shown to repeat exactly
  from the same database. The flow with the fixed order of the port hold
  buffers repeats byte for byte through global route and has not been
  routed.
- A rebuild needs a machine with at least 32 GB of memory and 12 free
  cores, and about four hours.
