Pontoise-ASP integration notes
==============================

Pontoise-ASP is handed to chip integration as a hard block of 277.344 x
222.480 um, with its pins on all four edges and its supply on M9. The GPU
holds four of them, one in the slot of each shader engine. These notes give
what the parent design must provide to each instance and what it can rely
on. The ports and their behaviour are specified in the Pontoise-ASP
interface, and the floorplan, macro and pin placement in the Pontoise-ASP
floorplan note.

Power and IR figures rest on estimates of the SRAM macros' power, and
timing through the macros on their typical-only view, so they are
estimates. Each figure of a layout names its run.

.. generated run: printed by make floorplan-note

The scan and power tables between generated markers were printed by ``make
floorplan-note`` from the build of the release 1.2 run (commit 5f3f14b, run
record "Release 1.2"): from the logs of its scan shift and idle power checks
and the report of its sign-off run. The clock arrival, the port-register
spread, the bank placement, the drain latency and the idle ratio of the same
run are in the Pontoise-ASP floorplan note.

.. generated run end

Clocks
------

============ =========== ========== ================================================
Clock        ``func``    ``shift``  Relation
============ =========== ========== ================================================
``clk``      1.0 GHz     100 MHz    Core clock of the instance
``pclk``     100 MHz     100 MHz    APB clock, asynchronous to ``clk``
============ =========== ========== ================================================

The parent needs no phase or frequency relation between ``clk`` and
``pclk``. Every signal between them passes a two-flop synchronizer or a
four-phase handshake inside the block. The block is timed with 30 ps of setup
and 8 ps of hold uncertainty on both clocks.

The port budgets below count from the arrival of the clock at the block's
registers, not from the clock pin. That arrival is given for each clock and
corner in the Pontoise-ASP floorplan note, section Clock arrival at the
registers, which also names the run it comes from. The parent must
therefore either deliver ``clk`` to the pin that much earlier than to the
registers on the other side of a port, or time the boundary with the
block's Liberty model, whose arcs start at the clock pin and include this
delay. The design plan (section Clock tree) plans a new tree of about 300 ps
at SS, so the arrival will change.

Resets
------

``rst_n`` resets the core and ``prst_n`` the APB side. Both are asserted
asynchronously at the pin and released through two-flop synchronizers in the
block, so the parent needs no timing relation between a reset edge and
either clock. ``scan_mode`` bypasses the synchronizers. The minimum lengths
are those of the Pontoise-ASP interface (section Resets):

========== ================================================ ====================
Reset      Minimum low time                                 At 1.0 GHz, 100 MHz
========== ================================================ ====================
``rst_n``  16 ``clk`` and 4 ``pclk`` periods, whichever     40 ns
           is longer
``prst_n`` 4 ``pclk`` and 16 ``clk`` periods, whichever     40 ns
           is longer
========== ================================================ ====================

At power-up both resets must be low together for at least these times, with
the AXI fabric also in reset. A core reset alone first lets the AXI manager
finish every burst it has started and take every response it is owed, so the
core can stay in reset after ``rst_n`` rises. Until then the core ports
refuse transfers. The parent must reset the AXI fabric whenever it asserts
``prst_n`` during a core reset, because both resets low together are taken
as power-up. The rasterizer must drop its own record of queued refetches and
frees when the block's core is reset. The geometry engine must likewise take
every vector it sent before a core reset as lost and start again at a
meshlet boundary, because ingress may hold up to three accepted vectors of
meshlets that are not yet admitted, and the reset drops them. While the ring
is disabled those vectors stay in the block and go into whichever ring is
enabled next.

Port budgets
------------

Every port except the clocks and resets is registered at the edge of the
block. The budget of a port is the share of its own clock period that the
block leaves to the parent, counted from the mean clock arrival at the
block's registers. For an input it is the latest arrival at the pin, and for
an output the time that the parent may use after the pin. For example,
``ras_valid`` reaches its pin at most 1000 - 450 - 30 = 520 ps after the
clock edge at the block's registers, and the parent has the remaining
450 ps. The minimum delay is 0 in both directions, so an input may change at
that clock edge but not before, and an output does not change before it.

=========== ================================= ============ ================ ======================= =============
Edge        Ports                             Clock        Budget           Driver assumed          Output load
=========== ================================= ============ ================ ======================= =============
West        ``ing_*``                         ``clk``      40%, 400 ps      BUFx2_ASAP7_75t_L       4 fF
East        ``ras_*``                         ``clk``      45%, 450 ps      BUFx2_ASAP7_75t_L       4 fF
North       ``axi_*``                         ``clk``      55%, 550 ps      BUFx2_ASAP7_75t_L       10 fF
South       ``apb_*``                         ``pclk``     50%, 5 ns        BUFx2_ASAP7_75t_L       4 fF
South       ``scan_in``, ``scan_out`` 0-14    ``clk``      50%, 500 ps      BUFx2_ASAP7_75t_L       4 fF
South       ``scan_in``, ``scan_out`` 15      ``pclk``     50%, 5 ns        BUFx2_ASAP7_75t_L       4 fF
South       ``scan_en``, ``scan_mode``        both         50% of each      BUFx2_ASAP7_75t_L       \-
South       ``clk``, ``pclk``, ``rst_n``,     \-           \-               BUFx4_ASAP7_75t_L       \-
            ``prst_n``
=========== ================================= ============ ================ ======================= =============

In ``shift`` every scan budget is 5 ns. ``scan_en`` and ``scan_mode`` are
held at 0 in ``func``. The resets are bounded to one core period from the
pin and carry no hold check.

The specification keeps the port registers within 50 ps of the mean
arrival of their clock. The spread of the delivered layout is in the
Pontoise-ASP floorplan note (section Clock arrival at the registers). Where
sign-off finds it over that limit, or a port path short of its budget, the
README lists the item as open, and the parent must not rely on the full
budget of the ports concerned.

Power and IR drop
-----------------

``VDD`` and ``VSS`` are the block's only supply pins. They are the M9 straps
of its power grid, and M8 and M9 carry no signals. The grid is laid out for
the shader engine's bump sites, 50 um apart for each rail, with VDD at
x, y = 25 + 50i and VSS 25 um further in both directions, in the block's own
coordinates. This puts 24 VDD and 20 VSS sites over the block. The parent
must place each instance so that its bump grid has this phase. A slot whose
grid has another phase, or a mirrored instance, needs a new offset for the
block's M9 straps.

.. generated power: printed by make floorplan-note

================================ ============================== ====================
Power at TT, one instance        Value                          Source
================================ ============================== ====================
Sustained window of the workload 128.9 mW, 61.0 mW of it macros idle power check
Whole workload, average          91.7 mW                        sign-off power check
Idle window                      11.1 mW, 2.84 mW of it macros  idle power check
================================ ============================== ====================

The macro figures are estimates. The four instances draw about 515 mW at TT
in the sustained window and about 44 mW when idle.

.. generated power end

The specification allows a static IR drop of 3% on VDD and on VSS, on a grid
shared with the shader engine. The drops of the levels add, so the block's
share of that 3% and the shader engine's share must together stay within
it. The block's own drop is measured from ideal sources at the bump sites:

====== ================= ======================= =================== ===================================
Rail   Drop              Share of the 3% limit   Worst point (um)    Run
====== ================= ======================= =================== ===================================
VDD    2.28%, 15.9 mV    76%                     (238.4, 106.7)      release 1.2 run, sign-off ir check
VSS    2.58%, 18.0 mV    86%                     (247.8, 62.6)       release 1.2 run, sign-off ir check
====== ================= ======================= =================== ===================================

With every bump site on an M9 strap of its rail (Pontoise-ASP floorplan
note, section Power grid and bump sites), the block leaves the shader
engine 0.72 points of the limit on VDD and 0.42 on VSS.

Scan
----

Each instance has 16 full-scan chains, from ``scan_in[i]`` to
``scan_out[i]``. No chain crosses a clock domain.

.. generated scan: printed by make floorplan-note

======= ======== ======================================
Chains  Clock    Flops per chain
======= ======== ======================================
0 to 14 ``clk``  1,618 (1,619 on 1, 3, 5, 7, 9, 11, 13)
15      ``pclk`` 96
======= ======== ======================================

The scan shift check passed on the final netlist.

.. generated scan end

In shift mode ``scan_mode`` is 1, which bypasses the reset synchronizers,
``rst_n`` and ``prst_n`` are held high, no APB transfer is made, and
``scan_en`` = 1 selects the scan inputs. Both clocks run at 100 MHz. Every
scan flop passes its inverted output to the next, so ``scan_out[i]`` shows
the bit that entered ``scan_in[i]`` as many cycles earlier as the chain has
flops, inverted when that number is odd. Sign-off times ``shift`` for setup and
hold beside ``func`` in its slack check.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/pontoise_asp/views/``. It depends on the GDS, so it runs the whole
flow first where needed. ``make signoff`` builds them and reads each back
with ``make check-views`` among its own checks.

====================== ============================== ====================================
View                   File                           Built by ``make views``
====================== ============================== ====================================
GDS                    ``pontoise_asp.gds``           yes, a copy of the final GDS
Abstract LEF           ``pontoise_asp.lef``           yes
Liberty, SS            ``pontoise_asp_slow.lib``      yes
Liberty, TT            ``pontoise_asp_typical.lib``   yes
Liberty, FF            ``pontoise_asp_fast.lib``      yes
Netlist                ``pontoise_asp.v``             yes, the final netlist
SPEF per corner        ``pontoise_asp_slow.spef``,    yes, three copies of the one
                       ``_typical``, ``_fast``        extraction
SDC, ``func``          ``pontoise_asp_func.sdc``      yes
SDC, ``shift``         ``pontoise_asp_shift.sdc``     yes
====================== ============================== ====================================

The Liberty models are written from the ``func`` constraints, one corner to
a session. The kit's extraction rules hold one corner, so a single SPEF
serves SS, TT and FF today.

Four instances
--------------

Each of the four instances has its own ports, and no signal runs between
them. For the parent this means:

* Clocks. Each instance takes its own shader engine's ``clk`` and a
  ``pclk``. The instances may be out of phase with one another, but each
  must keep its own port budgets against the engine blocks and the L2
  fabric at its edges.
* Resets. Each instance has its own ``rst_n`` and ``prst_n``. A core reset
  of one instance quiesces only its own AXI manager. Where the four share an
  L2 fabric, the fabric reset that goes with a ``prst_n`` during a core reset
  reaches the other three too, so the parent should assert ``prst_n`` of one
  instance only outside its core resets, or reset all four at power-up.
* IR drop. Each instance sits under its own shader engine's bump sites and
  takes its own share of that engine's 3%. Their power together is given
  in section Power and IR drop.
* Scan. The four instances bring 64 chains. ``scan_en`` and ``scan_mode``
  can be shared. A parent that joins chains across instances must join
  ``clk`` chains only with ``clk`` chains, and chain 15 only with chain 15,
  to keep every chain in one clock domain.
