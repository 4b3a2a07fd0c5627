Run r02: first placement at DISPARITY_RANGE 96
==============================================

The flow was run from synthesis through detailed placement on the RTL at
``DISPARITY_RANGE`` 96 (``make dpl``, four threads), with the SRAMs in facing
pairs on the south edge, the lane registers fixed in slice columns, scan
swapped and stitched into 16 chains, and repair at the slow corner.

.. image:: img/r02-placed.png
   :width: 640

Grey: SRAMs. Orange: the slice columns of the lane registers (color-to-mono
array west, mono-to-color array east). Blue: other cells.

==============================  ===========================================
item                            result
==============================  ===========================================
core, die                       255.3 x 170.1 um, 259.6 x 174.4 um
starting utilization            56.4% (floorplan check)
placed cells                    93,071 (13,236 um2) and 8 SRAMs
SLVT share                      12 cells (0.0%)
setup, func, SS                 WNS -40.1 ps, TNS -77.7 ps
setup, shift, SS                WNS +3,752 ps
hold, FF, before the tree       WNS -14.0 ps
slice registers                 5,352, largest displacement 0.000 um
scan chains                     15 of 1,061 or 1,062 flops on core_clk,
                                one of 84 on reg_clk
run time                        global placement 661 s, repair 88 s,
                                detailed placement 97 s
==============================  ===========================================

Cause of the remaining miss
---------------------------

The only failing paths run from ``core_rst_n`` to ``m_luma_tvalid``, the
reset feed-through that forces the output valid low without a register. The
pin is on the west edge and the output on the east edge, so the path crosses
the die::

    250.0  250.0 v input external delay
     19.8  274.3 v input10122/Y (BUFx12f_ASAP7_75t_SL)
     72.1  346.4 v wire6471/Y (BUFx16f_ASAP7_75t_SL)
    103.1  449.5 v _162953_/Y (AND3x4_ASAP7_75t_SL)
     23.3  472.9 v output10200/Y (BUFx6f_ASAP7_75t_SL)
                             433.3   data required time
                             -40.1   slack (VIOLATED)

With 250 ps of input delay and 375 ps of output delay, the path has 183 ps
after uncertainty, and 175 ps of it is wire. The fix is physical: the pin
moves to the middle of the north edge beside the clock pins, which halves
the longest distance to the ready and valid outputs that it gates. The
register-to-register paths meet timing at this stage.

Unchecked here: hold after the clock tree, routing and parasitics.
