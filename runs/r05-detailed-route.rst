Run r05: first detailed route (not finished)
============================================

Detailed routing (``flow/detail_route.tcl``, eight threads) was started on
the r04 database, which had no global-route overflow. It did not finish in
this session, and no final database, GDS or sign-off run exists yet.

The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 24973.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 3768.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 2868.
    [INFO DRT-0267] cpu time = 03:53:29, elapsed time = 00:31:04,
                    memory = 35115.32 (MB), peak = 37743.79 (MB)

After the second iteration the violations by kind and layer were:

==============  =====  =====  =====  =====  ===========================
kind            M1     M2     M3     M4     vias and upper layers
==============  =====  =====  =====  =====  ===========================
eolKeepOut      0      834    78     169    21 on M5 and M6
Metal Spacing   72     61     306    124    25 on M5 and M6
Recheck         2      293    212    26     0
EOL             0      179    21     33     4
Short           0      108    97     78     6
CutSpcTbl       0      0      0      0      119 on V3 to V6
==============  =====  =====  =====  =====  ===========================

Diagnosis
---------

The first two iterations took 43 and about 25 minutes, and the count fell by
a quarter in the second, so the route converges slowly. Most markers are
end-of-line rules on M2, where the cell pins are reached, and spacing on M3.
M2 carries 35% and M3 38% of their capacity at global route (r04), against
14 to 18% on M5 and M6, so the lower layers are the crowded ones. The
router's memory reached 37.7 GB: a second detailed route of an older
database, started side by side, was killed by the system at 31 GB. Only one
detailed route fits this machine at a time.

Next steps
----------

- Let the route run to its end alone, then fill, stream the GDS and run the
  whole sign-off.
- Before that, give the global router larger adjustments on M2 and M3 so
  that more of the demand moves to M4 to M6, and judge the change at global
  route by the layer usage.
- Make the RTL change of r04 (a target copy for each lane group), which also
  shortens the long M2 and M3 wires of the broadcast.
