Pontoise-ASP interface
======================

Pontoise-ASP takes attribute vectors from the geometry engine, packs them per
attribute and writes them as chunks to a ring in memory over AXI4. The
rasterizer asks for a chunk by its meshlet tag, gets the vectors back in their
original order, and frees the tag when it is done with it. Software sets up
the ring over APB. This document gives everything that is seen at the ports
and registers. Timing budgets and the floorplan are in the design plan.

The block has one parameter, ``GROUP_SIZE`` (written G below), which is 4 in
the delivered configuration. 8 and 16 are also supported. The design plan
gives the reason for the choice.

Ports
-----

Every port except the clocks and resets is registered right at the edge of
the block. Signals are active high unless their name ends in ``_n``.

Clocks, resets and scan (south edge)

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
clk            in    1     Core clock, 1.0 GHz
pclk           in    1     APB clock, 100 MHz, asynchronous to ``clk``
rst_n          in    1     Core reset, asynchronous assertion at the pin
prst_n         in    1     APB reset, asynchronous assertion at the pin
scan_en        in    1     Scan shift enable, 0 in functional mode
scan_mode      in    1     Scan test mode, 0 in functional mode
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs
============== ===== ===== ==================================================

Ingress (west edge, ``clk``)

================ ===== ===== ================================================
Port             Dir   Width Description
================ ===== ===== ================================================
ing_valid        in    1     Vector valid
ing_ready        out   1     Vector accepted when both are high
ing_data         in    256   Component c in bits [32c+31:32c], c = 0 to 7
ing_meshlet      in    8     Meshlet tag
ing_attr         in    4     Attribute index
ing_last_vertex  in    1     Last vertex of the current attribute
ing_last_attr    in    1     Last attribute of the meshlet, with ing_last_vertex
================ ===== ===== ================================================

Rasterizer (east edge, ``clk``)

================= ===== ===== ===============================================
Port              Dir   Width Description
================= ===== ===== ===============================================
ras_req_valid     in    1     Refetch request
ras_req_ready     out   1     Request accepted when both are high
ras_req_meshlet   in    8     Tag to refetch
ras_free_valid    in    1     Free request
ras_free_ready    out   1     Free accepted when both are high
ras_free_meshlet  in    8     Tag to free
ras_valid         out   1     Output beat valid
ras_ready         in    1     Beat taken when both are high
ras_data          out   128   Four components, component 4h+i in bits [32i+31:32i]
ras_meshlet       out   8     Tag of the beat
ras_attr          out   4     Attribute index of the beat
ras_vertex        out   8     Vertex index of the beat
ras_high          out   1     0 for components 0 to 3, 1 for components 4 to 7
ras_last          out   1     Last beat of the refetch
ras_status        out   2     0 data, 1 error, 2 retry
================= ===== ===== ===============================================

AXI4 manager (north edge, ``clk``)

============= ===== ===== ===================================================
Port          Dir   Width Description
============= ===== ===== ===================================================
axi_awvalid   out   1
axi_awready   in    1
axi_awid      out   4     AXI_ID.WID
axi_awaddr    out   40    Byte address, 32-byte aligned
axi_awlen     out   8     Beats minus one, 0 to 15
axi_wvalid    out   1
axi_wready    in    1
axi_wdata     out   256   Word i of a beat in bits [64i+63:64i]
axi_wstrb     out   32    All ones, or all zeros while a core reset quiesces
axi_wlast     out   1
axi_bvalid    in    1
axi_bready    out   1
axi_bid       in    4     Not checked
axi_bresp     in    2     Bit 1 set means an error (SLVERR or DECERR)
axi_arvalid   out   1
axi_arready   in    1
axi_arid      out   4     AXI_ID.RID
axi_araddr    out   40
axi_arlen     out   8     Beats minus one, 0 to 15
axi_rvalid    in    1
axi_rready    out   1
axi_rid       in    4     Not checked
axi_rdata     in    256
axi_rresp     in    2     Bit 1 set means an error
axi_rlast     in    1
============= ===== ===== ===================================================

AxSIZE is always 32 bytes and AxBURST is always INCR, so they are not ports,
and the fabric adapter ties them. Every write uses one ID and every read uses
one ID, so B and R return in request order. A W beat is driven only after
the AW of its burst has been presented.

APB4 subordinate (south edge, ``pclk``)

============ ===== ===== ====================================================
Port         Dir   Width Description
============ ===== ===== ====================================================
apb_psel     in    1
apb_penable  in    1
apb_pwrite   in    1
apb_paddr    in    12    Byte address, bits 1:0 ignored
apb_pwdata   in    32
apb_pstrb    in    4     Byte strobes, honoured on read-write and W1C registers
apb_prdata   out   32
apb_pready   out   1
apb_pslverr  out   1
apb_irq      out   1     Level interrupt
============ ===== ===== ====================================================

PPROT is not a port, because every access is treated alike.

Ingress
-------

A meshlet arrives attribute by attribute. For a meshlet of N vertices
(1 to 256) and A attributes (1 to 16), the vectors are vertex 0 to N-1 of the
first attribute, then the same N vertices of the next, and so on. N is the
same for every attribute. ``ing_last_vertex`` is set on vertex N-1 of each
attribute, and ``ing_last_attr`` is set with it on the last attribute. The
vertex index is not sent, because it is counted from 0 for each attribute.
``ing_meshlet`` is sampled on the first vector of the meshlet and
``ing_attr`` on the first vector of each attribute, and later values are
ignored. Attribute indexes need not be distinct or in order.

Vertex 255 is taken as the last vertex even without ``ing_last_vertex``, and
``ing_last_attr`` counts there as on any last vertex. The sixteenth
attribute is likewise taken as the last attribute even without
``ing_last_attr``, so that a malformed stream can never overflow a chunk.

The first vector of a meshlet waits at ingress until the ring is enabled and
its tag is IDLE (see Tags). Once admitted, a meshlet flows at one vector per
cycle at 2:1 compression or better, unless the staging store is full.
Compression is counted over the lane data of the meshlets as a whole, the
packed values and group width fields of all eight components, without
section headers or word padding, so 2:1 is 16 bits a value on average. The
data may be spread over the components in any way, as long as no component
needs more than 28 bits a value, where a group of G values of width w takes
(G w + 6) / G bits a value. A component beyond that counts as nearly
incompressible. Such data, and data above 2:1, can hold ingress back.
Section headers and word padding also take staging, drain and AXI write
bandwidth, and at most eight sections, from their last vector to the B
response of their last burst, and sixteen write bursts, from AW to B, are
open at once, so short sections or slow B responses can hold ingress back.
Meshlets whose tags are IDLE follow each other without a bubble.

While a first vector waits, ingress accepts at most three vectors beyond the
last admitted meshlet: the waiting vector and the next two on the port. When
the waiting meshlet is short, those two belong to later meshlets, which are
not admitted either. For example, a waiting one-vector meshlet followed by
two one-vector meshlets leaves three meshlets with one vector accepted each
and none admitted. Only this bound is given. ``ing_ready`` can fall earlier,
for instance while the pack lanes are full.

Spill format
------------

Each attribute of a meshlet is cut into sections of at most 128 vertices.
An attribute of N vertices gives one section for vertices 0 to min(N,128)-1
and, when N is over 128, a second for vertices 128 to N-1. A chunk is the
meshlet's sections in arrival order, written back to back in the ring.

Lane streams
~~~~~~~~~~~~

Component k of a section is coded as lane stream k. For vertex v (first
vertex f, n vertices):

1. x is component k taken as a 32-bit unsigned integer, and p is 0 for
   v = f and component k of vertex v-1 otherwise.
2. d = (x - p) mod 2^32, read as a signed 32-bit integer.
3. z = (d << 1) xor (d >> 31), with an arithmetic right shift (zigzag code).
4. The values are taken in groups of G vertices, and the last group holds
   the rest. w is the bit length of the OR of the group's z values (0 to 32).
5. The group is written as w in 6 bits, then each z in w bits, least
   significant bit first.

The bits are appended to the stream from bit 0 upwards, so bit p of the
stream is bit p mod 64 of word p/64. The stream is padded with zeros to a
whole 64-bit word. Its length c_k in words is never 0.

For example, with G = 4 and the four values 5, 5, 6, 4 in one component,
the deltas are 5, 0, 1, -2, the zigzag codes are 10, 0, 2, 3, and the OR is
11, so w = 4. The stream is 6 + 4 x 4 = 22 bits long, and its first word
is ``0x0000_0000_000C_8284``: w = 4 in bits 5:0, then 10, 0, 2, 3 at 4 bits each.

Sections
~~~~~~~~

A section is laid out as 64-bit words:

======== ====================================================================
Word     Content
======== ====================================================================
0        Header 0: c_k in bits [8k+7:8k]
1        Header 1 (below)
2 on     Lane stream 0, then lane stream 1, up to lane stream 7
last     Zero words up to a multiple of four words
======== ====================================================================

========= ==================================================================
Bits      Header 1 field
========= ==================================================================
6:0       Vertex count minus one (n-1)
15:8      First vertex index (0 or 128)
19:16     Attribute index
20        Last section of the chunk
28:24     G
39:32     Meshlet tag
others    0
========= ==================================================================

A section takes ceil((2 + sum of c_k) / 4) beats of 256 bits, with word i of
a beat in bits [64i+63:64i]. Sections start on beat boundaries.

================================ ========= ========= =========
Largest size                     G = 4     G = 8     G = 16
================================ ========= ========= =========
Lane stream (words)              67        66        65
Section (words)                  538       530       522
Section (beats)                  135       133       131
Chunk, 32 sections (beats)       4320      4256      4192
Minimum ring (4 KB pages)        68        67        66
================================ ========= ========= =========

Ring
----

The ring is set by RING_BASE (a 40-bit byte address, 4 KB aligned) and
RING_PAGES (its size in 4 KB pages of 128 beats). Ring offsets count beats
from 0 to 128 x RING_PAGES - 1, and the address of offset o is
RING_BASE + 32 o. The head is the next offset to write, and the tail is the
start of the oldest chunk whose space has not been reclaimed. Both are 0
after the ring is enabled from the drained state. While sections are being
written, RING_HEAD moves on by each write burst when the burst is queued for
the AW channel, so it can lead the AW and W channels but never trails them.
Once the block is drained, RING_HEAD is the end of the last chunk.

Chunks are written in the order in which their meshlets were admitted, each
right after the previous one, wrapping from the end of the ring to offset 0.
Write bursts are at most 16 beats and never cross a 4 KB boundary, so they
never cross the end of the ring either. A section is written only when the
free space (ring size minus the beats in use) holds the whole section.
Otherwise the block waits for frees, and STATUS.STALLED is set.

The ring must hold at least two of the largest chunks (the last row of the
table above), or a chunk that waits for space could wait for itself. The
block refuses to enable a smaller ring.

A chunk commits when the B responses of all its bursts have returned. Its
offset and length are then recorded by tag, its tag becomes COMMITTED, and it
can be refetched. A B response with an error does not stop the commit,
because later chunks must still commit in order. The tag's error bit is
set, IRQ_STATUS.BERR is set, and if BERR was clear, ERR_ADDR and ERR_TAG
record the burst's address and tag. There is no retry.

The staging words of a section are released when the B responses of all
bursts of that section have returned.

Tags
----

Each tag is in one of four states, and has an error bit.

========== ================================================================
State      Meaning
========== ================================================================
IDLE       Not in use
INFLIGHT   Admitted at ingress, not yet committed
COMMITTED  Committed, can be refetched
FREED      Freed by the rasterizer, ring space not yet reclaimed
========== ================================================================

============================ =========================== =====================
Event                        Before                      After
============================ =========================== =====================
Meshlet admitted             IDLE                        INFLIGHT, error clear
Chunk committed              INFLIGHT                    COMMITTED
Free taken                   COMMITTED                   FREED
Free taken                   IDLE, INFLIGHT or FREED     unchanged, FREEDROP
Tail passes the chunk        FREED                       IDLE
============================ =========================== =====================

The first vector of a meshlet whose tag is INFLIGHT, COMMITTED or FREED
waits at ingress. A FREED tag is not reused until the tail has passed its
chunk, because the tail reads the chunk's length by tag. Reusing it earlier
would let the tail skip by the new chunk's length and reclaim live data.

The tail advances over the run of FREED chunks starting from the oldest, so
frees may come in any order. A free of a tag that is not COMMITTED is
dropped, and sets IRQ_STATUS.FREEDROP and ERR_TAG.FREE_TAG.

A free is taken into a one-entry buffer and takes effect only when no
refetch of that tag is queued or running. A refetch that ends with an
error beat counts as running until its last R beat has arrived. While a
free waits, ``ras_free_ready`` is low.

Timing of a free
~~~~~~~~~~~~~~~~

The table counts ``clk`` edges from the edge that takes a free at the port,
for a free that no refetch holds back. The rows on the tail are for a chunk
that is the oldest in the ring, with the tail not busy on another chunk.

====== ==================================================================
Edge   Event
====== ==================================================================
2      The tag turns FREED
4      A dropped free sets IRQ_STATUS.FREEDROP and ERR_TAG.FREE_TAG
7      The tag turns IDLE and the tail moves past the chunk (RING_TAIL)
9      STATUS.STALLED clears, if the reclaimed space lets the waiting
       section fit
9      A meshlet that waits for this tag is admitted
====== ==================================================================

The tail takes one edge more when the sequencer had no other work in the
cycle before, because its clock gate opens a cycle after the tail sees the
freed tag, and one edge less when the chunk is the youngest committed one,
because there is no link to the next chunk to read. STALLED and the
admission always follow the tail by two edges. In a run of freed chunks the
tail passes one chunk every four edges. RING_TAIL, STATUS and IRQ_STATUS
are read over APB, so these edges show there only as a lower bound.

Refetch
-------

Refetch requests are queued (four entries, ``ras_req_ready`` is low when the
queue is full) and served one at a time in request order. At most seven
accepted requests are unanswered at once (four in the queue, the one being
answered, and two one-beat answers in the output register and its skid
entry). The request at the head is answered by the state of its tag:

=========================================== ==================================
Tag                                          Answer
=========================================== ==================================
COMMITTED, error bit clear                   The chunk, as data beats
COMMITTED with error bit set                 One error beat
IDLE or FREED                                One error beat
INFLIGHT                                     Waits for the commit, or a retry
                                             beat (below)
=========================================== ==================================

A refetch that waits for an INFLIGHT tag is answered with one retry beat,
and leaves the queue, as soon as the block is stalled for ring space
(STATUS.STALLED) at any cycle while it waits. Otherwise the waiting request
could hold up frees of the chunks behind it in the queue, and those frees
are what make the space.

A few cases where requests meet:

* A refetch request and a free of the same tag taken in one cycle: the
  refetch is queued first, and the free waits for it.
* The queue of four counts the request held in the port register.
* The tag's state is sampled one cycle before the head request acts on it.
* A free takes two cycles at the port, so frees are taken at most every other
  cycle.
* A free that no refetch holds back acts in the cycle after it is taken, so
  a refetch of a committed tag taken one or two cycles after a free of that
  tag gets an error beat.
* A chunk whose section header is damaged (a section longer than the largest
  for G, a section running past the recorded length, or no last-section flag
  within the length) ends with an error beat. The sections before the
  damaged header are sent as data first. ARs of the chunk can still be
  issued until the error beat is sent, and their data is dropped. A width
  field over 32 is taken as 32.

Data beats
~~~~~~~~~~

A refetch reads its chunk once, in order from its first beat. Its read
bursts are at most 16 beats and end on 16-beat boundaries of the ring
offset or at the end of the chunk, so they never cross a 4 KB boundary or
the end of the ring, and a chunk that wraps is read on from offset 0. The
block issues an AR at most every other cycle. The chunk is returned section by section. For each vertex v of a section there are two
beats: first components 0 to 3 with ``ras_high`` = 0, then
components 4 to 7 with ``ras_high`` = 1. ``ras_attr`` and ``ras_vertex``
give the attribute and vertex, and ``ras_meshlet`` the tag. ``ras_last`` is
set on the second beat of the last vertex of the last section. The data are
exactly the vectors that entered at ingress. The output gives at most one
vertex every two cycles.

Error and retry beats
~~~~~~~~~~~~~~~~~~~~~

An error or retry beat has ``ras_status`` = 1 or 2, ``ras_data`` = 0,
``ras_meshlet`` = the tag, ``ras_attr`` = 0, ``ras_vertex`` = 0,
``ras_high`` = 0 and ``ras_last`` = 1.

An R response with an error sets IRQ_STATUS.RERR. No data beat of a section
is sent before all R beats of that section have arrived without error.
Every section whose R beats all arrived before the first error is still
sent as data. After the error no new AR is issued, but up to four ARs that
were already queued in the block can still be presented. The remaining R
beats of the refetch, theirs included, are taken and dropped up to the last
outstanding RLAST, and one error beat ends the refetch. IRQ_STATUS.RERR is
set once per refetch.

Registers
---------

All registers are in the core clock domain. Every APB access crosses to the
core through a four-phase handshake, so it takes several ``pclk`` cycles.
Addresses that are not listed read 0 and ignore writes, without an error.

========= ============= ====== ============================================
Address   Name          Access Fields
========= ============= ====== ============================================
0x000     ID            RO     0x4153_5001
0x004     CTRL          RW     [0] ENABLE
0x008     STATUS        RO     [0] ENABLED, [1] DRAINED, [2] STALLED
0x00C     RING_BASE_LO  RW     [31:12] base[31:12]
0x010     RING_BASE_HI  RW     [7:0] base[39:32]
0x014     RING_PAGES    RW     [15:0] ring size in 4 KB pages
0x018     AXI_ID        RW     [3:0] WID, [7:4] RID
0x01C     IRQ_STATUS    W1C    [0] BERR, [1] RERR, [2] FREEDROP
0x020     IRQ_ENABLE    RW     [2:0] one enable for each IRQ_STATUS bit
0x024     ERR_ADDR_LO   RO     Address of the first B error, bits 31:0
0x028     ERR_ADDR_HI   RO     [7:0] address bits 39:32
0x02C     ERR_TAG       RO     [7:0] tag of the first B error, [15:8] FREE_TAG
0x030     RING_HEAD     RO     [22:0] head offset in beats
0x034     RING_TAIL     RO     [22:0] tail offset in beats
0x038     PARAMS        RO     [4:0] G, [31:16] minimum RING_PAGES
========= ============= ====== ============================================

Every register resets to 0, except AXI_ID.RID (1), STATUS.DRAINED (1), ID
and PARAMS. A new AXI_ID applies to every AW and AR presented after the edge that
writes it, bursts queued before the write included. An AW or AR that is
already presented keeps its ID until it is accepted.

A write of 1 to an IRQ_STATUS bit in the same cycle as a new event of that
bit leaves the bit set, because the event wins. ERR_ADDR and the low byte of
ERR_TAG are written by a B error that finds BERR clear, and a clear in the
same cycle counts as clear. ERR_TAG.FREE_TAG is written by every dropped
free, so it holds the tag of the last one, and clearing FREEDROP leaves it.

``apb_irq`` is high when IRQ_STATUS and IRQ_ENABLE share a set bit. It is
synchronized into ``pclk``, so it follows a change of IRQ_STATUS or
IRQ_ENABLE after one ``clk`` edge and then two to three ``pclk`` edges.

DRAINED means that no meshlet is INFLIGHT, no section is waiting, no AXI
write is outstanding and every tag is IDLE (the ring is empty).

Writing CTRL.ENABLE = 0 stops the admission of new meshlets. Meshlets that
were already admitted complete and commit, and refetches and frees go on.
Vectors that ingress has accepted but not admitted (at most three, see
Ingress) stay there. DRAINED does not count them, so the ring registers can
be rewritten while they wait, and they are admitted after the next write of
ENABLE = 1, into the ring configured then. Writing ENABLE = 1 while enabled
changes nothing. Enabling from the drained state sets the head and tail
to 0.

An access completes with PSLVERR, and a write then has no effect, in these
cases:

* a write to RING_BASE_LO, RING_BASE_HI or RING_PAGES unless ENABLE is 0 and
  the block is DRAINED
* a write of ENABLE = 1 while ENABLE is 0 and RING_PAGES is below PARAMS'
  minimum
* any access while the core is in reset (reads return 0)

Resets
------

``rst_n`` and ``prst_n`` each pass through a two-flop synchronizer in their
own domain, and every flip-flop uses the synchronized reset synchronously.
``scan_mode`` bypasses the synchronizers. ``prst_n`` also has a synchronizer
in the core domain, which only tells power-up from a core reset alone.

At power-up both resets must be low together, for at least 16 ``clk``
periods and 4 ``pclk`` periods, with the AXI fabric also in reset so that
nothing is owed to the block. The AXI manager is then reset at once.

A core reset alone (``rst_n`` low, ``prst_n`` high) works as follows.

1. The ready and valid outputs of the core ports (``ing_ready``,
   ``ras_req_ready``, ``ras_free_ready`` and ``ras_valid``) fall at the
   third ``clk`` edge that samples ``rst_n`` low, and an ingress vector,
   refetch request or free taken up to that edge is dropped by the reset.
   From then on all core logic except the AXI manager is held in reset.
2. The AXI manager quiesces. An AW that has been presented stays valid until
   it is accepted. A W beat that is already presented keeps its data and
   strobes until it is accepted, as AXI requires. Every burst whose AW was
   presented then gets its remaining W beats with ``axi_wstrb`` = 0. Every
   outstanding B and R is taken.
3. The AXI manager is then reset. From then until the core leaves reset,
   ``axi_bready`` and ``axi_rready`` are low, because nothing is owed.
4. The core leaves reset when ``rst_n`` is high again and step 3 is done,
   even if ``rst_n`` rose earlier. If ``prst_n`` is seen low during the
   quiesce, the quiesce ends at once.

Because both resets low together are taken as power-up, the system must
reset the AXI fabric whenever it asserts ``prst_n`` during a core reset.
An APB reset alone that overlaps a core reset alone would otherwise cut the
quiesce short while the fabric still expects W beats or owes responses.

After a core reset the ring is disabled, every register is at its reset
value, every tag is IDLE and the staging store is empty. Refetch requests
still queued and a free still waiting are dropped without an answer, so the
rasterizer must drop its own record of them when it sees the core reset.
Every vector that ingress accepted before the reset is dropped too, those of
meshlets not yet admitted included, and the first vector after the reset
starts a meshlet. The geometry engine must therefore send again from the
start of a meshlet, from its own copy. APB accesses during
the core reset complete with PSLVERR. Because the APB side learns of the
start and the end of a core reset through a two-flop synchronizer, an access
in progress when a core reset starts, or whose setup cycle comes within
three ``pclk`` cycles of its end, can complete normally or with PSLVERR, and
with PSLVERR it has no effect.

An APB reset alone holds ``apb_pready`` and ``apb_irq`` low and returns the
handshake to idle. An access that the reset cuts off either takes effect in
the core exactly as issued (when its request had already crossed) or has no
effect, and nothing else is ever written. The core's registers keep their
values, and core traffic is not disturbed. An access may start in any
``pclk`` cycle after ``prst_n`` rises. ``apb_pready`` stays low until the
APB side has left reset, and the access then completes normally.

The minimum reset lengths cover the synchronizer (two cycles), the reset
controller (one cycle), the clock-gate latch and one clock edge, and let the
APB side see a core reset:

========== =================================================================
Reset      Minimum low time
========== =================================================================
rst_n      16 ``clk`` periods and 4 ``pclk`` periods, whichever is longer
prst_n     4 ``pclk`` periods and 16 ``clk`` periods, whichever is longer
========== =================================================================

A port may accept a transfer in the first cycle in which its ready is high
after a reset. After a core reset or a power-up, ``ing_ready``,
``ras_req_ready`` and ``ras_free_ready`` rise together in one cycle, so the
neighbours see the end of the reset at the same edge on every core port.

Throughput
----------

At 2:1 compression the block takes one vector every cycle, meshlet after
meshlet, within the limits given under Ingress. The drain reads a 256-bit
beat per cycle from the staging store, twice what the eight lanes produce
at that ratio.
