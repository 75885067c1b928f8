Bench: admission wait, W slice and lane picks on the setup-family RTL
=====================================================================

The setup-family RTL (commit bffca6d) moved the admission wait of a
meshlet's first vector into the ingress output register, so the ingress
takes one more vector while a meshlet waits. The three checks of a held
meshlet in ``test=frees`` still allowed two vectors and failed::

    BENCH FAIL frees: meshlet admitted while its tag was freed but not reclaimed (3 vectors taken) at 2363.500 ns

We replaced them with a bound that every run applies. From the first
meshlet that the bench knows must wait (ring disabled, or its tag still
live) to the last meshlet taken, at most three vectors may be taken in all.
For short meshlets those vectors belong to the meshlets behind the waiting
one. A second rule fails any W beat of a meshlet whose tag was still live.
A copy of the testbench with a limit of two fails five runs (``errors``,
``frees``, ``core_reset``, ``min_resets`` and ``collisions``)::

    BENCH FAIL frees: 3 vectors taken while meshlet 5 (tag 54) must wait, at most 2 at 1967.500 ns

The directed tests cover the hazards of the moved admission wait and of
the W slice:

* ``frees`` sends two one-vector meshlets of one tag back to back, then two
  more with one idle cycle between them, and checks the cycles in which the
  port took them. It then frees an older chunk while a meshlet of a freed
  tag waits with a second meshlet of that tag and one of another tag
  behind it. Exactly three vectors must wait, with ``ing_ready`` low.
* ``core_reset`` fills the ingress with three one-vector meshlets at a
  disabled ring, resets the core, and checks the probes and that none of
  the dropped vectors reaches the ring. In its two repeats with WREADY held
  low, the stall now lasts 40 cycles, so the quiesce starts with beats in
  the W port register and the skid entry.
* ``largest`` holds WREADY low for 50 cycles four times. After each stall
  the ten buffered beats must follow with no gap on ``axi_wvalid``.
* The extra bench watches the lane picks at the word gates and the staging
  bank macros, for the survivor of the lane pick.

A temporary probe in a copy of ``asp_axi.v`` (not kept) showed the states
that the ports cannot: each stall of ``largest`` ended with the skid entry
full and 8 beats in the FIFO, and both quiesces after a 40-cycle stall
began with WREADY low, the skid entry full and 8 beats in the FIFO.

Mutants by hand
---------------

Each row is a copy of the RTL with one change, built with the final
testbench, and all eleven runs. The runs named failed, and the others
passed.

================================================= =====================================
Change                                            Failing runs
================================================= =====================================
``u_ingress.hold_tag`` stuck at 0                 ``frees``, ``errors``, ``collisions``
``take_q`` term of ``adm_idle_q`` removed         ``frees``, ``errors``, ``collisions``
``take_q`` term of ``adm_next_idle_q`` removed    ``frees`` (one idle cycle apart)
Reset of ``u_ingress.skid_valid`` removed         ``core_reset``
Reset of ``u_ingress.out_valid`` removed          ``core_reset``, ``min_resets``
Quiesce term of ``wstrb_q`` stuck at 1            ``core_reset``
``~slice_valid`` in ``quiesce_done_q`` removed    none
W FIFO pop only every other cycle                 ``largest``
Bit 7 of ``same_bank``, lanes 0 and 5, stuck at 1 extra bench only
================================================= =====================================

The ``quiesce_done_q`` term is redundant, because the skid entry only holds
a beat while the port register holds one. The throttled pop is not a mutant
of the sign-off check, but a bad input for the W gap rule::

    BENCH FAIL largest: gap on axi_wvalid after 3 of the 10 beats that follow a W stall of 40 cycles at 3397.500 ns

The ``same_bank`` change is mutant 3 of the sign-off run ``so_src`` below,
which passes every run of the main bench there and fails the extra bench
(``+test=workload +idle_gates +lane_picks``). A copy built by hand fails the
same way::

    BENCH FAIL workload: lane 0 word 0 alone on bank 0, but the bank shows no access two cycles later at 359.000 ns

Sign-off
--------

``signoff run signoff/pontoise_asp.toml --only design,bench,coverage,mutants``
(signoff 1.6d, four cores). Before is the run on the same RTL with the old
testbench, from the record "RTL for the setup families of the release run",
section Verification. ``so_iter1`` had the bound and the directed tests of
``frees`` and of the ingress reset, but not yet the W rules or the lane pick
watch. ``so_src`` is the final testbench.

======================== ================ ================ ================
Item                     Before           ``so_iter1``     ``so_src``
======================== ================ ================ ================
Bench                    14 of 15         15 of 15         15 of 15
Line coverage            error            99.384%          99.384%
Branch coverage          error            98.584%          98.584%
Mutants, all             error            28 of 30         29 of 30
Mutants, control         error            18 of 20         18 of 20
Survivors                \-               2, 3, 98, 109    2, 98, 109
Bench time               \-               252 s            228 s
Mutant time              \-               723 s            665 s
======================== ================ ================ ================

The eleven runs take 6.9 s of simulation together in ``so_src``. ``frees``
grew from 35,354 to 37,704 cycles and ``core_reset`` from 17,244 to 19,044.
The extra bench saw 20,507 lanes picked alone, 18,544 of them while other
lanes contended for other banks, and 3,944 contended picks. Survivors 2, 98
and 109 are the refetch ``take_pointer``, the tag-gate wake term and the W
FIFO pop during a quiesce, listed in the verification document.

Not run
-------

The gate simulation, the gate reset script and the idle power script were
not run, because this build has no netlist. Those scripts compile every
file under ``tb/``, so they now also build the lane pick watch, which stays
idle without ``+lane_picks``. Nothing checks that a meshlet waiting on a
reclaimed tag is admitted no earlier than the second cycle after the
reclaim, because the interface gives no cycle count for admission.
