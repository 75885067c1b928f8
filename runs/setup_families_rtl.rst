RTL for the setup families of the release run
=============================================

The sign-off timing of the release run of the RTL freeze missed setup by
205.3 ps at the slow corner on 1,766 endpoints. We grouped the failing
endpoints by start and end register. Outside the clock-gate enables and the
core reset, fifteen families were worse than -50 ps, and each had one of
three causes:

* a 256-entry tag lookup that fed a wide enable in the same cycle (the
  dropped-free check, admission, the tail walk, the refetch tag state);
* a binary select whose bits each drove a hundred or more multiplexer legs
  (the unpack extraction, the release entry, the write-data word source);
* a late handshake (a grant, a pop, ``axi_wready``) ahead of logic that did
  not need it in the same cycle.

The changes were first written against the RTL of commit eef064e and then
merged onto the RTL with cluster gates and reset copies (commit 4e1d830).
The figures below are all from the merged RTL.

================================= =============================================
Family                            Change
================================= =============================================
dropped-free check                Two cycles on the free clock: 16 registered
                                  group results, then their OR
tag lookups                       One-hot halves of the tag and AND-OR trees;
                                  admission and tail lookups registered
admission                         The first vector of a meshlet waits in the
                                  ingress output register, answered from the
                                  registered lookups of that register's tag and
                                  the head's tag
refetch tag state                 The queue head's tag has its own register
W port                            Two-entry register slice behind the W FIFO
unpack extraction                 Bit pointers kept as one-hot byte and bit
                                  fields, stepped by rotation; the window cut in
                                  two one-hot AND-OR steps
unpack word pop                   Ring of three word slots, so a pop moves a
                                  one-hot pointer instead of 128 words
drain grant                       One-hot bank hits registered with the read
                                  request; flags after the grant formed for
                                  both outcomes
lane pick                         Each lane contends with the lanes on its own
                                  bank instead of sixteen bank arbiters
landing pick                      Pairwise priority flags from the rotate mask
write-data source                 One-hot word-slot selects registered a cycle
                                  early
refetch vertex                    Vertex counted beside the index, no adder
                                  before the output register
release entry                     One-hot release pointer
================================= =============================================

Where the late signal must stay the last select, the two outcomes are held
apart for ABC with keep attributes.

Merge with the cluster gates
----------------------------

Git merged the RTL with two conflicts, both in ``asp_stage.v``, where the
bank pairs now take their own gate and reset copy. The bank write selects
stay on the pair clock, and the drain read decode gives way to the
sequencer's one-hot hits. Every new register lands on the clock of the unit
or cluster that it belongs to: the tail lookup, the one-hot release pointer
and the write-data selects on the sequencer clock, the head tag and the
vertex counter on the refetch root clock, the unpack pointers and word ring
on the gate of their landing bank, and the free check, the admission
lookups and the W slice on the free clock. No gate and no reset copy was
added.

One merge fault was found by the gate check. The open flag of the ingress
output register, which marks the first vector of a meshlet, had come over on
the register's own gated clock. Its gate enable now reads that flag, so
``make check-gates`` failed on a synthesis of the plain merge::

    u_ingress.u_out_gate.u_icg enable reads u_ingress.out_open$_DFF_P_ behind the same gate
    FAIL enable: 1 enable inputs from flops behind their own gate
    3 passed, 1 failed

The flag now sits on the free clock beside the valid bit and the last flag,
and loads with them. The check then passes.

Synthesis
---------

Both columns are ``make synth THREADS=4``, before on commit 4e1d830 and after
on the merged RTL (commit 4e1d830 with this change in the working tree). The
floorplan figures are the floorplan stage's formula applied to each netlist
in the fixed outline of 273.024 x 218.160 um.

============================ ================== ==================
Figure                       Before (4e1d830)   After
============================ ================== ==================
Cells                        121,854            117,060
Flip-flops                   21,676             22,211
Clock gates                  202                202
Cell and macro area          30,194.4 um2       30,169.3 um2
Floorplan cell area          15,747.0 um2       15,721.9 um2
Scan growth                  1,580.2 um2        1,619.2 um2
Utilization                  53.85%             53.87%
============================ ================== ==================

The figures below are OpenSTA arrival times on each synthesized netlist at
the slow corner with ideal clocks and no wires, so they count cell delay and
ABC's own buffers only. The release slack is the routed sign-off figure of
the same family. For ``axi_wready`` the arrival is counted from the end of
its 550 ps input budget. Where a family now ends on a new register, the
after column gives the path into it.

=============================================== ======== ======= =======
Family (release start and end)                  Release  Before  After
=============================================== ======== ======= =======
free_send_tag to free_drop_tag_q                -205.3   655.2   404.0
tag state to reclaim_tag and length table       -144.3   670.4   404.1
axi_wready to wdata_q                           -129.6   191.7   181.9
unpack pointer to extract_bits                  -128.7   626.2   418.9
tag state to ingress head registers             -114.8   653.4   333.9
unpack pop to word0 and word1                   -112.7   687.5   none
rd_valid_q to pack-lane counters                -98.3    593.0   473.8
rd_bank_q to at_limit                           -96.3    506.0   359.6
word_ready to picked                            -78.2    464.2   336.9
fetch_address to landing address                -73.0    613.3   554.1
delay to write-data word                        -72.2    340.7   202.9
assembly slot to ras vertex                     -68.9    614.5   552.1
fetch_address to fetch_address                  -65.5    701.9   565.8
release_ptr to release_count_q                  -62.1    558.8   369.1
queue head to sample_state                      -53.9    608.4   490.9
axi_wready to W FIFO pointers and counters      -53.3    305.5   none
=============================================== ======== ======= =======

The free check ends its first cycle in ``free_check_taken`` and its second
cycle takes 325.0 ps. The tail lookup ends in ``tail_freed_q``, and the worst
path into the length table, from any register, fell from 715.1 to 369.0 ps.
The admission lookups end in ``adm_idle_q`` and ``adm_next_idle_q``, and the
paths from them into the ingress take 433.6 ps. The unpack words now load
only from the fetch side, so the worst path into them (541.2 ps) starts at
the fetch counters. ``axi_wready`` reaches no FIFO or counter flop any more,
and its path to the 256 data flops stays a buffer tree and one select,
because at one beat a cycle the port register must take the next beat in the
cycle of the handshake. The vertex adder is gone, and the worst path into
those bits now comes from the refetch state through the payload select.

Two paths outside the families should be watched. The running sum of the
unpack lanes takes 613.2 ps (720.1 ps before) and the unpack decode into the
read request 603.0 ps (699.6 ps before). The worst path of the netlist is
now ``u_refetch.ar_left`` into ``ar_offset_next`` at 693.1 ps (before,
``tail_tag`` into the length table at 715.1 ps). Into the gate enables, the
ingress output gate takes 329.2 ps (314.5 ps before), and the worst is the
bank data gate at 587.5 ps (516.9 ps before), from ``release_q`` through a
chain of nine ABC buffers and the bank pair's wake. That path does not pass
any changed logic, and it is one of those that move between runs (below).

Verification
------------

All of the following ran on the merged RTL of the working tree above. The
sign-off rows are one run of ``signoff run`` with
``--only design,bench,coverage,mutants`` (signoff 1.6d).

========================================= ==================================
Check                                     Result
========================================= ==================================
Unit bench, APB                           2,532 passed, 0 failed
Unit bench, commit and AXI                46 passed, 0 failed
Unit bench, pack lane and ingress         17 passed, 0 failed
Unit bench, refetch                       342 passed, 0 failed
Unit bench, staging                       75 passed, 0 failed
``make check-gates``                      4 passed, and each fault case
                                          fails its own check alone
Drain latency                             4 cycles on every bank (RTL),
                                          4 register stages on every bank
                                          (synthesized netlist), 4 passed
Four-state check                          15 passed, 0 failed
Gate-level reset, synthesized netlist     passes from ones and three
                                          random starts, both fault cases
                                          fail, 4 passed
Sign-off design                           14 of 14 passed
Sign-off bench                            14 of 15 passed
Sign-off coverage and mutants             error, both need a passing bench
========================================= ==================================

The refetch output rates of the unit bench are those of commit 4e1d830 at
every group size. The gate check counts 202 gates, 22,211 flops, 30 core
reset copies and 51 flops in 8 synchronizer and reset controller instances
on clock ports.

The one bench item that fails is ``test=frees``, on its three checks of a
held meshlet::

    BENCH FAIL frees: meshlet admitted while its tag was freed but not reclaimed (3 vectors taken) at 2363.500 ns
    BENCH FAIL frees: meshlet admitted while its tag was in flight (3 vectors taken) at 7113.500 ns
    BENCH FAIL frees: meshlet admitted while its tag was committed (3 vectors taken) at 8213.500 ns
    BENCH FAIL frees: 3 failures, 0 fabric errors

Nothing was admitted. The first vector of a held meshlet now waits in the
ingress output register rather than in the head register, so the ingress
takes one more vector before ``ing_ready`` falls, and the interface
specification (Ingress) now allows three. The bench still allows two. The
rest of that run, and the 14 other items, pass with an ingress rate of 1000
per 1000 cycles. The sign-off command judges coverage and mutants only on a
passing bench, so both report an error.

A second run of the same four checks used a copy of the working tree whose
testbench allows three vectors, as the testbench change that goes with this
RTL does. All four passed there:

============================ ==========================================
Item                         Result
============================ ==========================================
Bench                        15 of 15, ingress rate 1000 per 1000 cycles
Line coverage                99.384% (1,613 of 1,623)
Branch coverage              98.584% (766 of 777)
Mutants, all                 28 of 30 caught (93.333%)
Mutants, control             18 of 20 caught (90%)
============================ ==========================================

Three of the four survivors are those of the cluster-gate RTL: the refetch
``take_pointer``, the W FIFO pop during a quiesce and the wake term of the
tag-gate awake flop. The fourth is new with the lane pick. Bit 7 of
``same_bank`` for lanes 0 and 5 stuck at 1 only delays a write of lane 0,
which the ports do not show. The staging unit bench catches it as a grant
mismatch (7 failures on a copy of the RTL with that change).

Review fixes
------------

The admission wait, the W slice and the dropped-free check were then
reviewed (design review, cases A1 to A13). Two RTL changes came out of it,
together with a new commit pipeline model and the timing, ingress and reset
text of the interface specification, the plan and the integration notes.

The sequencer's reset copy reached beyond its own cluster. Its ``~rst``
terms in ``adm_ok``, ``adm_next_ok`` and ``sect_ready`` put it into the
enable of the ingress output gate and, through the output handshake, into
the ingress and pack-lane registers. We traced each of the 30 copies through
logic to the registers and gates it reaches, on the synthesized netlist of
commit bffca6d and on that of this change. Only the sequencer's copy reached
another unit:

============================================ ================== ===========
Sequencer copy (``core_rst_q[26]``) reaches  bffca6d            After
============================================ ================== ===========
Sequencer registers and gates                528                520
Ingress registers, the output gate included  304                0
Pack-lane registers                          272 (34 per lane)  0
============================================ ================== ===========

The terms are gone. All copies register the same next value in the same
edge, the ingress copy clears the output register in that edge, the
sequencer's own flops take their reset over a take, and the ring enable is 0
from that edge on, so nothing that ingress hands over in a reset cycle
survives on either side. The commit unit test expected ``adm_ok`` and
``sect_ready`` low in reset. It now offers an admission of tag 9 and a
section in every reset cycle, and the steps after the reset fail if either
was taken. On a copy of the RTL whose ``take_q`` loads ``adm_take`` in reset
it fails 9 checks ("design did not drain") and passes 37.

``free_drop_q`` was still a term of the sequencer's busy signal, which kept
the sequencer gate open one cycle after each dropped free. Nothing on the
sequencer clock reads it since the free check moved to the free clock, so
the term is removed.

The timing at the ingress gate, on the synthesized netlists, with the method
above:

================================================ ======== ========
Path                                             bffca6d  After
================================================ ======== ========
Admission lookups to the ingress out gate enable 284.1    249.7
Sequencer reset copy to that enable              286.6    none
Sequencer reset copy to any ingress flop         436.1    none
Any start to that enable                         329.2    275.1
Worst path of the netlist                        693.1    714.8
================================================ ======== ========

The worst path is now ``u_commit.ahead_span`` into ``walk_pointer``, which
no change touches, and it moved with ABC's mapping.

The commit pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~

The model used to read the tag state in the admission cycle. It now has the
head and output registers of ingress, both registered lookups, the choice
between the head's answer and the output register's own, ``hold_tag``, both
``take_q`` exclusions, and the tail walk with its four states and registered
lookup. The first version had about 990,000 states, and its liveness proof did not
finish in five minutes. Leaving undefined every lookup that no later cycle
reads, shifting the staging slots so that the oldest is always slot 0,
clearing the ghost generation of a tag when the tail passes it, and allowing
one or two vectors per meshlet (as the model allowed one or two sections
before) brought it to 30,710 states. ``make model`` then passed::

    model ring_messages
            462080 states, 2467017 rules fired in 9s.
    model commit_pipeline
            30710 states, 4420620 rules fired in 96s.

Every variant with one rule removed ends in a counterexample
(``make -C model counterexamples``, 35 s for all eleven). Offer, drain and
B inputs are those of the model's rule, and cycles count from its reset.

================================ ================================ ====================================
Rule removed                     Counterexample                   Directed test
================================ ================================ ====================================
``RULE_HOLD_TAG``                One-vector meshlet A with tag 0  Two meshlets with the same tag on
                                 in cycle 1, meshlet B with tag 0 consecutive cycles, the first of one
                                 in cycle 2. B is admitted in     vector. B waits until A's chunk is
                                 cycle 4 on the head's answer,    freed and passed by the tail.
                                 while A is in flight.
``RULE_TAKE_EXCLUSION_OUTPUT``   The same inputs. B waits one     As above
                                 cycle for ``hold_tag`` and is
                                 admitted in cycle 5 on its own
                                 lookup, made before INFLIGHT
                                 landed.
``RULE_TAKE_EXCLUSION_HEAD``     A in cycle 1, one idle cycle, B  The same pair with one idle cycle
                                 in cycle 3. B is admitted on the between the meshlets
                                 head's lookup, made while A's
                                 take was on its way.
``RULE_FRESH_ANSWER``            A with tag 0 admitted, then a    A meshlet whose tag is in flight
                                 one-vector meshlet with tag 1    sent right behind, and one cycle
                                 (IDLE), then one with tag 0. The behind, a one-vector meshlet with an
                                 third takes the second's answer  IDLE tag. It must wait.
                                 and is admitted.
``RULE_TAIL_MOVED``              A (tag 0) and B (tag 1) of one   Free the only committed chunk while
                                 vector. A commits and is freed,  the next one's last B response is
                                 and B commits in the last cycle  held back, then return it at each of
                                 of the tail's step over A. The   the ten cycles after the free. The
                                 stale lookup of A sends the tail tail must stop at the second chunk
                                 over B.                          (RING_TAIL, and a refetch of it
                                                                  returns data).
``RULE_CLOSE_AFTER_GRANT``       A lane closes a section before   ``collisions`` (as before)
                                 its word is written, and the
                                 drain reads the bank first.
``RULE_ADMIT_IDLE``              B (tag 0) waits behind A (tag    ``frees`` (a freed tag is not reused
                                 0). A is freed, B is admitted on before the tail passes its chunk)
                                 the FREED state, the tail then
                                 turns tag 0 IDLE under B, and a
                                 third meshlet with tag 0 is
                                 admitted too.
================================ ================================ ====================================

The model still leaves out the skid entry and the registered ``ing_ready``,
the ring enable, resets, B errors, the W FIFO credits and APB. It does not
model the clock gates, so the one-cycle delay of a tail step when the
sequencer was idle (interface specification, Tags) is not in it.

Timing of a free and the W port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges of the interface's table (Tags, Timing of a free) were counted on
the RTL by a probe bound into the design for one run of ``frees`` and kept
out of the repository. A free of tag 0x49 taken at port edge 8214 turned the
tag FREED at 8216, the tail tried at 8218, read the link at 8219 and moved
at 8221 (edge 7). A dropped free at edge 5765 set IRQ_STATUS at 5769
(edge 4). Meshlets waiting on tags 0x36 and 0x09 were admitted two edges
after their tags turned IDLE, and STATUS.STALLED cleared two edges after a
reclaim. The same probe in ``workload`` found all 5,120 beats in the W port
register two edges after ``u_axi.word``.

Checks after the review fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All on the RTL of this change, after ``make synth THREADS=4``.

============================ ================== ==================
Figure                       bffca6d            After
============================ ================== ==================
Cells                        117,060            117,510
Flip-flops                   22,211             22,211
Clock gates                  202                202
Cell and macro area          30,169.3 um2       30,203.2 um2
Floorplan cell area          15,721.9 um2       15,755.8 um2
Utilization                  53.87%             53.93%
============================ ================== ==================

========================================= ==================================
Check                                     Result
========================================= ==================================
Unit bench, APB                           2,532 passed, 0 failed
Unit bench, commit and AXI                46 passed, 0 failed
Unit bench, pack lane and ingress         17 passed, 0 failed
Unit bench, refetch                       342 passed, 0 failed
Unit bench, staging                       75 passed, 0 failed
``make check-gates``                      4 passed (202 gates, 22,211
                                          flops, 30 copies), and each fault
                                          case fails its own check alone
Drain latency                             4 cycles on every bank (RTL), 4
                                          register stages on every bank
                                          (synthesized netlist), 4 passed
Four-state check                          15 passed, 0 failed
Gate-level reset, synthesized netlist     passes from ones and three random
                                          starts, both fault cases fail,
                                          4 passed
``make model``                            both models pass, every variant
                                          gives a counterexample
========================================= ==================================

The sign-off items were not run, because the testbench is being changed for
the held-meshlet limit, and the mutants need a passing bench. The idle power
check needs a placed design and was not run, so the effect of the new
free-clock flops on the idle ratio (design review, A8) is still an estimate.

Open
----

Nothing past synthesis was run, so no figure above includes placement,
wires or the clock tree. ABC maps against the whole 1,000 ps period and
leaves paths below it as they fall, so these arrivals move by up to about
80 ps between runs of slightly different RTL.

Three changes show outside the paths themselves, and the interface
specification now gives each of them. A held meshlet has three vectors
accepted instead of two. A dropped free reaches IRQ_STATUS one cycle later,
and the tail, STALLED and the admission after a freed tag move one or two
cycles later. The enable of the ingress output gate includes the admission
answer, because the first vector of a meshlet waits behind that gate. The
bench item ``frees`` still fails on the held-meshlet limit until the
testbench allows three vectors. Tests for the counterexamples of the model
and for the review cases marked "bench test to come" are still to be
written.
