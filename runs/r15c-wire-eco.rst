Run r15c: wire ECO on the signed-off database
=============================================

Run r15c repeats run r13c's planted change on the signed-off database of
run r15: ``make eco-wires ECO_DB=<r15 build>/final.odb`` with
``tests/cases/eco/hold_buffers.tcl``, a BUFx2 in front of the register pin
at the end of each of the three worst hold paths at FF, at 4 threads, in a
scratch build folder. The stage and its router view are as described in
the run r13c record. The final database carries fill, so the stage takes
the fill out first and puts it back after the route.

::

   hold_buffers: eco_hold_0 in front of u_mono_writer.skid_q[9]$_DFFE_PP_/SI, fast hold slack 15.4 ps
   hold_buffers: eco_hold_1 in front of u_mono_writer.skid_q[10]$_DFFE_PP_/SI, fast hold slack 15.5 ps
   hold_buffers: eco_hold_2 in front of mono_even_rd_data[16]$_DFFE_PP_/SI, fast hold slack 15.6 ps
   eco_wires: 3 cells new or moved, 6 nets to route again
   router view window: route guides of 141555 seen, 847204 held back; wires of 86859 nets held back, 14176 kept as copies
   router violations: 0 on rerouted nets or new cells, 91 other markers (markers.txt)
   compare_routes: 101140 nets compared, 101137 kept, 3 rerouted, 3 new, 0 changed outside the rerouted set, 0 missing
   compare_routes: PASS

The hold slacks above are the stage's own estimate on placement
parasitics, since no SPEF was given (``ECO_SPEF``), so the three paths
are not those that sign-off finds worst.

==========================================  ==============  ==============
figure                                      r13c            r15c
==========================================  ==============  ==============
database                                    r13 route       r15 final,
                                                            with fill
nets routed again                           6               6
markers on the changed nets or new cells    0               0
other markers in the router's view          201             91
nets with other wires than before           0               0
fill cells taken out and put back           none            125,377
detailed route step                         1,854 s         1,630 s
whole stage, peak memory                    1,982 s,        1,722 s,
                                            18.0 GB         15.5 GB
==========================================  ==============  ==============

Not run on the result: extraction, fill check, DRC, LVS and the sign-off
command. The 91 other markers are read-back markers of the router's own
checker on kept nets, as in r13c, and their cause is not known.
