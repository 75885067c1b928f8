Pontoise-ASP floorplan note
===========================

The block is a flat rectangle with its 22 SRAM macros around the bank
crossbar. Sixteen staging banks stand in two rows along the north and south
edges, in facing pairs whose pins open onto a shared channel. The crossbar,
the pack lanes, the sequencer and the refetch path fill the middle band
between the rows, with the landing banks and the two tables in that band
towards the east. Ingress enters on the west edge, the rasterizer output
leaves on the east edge, AXI runs on the north edge, and APB, scan, clocks and
resets are on the south edge.

Every figure below is from the release 1.0 run (commit 9d594a3, run record
"Release 1.0") unless its row says otherwise. That layout is not signed off.
The macro, pin, grid and clock tables were printed from its final database
by ``scripts/floorplan_tables.tcl``, and they can be printed again from any
later database with::

    FLOORPLAN_DB=build/pontoise_asp/6_final.odb openroad -exit -no_init scripts/floorplan_tables.tcl

Coordinates are in um from the lower-left corner of the die.

Outline
-------

The outline was fixed at RTL freeze, by the method of the design plan
(section Floorplan). In the release 1.0 run the floorplan stage read
15,755.8 um2 of synthesized cells, 1,619.2 um2 of scan growth (22,211 flops)
and 14,747.0 um2 of macros.

============================== =========================================
Item                           Value
============================== =========================================
Die                            277.344 x 222.480 um (1.247:1)
Core                           273.024 x 218.160 um at (2.160, 2.160)
Core area                      59,562.9 um2
Utilization, floorplan stage   53.9% (synthesized cells with scan growth,
                               and macros)
Utilization at the outline     54.46% (the utilization check, with taps)
Utilization, final database    57.6% (the sign-off cell area,
                               19,545.7 um2, and the macros)
============================== =========================================

The last figure is higher because placement repair, the clock tree and
the tree stage's hold repair (12,345 cells) come on top of the synthesized
netlist.

Macros
------

A staging bank (``fakeram_256x64``) is 16.720 x 42.000 um and a table
(``fakeram7_256x32``) is 8.360 x 42.000 um. All their signal pins are on
one long edge on M4. In every pair the left macro is mirrored (MY), so both
pin edges face the 12.096 um channel between them. An exclusive region in
each staging channel holds the registers of its two banks (address, write
data and enables) and nothing else but taps. No cell is placed within
1.08 um beside a macro or 2.16 um above and below it.

Quad q holds banks S4q to S4q+3, so quads 0 and 1 are the west and east
halves of the north row, and quads 2 and 3 those of the south row.

====================================== ==== ==== ================== =========== ================================
Instance                               Bank Quad Location           Orientation Pins face
====================================== ==== ==== ================== =========== ================================
u_stage.bank[0].u_bank.u_sram.u_macro  S0   0    (20.304, 177.120)  MY          east, S0|S1 channel, 12.096 um
u_stage.bank[1].u_bank.u_sram.u_macro  S1   0    (49.120, 177.120)  R0          west, S0|S1 channel, 12.096 um
u_stage.bank[2].u_bank.u_sram.u_macro  S2   0    (83.808, 177.120)  MY          east, S2|S3 channel, 12.096 um
u_stage.bank[3].u_bank.u_sram.u_macro  S3   0    (112.624, 177.120) R0          west, S2|S3 channel, 12.096 um
u_stage.bank[4].u_bank.u_sram.u_macro  S4   1    (147.744, 177.120) MY          east, S4|S5 channel, 12.096 um
u_stage.bank[5].u_bank.u_sram.u_macro  S5   1    (176.560, 177.120) R0          west, S4|S5 channel, 12.096 um
u_stage.bank[6].u_bank.u_sram.u_macro  S6   1    (211.248, 177.120) MY          east, S6|S7 channel, 12.096 um
u_stage.bank[7].u_bank.u_sram.u_macro  S7   1    (240.064, 177.120) R0          west, S6|S7 channel, 12.096 um
u_stage.bank[8].u_bank.u_sram.u_macro  S8   2    (20.304, 2.160)    MY          east, S8|S9 channel, 12.096 um
u_stage.bank[9].u_bank.u_sram.u_macro  S9   2    (49.120, 2.160)    R0          west, S8|S9 channel, 12.096 um
u_stage.bank[10].u_bank.u_sram.u_macro S10  2    (83.808, 2.160)    MY          east, S10|S11 channel, 12.096 um
u_stage.bank[11].u_bank.u_sram.u_macro S11  2    (112.624, 2.160)   R0          west, S10|S11 channel, 12.096 um
u_stage.bank[12].u_bank.u_sram.u_macro S12  3    (147.744, 2.160)   MY          east, S12|S13 channel, 12.096 um
u_stage.bank[13].u_bank.u_sram.u_macro S13  3    (176.560, 2.160)   R0          west, S12|S13 channel, 12.096 um
u_stage.bank[14].u_bank.u_sram.u_macro S14  3    (211.248, 2.160)   MY          east, S14|S15 channel, 12.096 um
u_stage.bank[15].u_bank.u_sram.u_macro S15  3    (240.064, 2.160)   R0          west, S14|S15 channel, 12.096 um
====================================== ==== ==== ================== =========== ================================

The middle band between the rows is 177.120 - (2.160 + 42.000) = 132.960 um
tall. The landing banks stack two by two at its east end, in line with the
east ends of the bank rows, and the tables face each other halfway between
the centre of the core and the landing banks.

=================================== ====== ================== =========== ======================================
Instance                            Macro  Location           Orientation Pins face
=================================== ====== ================== =========== ======================================
u_refetch.landing[0].u_sram.u_macro L0     (211.248, 110.160) MY          east, L0|L1 channel, 12.096 um
u_refetch.landing[1].u_sram.u_macro L1     (240.064, 110.160) R0          west, L0|L1 channel, 12.096 um
u_refetch.landing[2].u_sram.u_macro L2     (211.248, 64.800)  MY          east, L2|L3 channel, 12.096 um
u_refetch.landing[3].u_sram.u_macro L3     (240.064, 64.800)  R0          west, L2|L3 channel, 12.096 um
u_commit.offset_table.u_macro       offset (160.704, 88.560)  MY          east, offset|length channel, 12.096 um
u_commit.length_table.u_macro       length (181.160, 88.560)  R0          west, offset|length channel, 12.096 um
=================================== ====== ================== =========== ======================================

Pins
----

Pins are spread evenly over the core's span of their edge, in port order,
on the 0.048 um track grid. The span runs from the centre of the first pin
to the centre of the last, along the edge.

===== ==== ===== ================ ========== ==========================================
Edge  Pins Layer Span (um)        Pitch (um) Ports
===== ==== ===== ================ ========== ==========================================
West  272  M4    7.164 to 215.292 0.768      ``ing_*``
East  174  M4    3.276 to 219.180 1.248      ``ras_*``
North 672  M5    9.852 to 267.516 0.384      ``axi_*``
South 124  M5    5.820 to 271.500 2.160      ``apb_*``, ``scan_*``, clocks and resets
===== ==== ===== ================ ========== ==========================================

Power grid and bump sites
-------------------------

Rails on M1 and M2 follow the rows. Straps on M5 and M6 run over cells and
macros alike, narrow M7 straps join M6 to M8, and the M8 and M9 mesh carries
power only. The M9 straps are the block's supply pins. The grid of the
release 1.0 run:

===== ========== ========== ========== ================ =========== ===========
Layer Direction  Width (um) Pitch (um) First, VDD / VSS VDD straps  VSS straps
===== ========== ========== ========== ================ =========== ===========
M1    horizontal 0.018      0.540      2.430 / 2.160    404         405
M2    horizontal 0.018      0.540      2.430 / 2.160    404         405
M5    vertical   0.120      5.400      2.652 / 2.460    51          51
M6    horizontal 0.288      5.400      3.057 / 2.673    41          41
M7    vertical   0.288      10.800     3.672 / 3.160    26          26
M8    horizontal 1.800      10.000     9.160 / 4.160    22          22
M9    vertical   1.800      10.000     15.000 / 10.000  27          27
===== ========== ========== ========== ================ =========== ===========

The pitch is between straps of one net, and "First" is the centre of the
first strap of each rail. The shader engine feeds the grid at bump sites 50
um apart for each rail, VDD at x, y = 25 + 50i and VSS 25 um further in both
directions, which puts 24 VDD and 20 VSS sites over the die. In the release
1.0 run all 24 VDD and all 20 VSS sites lie on an M9 strap of their rail,
and the grid script stops if one does not. The IR drop of this grid is in
the Pontoise-ASP integration notes, section Power and IR drop.

Clock tree
----------

The clock tree described here is the one built in the release 1.0 run. The
design plan (section Clock tree) replaces it with a central trunk, a 4 x 4
grid of taps and unit gates cloned per placement cluster, which has not
been built yet.

The tree builder grew one ``clk`` tree of BUFx12 and BUFx24 buffers from the
pin on the south edge, with sink clustering, and balanced its levels across
the 203 clock gates of the RTL. The gates hang on that tree as placed.
Three parts were built by the project's own tree stage:

* Port registers on the free-running clock hang on one branch per die edge,
  each with a BUFx16f root at the centroid of its registers, trimmed so that
  its registers arrive near the mean of all registers.
* Each SRAM clock pin is taken off the tree before it is built and tapped
  back through its own BUFx6f, so that the macro clock leads the registers
  that drive its inputs by about 40 ps.
* Far sinks of a slow clock net are split off under a BUFx12 at their
  centroid.

====== ========= ====== ===== ======= =========== =============
Clock  Registers Macros Gates Buffers Dummy loads Buffer levels
====== ========= ====== ===== ======= =========== =============
clk    22,113    22     203   3,131   184         17
pclk   98        0      0     13      1           3
====== ========= ====== ===== ======= =========== =============

The ``clk`` buffers are 2,891 from the tree builder, 91 delay buffers it
added to balance latency, 64 far-sink buffers, 22 SRAM taps, nine branch
roots and trim buffers, two buffers that design repair put on clock wires,
and 52 of no origin that the table script knows. The ``pclk`` tree has 11
builder buffers and two far-sink buffers.

============ ================ ========= =========
Branch root  Location         Buffers   Registers
============ ================ ========= =========
north        (142.8, 209.2)   96        598
west         (6.2, 110.7)     61        544
east         (266.7, 118.0)   36        175
south        (108.4, 220.1)   11        14
============ ================ ========= =========

The timing of this tree, from the sign-off run on extracted parasitics:

=========================================== ============ ============ ============
Figure                                      SS           TT           FF
=========================================== ============ ============ ============
``clk`` mean insertion delay                552.4 ps     424.7 ps     351.8 ps
``pclk`` mean insertion delay               132.6 ps     105.4 ps     90.1 ps
``clk`` skew                                132.6 ps     \-           89.4 ps
Port registers from their mean (``clk``)    48.2 ps      41.6 ps      38.4 ps
Largest register clock-pin slew             \-           79.8 ps      \-
=========================================== ============ ============ ============

The FF skew is from the final stage's own clock report, which uses
estimated wires. The bank clusters S0 to S15 differ by 37.8 ps in their
mean arrival at SS in that report. The slew exceeds the sign-off limit of
60 ps at 23 of 21,621 register clock pins.

Drain latency
-------------

The drain path from the sequencer's read request to the AXI write-data
register takes four register stages (design plan, section Drain pipeline).
The drain latency test counts the stages of every bank on the final
netlist and measures the cycles of every read in an RTL simulation.

==== ==== ============================= ============================ =============================
Bank Quad Stages, final netlist         Cycles, RTL simulation       Reads in the RTL simulation
==== ==== ============================= ============================ =============================
S0   0    4 (2 to the macro, 2 after)   4                            523
S1   0    4 (2 to the macro, 2 after)   4                            520
S2   0    4 (2 to the macro, 2 after)   4                            522
S3   0    4 (2 to the macro, 2 after)   4                            520
S4   1    4 (2 to the macro, 2 after)   4                            523
S5   1    4 (2 to the macro, 2 after)   4                            520
S6   1    4 (2 to the macro, 2 after)   4                            523
S7   1    4 (2 to the macro, 2 after)   4                            519
S8   2    4 (2 to the macro, 2 after)   4                            523
S9   2    4 (2 to the macro, 2 after)   4                            520
S10  2    4 (2 to the macro, 2 after)   4                            524
S11  2    4 (2 to the macro, 2 after)   4                            520
S12  3    4 (2 to the macro, 2 after)   4                            523
S13  3    4 (2 to the macro, 2 after)   4                            520
S14  3    4 (2 to the macro, 2 after)   4                            522
S15  3    4 (2 to the macro, 2 after)   4                            520
==== ==== ============================= ============================ =============================

=================================== ============================================ ===============================
Figure                              Value                                        Run
=================================== ============================================ ===============================
Register stages, final netlist      4 on every bank (limit 5)                    release 1.0 run
Cycles per read, RTL simulation     4 on every read of every bank (limit 5)      release 1.0 run
Cycles per read, final netlist      **not measured on the final netlist yet**;   \-
                                    the figure that exists is 4 cycles in the
                                    RTL simulation of the release 1.0 run
=================================== ============================================ ===============================

The stage count on the final netlist shows that no stage was added or
removed, and the cycles then hold as long as every stage meets its clock.
The slack of the drain paths was not reported on its own. The setup check
of the release 1.0 run failed by up to 30.3 ps at SS on six endpoints. The
five that its setup report lists are AXI read-data input registers
(``u_axi.rdata_q``), which are not on the drain path; the sixth is not
named there. The SRAM stage
rests on the macros' typical-only view, so its timing budget is an
estimate.

Idle power
----------

The idle ratio compares standard-cell power in an idle window (core clock
running, no traffic, APB quiet) with the sustained window of the workload,
on the final netlist with its extracted parasitics.

======== ============================================== =====================================
Corner   Idle ratio (limit 15%)                         Run
======== ============================================== =====================================
SS       15.38% (8.03 of 52.22 mW), **over the limit**  release 1.0 run, idle power check
                                                        run again after its SAIF fix
TT       13.26% (8.29 of 62.47 mW)                      same run
======== ============================================== =====================================

In the release 1.0 run the idle power check first stopped on two SAIF
entries whose net names carry the source file's path, which OpenSTA's SAIF
reader cannot read. The check now leaves such entries out and counts them,
and it was run again on the same final database. The clock network is
4.84 of the 8.03 mW of idle standard-cell power at SS. The idle ratio was
9.70% at TT in the release run of the RTL freeze; the cause of the rise
has not been analysed.

The macros are left out of the ratio, so it does not rest on their power
estimates.
