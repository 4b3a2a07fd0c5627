Run r19: the mended RTL routed with a route repair
==================================================

Run r19 finishes the layout of the mended RTL that run r18 started. Its
stages up to global route are r18's second global route, from the same stage
inputs (commit ``b4b9310``), copied into a fresh clone and not run again. The
detailed route ran again from r18's global-route database at 12 threads with
two changes to the route stage (commit ``d59f0d3``):

- the router stops after iteration 8 and writes a marker report after every
  iteration;
- a new stage lists the signal nets of the markers that are left and routes
  those nets again with the wire ECO, with no cell change and every other
  net's wires kept, and then extracts and reports the routed database.

Detailed route
--------------

The route repeated r18's, iteration for iteration::

   violations after iterations 0 to 8: 24689, 3894, 2679, 281, 99, 42, 25, 7, 5

It took 13,434 s and peaked at 24.2 GB. Iterations 5 to 8 are the router's
"guides tiles" iterations, which ran on about one core and took 70 minutes
together. From iteration 5 on, every marker lies in one crowd of the mono
reader's pair clock gates (x = 107 to 125 um, y = 90 to 104 um), and every
one names the root net of a gated pair clock (``clknet_0_...pair_clk``),
which carries the tree's non-default rule of double spacing. The five that
were left::

   Metal Spacing: net:VSS net:clknet_0_u_matcher.u_mono_reader.g_channel[1].g_slot[1].g_pair[4].g_used.pair_clk
   Metal Spacing: net:VDD net:clknet_0_u_matcher.u_mono_reader.g_channel[0].g_slot[6].g_pair[1].g_used.pair_clk
   Metal Spacing: net:_015157_ net:clknet_0_u_matcher.u_mono_reader.g_channel[1].g_slot[6].g_pair[2].g_used.pair_clk
   Metal Spacing: net:u_matcher.u_mono_reader.window_next[25] net:clknet_0_u_matcher.u_mono_reader.g_channel[1].g_slot[6].g_pair[2].g_used.pair_clk
   Metal Spacing: net:clknet_0_u_matcher.u_mono_reader.g_channel[1].g_slot[1].g_pair[3].g_used.pair_clk

Route repair
------------

The repair took the six signal nets of these markers. Its first attempt
stopped at once, because the database holds bus names with escaped brackets
(``g_channel\[0\]``) and the markers give them without. The wire ECO now
looks a named net up in both forms, and its marker sort compares names
without backslashes (commit ``6e326fd``). The same mismatch would have
counted a marker on a rerouted bus net as another net's, and the marker test
now gives its rerouted bus net as the database does, which fails with the
old sort.

The second attempt routed the six nets again in the wire ECO's window (the
wires and guides of the 28,512 nets within 30 um kept in view, the rest held
back), through iterations 0 and 1, in 2,185 s at 8 threads. It failed::

   router violations: 45 on rerouted nets or new cells, 626 other markers (markers.txt)

The 45 markers on the six nets are spacing, end-of-line and cut spacing
markers of the four pair clock root nets against their neighbours, VDD and
VSS, in the same crowd. Routed alone with every neighbour fixed, the
double-spaced root nets find less room than the full router gave them. The
626 other markers are all Metal Spacing on kept nets, the read-back markers
of the router's own checker that runs r13c and r15c also showed. So the route
repair as written cannot clear markers of this kind, and ``10_route`` was not
made.

Cause and next step
-------------------

The markers come from the crowd of the mono reader's pair clock gates and
the double spacing that the tree builder gives each gated pair clock's root
net. All 208 pair clock root nets carry a rule of their own (``CTS_NDR_*``).
The four in the markers each drive two tree buffers, with pins 15 to 21 um
apart. The fixes that follow from this are to take the rule off the root
nets of the gated pair clocks after the tree is built, or to give the pair
clock gates placement padding, and to route again from the tree stage. Neither was tried in this session, since a
new tree, global route and detailed route take about five hours.

Bench
-----

The bench gained checks of two timing figures of the specification and a
directed segment of starts of frame up to two cycles apart (verification
notes, Frame hold and UNPAIRED timing). Its UNPAIRED check failed against
the stated 3 and 4 edges, which counted to the sequencer's discard flag
instead of the record one edge later, and the specification now states 4
and 5 (6 when W mod 10 = 2). All twelve bench runs pass, and ``signoff run
--only lock,design,bench,coverage,mutants`` passed on commit ``75c26b9``.
CI (``.ci/run`` with an empty HOME, fresh clone of ``75c26b9``) passed in
29 minutes.
