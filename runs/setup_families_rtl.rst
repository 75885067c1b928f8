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

Open
----

Nothing past synthesis was run, so no figure above includes placement,
wires or the clock tree. ABC maps against the whole 1,000 ps period and
leaves paths below it as they fall, so these arrivals move by up to about
80 ps between runs of slightly different RTL.

Three changes show outside the paths themselves. A held meshlet has three
vectors accepted instead of two. A dropped free reaches IRQ_STATUS one cycle
later. The enable of the ingress output gate includes the admission answer,
because the first vector of a meshlet waits behind that gate. The move of
the admission wait and the W slice have not been through a design review.
