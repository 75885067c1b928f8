Pontoise-ASP verification
=========================

The top-level testbench drives every port of the block from the interface
specification. It sends meshlets whose chunks come from the reference model
(the cases under ``tests/cases``) or are packed by the bench itself, checks
every W beat against the expected chunk and ring offset, checks every
rasterizer beat against the vectors that went in, and reads the registers
over APB. An L2 model answers the AXI manager with random back-pressure and
latency, injects B and R errors and R stalls, and reports any AW, W or AR
that changes while it waits. A run passes when its last line is
``BENCH PASS``. Runs are named by their ``+test`` argument.

Runs
----

============== ===============================================================
Run            What it covers
============== ===============================================================
workload       Sustained ingress at 2:1, the rate figure and the power windows
stalls         Random back-pressure on every port, AXI_ID change while waiting
wrap           Minimum ring, stalls for space, wrap and lazy frees
largest        Largest meshlet with a slow W channel, staging store full, and
               four WREADY stalls long enough to fill the W FIFO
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
collisions     Bank and quad conflicts, uneven lane streams, section hand-over
============== ===============================================================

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
                               beats (port register, skid entry and the
                               eight FIFO slots) follow with no gap on
                               ``axi_wvalid``.
============================== ==============================================

The bench knows which meshlets must wait, but not when the block admits
them, so the first two rules are bounds. The third rests on the design
plan, section Drain pipeline, because the interface gives no W rate. A
temporary probe of the W slice confirmed that each of the four stalls of
``largest`` ends with the skid entry full and 8 beats in the FIFO. That
probe is not part of the bench, because the mutant check simulates a
flattened design in which these registers have no names.

The interface gives no cycle count for admission. So nothing checks that a
meshlet waiting on a reclaimed tag is admitted no earlier than the second
cycle after the reclaim, only that it is not admitted before its tag was
freed.

A second bench, set up as an extra bench in the sign-off configuration,
repeats the workload run with ``+idle_gates``. It binds a watch into every
clock-gate cell and picks out the eighteen unit root gates by their instance
names (``lane[k].u_lane.u_gate``, ``u_stage.u_gate``, ``u_commit.u_gate``,
``u_commit.u_tag_gate``, ``u_axi.u_gate``, ``u_refetch.u_gate``,
``u_refetch.lane[l].u_gate`` and ``u_apb.u_regs.u_regs_gate``), which are
the same in the RTL and in the netlists. In the idle window of the run (clock
running, all traffic finished and freed, APB quiet, 2,100 cycles) none of
them may give a clock edge, and each must have opened before.

The same run checks the staging lane picks with ``+lane_picks``. The
enables of the lane word gates (``u_stage.lane[k].u_word_gate``) give the
lanes that contend in each cycle, and the pins of the 16 staging bank macros
give every write with its lane (row / 32). Each lane's count of written
words then gives its bank by the placement rule of the design plan (section
Staging store). A lane that contends alone for its bank must have its
write, or a drain read, at that bank two cycles later. Where lanes contend
for one bank, one of them or a drain read must reach it. The run must see
at least 1,000 lanes picked alone while other lanes contend for other
banks.

These two watches are the only places where the bench looks inside the
design. Both sit in cells and macros, whose instance names survive in the
netlists and in the flattened design of the mutant check, and both are kept
out of the main bench because the sign-off rules do not allow it there.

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
       both the W port register and the skid entry. The presented beat must
       keep its data and strobes, and the rest of its burst, the skid beat
       included, goes out with zero strobes.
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
``tests/drain_latency/run.sh``           Drain latency on the final netlist
======================================== =====================================

``scripts/gate_reset/run.sh`` takes ``GATE_RESET_NETLIST`` (one or more
netlists) and otherwise runs ``1_synth.v`` and, once it exists,
``6_final.v`` of the build. Each script also runs on a bad input and must
fail there: the gate reset script on RTL whose refetch skips two resets and
on the first netlist with the reset of one IRQ_STATUS bit removed, and the
idle power script on a design whose flops sit on a free-running clock.

Mutants
-------

The sign-off run ``so_src`` (signoff 1.6d, ``--only
design,bench,coverage,mutants``, on the RTL of the setup families, commit
bffca6d, with this testbench) gave these figures:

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

Three survivors are left, the same as on the RTL with cluster gates. The
first two are changes that the specification does not constrain at the
ports. The third has no test yet.

* The W FIFO pop during a quiesce (``u_axi.w_pop`` with the quiesce term
  stuck). It changes only ``axi_wdata`` of beats whose strobes are all zero,
  where the data is free. WVALID, WLAST, WSTRB and the beat held over the
  reset are the same cycle by cycle.
* Lane 0 of the refetch comparing lane 1's section pointer
  (``take_pointer``). It only matters when lane 1 takes the last section of a
  chunk before lane 0 has finished the one before. The lanes finish a section
  in the same cycle whenever the output paces them, and a one-vertex section
  ends before the next header has been parsed, so no stimulus found reaches
  that order at a last section. The ``collisions`` run stalls the output at
  section ends and holds the R data of the last section, without reaching it.
* The wake and reset terms of the tag-state gate's awake flop stuck at 0
  (``u_commit.tag_awake``). The gate then stays open one cycle less after a
  wake, and the idle clock-gate check cannot see a gate that closes early.
  A test that updates a tag state in the cycle after its wake is still to be
  written.

A mutant of ``~slice_valid`` in ``u_axi.quiesce_done_q`` cannot be caught.
The skid entry only holds a beat while the W port register holds one, so
``~wvalid_q`` in the same term already covers it, and a copy of the RTL
without that term passes every run.
