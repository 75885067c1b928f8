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

The block is delivered as the layout of release 1.2 (run record "Release
1.2"), which is not signed off. Every table between generated markers in
this note was printed from that run's build.

The outline, the bank placement, the pins, the grid, the clock tree, the
clock arrival at the registers, the drain latency and the idle power are
kept in this note, and the other notes refer to it for them. Every figure
of the layout stands in a table between generated markers. After a release
run, one command prints them all from the build of that run, with the run
named, together with the scan and power tables of the Pontoise-ASP
integration notes::

    make floorplan-note FLOORPLAN_RUN='release 1.2 run (commit 1234567)'

It reads the final database, the logs of the floorplan stage, the
utilization check, the scan shift, drain latency and idle power checks, the
final stage's clock report, the port reports of the hand-off views and the
report of the sign-off run. It stops without writing when one of them is
missing or incomplete, or when a log of the final checks is older than the
database. The database tables alone can be printed from any database with::

    FLOORPLAN_DB=build/pontoise_asp/6_final.odb openroad -exit -no_init scripts/floorplan_tables.tcl

.. generated run: printed by make floorplan-note

Every table between generated markers in this note was printed by ``make
floorplan-note`` from the build of the release 1.2 run (commit 5f3f14b, run
record "Release 1.2"): from its final database, the logs of its floorplan
stage and of the utilization check, the final stage's clock report, the port
reports of the hand-off views and the logs of the drain latency and idle
power checks.

.. generated run end

Coordinates are in um from the lower-left corner of the die.

Outline
-------

The outline was fixed at RTL freeze, by the method of the design plan
(section Floorplan). The utilization check compares the utilization at the
outline, with taps, against the specification's target. The final
database's utilization is higher, because placement repair, the clock tree
and hold repair come on top of the synthesized netlist.

.. generated outline: printed by make floorplan-note

The floorplan stage read 17,173.3 um2 of synthesized cells, 1,776.8 um2 of
scan growth (24,373 flops) and 14,747.0 um2 of macros.

============================ ==========================================================================
Item                         Value
============================ ==========================================================================
Die                          277.344 x 222.480 um (1.247:1)
Core                         273.024 x 218.160 um at (2.160, 2.160)
Core area                    59,562.9 um2
Utilization, floorplan stage 56.6% (synthesized cells with scan growth, and macros)
Utilization at the outline   57.11%, target 54.0% +- 1.0, **outside it** (utilization check, with taps)
Utilization, final database  61.2% (21,680.7 um2 of standard cells other than fill, and the macros)
============================ ==========================================================================

.. generated outline end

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
halves of the north row, and quads 2 and 3 those of the south row. The
landing banks stack two by two at the east end of the middle band, in line
with the east ends of the bank rows, and the tables face each other halfway
between the centre of the core and the landing banks. The first table gives
the staging banks and the second the landing banks and tables, each by its
lower-left corner.

.. generated banks: printed by make floorplan-note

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

.. generated banks end

The middle band between the rows is 177.120 - (2.160 + 42.000) = 132.960 um
tall.

Pins
----

Pins are spread evenly over the core's span of their edge, in port order,
on the 0.048 um track grid. The span runs from the centre of the first pin
to the centre of the last, along the edge.

.. generated pins: printed by make floorplan-note

===== ==== ===== ================ ========== ========================================
Edge  Pins Layer Span (um)        Pitch (um) Ports
===== ==== ===== ================ ========== ========================================
West  272  M4    7.164 to 215.292 0.768      ``ing_*``
East  174  M4    3.276 to 219.180 1.248      ``ras_*``
North 672  M5    9.852 to 267.516 0.384      ``axi_*``
South 124  M5    5.820 to 271.500 2.160      ``apb_*``, ``scan_*``, clocks and resets
===== ==== ===== ================ ========== ========================================

.. generated pins end

Power grid and bump sites
-------------------------

Rails on M1 and M2 follow the rows. Straps on M5 and M6 run over cells and
macros alike, narrow M7 straps join M6 to M8, and the M8 and M9 mesh carries
power only. The M9 straps are the block's supply pins. The pitch is between
straps of one net, and "First" is the centre of the first strap of each
rail. The shader engine feeds the grid at bump sites 50 um apart for each
rail, VDD at x, y = 25 + 50i and VSS 25 um further in both directions, which
puts 24 VDD and 20 VSS sites over the die. The grid script stops if a site
does not lie on an M9 strap of its rail.

.. generated grid: printed by make floorplan-note

===== ========== ========== ========== ================ ========== ==========
Layer Direction  Width (um) Pitch (um) First, VDD / VSS VDD straps VSS straps
===== ========== ========== ========== ================ ========== ==========
M1    horizontal 0.018      0.540      2.430 / 2.160    404        405
M2    horizontal 0.018      0.540      2.430 / 2.160    404        405
M5    vertical   0.120      5.400      2.652 / 2.460    51         51
M6    horizontal 0.288      5.400      3.057 / 2.673    41         41
M7    vertical   0.288      10.800     3.672 / 3.160    26         26
M8    horizontal 1.800      10.000     9.160 / 4.160    22         22
M9    vertical   1.800      10.000     15.000 / 10.000  27         27
===== ========== ========== ========== ================ ========== ==========

24 of the 24 VDD sites and 20 of the 20 VSS sites lie on an M9 strap of
their rail.

.. generated grid end

The IR drop of this grid is in the Pontoise-ASP integration notes, section
Power and IR drop.

Clock tree
----------

The tree builder grows one ``clk`` tree of BUFx12 buffers under a BUFx24
root from the pin on the south edge, with sink clustering, and balances its
levels across the unit clock gates of the RTL, which hang on that tree as
placed. The design plan (section Clock tree) describes a central trunk, a
4 x 4 grid of taps and unit gates cloned per placement cluster, which has
not been built. Three parts are built by the project's own tree stage:

* Port registers on the free-running clock hang on a branch per die edge,
  each with a BUFx16f root at the centroid of its registers, trimmed so that
  its registers arrive near the mean of all registers. An edge with more
  than 300 such registers gets two branches, split at the median along the
  edge.
* Each SRAM clock pin is taken off the tree before it is built and tapped
  back through its own BUFx6f, so that the macro clock leads the registers
  that drive its inputs by about 40 ps.
* Far sinks of a slow clock net are split off under a BUFx12 at their
  centroid.

.. generated tree: printed by make floorplan-note

===== ========= ====== ===== ======= ========= =========== =============
Clock Registers Macros Gates Buffers Inverters Dummy loads Buffer levels
===== ========= ====== ===== ======= ========= =========== =============
clk   24,277    22     329   3,445   0         295         15
pclk  96        0      0     21      0         0           4
===== ========= ====== ===== ======= ========= =========== =============

Buffers and inverters of each tree by origin, dummy loads aside:

===== ==================================== =====
Clock Origin                               Cells
===== ==================================== =====
clk   tree builder                         3,083
clk   far-sink groups                      166
clk   tree builder, latency balance        97
clk   leaf trim delay stages               61
clk   SRAM clock taps                      22
clk   port-register branch roots and trims 16
pclk  tree builder                         11
pclk  far-sink groups                      7
pclk  leaf trim delay stages               3
===== ==================================== =====

Port-register branches of ``clk``, with the buffers and registers below each
root:

===================== =================== ============== ======= =========
Root                  Cell                Location       Buffers Registers
===================== =================== ============== ======= =========
clk_port_east_root    BUFx16f_ASAP7_75t_L (267.9, 121.0) 38      174
clk_port_west_1_root  BUFx16f_ASAP7_75t_L (8.2, 61.3)    47      272
clk_port_north_2_root BUFx16f_ASAP7_75t_L (198.6, 207.4) 68      432
clk_port_north_1_root BUFx16f_ASAP7_75t_L (67.1, 209.8)  60      432
clk_port_south_root   BUFx16f_ASAP7_75t_L (101.7, 219.2) 11      8
clk_port_west_2_root  BUFx16f_ASAP7_75t_L (2.9, 159.8)   17      275
===================== =================== ============== ======= =========

.. generated tree end

Clock arrival at the registers
------------------------------

The port budgets count from the clock arrival at one reference register of
each clock, which the constraints pick near the mean arrival of all the
registers of that clock once the tree is built. The parent design needs
this arrival for every port budget. The first table gives the early and late
arrival at the reference registers in ps, as the sessions that write the
timing models report them without derates. The early arrival is the lower
even so, because the early analysis sees smaller pin capacitances. The
second table gives the mean arrival over all registers, the skew and the
largest offset of a port register from the mean, from the final stage's
clock report.

.. generated clock: printed by make floorplan-note

======= ============ ============
Corner  ``clk``      ``pclk``
======= ============ ============
slow    409.4, 429.1 129.0, 133.7
typical 318.4, 332.8 103.5, 107.4
fast    265.7, 277.4 88.4, 92.1
======= ============ ============

======== ====== ========= ========= =================================
Clock    Corner Mean (ps) Skew (ps) Port registers from the mean (ps)
======== ====== ========= ========= =================================
``clk``  slow   449.3     129.5     26.4
``clk``  fast   283.5     100.7     31.1
``pclk`` slow   156.2     18.3      11.4
``pclk`` fast   99.3      11.8      6.6
======== ====== ========= ========= =================================

The bank clusters S0 to S15 differ by 64.3 ps in their mean arrival at the
slow corner.

The largest register clock-pin slew in the same report, the worse of the
slow and fast corners, is 133.3 ps at
``u_stage.bank[11].u_bank.wdata[16]$_DFF_P_/CLK``. Sign-off judges the
clock-pin slew at TT against its own limit (sign-off report, clocks check).

.. generated clock end

Drain latency
-------------

The drain path from the sequencer's read request to the AXI write-data
register takes four register stages (design plan, section Drain pipeline).
The drain latency test counts the stages of every bank on the final
netlist and measures the cycles of every read in an RTL simulation. The
cycles are not measured on the final netlist. The stage count there shows
that no stage was added or removed, and the cycles then hold as long as
every stage meets its clock.

.. generated drain: printed by make floorplan-note

==== ==== =========================== =============================== ===========================
Bank Quad Stages, final netlist       Cycles per read, RTL simulation Reads in the RTL simulation
==== ==== =========================== =============================== ===========================
S0   0    4 (2 to the macro, 2 after) 4                               523
S1   0    4 (2 to the macro, 2 after) 4                               520
S2   0    4 (2 to the macro, 2 after) 4                               522
S3   0    4 (2 to the macro, 2 after) 4                               520
S4   1    4 (2 to the macro, 2 after) 4                               523
S5   1    4 (2 to the macro, 2 after) 4                               520
S6   1    4 (2 to the macro, 2 after) 4                               523
S7   1    4 (2 to the macro, 2 after) 4                               519
S8   2    4 (2 to the macro, 2 after) 4                               523
S9   2    4 (2 to the macro, 2 after) 4                               520
S10  2    4 (2 to the macro, 2 after) 4                               524
S11  2    4 (2 to the macro, 2 after) 4                               520
S12  3    4 (2 to the macro, 2 after) 4                               523
S13  3    4 (2 to the macro, 2 after) 4                               520
S14  3    4 (2 to the macro, 2 after) 4                               522
S15  3    4 (2 to the macro, 2 after) 4                               520
==== ==== =========================== =============================== ===========================

Every bank is within the limit of 5 cycles.

.. generated drain end

The slack of the drain paths is not reported on its own. The sign-off slack
check times them with every other path of the block. The SRAM stage rests
on the macros' typical-only view, so its timing budget is an estimate.

Idle power
----------

The idle ratio compares standard-cell power in an idle window (core clock
running, no traffic, APB quiet) with the sustained window of the workload,
on the final netlist with its extracted parasitics. The specification's
limit applies at SS, and the ratio at TT is given beside it.

.. generated idle: printed by make floorplan-note

====== ============================ ================ =====================
Corner Idle ratio (limit 15% at SS) Idle window (mW) Sustained window (mW)
====== ============================ ================ =====================
SS     14.44%, within the limit     8.24             57.02
TT     12.21%                       8.28             67.82
====== ============================ ================ =====================

The clock network is 5.23 of the 8.24 mW of idle standard-cell power at SS.

The check left out 2 SAIF entries of the sustained window and 2 of the idle
window, whose net names carry the source file's path, which OpenSTA's SAIF
reader cannot read. The macros are left out of the ratio, so it does not
rest on their power estimates.

.. generated idle end

The idle power check leaves out the SAIF entries whose net names carry the
source file's path and counts them.
