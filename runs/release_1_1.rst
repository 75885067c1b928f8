Release 1.1
===========

This is the release run of Pontoise-ASP 1.1: ``make -k signoff THREADS=8``
in a clean clone beside a copy of the lock, so that the lock check compares
(``PASS lock 2 of 2``). Its verdict is **SIGNOFF FAIL**, and the block is
not signed off.

The layout comes from the RTL and flow of commit e898b35 (tag ``v1.1``),
which are those of commit 4a5a023 with the pending rtl row dropped. The
run resumed the release clone's build of 4a5a023, whose stages up to the
global route had run on Dec 26. Every stage reran where the content of its
inputs changed, and from the detailed route on every stage ran in this run.
The W port entries (commit 9331a29 and later) are not in this layout.

.. image:: release_1_1.png

The picture is drawn from this run's GDS. At this scale it comes out pixel
for pixel the same as the picture of release 1.0, whose floorplan is the
same; it shows the macros and the saturated wiring, not the differences.

Stages
------

================ ================ ==============================================
Stage            Ended            Figures
================ ================ ==============================================
synthesis        Dec 26, 11:34    117,561 cells, 30,213.8 um2
floorplan, grid  11:38            core 273.024 x 218.160 um, 54.0%
                                  utilization
placement        11:52            setup -90.1 ps (ideal clocks, estimated)
clock tree       12:09            setup -31.1 ps, hold -6.4 ps (fast),
                                  estimated; 3,912 hold cells
global route     16:30            after the repairs and the incremental
                                  route: setup -288.3 ps, hold +7.7 ps, port
                                  registers 73.0 ps, 48 slew pins; no
                                  overflow
detailed route   Dec 27, 00:51    0 markers, 3 h 55 min wall time beside
                                  scratch runs, 47.3 GB resident
ECO              00:58            threshold-voltage swaps only: setup -234.7
                                  to -100.6 ps, hold -7.6 ps unchanged, 320
                                  cells swapped, SLVT 685 of 125,921
final, GDS       01:09
sign-off         02:40            1 h 30 min, beside the own checks
================ ================ ==============================================

Times are UTC. The stage figures are the flow's own reports (``place.rpt``,
``cts.rpt``, ``grt.rpt``, ``route.rpt``, ``eco.rpt``).

Sign-off
--------

``signoff run signoff/pontoise_asp.toml -j 11 --record`` (signoff 1.6d):

``SIGNOFF FAIL pontoise_asp (not signed off): 24 passed; failed: drc;
open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults, record``

Passed: lock, size, design, structure, bench, coverage, equiv, placement,
gatesim, mutants, rtl, lvs, grid, crossings, parasitics, corners, power,
constrained, sdc, macros, ir, routing, goals and exceptions.

============ ================================================================
Check        Figure
============ ================================================================
slack        setup -113.7 ps at SS in func (139 of 46,344 endpoints,
             -2.23 ns in all); worst ``axi_rdata[18]`` into
             ``u_axi.rdata_q[18]`` through two hold cells placed far from
             the pin, then ``axi_wready`` into the ``wdata_q`` selects;
             hold -7.6 ps at FF in func and shift (9 endpoints, -22.1 ps in
             all), worst ``u_axi.rdata_q[150]`` into a landing bank's
             write data
clocks       port registers up to 58.5 ps from the mean at SS (75 of 1,356
             over 50 ps), 72.0 ps at TT and 83.0 ps at FF; clock-pin slew
             92.0 ps at TT against 60 ps on 15 pins (worst
             ``u_axi.awaddr_q[22]``)
electrical   60 pins over the 320 ps slew limit at SS (worst 611.4 ps at
             ``hold28457/A``), 14 at TT, 13 at FF; one pin over its
             capacitance limit (``hold28590/Y``, 23.19 fF against 23.04 fF)
drc          18 M4.W.5 markers (M4 narrower than 44 nm) at the east pin edge
             of ``u_commit.offset_table``, on the 129 windows drawn
rtl          **passes** (7 of 7 items)
lvs          **passes** (7 of 7 items)
ir           **passes**: VDD 16.5 mV, VSS 15.9 mV worst drop (2.4% and
             2.3% of 0.7 V)
routing      **passes** (6 of 6 items)
============ ================================================================

Against release 1.0, hold went from -76.5 to -7.6 ps, the slew pins from
988 to 60, the port-register spread from 101.1 to 58.5 ps, and rtl and lvs
now pass. Setup went from -30.3 to -113.7 ps: the global-route stage of
this flow keeps hold by legalizing only its edits, and on this placement
the edits by the AXI pins land up to 48.9 um from their nets
(``grt_incremental.rst``), and the threshold-voltage ECO recovers 134 ps
of the 234.7 ps but not the wire delay. The clock-pin slew, which passed
in release 1.0 (59.98 ps), now fails at 92.0 ps on 15 registers.

Diagnosis, as far as it went:

* Slack, electrical: the worst paths and the worst slew and capacitance
  pins are the hold cells on the AXI read-data inputs and the
  ``axi_wready`` selects. The W port entries remove the second family,
  and on their synthesis the global-route stage meets setup and hold and
  leaves no slew violation (``w_port_and_north_band.rst``). That layout has
  not been routed.
* Drc: the 18 markers are 24 nm squares on the M4 pins of the offset
  table. The kit's fakeram abstracts draw every M4 signal pin as a 24 nm
  square at the macro edge (``RECT 0.000 17.712 0.024 17.736`` for
  ``wd_in[0]`` of the table), below the 44 nm minimum width, and the banks'
  pins are drawn the same way. The flagged pins are ``rd_out[23]`` to
  ``rd_out[31]``, and a query of the final database finds no M4 wire shape
  of their nets within 0.4 um of the pins, so the bare pin square is what
  fails. Why the router leaves these pins bare was not traced. A second draw of windows
  after the run (``signoff run ... --only drc --seed 7``) found the same 18
  markers on the same pins and no others, so only some of the table's pins
  show it; the windows of both draws were not compared.
* Clocks: the port-clock trim of the global-route stage reached 73.0 ps on
  estimated wires and 58.5 ps extracted; the pin-slew failures were not
  traced.

Own checks
----------

From ``make own-checks`` beside the sign-off command, on the final netlist
and database unless marked; all passed (exit status 0).

=============================== ========== =====================================
Check                           Limit      Result
=============================== ========== =====================================
Gate structure, check-gates     pass       4 of 4, and each of its 4 bad cases
                                           fails alone
Hand-off views                  pass       19 of 19: GDS, LEF, netlist, SPEF and
                                           Liberty at three corners, SDC for both
                                           modes, and 8 damaged copies that fail
Drain access, every bank        5 cycles   4 register stages on all 16 banks;
                                           4 cycles on every read in the RTL
Four-state power-up (RTL)       pass       15 of 15
Reset from a random start       pass       5 of 5 cases, bad cases failing
Scan shift                      16 chains  16 of 16 on the final netlist
Idle ratio                      15% at SS  **14.57%** at SS (12.53% at TT)
Utilization at the outline      54% +- 1   54.48%
SLVT share                      25%        0.54%
=============================== ========== =====================================

The idle ratio is under its limit for the first time (release 1.0: 15.38%).

Not run
-------

The drc deck ran on 129 of the die's 644 windows, as the command draws
them. Nothing else of the sign-off or the own checks was skipped.
