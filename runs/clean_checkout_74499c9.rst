Full flow of commit 74499c9 from a clean checkout
=================================================

``make signoff`` stopped at the route stage on a machine without Debian's
libtcmalloc-minimal4, since the route and hold stages demanded it, so that
no sign-off came out of the run. From commit 74499c9 on, the two stages
preload tcmalloc where it is installed and otherwise run with glibc's
allocator, after a make warning.

The change was run in two ways:

* The stage prefix on its own, with the library absent:
  ``make --eval 'route-env-test: ; @echo "$(call ROUTE_ENV,5_2_route)"' route-env-test``
  printed the command prefix without ``LD_PRELOAD``, and the warning
  ``flow/backend.mk:20: /usr/lib/x86_64-linux-gnu/libtcmalloc_minimal.so.4
  is missing (make deps installs it): 5_2_route runs with glibc's
  allocator, which needs more memory``. With ``ROUTE_MALLOC`` pointed at a
  library that exists, the prefix carried ``LD_PRELOAD``.
* The whole flow: ``make -k signoff THREADS=8`` in a clean clone of commit
  74499c9 beside a copy of the lock, with an empty build folder, on a new
  machine of 15 cores and 47 GB with a 40 GB swap file. tcmalloc was not
  installed when the run started; ``make deps`` installed it at about
  03:15, before the route stage began, so the route stage of this run ran
  with tcmalloc. The route and hold stages have not been run to their end
  with glibc's allocator on this block.

Stages
------

================ ============ ==================================================
Stage            Ended (UTC)  Figures
================ ============ ==================================================
synthesis        03:04        127,742 cells, 31,620.66 um2 (``synth_stat.txt``)
floorplan, grid  03:10
placement        03:41        setup -139.6 ps, hold -11.3 ps (estimated, ideal
                              clocks; ``place.rpt``)
clock tree       04:20        setup -43.4 ps, hold -19.0 ps at FF, estimated;
                              4,175 hold cells (``cts.rpt``)
global route     05:56        setup +5.7 ps, hold +10.0 ps, port registers
                              47.0 ps, no slew violation (``grt.rpt``)
detailed route   not ended    see below
================ ============ ==================================================

The run started at 02:57 on Dec 30. CI ran beside it on 4 of the cores from
02:58 to 03:54. Every figure up to the global route equals that of the
release 1.2 run and of the rebuild in ``leaf_clocks_hold_stage.rst``.

The route stage rerouted the same 8 leaf clock nets as the trial on the
rebuilt global route, and left the same 4 over 55 ps at SS, the worst at
60.4 ps (``logs/5_2_route.log``).

Detailed route
--------------

From ``logs/5_2_route.log`` when this record was written (08:16): the
first pass ended after 1 h 57 min with 45,613 markers (``DRT-0199``), with
the router's peak at 47.8 GB (``DRT-0267``) and 20 GB of the machine's
memory in swap; the second pass had begun. The detailed route of the
release 1.2 run took 3 h 31 min in all (``release_1_2.rst``). The run had
not reached the ECO, hold, final and GDS stages or the sign-off command,
so it gives no sign-off verdict and no figure for those stages.
