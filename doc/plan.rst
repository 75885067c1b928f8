Pontoise-ASP design plan
========================

Pontoise-ASP is the attribute spill packer of a shader engine. When the
on-chip attribute ring overflows, mesh-shader outputs are sent here one
vector per cycle, compressed per attribute and written in ordered chunks to
a ring in memory. When the rasterizer asks for a meshlet again, the block
reads its chunk back, unpacks it and streams the vectors out. The GPU holds
four of these blocks, one per shader engine.

The ports, the spill format and everything that software and the
neighbouring blocks see are given in the interface document. This plan
covers how the block is built: its units, memories, pipeline, clocks,
floorplan and the sizes and margins behind them.

Data flow
---------

A vector of eight FP32 components enters on the west edge. The ingress unit
frames it into sections (one attribute, at most 128 vertices) and hands
component k to pack lane k. Each lane codes its component as deltas in
zigzag form, packs them in groups of G values at the group's bit width, and
pushes 64-bit words into the staging store. When all eight lanes have closed
a section, the commit sequencer drains it, four words per cycle, into 256-bit
AXI write beats, with a two-word header in front. Chunks land in the ring one
after another. Once every B response of a chunk has returned, the chunk is
committed and its offset and length are written to two tables by tag.

A refetch reads the tables, fetches the chunk with AXI reads into four
landing banks, and four unpack lanes turn it back into vertices on the east
edge. Frees from the rasterizer mark chunks as no longer needed, and the ring
tail moves over them.

Units
-----

===================== ========================================= ==============
Module                Job                                       Instances
===================== ========================================= ==============
``asp_ingress``       Skid register on ``ing_*``, section        ``u_ingress``
                      framing, tag admission
``asp_pack_lane``     Delta, zigzag, group width, funnel into    ``lane[0..7].u_lane``
                      a 128-bit accumulator, 8-word FIFO
``asp_stage``         Write arbiter and crossbar, bank           ``u_stage``
                      clusters, quad registers
``asp_bank``          Bank request register and one SRAM         ``u_stage.bank[0..15]``
``asp_commit``        Section queue, drain walk, ring pointers,  ``u_commit``
                      bursts, tag states, both tables
``asp_axi``           Edge register slices, write-data           ``u_axi``
                      register, W FIFO, W port entries, quiesce
``asp_refetch``       Request queue, AR issue, landing banks,    ``u_refetch``
                      free buffer, ``ras_*`` output
``asp_unpack_lane``   Decodes two lane streams                   ``u_refetch.lane[0..3].u_lane``
``asp_apb``           APB subordinate, handshake, registers      ``u_apb``
``asp_reset_ctrl``    Core reset sequence, reset copies and      ``u_reset_ctrl``
                      AXI quiesce
``asp_word_place``    Word address in the staging store          shared
Wrappers              ``asp_sram_256x64``, ``asp_sram_256x32``,  everywhere
                      ``asp_clock_gate``, ``asp_sync``,
                      ``asp_reset_sync``
===================== ========================================= ==============

Only the wrappers name kit cells and macros.

Group size
----------

The group size G trades packing overhead against lane area, and it moves
the cell count more than anything else. It was set once, at the first
synthesis, to the value whose cell count came nearest the estimate of 48,000
cells. The figures are from ORFS synthesis at the slow corner, with the same
RTL and settings apart from G.

===== ============ ========================= =============================
G     Cells        Cells without buffers     Cell and macro area (um2)
===== ============ ========================= =============================
4     126,167      114,104                   30,204
8     140,764      126,886                   32,076
16    170,445      153,906                   35,739
===== ============ ========================= =============================

G = 4 was chosen. Every value is well above the estimate, mostly because the
pack lanes (about 4,500 cells each at G = 4) and the refetch path (about
25,000 cells) are larger than planned. The packing overhead at G = 4 is
6 bits for every 4 values, so the workload data that packs to exactly 2:1
uses steps of 12 and 13 bits.

Size as built
-------------

We counted the cells of release 1.0 by unit with ``scripts/unit_cells.tcl``:
the synthesized netlist of the release run, and the final netlist of the
rerun of its ECO stage at commit d0b4ccf, which starts from the same route
and makes the same 1,087 threshold-voltage swaps (the release run's own
final netlist was overwritten by that rerun). A cell whose name carries an
instance path goes to that unit, and clock gates stay in their unit. The
clock tree is every buffer and inverter reached from ``clk`` or ``pclk``
through buffers, inverters and gates. The flow names the rest of its cells:
``hold*`` for hold buffers, ``place*``, ``load_slew*``, ``wire*``,
``rebuffer*``, ``clone*``, ``split*`` and ``max_cap*`` for repair, and the
block name for tie cells. The cells that synthesis leaves unnamed (95,117 in
the synthesized netlist, 801 of them feeding only output ports) go to the
unit whose cells they feed, nearest first, or to the unit that drives them.
The table gives standard cells; the 22 macros are counted apart (16 in
``u_stage``, 2 in ``u_commit``, 4 in ``u_refetch``).

======================= ============ ============
Group                   Synthesized  Final
======================= ============ ============
``u_ingress``           2,511        2,356
``lane[0..7].u_lane``   33,786       31,294
``u_stage``             21,286       18,106
``u_commit``            19,416       17,226
``u_axi``               9,275        8,337
``u_refetch``           29,942       26,647
``u_apb``               1,220        1,008
``u_reset_ctrl``        65           65
Reset synchronizers     9            9
Clock tree              \-           3,329
Repair cells            \-           8,341
Hold buffers            \-           12,345
Tie cells               \-           18
Other flow cells        \-           1,808
Total                   117,510      130,889
======================= ============ ============

The synthesized total is that of the synthesis report. It holds synthesis
buffers, which the floorplan stage removes (12,429 in the release run), so
most units are smaller in the final netlist. Each pack lane holds 4,176 to
4,276 cells after synthesis and 3,864 to 3,950 in the final netlist. The
synthesized count is 2.4 times the estimate of 48,000 cells, and the pack
lanes and the refetch path alone hold more than the estimate. The
specification's limit is 144,000 cells; the sign-off size check counts
105,060 with buffers and ties aside.

Staging store
-------------

Each lane owns a region of 32 rows in every one of the 16 banks, 512 words
in all. Word j of lane k is placed as follows:

* quad (j + k) mod 4
* bank (j/4 + 2(k/4)) mod 4 within that quad
* row 32k + (j/16) mod 32

So any four consecutive words of one lane lie in four different quads, any
sixteen in sixteen banks, and the eight lanes at the same word index in
eight different banks. For example, lane 5 word 9 goes to quad 2, bank 0 of
that quad (global bank 8), row 160.

Each bank takes one access per cycle. Each bank picks its lane writer a
cycle ahead by rotating priority, and the pick is written in the next cycle.
A lane whose picked write goes ahead offers the word after it in the same
cycle and can be picked again for that word's bank, so a lane can write in
every cycle. A drain read takes the bank first and blocks the picked write,
and the blocked lane contends again for the same bank with the word it
holds. A lane whose word loses keeps it at the head of its FIFO. A lane closes
a section only once the write of its last word has been granted, so the
drain never reads a word before it is written. A lane stalls when it holds
512 words, and words are released when the B responses of their section
have returned.

At 2:1 compression the lanes write 128 bits per cycle, two words, and the
drain reads up to four words per cycle, so the store drains twice as fast as
it fills. A beat whose words meet in one quad or bank is read over as many
cycles as the busiest quad or bank needs, up to four. The average hides the
spread over the lanes: a component that packs at 28 bits a value needs a
word every 2.3 cycles from its lane, and the write in every cycle is what
makes up for picks lost to drain reads and to other lanes. Lanes whose next
words go to the same banks can queue behind each other for several cycles,
and the lane's 8-word output FIFO holds its words meanwhile. The funnel
takes one value a cycle and cannot make up a cycle in which it waits.

Drain pipeline
--------------

The sequencer issues AXI bursts against a fixed return slot, so the drain
has a fixed latency with no stall inside it. A W FIFO slot is reserved
before each read request is issued.

====== =================================================== ==================
Edge   Register                                            Place
====== =================================================== ==================
0      Read request (bank and row for each quad, one-hot   sequencer, centre
       bank hit for each of the 16 banks)
1      Bank request register (address, chip enable)        bank cluster
2      SRAM captures the address, data 218 ps later        macro
3      Quad register, 4:1 over the quad's banks            quad corner
4      AXI write-data register ``u_axi.word``, 4:1 over    north band
       the quads
5      W FIFO entry                                        north band
6      W port entry (``axi_wvalid``, ``axi_wdata``), when  north pins
       the port is not stalled
====== =================================================== ==================

The requirement's AXI write-data register is ``u_axi.word``, the four 64-bit
words that gather a beat from the quad registers before it enters the W
FIFO. It is not the W port register. The requirement is at most 5 cycles
from the read request to that register, and the pipeline takes 4. Every
bank, the farthest one too, has the same latency. A beat whose AW has been
presented and whose port is free reaches the W port register two edges
later, at edge 6, so the two W port entries described below add no cycle.

The slow corner budget of the SRAM stage is 1000 ps minus 30 ps of
uncertainty, 240 ps of clock to output (218 ps plus the 10% derate for a
typical-only view) and the quad register's setup, which leaves about 700 ps
for the wire from the bank's pin edge to its quad register and the 4:1
selection.

The W FIFO holds 8 beats. Behind it, two entries of 256 data bits, each with
its own strobe and last bits, take turns as the W port register. A beat
leaves the FIFO whenever one entry is free at the start of the cycle, and a
write pointer puts it into the free entry. A free entry loads the FIFO head
in every cycle, and only its valid bit says whether it took a beat. A read
select flop picks the presented entry, and each port pin is driven from the
two entries through one 2:1 select. Whether an entry is free comes from its
valid flop, so the FIFO pointers, the burst counters, the credit and the entry flops
follow flops only. ``axi_wready`` (with ``axi_wvalid``) reaches 7 flops: the
two valid bits and the five copies of the read select, one for each 64-bit
word of the data and one for the strobes, last and valid, so a data copy
drives 64 select legs.

For example, with both entries full and the port stalled, a handshake clears
the presented entry's valid bit and moves the read select, so the other
entry is presented in the next cycle. The freed entry takes the next beat
from the FIFO in that cycle, and is presented once the other beat has been
taken. When the port is not stalled, a
beat therefore goes from the FIFO to the port in one edge, as through a port
register, and the port sustains one beat per cycle.

An entry's strobes follow the quiesce until the entry is presented. A beat
that is presented when a quiesce starts keeps its strobes, and a beat that
waits in the other entry is presented with zero strobes, like every later
beat of the quiesce.

A slot reserved at edge 0 comes back when its beat leaves the FIFO, about 7
cycles later, so 8 slots sustain one beat per cycle. A stalled port holds at
most two more beats in the port entries, and those hold no FIFO slot.

Memories
--------

========================================= ================ ===== ==================
Instances                                 Macro            Count Job
========================================= ================ ===== ==================
``u_stage.bank[0..15]``                   fakeram_256x64   16    Staging
``u_refetch.landing[0..3]``               fakeram_256x64   4     Refetch landing
``u_commit.offset_table``,                fakeram7_256x32  2     Offset and length
``u_commit.length_table``                                        by tag
========================================= ================ ===== ==================

The macros are single-port, with registered read data 218 ps after the
clock, 50 ps setup and 50 ps hold, and only a typical view. Their pins are
all on one long edge on M4. The wrappers carry the project's own behavioural
models, because the kit's model ORs a write into the old word.

The staging store holds 32 KB. The largest section is 135 beats at G = 4,
so the 256 landing rows hold one whole section and the next bursts.

Clocks, resets and modes
------------------------

========= ============ =========== ======================================
Clock     ``func``     ``shift``   Domain
========= ============ =========== ======================================
``clk``   1.000 ns     10.000 ns   everything but the APB subordinate
``pclk``  10.000 ns    10.000 ns   APB subordinate, asynchronous to clk
========= ============ =========== ======================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both
modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0. In
``shift``, ``scan_mode`` is held at 1 and ``scan_en`` is timed against the
100 MHz clock.

Every unit's interior hangs on clock gates. A gate's enable is made from
flops only: the requests that reach the unit from registers, the unit's own
busy state registered a cycle ahead, and the unit's copy of the core reset.
The reset opens the gate because flops behind a closed gate would otherwise
miss their synchronous reset. An extra open cycle only clocks an idle unit, which keeps its state. Storage
that loads rarely (the lane slots and output entries, the ingress output
register, the bank write data) sits behind gates of its own instead of hold
multiplexers, which saves area and cells. The test enable of every gate is
``scan_en``. The port registers, the AXI write data among them, run on the
free clock, so that they hang on per-edge branches built to one latency
target.

Clock tree
~~~~~~~~~~

The tree is built from the data flow, in three parts, with a target of about
300 ps of insertion delay and 60 ps of skew at the slow corner.

* A trunk from one root buffer at the centre of the core to a 4 x 4 grid of
  taps, one for each tile of the core (about 68 x 55 um). The trunk has four
  buffer stages (the root, two repeaters, four repeaters and the 16 taps),
  so that no stage drives more than about 140 um of wire, and every tap is
  the same wire distance from the root. Its nets route with a non-default
  rule of double width and double spacing. A tap is placed at the nearest
  free site to its tile centre, and where that lies in a bank row or a
  macro, the tap moves by query and its trunk segment is matched again.
* Cluster gates, with exactly one gate between a tap and any register. A
  unit gate whose registers lie in more than one place is cloned, one clone
  for each placement cluster of its registers, and every clone sits at its
  cluster and hangs on the nearest tap. The staging store has one clone for
  each bank pair, one for each quad register and one for the lane words, 13
  in all. The refetch path has one clone for each landing bank and its
  unpack lane and one for the request queue, the free buffer and the output
  at the east edge. The sequencer has one copy of its gate for the tag
  states, beside its unit gate. The lanes, the AXI manager, the ingress and
  the core half of the APB subordinate keep one gate each, placed at the
  centroid of their registers. A gate that used to sit below a unit gate
  (slots, entries, bank data, the ingress output register) now takes the
  tap's clock directly, with the unit enable ANDed into its own enable, so
  no register sits behind two gates in series. No enable reads a flop
  behind its own gate, apart from an awake flop. The first vector of a
  meshlet waits for its admission in the ingress output register, so that
  register's gate opens only once the vector can leave and another moves in,
  and its enable takes the last and open flags of the register, the two
  admission answers of the sequencer and the valid bit of the head register.
  An empty output register has room in every cycle, and without the head's
  valid bit its gate ran through the idle window. The flags sit on the free clock with the valid bit, and the
  answers are registered on the free clock in the sequencer. The
  synthesized netlist has 202 gates, 41 of them in the staging store, and
  ``make check-gates`` finds none behind another gate.
* Local trees from each gate and each tap to its registers, built by the
  tree builder, no more than about 100 um across and balanced to one
  latency target, with the free branches padded where they are shorter.

As built, the tree builder makes the trunk and the local trees in one pass,
and the placed trunk and taps above are not yet in the flow. A gate with
more than 160 registers is cloned at placement, once for each group of at
most 160 registers split by location, and each clone sits at the centre of
its group. The clock ports sit in the middle of the south edge, so that the
root buffer switches about 50 ps earlier than from the corner. On the
placement of release 1.0 this gave 484 ps of mean insertion and 161 ps of
skew at the slow corner after the trims, against 505 and 175
(``runs/tree_and_grt_repair.rst``). The rest lies in ICGx1 gates of about
65 ps, subtrees of up to four levels below the AXI entry gates, and the
delay buffers that balance them.

The edge branches are trimmed as a whole at the tree stage, on estimated
wires. On routed wires a branch spreads out inside it, and on the converged
route of the setup-family RTL the port registers arrived up to 101.1 ps
from the mean on extraction. A trim of single leaves on extracted wires
(branch ``eco-reroute``) brought that to 83.9 ps, estimated, but needs a
second route, which did not converge (``runs/eco_reroute.rst``), so it is
not in the flow.

The reset synchronizers, every core-side synchronizer, the reset
controller and its reset copies run on the free clock, like the port
registers. A synchronizer behind a closed gate would never see the request
that should open it, and a reset controller behind a gate that powers up
closed would never reset the block.

A gate leads its registers by its own delay and its local tree, about 60 to
160 ps, so its enable path still has more than 750 ps at the slow corner.
With the unit gates at the root and gates in series below them, as first
built, the mean insertion was 552 ps at the slow corner with 132.6 ps of
skew (the release run of the RTL freeze), and the skew between gated
subtrees, with OCV on their uncommon part, cost 100 to 175 ps on each of the
worst setup paths.

The SRAMs have 50 ps of hold on every input, so each takes its clock ahead
of the registers that drive it. Its clock pin is left off the tree while the
tree is built, and is then hung, through a buffer of its own, on the point of
its own gated subtree within reach of the pin that arrives about 40 ps before
those registers. A staging pair's gate clocks only its two SRAMs and 20
registers, so it is placed at its SRAMs before the tree is built, and the
tree builder then keeps a copy of it near them. Where no point of the subtree
is early enough, the SRAM takes the earliest one in reach, and hold repair
covers the rest.

The global router keeps the tree's layers (M4 to M7) only for nets that
drive other clock cells. A leaf net routes like a signal on M2 to M7, with
no priority, so in the crowded bank rows a leaf can wind around on M2 and
M3: on the layout of release 1.2 the data-register leaf of bank 11 took
71 um of route for a 29 um box and read 174 ps of slew at SS. The route
stage therefore routes again, before the detailed route, every leaf whose
register or SRAM clock pins read over 55 ps at SS on the global route, or
whose guides are longer than 1.5 times its box plus 10 um
(``runs/leaf_clocks_hold_stage.rst``).

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The reset controller computes the next core reset once and registers it in
replicated flops, one copy for each unit gate and its cluster. Each copy
carries a keep attribute, because synthesis would otherwise merge flops with
the same input, and the synthesized netlist is checked for the count. Each copy drives only its own cluster: the gate enable,
the synchronous resets and, for the port units, the gating of their ready and
valid outputs. The AXI reset has its own copy at the AXI manager. The copies
switch in the same cycle as the single register they replace, so the reset
timing at the ports and the minimum reset lengths of the interface
specification stay as they are. Because they switch together, a handshake
between two units needs no reset term of its own, since both sides are in
reset in the same cycles. The sequencer's admission answers and its section
ready therefore carry none. Such a term would put the sequencer's copy into
the enable of the ingress output gate. The ingress copy clears the output
register in the same edge, so whatever ingress hands over in a reset cycle
is lost on both sides, and the ring enable is 0 from that edge until
software sets it again.

The RTL declares 30 core copies: 13 for the staging store, 5 for the
refetch path, one for each pack lane, and one each
for the sequencer, its tag states, the ingress and the register file. The
synthesized netlist keeps all 30. ``scan_mode`` selects the reset pin at each
copy, as it did at the single register. With one register and a buffer tree
of about 330 ps, the core reset into the clock-gate enables was the worst
setup path at global route.

The refetch path registers the size, room and next offset of each AR burst,
so it issues a burst at most every other cycle. Read data returns one beat
a cycle at most, so only bursts of a single beat lose anything; in the
bench's workload run the refetch output fell by about one vertex in 1,000
cycles.

Full scan uses 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds only ``pclk`` flops, so no chain crosses a clock domain. The chains are
first stitched by location after global placement. Once the clock tree is
built they are stitched again, still in 15 vertical strips of equal length,
but each chain now visits its flops one clock leaf net at a time. Neighbours
on a chain then share a clock buffer, and only the steps from one leaf to the
next can miss hold in shift. On the clock tree of the frozen RTL
(``runs/backend_freeze.rst``) this took the scan inputs with less than 5 ps
of hold slack from 6,862 to 815 before any repair.

The scan enable reaches every scan flop and the test enable of every clock
gate, 21,811 pins in all, and gets a buffer tree of its own right after
global placement. The pins are halved across the wider side of their box
until no group holds more than 24, and each group gets a BUFx4 at its
centroid. The same halving then groups those buffers by 8, by 4 twice and
by 2 until one root remains near the centre of the core, so every SE pin
sits behind the same seven levels (1,024, 128, 32, 8, 4, 2 and 1 buffers).
The port has a buffer of its own at the south edge, and two repeaters carry
the trunk from it to the root. The tree uses RVT cells, because it switches
only in shift and its leakage counts in the idle power. Functional mode
holds ``scan_en`` at 0, but the sign-off reads the slew of the tree in both
modes, so the design-rule repairs free it while they run.

In shift mode ``scan_en`` has a minimum input delay of zero from the mean
clock arrival. Its tree must therefore be slower than the latest register
clock less the mean, plus the hold time and the 8 ps of uncertainty, at the
fast corner as well as the slow one. On the extraction of the converged
route of the setup-family RTL its worst shift-mode hold was 112.0 ps
(``runs/eco_reroute.rst``). The ECO stage no longer adds delay cells behind
the port buffer, since it adds no cells at all; the sign-off timing check
covers shift mode.

Port budgets
------------

========== ======== ================================================
Edge       Prefix   Budget, both directions, of the port's own clock
========== ======== ================================================
west       ing\_    40%
east       ras\_    45%
north      axi\_    55%
south      apb\_    50% of the APB period
south      scan\_   50% of the scan clock
========== ======== ================================================

Budgets count from the mean clock arrival at the registers, with a minimum
delay of 0. Outside drivers are BUFx2 (LVT), and outputs see 4 fF, or 10 fF on
the north edge. The requirements give the west budget for inputs only, and
we use the same 40% for ``ing_ready``.

Floorplan
---------

The core holds the synthesized cells, the growth of every flop into its
scan twin and the 22 macros at 54% utilization. The die is 1.25:1 and the
core sits 2.16 um (eight rows) inside it. The core width is rounded up to
0.432 um (eight sites) and its height to 2.16 um, so the ratio moves a
little. The outline was fixed at RTL freeze (commit cbf41bd), where the
floorplan stage of the release run gave the figures below. Later RTL keeps
the outline, and the floorplan report gives the utilization that follows.

============================ ==============================================
Item                         Value
============================ ==============================================
Standard cells, synthesized  15,748.6 um2
Scan growth                  1,576.2 um2 (21,621 flops x 0.0729 um2)
Macros                       14,747.0 um2
Core                         273.024 x 218.160 um = 59,562.9 um2 (53.8%)
Die                          277.344 x 222.480 um = 61,703.5 um2 (1.247:1)
============================ ==============================================

The staging banks stand in two rows, S0 to S7 along the north edge and S8
to S15 along the south edge. Each row holds four facing pairs, the left
macro mirrored so that both pin edges open onto the 12.096 um channel
between them. A fence keeps each pair's bank registers in its channel. The
middle band between the rows is 132.96 um tall, and every horizontal
crossbar wire crosses it, because M4 is blocked over the macros. The four
landing banks stack two by two at the east end of the band, next to the
unpack lanes and the ``ras_`` pins. The two tables face each other in the
band, halfway between the sequencer at the centre and the landing banks.

Pins are on M4 on the west (``ing_``) and east (``ras_``) edges and on M5
on the north (``axi_``) and south (``apb_``, ``scan_``, clocks and resets)
edges. Signals route on M2 to M7. The grid has rails on M1 and M2, straps on
M5 and M6 every 5.4 um over cells and macros alike, narrow M7 straps every
10.8 um, and an M8 and M9 mesh of 1.8 um straps every 10 um for each rail,
with M9 as the supply pins.

Power
-----

For static IR analysis the grid is fed on M9 at the shader engine's bump
sites, 50 um apart for each rail. We take VDD at x = 25 + 50i, y = 25 + 50j
and VSS 25 um further in both directions, which puts 24 VDD and 20 VSS sites
over the die. The M9 straps are laid on this grid, so every site lands on a
strap of its rail, the east VDD column at x = 275 um included. It lies just
beyond the core, on the one strap that leaves it. A grid with another phase
needs only a new offset for the M9 straps. Each 256x64 bank counts 1.2 mW and each
table 0.6 mW, 25.2 mW in all. The drop limit is 3% on VDD and on VSS.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT and RVT. Setup repair may also swap cells on failing
paths to SLVT, and the flow keeps SLVT at no more than 4% of the standard
cells. The specification's limit is 25%, but the idle limit binds long
before that, because leakage does not stop when the clock gates close.

We derive the share from the idle measurement of the release run at the
typical corner and scale it to SS at 100 C. Dynamic power is scaled by
(0.63 / 0.70)^2. Leakage is scaled by 10.2, the ratio of SS to TT leakage
over the design's own cells in the Liberty files. This is more than the
factor of 7 often quoted for the kit, so the estimate errs on the safe side.

================================== =========== =========== ===========
Standard-cell power (mW)           TT, idle    TT, full    SS, scaled
================================== =========== =========== ===========
Dynamic, idle window               5.78                    4.68
Dynamic, sustained window                      60.64       49.1
Leakage                            0.117       0.117       1.19
Idle ratio                         9.70%                   11.7%
================================== =========== =========== ===========

At SS the Liberty files give an SLVT cell on average 78 nW more leakage than
its LVT twin, or 165 nW once scaled to the measured leakage. Holding the
idle ratio at 13.5%, a tenth under the limit, allows 2.25 mW of leakage,
which is 1.06 mW or about 6,400 cells of SLVT (4.9% of the 130,400 cells of
the release run). We take 4%, about 5,200 cells, which gives 13.2%. Where
setup repair would go over the share, the SLVT cells with the most slack go
back to LVT.

The kit's LVT, RVT and SLVT versions of a cell share their outline, pins
and obstructions and differ only in the threshold-voltage layers, so a swap
between them keeps every routed wire. The ECO stage makes only such swaps,
on its own extraction of the route: one step faster (RVT to LVT, LVT to SLVT within the share) on
the logic of every failing setup path, then one step slower on the logic of
every failing hold path where the cell keeps 20 ps of setup slack. Flops,
clock gates and the capture cell of each path are left alone, and so are
the RVT half adder, XOR and XNOR, whose slow and fast libraries disagree on
their arcs. After each pass, swaps on the worst paths are undone until
neither worst slack lies below where the pass found it, and the stage stops
with an error if any cell changed other than by its threshold voltage.
An ECO that added buffers and routed the whole block again did not
converge in useful time (``runs/eco_reroute.rst``), so the repairs that add
or move many cells are made before the route. After the ECO stage, the hold
stage repairs what the extraction of the route still shows at FF, mostly on
the SRAM inputs with their 50 ps of hold. It puts delay cells in front of
the failing endpoints with a 4 ps margin, legalizes only them, and routes
only their nets again, globally and in detail, on top of the kept wires,
then extracts again, in up to two rounds (``runs/leaf_clocks_hold_stage.rst``).
The tree stage repairs on
estimated wires. The global-route stage then routes, trims the
port-register clocks and repairs design rules, setup and hold on its own
wires, inside an incremental route: only new and resized cells are
legalized, with every other cell locked, and only the nets that changed
are routed again, so the clock routes that the repairs were timed on stay.
A fresh route after the repairs, or a legalization that moves every cell
or every cell off the clock nets, routed most nets again and lost 150 to
180 ps of setup
(``runs/tree_and_grt_repair.rst``, ``runs/grt_incremental.rst``). With the
edits alone legalized, hold survives the route, but setup does not yet:
new cells find no free sites near their nets in the north band by the AXI
ports, which the tree stage fills to 98%, and repair rounds on the updated
route did not converge, so the stage runs one round. Whitespace kept for
repair in the crowded bands is the open step. The W port no longer lets
``axi_wready`` reach the 256 data flops (section Drain pipeline), but no
placement or route has been run with it yet. Hold is repaired
with delay cells only, which took the tree stage's hold cells from 12,345 to
4,873 on the release placement.
