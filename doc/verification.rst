Pontoise-ASP verification
=========================

The top-level testbench drives every port of the block from the interface
specification. It sends meshlets whose chunks come from the reference model
(the cases under ``tests/cases``) or are packed by the bench itself, checks
every W beat against the expected chunk and ring offset, checks every
rasterizer beat against the vectors that went in, and reads the registers
over APB. An L2 model answers the AXI manager with random back-pressure and
latency, injects B and R errors and R stalls, and reports any AW, W or AR
that changes while it waits. It leaves a cycle between R beats unless a run
asks for them back to back, which only the ``collisions`` run does. A run
passes when its last line is ``BENCH PASS``. Runs are named by their
``+test`` argument.

Runs
----

============== ===============================================================
Run            What it covers
============== ===============================================================
workload       Sustained ingress at 2:1, half the meshlets with the lane data
               spread unevenly over the components, the rate figure and the
               power windows
stalls         Random back-pressure on every port, AXI_ID change while waiting
wrap           Minimum ring, stalls for space, wrap and lazy frees
largest        Largest meshlet with a slow W channel, staging store full, and
               four WREADY stalls long enough to fill the W FIFO, then the
               ``backlog`` rounds
errors         B and R errors, IRQ_STATUS, ERR_ADDR and ERR_TAG
frees          Free order, frees against refetches, tag reuse, retry beats,
               one-vector meshlets of one tag back to back and one cycle
               apart, and a tag reclaimed while its next meshlet waits
core_reset     Core reset alone in mid-traffic, eight times, then once with
               the ingress full
apb_reset      APB reset alone over an APB write, with core traffic running
min_resets     Resets at their minimum length, alone and together, over an
               APB write
registers      Reset values, strobes, W1C and every PSLVERR rule
collisions     Bank and quad conflicts, uneven lane streams, section hand-over,
               a last section landing in one back-to-back R run
w_port         W port entries: a 400-cycle WREADY stall, a 200-beat train with
               WREADY high, WREADY alternating, a core reset with both
               entries full
backlog        Wide meshlets at full rate with AWREADY, WREADY or B held back
               until every pack lane holds its 512 staging words and ingress
               stops, then released. Sign-off runs it inside ``largest``,
               because the sign-off tool takes at most twelve runs.
============== ===============================================================

The ``backlog`` run has three rounds of two meshlets, each of 256 vertices
and four attributes, sent with ``ing_valid`` high in every cycle. Every group
of every component is exactly 32, 29 or 31 bits wide, one width a round, so
the eight lanes fill at one pace. The rounds hold AWREADY low, WREADY low and
the B responses back in turn. The data is wide because at most eight sections
can be open (interface specification, Ingress), and at 2:1 nine sections of
128 vertices give a lane fewer than 300 words. Ingress must stop, with
``ing_ready`` low for 200 cycles, and then take nothing more for 2,000
cycles. By then the vectors taken must hold at least 520 words of every lane
stream, which are the 512 staging words of a lane and its 8-word output FIFO
(design plan, section Staging store), so every lane waits in the middle of
its stream. The write side is then let go, and every W beat, refetch and free
is checked as in the other runs. On the RTL of commit 28e7b1d every lane
stopped at 526 or 527 words. The run takes 1.3 s of Verilator time alone,
and ``largest`` with the rounds took 2.2 s in the sign-off bench run.

A pack lane funnel that stalls in the middle of a group must keep its
first-of-group flag. On a copy of that RTL, made outside the repository, in
which the flag of lane 5 (``select_first``) is set whenever the select stage
does not advance, each of the three rounds writes wrong W data. The
``backlog`` run fails first at W beat 97 of its second meshlet (tag 1),
4,775.5 ns into the run, and ``largest`` fails in its rounds. The bench
without the rounds passes all twelve runs on that copy, and the unchanged RTL
passes every run. The three checks of the rounds were each seen to fail on a
copy of the bench, with no part of the write side held, with the word bound
raised to 528, and with the hold ended halfway through.

Every run also applies three rules that follow the tag and ring state the
bench has set up:

============================== ==============================================
Rule                           Check
============================== ==============================================
Vectors taken while waiting    From the first meshlet that must wait (ring
                               disabled, or its tag still live in the ring)
                               onwards, at most three vectors are taken. For
                               short meshlets these belong to the meshlets
                               behind the waiting one.
No early admission             No W beat of a meshlet appears while an
                               earlier chunk of its tag is unfreed, or freed
                               behind an older unfreed chunk.
W beats after a stall          After 40 cycles with WREADY low and at least
                               10 beats owed on accepted AWs, the next 10
                               beats (the two W port entries and the
                               eight FIFO slots) follow with no gap on
                               ``axi_wvalid``.
============================== ==============================================

The bench knows which meshlets must wait, but not when the block admits
them, so the first two rules are bounds. The third rests on the design
plan, section Drain pipeline, because the interface gives no W rate. On
the register slice that the W port entries replaced, a temporary probe
confirmed that each of the four stalls of ``largest`` ends with the skid
entry full and 8 beats in the FIFO. The two entries hold as many beats as
that slice did. The probe is not part of the bench, because the mutant
check simulates a flattened design in which these registers have no names.

The ``w_port`` run watches the W port from outside in four steps, on the
``largest`` case and then six ``workload`` chunks:

================================ ============================================
Step                             Check
================================ ============================================
WREADY low for 400 cycles from   A beat is presented and at least 10 are
the first beat                   owed at the end of the stall
WREADY high for 200 beats        The first 10 beats (both entries and the
                                 FIFO) follow with no gap, and the stall
                                 counts for the rule above. The rest of the
                                 train is counted only, because the drain
                                 sets its rate.
WREADY alternating for 400       A beat is presented in every cycle with
cycles                           WREADY high
Core reset after 40 cycles of    Exactly one beat with strobes (the
WREADY low, WREADY low for 17    presented one) and at least one without
more cycles                      during the reset
================================ ============================================

The bench checks every beat's data and ring position against the case in
order, so a beat lost or sent twice fails there. The L2 model's stability
rule (W must not drop or change while it waits for
WREADY) holds in every run. With WREADY held high the whole time, the drain
latency test checks that every beat reaches the W port at the first edge
that its data and its AW allow.

Each of these checks was seen to fail on a copy of the RTL with one fault,
made outside the repository. The ``w_port`` run gave:

================================== ==========================================
Fault in the W port entries        Failures
================================== ==========================================
A beat enters only when both       Gap after 1 of the 10 buffered beats, and
entries are free                   a longest run of 1 in the train (the drain
                                   latency test finds 2,165 of 2,183 beats
                                   late)
A beat leaves the FIFO only every  Gap after 3 of the 10 buffered beats, 67
third cycle                        WREADY cycles with no beat while WREADY
                                   alternates
A waiting entry keeps its strobes  2 beats with strobes during the core
in a quiesce                       reset, and a strobed beat after the reset
                                   was seen
A take of entry 1 with both full   W beats out of order from beat 204 of the
also clears entry 0                ``largest`` chunk
Entry 0 loads while it waits for   W dropped or changed before it was
WREADY                             accepted (L2 model), and wrong W data
================================== ==========================================

The same copy without a fault passes the run.

The interface gives the edge at which a meshlet that waits on a freed tag
is admitted (Tags). The bench does not check that edge. It checks only that
no W beat of a meshlet appears before its tag was freed.

A second bench, set up as an extra bench in the sign-off configuration,
repeats the workload run with ``+idle_gates +clone_gates +lane_picks``. It binds a watch
into every clock-gate cell and picks out gates by their instance names, which
are the same in the RTL, in the netlists and in the flattened design of the
mutant check. With ``+idle_gates`` it checks the eighteen unit root gates
(``lane[k].u_lane.u_gate``, ``u_stage.u_gate``, ``u_commit.u_gate``,
``u_commit.u_tag_gate``, ``u_axi.u_gate``, ``u_refetch.u_gate``,
``u_refetch.lane[l].u_gate`` and ``u_apb.u_regs.u_regs_gate``). In the idle
window of the run (clock running, all traffic finished and freed, APB quiet,
2,100 cycles) none of them may give a clock edge, and each must have opened
before.

With ``+clone_gates`` it compares every copy of a unit gate with its unit
gate in each cycle from cycle 8 on. A copy has its own awake flop and reset
copy but the same enable terms (design plan, section Clock tree), so it must
give exactly the same edges. The copies are the tag-state gate
``u_commit.u_tag_gate`` of ``u_commit.u_gate``, the four lane gates
``u_refetch.lane[l].u_gate`` of ``u_refetch.u_gate``, and the eight pair and
four quad gates ``u_stage.pair[b].u_gate`` and ``u_stage.quad[q].u_gate`` of
``u_stage.u_gate``. Only the workload run uses the comparison in sign-off,
but on the RTL of commit 4e1d830 it also holds in the other ten runs when
they are given ``+clone_gates``.

The same run checks the staging lane picks with ``+lane_picks``. The
enables of the lane word gates (``u_stage.lane[k].u_word_gate``) give the
lanes that contend in each cycle, and the pins of the 16 staging bank macros
give every write with its lane (row / 32). Each lane's count of written
words then gives its bank by the placement rule of the design plan (section
Staging store). A lane whose picked write is blocked by a drain read
contends again in the same cycle for the same bank with the word it holds.
Its word gate stays shut for that retry, because the stage keeps the word,
so the watch finds the retry from the bank pins. A lane that contends at
edge e - 2, whose bank shows a read (ce high, we low) at edge e and whose
word gate is shut at edge e - 1, retries at edge e - 1 and counts as a
contender for that bank there. The watch checks three rules:

- A lane that contends alone for its bank, in a retry or not, must have its
  write, or a drain read, at that bank two cycles later.
- Where lanes contend for one bank, one of them or a drain read must reach
  it.
- Where a drain read blocks a bank that lanes contended for, exactly one of
  them retries. Only the picked lane keeps its word, and the others open
  their word gates again in the next cycle.

The run must see at least 1,000 lanes picked alone while other lanes contend
for other banks, and it prints the number of retries. On the RTL of commit
0de6079 it counted 20,353 lone picks (18,625 of them beside other lanes),
5,378 contended picks and 2,503 retries. Each rule was seen to fail on a
copy of the RTL with one fault in ``asp_stage``, made outside the
repository:

=================================== =========================================
Fault in the lane picks             First failures of the watch
=================================== =========================================
A retry contends for the bank of    Lanes alone on a bank, in a retry or
the next word                       not, with no access there (the main
                                    bench also finds wrong W data)
A retrying lane is never picked     Lanes alone on a bank in a retry with no
                                    access there, and lanes contending for a
                                    bank that none writes (2,747 faults, no
                                    other failure of the run)
Lane 5 is not picked when no other  Lane 5 alone on a bank with no access
lane wants its bank                 there, until the watchdog ends the run
A blocked lane does not keep its    A drain read blocks a bank, but none of
word                                its contenders retries (the main bench
                                    also finds wrong W data)
=================================== =========================================

The unchanged RTL passes the run.

These watches are the only places where the bench looks inside the design.
They sit in cells and macros, whose instance names survive in the netlists
and in the flattened design of the mutant check, and they are kept out of
the main bench because the sign-off rules do not allow it there. They count
for the mutant check in CI but not at a release.

Reset cases
-----------

The interface specification, section Resets, gives what each reset does and
its minimum length. The table lists the cases and the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Case
     - Run
     - How
   * - Core reset alone
     - ``core_reset``, ``min_resets``
     - Registers, tags and ring back to reset values, queued refetches dropped
   * - APB reset alone
     - ``apb_reset``, ``min_resets``
     - Core registers keep their values, core traffic goes on
   * - Core reset in mid-traffic
     - ``core_reset``
     - At eight beat positions of a W burst, with reads outstanding, three
       times with B held back and twice with a W beat waiting for WREADY
       across the reset. In those two, WREADY is low for 40 cycles before
       the reset with a second beat owed, so the quiesce starts with beats in
       both W port entries. The presented beat must keep its data and
       strobes, and the rest of its burst, the beat in the other entry
       included, goes out with zero strobes. ``w_port`` repeats the case and
       counts the beats with and without strobes.
   * - Core reset with the ingress full
     - ``core_reset``
     - Three one-vector meshlets fill the ingress output, head and skid
       registers while the ring is disabled, with a fourth on the port, and
       the core is reset. The probes must be taken in the first ready cycle,
       and none of the dropped vectors may reach the ring once it is enabled
       again.
   * - APB reset in mid-traffic
     - ``apb_reset``
     - At 18 offsets across an APB write, with core traffic running
   * - Access in the first cycle after a core reset
     - ``core_reset``, ``min_resets``
     - An ingress vector, a refetch request and a free wait on the ports
       through the reset and must all be taken in the first ready cycle. The
       three readies must rise together. An APB read follows at once.
   * - Access in the first cycle after an APB reset
     - ``apb_reset``, ``min_resets``
     - The next access starts on the first ``pclk`` edge after ``prst_n``
       rises and must complete without PSLVERR
   * - Core reset at its minimum length
     - ``min_resets``
     - 16 ``clk`` and 4 ``pclk`` periods
   * - APB reset at its minimum length
     - ``min_resets``
     - 4 ``pclk`` and 16 ``clk`` periods
   * - Both resets at their minimum length together
     - ``min_resets``, every run's power-up
     - With the probes on the core ports, as for the core reset alone
   * - Random start state
     - ``min_resets``, ``scripts/gate_reset/run.sh``, sign-off gate
       simulation
     - The power-up of ``min_resets`` drives random values on every input.
       The script runs ``min_resets`` on the synthesized and the routed
       netlist from all ones and three random seeds, and the sign-off gate
       simulation runs every run on both netlists from the same starts.
   * - Every cycle of an APB access crossing into the core
     - ``min_resets``
     - The write is timed first (69 ns). The core reset, alone and with the
       APB reset, then starts one ``clk`` period later in each pass, from
       before the setup phase to 10 ns after PREADY, 80 passes each. The APB
       reset alone steps 5.3 ns, about half a ``pclk`` period. The ``pclk``
       phase slips 0.29 ns against ``clk`` in every pass.

Own scripts
-----------

======================================== =====================================
Script                                   Checks
======================================== =====================================
``scripts/gate_reset/run.sh``            Random-start reset on the netlists
``scripts/idle_power/run.sh``            Idle over full-load power at SS and TT
``scripts/fourstate/run.sh``             No unknown control output after reset
``scripts/scan_shift/run.sh``            Shift through every scan chain
``tests/drain_latency/run.sh``           Drain latency on the final netlist,
                                         and the W port edge of every beat on
                                         the RTL
``tests/ingress_rate/run.sh``            Ingress rate at G = 4, 8 and 16 with
                                         2:1 data spread unevenly
======================================== =====================================

``scripts/gate_reset/run.sh`` takes ``GATE_RESET_NETLIST`` (one or more
netlists) and otherwise runs ``1_synth.v`` and, once it exists,
``6_final.v`` of the build. Each script also runs on a bad input and must
fail there: the gate reset script on RTL whose refetch skips two resets and
on the first netlist with the reset of one IRQ_STATUS bit removed, and the
idle power script on a design whose flops sit on a free-running clock.

Ingress rate
------------

The sign-off bench cannot set ``GROUP_SIZE``, so ``tests/ingress_rate/run.sh``
builds the block with Verilator at G = 4, 8 and 16 under a small bench of its
own. The bench enables a ring of 2,048 pages and holds AWREADY, WREADY and
ARREADY high. Each B is due 16 to 40 cycles after the last W beat of its
burst, and comes later only when the B before it is due later, because B
returns in order. Each chunk is freed a set number of cycles after the B of
its last burst, 16 unless ``+free_min`` and ``+free_max`` give a range.
With ``+refetch`` set, that share of the chunks is refetched before the
free: the bench serves the AR bursts in order with R beats 8 to 24 cycles
later and compares every rasterizer beat with the vectors that went in.
Meshlets of 64 to 256 vertices (a multiple of ``+vertex_step``) and 2 to 8
attributes, each with its own tag, follow each other with ``ing_valid`` high
in every cycle. In each section, ``+wide_count`` components picked at random
(four unless set) have every group exactly ``+wide`` bits wide and the
others exactly ``+narrow`` bits. The bench draws the zigzag codes directly,
packs the sections itself, and checks every W beat and its address, every
AR, and each lane length against the length that its width gives. At the
end it reads IRQ_STATUS, STATUS, RING_HEAD and RING_TAIL to see that every
free was taken. The rate is taken over ``+measured`` vectors (20,000 unless
set) after the first 3,000, and a run fails below 1000 per 1000 unless it is
run with ``+bound=0``. A run with no vector, W, B, AR, R, free or rasterizer
beat for 20,000 cycles ends as broken.

The runs at 2:1 spread unevenly are the check of the throughput
requirement, which the interface specification (Ingress) states as 2:1 over
the lane data with up to 28 bits a value in any component. Widths w at group
size G give (G w + 6) / G bits a value. At G = 4, 22/7, 24/5 and 26/3 put
23.5, 25.5 and 27.5 bits a value in the wide components and average 16
bits. At G = 8 and 16, 24/6 and 27/3 put 24.75 and 27.75 (G = 8) or 24.4 and
27.4 bits (G = 16) in the wide components and average 15.75 or 15.4 bits.
The ``g4_three`` runs put 27.5 bits a value in three components and 8.5 in
five (15.6 on average), over 100,000 vectors, with frees 1 to 40 cycles
after the last B and 5% of the chunks refetched. Their four seeds each lost
2 or 3 cycles with a 4-word lane FIFO, where lanes whose next words went to
the same staging banks queued there together. The printed runs show how far
the rate holds beyond the requirement: 18/11, 20/9 and 28/1 at G = 4 also
average 16 bits (28/1 with 29.5 bits a value in the wide components), and
24/8 and 28/4 average 17.5 bits, beyond 2:1. The script must also see four
runs fail: 15 and 14 with the bound raised to 1001, 15 and 14 with one
expected beat changed, a refetch with one R bit flipped, and incompressible
data (32 and 32).

The script gave these figures on the RTL of commit 82e0362:

========================== ==== ========== ================== =========
Run                        G    Widths     Per 1000           Required
                                           (ready low)
========================== ==== ========== ================== =========
g4_w22_n7                  4    22 and 7   1000.0 (0)         Yes
g4_w24_n5                  4    24 and 5   1000.0 (0)         Yes
g4_w26_n3                  4    26 and 3   1000.0 (0)         Yes
g4_three_w26_n7, 4 seeds   4    26 and 7   1000.00 (0)        Yes
g8_w24_n6                  8    24 and 6   1000.0 (0)         Yes
g8_w27_n3                  8    27 and 3   1000.0 (0)         Yes
g16_w24_n6                 16   24 and 6   1000.0 (0)         Yes
g16_w27_n3                 16   27 and 3   1000.0 (0)         Yes
g4_w15_n14                 4    15 and 14  1000.0 (0)         Yes
g8_w15_n15                 8    15 and 15  1000.0 (0)         Yes
g16_w15_n15                16   15 and 15  1000.0 (0)         Yes
g4_w18_n11                 4    18 and 11  1000.0 (0)         Printed
g4_w20_n9                  4    20 and 9   1000.0 (0)         Printed
g4_w28_n1                  4    28 and 1   1000.0 (0)         Printed
g4_w24_n8                  4    24 and 8   1000.0 (0)         Printed
g4_w28_n4                  4    28 and 4   1000.0 (0)         Printed
g4_w32_n32                 4    32 and 32  905.8 (2,080)      Must fail
========================== ==== ========== ================== =========

The seeds of the ``g4_three`` runs were chosen on the 4-word FIFO, so they
say little about other seeds. Seeds 1 to 80 of the same case each held
1000.00 on the RTL of commit 82e0362. The bench does not exercise R errors,
back-pressure on R or on the rasterizer output, the four-entry refetch
queue, the ring wrap or tag reuse, and a refetched chunk's free waits in
the block's one-entry free buffer until its refetch ends, so later frees
then come later than 40 cycles.

Mutants
-------

We ran ``signoff run signoff/pontoise_asp.toml --only
design,bench,coverage,mutants`` on the RTL of commit 4e1d830, once with the
bench of that commit and once with the bench as described here. The second
run catches every mutant drawn over all modules and all but one in control
logic.

========================== ===================== =====================
Mutant check, RTL 4e1d830  Bench of 4e1d830      This bench
========================== ===================== =====================
All, caught                29 of 30 (96.7%)      30 of 30 (100%)
Control, caught            18 of 20 (90%)        19 of 20 (95%)
Own bench alone            93.3% and 85%         96.7% and 85%
Survivors                  3, 97, 109            109
Line coverage              99.339%               99.339%
Branch coverage            98.489%               98.489%
Eleven RTL runs            5.36 s                5.81 s
========================== ===================== =====================

The own bench alone is what counts at a release. Both figures stay above
the bars of 85% and 70%. The sign-off command's lines for the second run:

::

    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    3,all,caught,test=collisions, ... u_refetch.lane[0].offered
    97,control,caught,"pontoise_asp_tb.test=workload,idle_gates,clone_gates", ... u_commit.tag_awake
    109,control,survived,, ... u_axi.w_pop

On the RTL of commit 82e0362 (8-word lane FIFO), the same check drew a new
set. Without the ``backlog`` rounds it left mutant 93 alive, the pack lane's
``select_first`` set instead of held while its select stage waits. With them,
in a run of ``--only design,bench,coverage,mutants``, every mutant drawn was
caught, 96.7% of all and 90.0% of control ones by the own bench alone:

::

    93,control,caught,test=largest,"rtl/asp_pack_lane.v:235: lane[5].u_lane.select_first stuck at 1 in 'if (select_go) begin', ..."

Caught by the new tests
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 3 makes lane 0 of the refetch compare lane 1's section pointer
(``take_pointer``). When lane 1 takes the last section of a chunk before
lane 0 has finished the one before, lane 0 then never sees that section and
the refetch hangs. The lanes are tied together through the output, so one
lane can run at most three values ahead, and it only does so when another
lane runs out of landing words. With a cycle between R beats the lanes can
read the landing banks in every other cycle, and a lane then runs short only
through rare bank conflicts that depend on the data. The ``collisions`` run
now sends R beats back to back for chunks of two sections. The first section
(8 vertices) has one wide stream, in each unpack lane in turn, and one-word
streams elsewhere. The R data is held after the first beat of the last
section, so its header is parsed in the gap, and the rest of its beats then
hold every landing bank in one run. The gap is swept from 12 to 39 cycles.
A probe of the lane pointers (not part of the bench) shows that for each of
the four lanes, at gaps 23 to 25 (to 26 for lane 3), the wide lane finishes
the first section 6 or 7 cycles after the other three, which by then have
taken the last section. With the mutant the run fails at the first of those
gaps::

    BENCH FAIL collisions: 1 refetches not answered at 29042.500 ns

Mutant 97 drops the wake and reset terms from the awake flop of the
sequencer's tag-state gate, so that gate closes one cycle before the
sequencer gate after a wake. No port shows this. Every update of a tag state
comes either with a wake term in its own cycle (an admission or a free) or
with a busy term in the cycle before (a commit, an error or a reclaim), so
the closed cycle never holds a change. The copy check of the extra bench
sees it in the first cycle after the power-up reset, and in 5 cycles of the
workload run in all::

    BENCH FAIL workload: clock gate u_commit.u_tag_gate.u_icg gave 0 edges and its unit gate u_commit.u_gate.u_icg gave 1 in one cycle at 48.000 ns

Both failures were also seen on local copies of the RTL with the mutant made
by hand, outside the repository.

Survivor
~~~~~~~~

Mutant 109 lets the W FIFO pop during a core-reset quiesce
(``u_axi.w_pop`` with the quiesce term stuck). Each zero-strobe beat then
carries the next FIFO entry instead of the head entry. We traced every port
of the ``core_reset`` run on the RTL of commit 4e1d830 and on a copy with the
mutant, cycle by cycle. Of the 17,114 cycles none differ outside
``axi_wdata``, and of the 212 zero-strobe beats 178 carry other data. The
interface specification leaves the data of a zero-strobe beat free, so no
port check may judge it. ``core_reset`` already holds WREADY low in
mid-burst across two of its resets, the case planned for this mutant, and
the mutant passes it.

An internal check cannot stand in either. The mutant check flattens the
design and keeps only the names of cell instances (the clock gates and the
memories), so ``u_axi.w_pop`` and the FIFO pointers do not exist there, and
a reference to them would break the build of every mutant run. No clock-gate
enable or memory pin depends on the FIFO read pointer. A test can only come
with a rule for the data of zero-strobe beats in the interface
specification, for example that it is zero.

Setup-family RTL
~~~~~~~~~~~~~~~~

On the setup-family RTL, the sign-off run ``so_src`` (signoff 1.6d, ``--only
design,bench,coverage,mutants``, on the RTL of the setup families, commit
bffca6d, with the admission tests of this testbench but before the tests for mutants 3 and 97 above) gave these figures:

=============================== ==========================================
Item                            Result
=============================== ==========================================
Bench                           15 of 15 items, 11 runs in 6.9 s of
                                simulation, ingress rate 1000 per 1000
                                cycles
Line coverage                   99.384% (1,613 of 1,623)
Branch coverage                 98.584% (766 of 777)
Mutants, all                    29 of 30 caught (96.667%), 1 set aside
Mutants, control                18 of 20 caught (90%)
Own bench alone                 90.0% (all) and 85.0% (control)
=============================== ==========================================

The mutant new with the lane pick (bit 7 of ``same_bank`` for lanes 0 and 5
stuck at 1, ``u_stage.contest[0].rival[5]``) is caught by the lane pick
watch of the extra bench. It only delays a write of lane 0 by a cycle, and
the lane FIFOs hide that at the ports, so the main bench cannot see it.

Its survivors were the refetch ``take_pointer``, the tag-state wake term
and the W pop in a quiesce, the three of the runs above. With both sets of
tests, the mutant check of CI on a fresh clone of commit 491ebac (the same
RTL after the review fixes) caught 30 of 30 mutants and 19 of 20 control
mutants, 93.3% and 85.0% by the own bench alone, with lines at 99.38% and
branches at 98.58%. Its one survivor is the W pop in a quiesce (mutant 109).

On that RTL a mutant of ``~slice_valid`` in ``u_axi.quiesce_done_q`` could
not be caught, because ``~wvalid_q`` in the same term already covered it.
With the W port entries the term tests both valid bits once, and holds no
redundant part.
