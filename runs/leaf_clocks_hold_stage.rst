Leaf clock routes and hold on the routed block
==============================================

Release 1.2 missed the clock-pin slew at TT (131 ps against 60 ps on 19
pins, worst ``u_stage.bank[11].u_bank.wdata[16]``) and hold at FF (-7.85 ps
on 10 endpoints, worst ``u_stage.bank[1].u_bank.wdata[34]`` into its SRAM's
``wd_in[34]``), both worse than release 1.1. This run rebuilt the layout of
commit 5f3f14b from synthesis on a new machine with the flow of commit
da4dc5a, which only adds reports up to the global-route stage, so that the
clock nets could be read on the global route that the detailed router
follows.

Rebuild up to global route
--------------------------

``make route`` from an empty build folder, 8 threads. Every stage up to the
global route gave the figures of the release 1.2 run:

============== ==================================================================
Stage          Figures (``synth_stat.txt``, ``place.rpt``, ``cts.rpt``, ``grt.rpt``)
============== ==================================================================
synthesis      127,742 cells, 31,620.66 um2
placement      setup -139.6 ps, hold -11.3 ps (estimated, ideal clocks)
clock tree     setup -43.4 ps, hold -19.0 ps at FF; 4,175 hold cells
global route   setup +5.7 ps, hold +10.0 ps, port registers 47.0 ps, no overflow
============== ==================================================================

Cause of the clock-pin slew
---------------------------

The new census in the global-route stage lists, after every step, the
register clock pins over 45 ps at SS on the route's wires and the nets that
carry them, with their guides. The worst leaf was already there after the
first global route, before any repair or incremental route:

::

    Clock-pin slew grt: 148 of 24373 register clock pins over 45 ps on 19 nets,
      worst 174.0 ps at u_stage.bank[11].u_bank.wdata[16]$_DFF_P_/CLK
    clknet_3_3__leaf_u_stage.bank\[11\].u_bank.data_clk  10 over, 174.0 ps, 11 pins,
      box 29.1 um, driver ... BUFx24_ASAP7_75t_L  guides 108, span 71.2 um,
      layers M1 8 M2 50 M3 34 M4 13 M5 3
    clknet_4_6__leaf_u_axi.entry\[4\].entry_clk  9 over, 87.5 ps, 10 pins,
      box 49.8 um ... guides 72, span 71.2 um

The global router applies the clock layer range (M4 to M7, ``grt_layers.tcl``)
only to clock nets that drive other clock cells. A leaf net, which drives
registers or an SRAM, is routed like a signal on M2 to M7 and gets no
priority over its neighbours. The data-register leaf of bank 11 lies in the
crowded rows beside its SRAM's pins, and its route wound over 71 um of M2
and M3 for a 29 um box. The detailed router follows the guides, so the
wire stayed. The two leaves have 10 and 9 register pins over 45 ps at SS.
The release 1.2 report counted 19 pins over 60 ps at TT, but its pins were
not listed one by one, so that they are exactly these is not checked.

Mend
----

The route stage now reads the global routes back from the guides and routes
again every leaf clock net that has a register or SRAM clock pin over 55 ps
at SS, or guides longer than 1.5 times its box plus 10 um. The incremental
router passes over a net whose pins have not moved (``GRT-0009 rerouting 0
nets`` when a pin was only disconnected and connected again in one step), so
the net is routed once without one of its sinks and once with it. The same
code in a scratch session on this ``5_1_grt.odb``:

================================ ============== ===============
Item                             Before         After
================================ ============== ===============
Leaf nets over the bounds        8 of 2,597     4
Worst register clock-pin slew    174.0 ps       60.4 ps
Bank 11 data leaf, guide span    71.2 um        30.2 um
AXI entry 4 leaf, guide span     71.2 um        51.3 um
Setup, slow corner               +5.7 ps        +5.7 ps
Hold, fast corner                +10.0 ps       +10.0 ps
================================ ============== ===============

The four nets left are not detoured (guides within 1.2 um of their box).
Three are AXI entry and bank cluster leaves of 10 to 13 registers spread
over a 50 um box, at 57 to 60 ps at SS. The fourth is the clock tap of
bank 6's SRAM (``net22476``, one macro pin), at 68.4 ps after the reroute
against 59.2 ps before; the sign-off clock-pin count covers register pins.
The route stage of this run made the same choice of 8 nets and reported the
same figures in its log.

Hold on the routed block
------------------------

The global-route stage meets hold with its 10 ps margin, and release 1.2
read -7.8 ps at FF on the extraction of its route, on the SRAM write-data
inputs, with no repair after the route but threshold-voltage swaps. The
flow gains a stage after the ECO, ``5_4_hold``: it extracts the database in
a session of its own, inserts delay cells in front of every endpoint that
misses hold at FF with a 4 ps margin, legalizes only those cells, routes
their nets globally and in detail on top of the kept wires, and extracts
again, in up to two rounds. In an incremental global route on a routed
block the router itself takes out the wires of the nets that it routes
again.

The mechanism was tried first on the flow's ``gcd`` example for ASAP7
(``designs/asap7/gcd`` of ORFS, routed in 2 min 43 s on 4 threads): hold
repair with a 32 ps margin added one delay cell, 426 of 431 nets kept their
wires, and the detailed route ended with 0 markers after 4 passes in 45 s.
With a 60 ps margin the 39 new cells found no room in that 0.99-density
placement (``DPL-0036``), which the full block does not share.

On the block, the stage's procedures were run in a scratch session on the
global-route database: the timing line, the list of changed nets after one
cell was moved (1 cell, 4 nets), and the extraction step, which on that
database without wires stopped as it should with "the extraction of
5_1_grt.odb wrote no SPEF" (``RCX-0134``, no extraction data).

Where the release 1.2 hold misses came from is not traced yet: the routed
database of this layout is needed to compare the extraction with the
global-route estimate path by path.

Detailed route on 12 threads
----------------------------

The route stage of this run was started at about 17:20 UTC on 12 threads,
with CI on 4 cores beside it for its first hour. From its log and ``free``:

=========================== ===========================================
Item                        Reading
=========================== ===========================================
leaf nets routed again      8 (the same nets and figures as the trial)
pass 0                      45,613 markers after it, ended about 18:58
                            (release 1.2 on 8 threads: 45,525)
pass 1                      20% at 19:28
memory                      46 GB resident and 20 GB in swap
=========================== ===========================================

Pass 0 took about 1 h 35 min, against 48 min on 8 threads in the route of
``route_convergence.rst``, and pass 1 stood at 30% at 19:32. The 8-thread
routes of earlier runs peaked at 44 to 49 GB, so the four extra threads
most likely pushed the router into swap, where it ran slower than on 8.
The flow goes back to 8 threads for every stage.

Not run
-------

The detailed route of this layout was still in its second pass when this
record was written and is not expected to finish in its run, so the routed
figures, the trace of the hold misses on its extraction, the hold stage, the final
database and the sign-off are not in this record. The hold stage has been
run whole only on the ``gcd`` example. The last finished layout is that of
release 1.2, commit 5f3f14b.

Known weaknesses
----------------

* The hold stage repairs the functional mode only. The SRAM input paths
  are the same in shift mode, but a miss on a shift-only path is left to
  the sign-off timing check.
* ``make clock-report CLOCK_STAGE=5_4_hold`` takes the global-route
  estimate instead of an extraction, because the report script names the
  routed stages by prefix and does not yet list ``5_4``.
* The guide span and box of a net are computed twice, in the clock report's
  census and in the leaf reroute.
