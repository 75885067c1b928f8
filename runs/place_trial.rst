Trial placement at 1.0 GHz
==========================

The first run through global placement and timing repair used the G = 8
netlist (140,764 cells) with the floorplan of ``flow/floorplan.tcl``: a core
of 281.7 x 224.6 um (63,273 um2, 53.8% utilization from the synthesized area
plus the scan growth), the sixteen staging banks in facing pairs along the
north and south edges, the landing banks east and the tables in the middle
band. The RTL was that of the commits before ``Break the three worst placed
paths``. The picture in ``runs/place.png`` is this run's placed database,
with standard cells shaded and the macros in white.

Global placement needed 72% of routability inflation (15,521 um2 on top of
21,531 um2 of cells) to bring the weighted congestion estimate down to 0.98,
which says the crossbar region between the bank rows is crowded.
``repair_design`` fixed 522 slew and 26 capacitance violations with 1,102
buffers, and ``repair_timing`` then left these figures (clocks ideal,
placement parasitics, report ``place.rpt``):

================================ ==============
Figure                           Value
================================ ==============
Setup WNS, slow corner           -148.0 ps
Setup TNS, slow corner           -418.5 ns
Hold WNS, fast corner (ideal)    -11.1 ps
Design area                      35,221 um2
Utilization after repair         56%
================================ ==============

Three path families held the worst slack:

* ``axi_wready`` at its 55% input budget into the 256-bit W data register,
  through a buffer tree of four stages to every hold multiplexer (-148 ps).
* ``u_ingress.head_meshlet`` through the 256-to-1 tag-state lookup, the
  admission decision and the tag decode into ``u_commit.tag[N].state``
  (-146 ps).
* The held APB request word into the core register decode, under a one-period
  crossing bound (-86 ps).

The fixes went into the RTL and constraints together: the W data register now
loads through eight clock gates, so ``axi_wready`` drives eight enables; the
sequencer registers the admission before it decodes the tag, and ingress
holds a same-tag meshlet for the one cycle that this adds, which the commit
pipeline model already assumed; the request word, which is launched with its
request and read only after the request's two synchronizer stages, is bounded
to two core periods. The G = 4 netlist with these changes has not been
through timing repair yet, so the effect of the fixes is not measured.

Not checked in this run: the clock tree, routing and anything after it. The
large TNS means that many more paths than these three miss, and they have not
been grouped yet.
