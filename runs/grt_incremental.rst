Global route with repairs on its own wires
==========================================

The repair stage of the previous flow repaired on a trial global route and
then either routed the block afresh or brought the trial route up to date
incrementally (``tree_and_grt_repair.rst``). Both lost the timing that the
repairs had reached (setup +1.7 to -152.8 or -176.7 ps), because the
legalization after the repairs moved nearly every cell a little (3% more
wire length) and most nets, clocks among them, were routed again. The
global-route stage now holds the repairs itself: it routes, trims the
port-register clocks, sizes the clock buffers with slow inputs, repairs
design rules, setup and hold inside an incremental route, legalizes only
the edits, and brings the route up to date. It writes ``5_1_grt.odb``
with the guides that the detailed router reads, and stops if any net with
two terminals or more has none, or if any edge overflows.

Every run below started from the same tree-stage database, the one of the
release clone at commit 9f4ab5e (the spread placement of the new
synthesis), and ran the global-route stage only. Figures are the stage's
own (``reports/grt.rpt``): worst setup slack at the slow corner, worst hold
slack at the fast corner, the port-register spread from the mean clock
arrival (the trim's measure) and the count of pins over the slew limit, on
global-route parasitics. No detailed route, extraction or sign-off ran on
any of them.

Locking
-------

Two ways of choosing the cells that the legalization may move:

A. every unchanged cell locked, only new and resized cells free (release
   clone, commit 4a5a023, 8 threads);
B. only unchanged cells on clock nets locked (registers, clock gates,
   clock buffers), all other cells free (scratch build, 4 threads).

=================== ================================= =================================
Step                A: unchanged cells locked          B: clock cells locked
=================== ================================= =================================
Global route        -155.5 / -47.0 / 80.8 / 322        -155.5 / -47.0 / 80.8 / 322
Port-clock trim     -154.0 / -32.2 / 72.9 / 328        -130.8 / -33.2 / 63.8 / 324
Setup repair        +10.1 / -42.7 / 72.9 / 6           +10.1 / -42.7 / 63.8 / 1
Hold repair         +3.6 / +10.0 / 72.9 / 6            +1.7 / +10.0 / 63.8 / 1
Incremental route   **-288.3** / +7.7 / 73.0 / 48      **-177.8** / -17.7 / 54.4 / 112
=================== ================================= =================================

Each cell reads setup (ps) / hold (ps) / port registers (ps) / slew pins.

With every unchanged cell locked (A), hold survives the route (+7.7 ps)
and the setup loss is confined to a few paths (TNS -2.4 ns): the 3,032
new and resized cells were legalized with 14,429 um of displacement in all
(up to 48.9 um, wire length +1%), and hold cells on the AXI read-data
inputs that landed far from their nets now drive long wires
(``hold28590``, an HB4xp67 into 24.8 fF, 272 ps; worst path
``axi_rdata[18]`` into ``u_axi.rdata_q[18]``, -288.3 ps). The trim's 31
resized leaf buffers moved up to 35.0 um, so the port registers stayed at
72.9 ps where the unlocked trim had reached 55.9 ps.

With only the clock cells locked (B), the logic moved as in the old flow
(wire length +3%) and setup fell as far as before (-177.8 ps, TNS
-11.8 ns), worst path ``u_stage.quad[0].bank_sram[0]`` into
``u_stage.quad[0].quad_data[53]``, with hold at -17.7 ps, although no
clock sink moved. Locking the clock network alone does not keep the
timing; the data nets routed again lose it too. Some cell delays on B's
worst paths are out of proportion to their loads (an AND2x2 into 1.1 fF
at 176.6 ps); that was not traced further.

Three attempts at A stopped on errors before the figures above, each fixed
in the stage: the trim's incremental route ended congested (GRT-0116), so
it now gets 50 congestion passes and leaves the overflow to the last
route; clock buffers that the slew rounds sized up outside any
legalization overlapped taps and registers (DPL-0033), so each round now
legalizes its own; and parasitics cannot be estimated from global routing
while an incremental route is open (EST-0005), so each round closes its
own route.

The release clone's run went on into the detailed router, and was stopped
there, 4 minutes in, because setup at -288.3 ps is not nearly met.

Repair rounds
-------------

With A's locking, the stage now repeats the repairs on the updated route
(design rules, setup at 5 ps, hold at 5 ps, legalization of the edits,
incremental route) until both worst slacks are met or three further rounds
have run. Run at 4 threads in a scratch build, from the same tree stage:

============ ========================== ========================== ==========================
Round        After setup repair          After hold repair           After the route
============ ========================== ========================== ==========================
1            +10.1 / -42.7 / 72.9 / 6    +3.6 / +10.0 / 72.9 / 6     -288.3 / +7.7 / 73.0 / 48
2            -23.6 / -1.5 / 73.0 / 6     -23.6 / +6.6 / 73.0 / 6     -121.8 / -4.1 / 73.0 / 8
3            -63.5 / -4.1 / 73.0 / 6     -63.5 / +6.0 / 73.0 / 6     -61.1 / -41.4 / 72.5 / 6
4            -12.3 / -41.4 / 72.5 / 6    -12.3 / +5.0 / 72.5 / 6     **-295.6** / +5.6 / 72.5 / 48
============ ========================== ========================== ==========================

The rounds do not converge. Round 2 had 118 failing setup endpoints and
ended at -63.5 ps on ``u_axi.wdata_q[43]``; round 3's route broke hold on
231 endpoints, all into ``u_axi.wdata_q``; round 4 repaired them with
chains of HB4xp67 cells, which the legalization placed up to 55.3 um away
even though only 128 cells were new or resized in round 2, and the worst
path became ``u_axi.slice_data[68]`` into ``u_axi.wdata_q[68]`` through
four such cells (-295.6 ps). The new cells have nowhere near their nets to
go: on the tree-stage database, in 10 um bins, the cells fill 98.1% and
97.9% of the free area at x 70 to 80 um, y 200 to 220 um (the north edge,
by the AXI ports), and 33 bins are over 80% (6 over 90%), while 241 bins
are under 30%. The same bins read 88.3% and 86.9% after placement, so the
tree stage's clock buffers, clones and hold cells fill them up. In the bin
at x 70 to 80 um, y 200 to 220 um (up to the core's north edge), 194.5 of
200 um2 are cells: 123.6 um2 of ``u_axi`` registers, 49.5 of logic, 7.6 of
repair buffers, 7.2 of hold cells, 6.6 of clock cells and 5.4 of taps. The
AXI pins are spread evenly along the north edge (52 in every 20 um), so the
crowding is the AXI registers' own, not a cluster of pins.

The ``u_axi.wdata_q`` family is the RTL's: ``axi_wready`` selects the next
beat of all 256 data bits (``rtl/asp_axi.v``, W port), so the port's 55%
input budget must cover a buffer tree of 256 loads, and the repairs of
setup and hold on those registers undo each other from round to round.

Freeing the neighbours of the edits
-----------------------------------

Two more scratch runs (4 threads, same tree stage, with the rounds) left
the unchanged cells off the clock nets free within 2 um and 5 um of any
new or resized cell. In round 1 that freed 52,652 and 91,474 cells for
3,151 and 3,185 edits, and the legalization still moved cells up to 55.8
and 55.2 um, with the wire length 3% up, as when every cell was free. In
round 2 setup repair ended at -38.5 and -82.9 ps (the resizer's log; the
stage prints its figures only at its end) with 522 and 595 edits, and the
incremental route after it then sat in congestion passes, dropping the
non-default rule of clock nets (GRT-0273); the 2 um run was stopped there
after 25 minutes without finishing, and the 5 um run a few minutes into
the same passes. The stage keeps a radius of 0.

Hold at the tree stage instead
------------------------------

If the tree stage repaired hold with enough margin to survive the global
route, the global-route stage could repair setup alone, and the hold cells
would be legalized with every cell free. A scratch run of the tree stage
with a hold margin of 40 ps, in place of 5, from the same clock tree,
added 25,952 hold cells (3,912 at 5 ps), and its setup fell to -1,325.8 ps
at the slow corner (-31.1 ps at 5 ps), at 62% utilization. It was stopped
before its global route. Most register paths lie within 40 ps of their
hold limit at the fast corner, so hold margin cannot be bought there.

Free columns reserved from placement
------------------------------------

A scratch trial (8 threads, from the release clone's floorplan) reserved
free columns for the repairs: hard placement blockages 1.08 um wide every
10.8 um across the core, shifted off the tap and end cells and cut around
the bank-cluster regions, to be kept through placement and the tree stage
and released at the start of the global-route stage. Set before global
placement, they stopped it (GPL-0304): the placer counted the blockages
into each bank-cluster region's fixed area, and the regions read -0.96%
utilization. Set after it, before legalization, they raised the
legalization's wire-length growth from 9% to 11%, and placement timing
stayed as it was (-90.2 against -90.1 ps, hold -10.7 ps, estimated). The
tree stage then failed to legalize four registers at the default
displacement (DPL-0036); with the wider displacement of the other
legalizations its legalizations moved cells up to 65.3, 68.9 and 83.8 um
(23.0, 9.8 and 34.7 um without the columns), and it read setup -536.1 ps
(TNS -88.9 ns) and hold -46.0 ps at the fast corner, against -31.1 ps and
-6.4 ps without.
It was stopped before its global route. Columns taken from a placement
that is already this full push the tree stage's cells away just as the
locked cells push the repairs' cells; whitespace has to come from the
placement itself.

Global placement target
-----------------------

Two more scratch runs (6 threads each, from the same floorplan, through
the tree stage) changed only the global placement: a target density of
0.50 in place of 0.60, and 0.60 with a target overflow of 0.05 in place of
the default. Figures from each stage's report (estimated) and from the
same 10 um bin count as above:

========================== ================ ================= ===================
Figure                     0.60 (flow)      0.50              0.60, overflow 0.05
========================== ================ ================= ===================
north bin, after placement 86.0%            84.1%             87.5%
bins over 70%, placement   41               24                17
placement setup (TNS)      -90.1 (-1.70 ns) -13.7 (-0.04 ns)  -43.5 (-0.05 ns)
tree-stage setup (TNS)     -31.1 (-0.82 ns) -147.2 (-7.83 ns) -69.3 (-2.23 ns)
tree-stage hold (fast)     -6.4             -31.8             -3.0
tree-stage hold cells      3,912            5,605             3,979
========================== ================ ================= ===================

The north bin stays full either way, and the placement's gain in setup
does not survive the tree stage. Neither change is in the flow.
