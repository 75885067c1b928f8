# Pontoise-ASP

Pontoise-ASP is the attribute spill packer of a console GPU shader engine.
Mesh-shader attribute vectors that overflow the on-chip attribute ring enter
at one 256-bit vector per cycle, are delta and zigzag coded per component in
eight pack lanes, staged in sixteen 256x64 SRAM banks and written in meshlet
order to a ring in memory over a 256-bit AXI4 manager. The rasterizer refetches
a meshlet by tag through four landing banks and four unpack lanes, and frees it
when done. APB on its own clock configures the ring. The block targets ASAP7
at 1.0 GHz, flat, with 22 SRAM macros.

![Final layout](runs/release_1_0.png)

The picture is the final layout of release 1.0, described in
`runs/release_1_0.rst`.

## Status

**Release 1.0 (tag `v1.0`) is not signed off.** Its release run, a
`make -k signoff THREADS=8` in a clean clone beside a copy of the lock, ended
in `SIGNOFF FAIL`: 20 checks passed; rtl and ir failed, and routing, drc,
lvs, slack, clocks and electrical are open (`runs/release_1_0.rst`,
`runs/signoff.csv`). The layout comes from the flow of commit 9d594a3; the
run was resumed across session stops and pulled to newer commits on the way,
as its record says, and every stage reran where its inputs changed.

* Closed in this run: IR drop (2.23% on VDD and 2.24% on VSS against 3%;
  the check fails only because the open row for ir still stood in the run,
  and the row is now removed), clock-pin slew (59.98 ps at TT against
  60 ps), lock, bench, coverage, mutants, equivalence with the synthesized
  netlist, gate-level simulation, crossings, grid, power, macros and the
  constraint checks.
* Open: setup misses by 30.3 ps at SS on six AXI read-data inputs; hold
  misses by 76.5 ps at FF on 452 endpoints, which clock skew sets; the port
  registers reach 101.1 ps from the mean clock arrival against 50 ps; 988
  pins exceed the slew limit at SS. The ECO stage swaps threshold voltages
  only, because an ECO that added cells and routed the block again did not
  converge (`runs/eco_reroute.rst`), so these need repair before the route.
* Open in release 1.0, closed since: routing, drc and lvs failed on
  Min_Area and corner-spacing markers and 25 M2 wires missing from the GDS.
  The route itself had no markers; the ECO stage wrote its database after
  extracting parasitics, which drops the router's patch wires. Commit
  d0b4ccf, after the release, extracts in a session of its own. With it the
  ECO, final stage and sign-off ran again on the release clone's kept
  route, and every routing, drc and lvs item passed (`runs/eco_patch_fix.rst`;
  not a release run). Those rows and the ir row are removed from
  `signoff/pending`.
* Failed: the rtl check finds 40 outputs and 2,690 registers' next states
  that differ from the RTL, while the equivalence with the synthesized
  netlist and the gate-level simulation pass. The synthesized netlist alone
  fails the same way: synthesis merged registers with equal next states and
  recoded three state machines. Synthesis now keeps every register apart,
  and its netlist passes the check (run record "Registers kept one to one
  with the RTL in synthesis"). The layout has not been rebuilt from it.
* Own checks: the idle ratio is **15.38% at SS** against 15% (13.26% at TT),
  over the limit; drain latency, scan shift, four-state, random-start reset,
  utilization, SLVT share and the hand-off views pass.
* Since release 1.0, and not yet through a route or a sign-off run
  (`runs/tree_and_grt_repair.rst`): the clock ports sit in the middle of the
  south edge, gates with more than 160 registers are cloned at placement,
  hold is repaired with delay cells only, and design rules, setup and hold
  are repaired again on global-route wires. On the release
  placement the tree's mean insertion fell from 505 to 484 ps and its skew
  from 175 to 161 ps at SS, and the tree stage's hold cells from 12,345 to
  4,873. Repair on the trial route took setup from -133.5 to +3.4 ps and
  hold from -117.7 to -2.9 ps (estimated), but with hold repaired by plain
  buffers the fresh global route after it overflowed in the north corners;
  with delay cells the trial route needed 8 to 10 extra passes instead of
  19. The ingress output gate no longer clocks its register through the
  idle window (0.26 mW of clock buffers and 278 flops at SS on release 1.0).
  On the new synthesis the trial global route first overflowed in the west
  band, which the placement had packed to 71%. The placer's routability
  passes now see the route's layer adjustments, and the trial route then
  ended with no overflow after 9 extra passes. The repairs met their
  margins on the trial's wires (setup +1.7 ps, hold +10.0 ps, no slew
  violation), but the fresh global route after them routed the clock nets
  differently and read setup -152.8 ps and hold -24.0 ps. The global-route
  stage now holds the repairs and keeps its own route: it legalizes only
  new and resized cells and brings the route up to date incrementally
  (`runs/grt_incremental.rst`). Hold then survives the route (+7.7 ps), but
  setup reads -288.3 ps, because new cells find no free sites near their
  nets in the north band by the AXI ports (cells fill up to 98% of it) and
  land up to 55 um away. Further repair rounds on the updated route did not
  converge (-121.8, -61.1 and -295.6 ps), so the stage runs one round, and the `u_axi.wdata_q` registers, whose 256 next-beat selects
  `axi_wready` drives, trade setup and hold from round to round. No route
  of the new synthesis has run.
  CI passed on a fresh clone of commit a95a4ea in 913 s.

**RTL freeze: commit cbf41bd**, with the outline fixed there: a core of
273.024 x 218.160 um (59,562.9 um2) in a die of 277.344 x 222.480 um
(61,703.5 um2). The RTL changes after it were made for the setup paths of
the release run of that freeze (`runs/setup_families_rtl.rst`) and keep the
outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress rate at 2:1 compression | 1000 per 1000 cycles | 1000 | release 1.0 run |
| Bench runs passing | all | 15 of 15 items | release 1.0 run |
| Line and branch coverage | 90% and 90% | 99.38% and 98.58% | release 1.0 run |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 (93.3% and 85.0% by the own bench alone), one survivor listed below | release 1.0 run |
| Drain access, every bank | at most 5 cycles | 4 register stages on the final netlist, 4 cycles on every read in the RTL | release 1.0 run, `tests/drain_latency/run.sh` |
| Cells | at most 144,000 | 105,060 by the sign-off count (buffers and ties aside); 117,510 synthesized | release 1.0 run |
| Utilization at the outline | 54% | 54.46% | release 1.0 run, `scripts/check_utilization.tcl` |
| Setup, slow corner | no negative slack | **-30.3 ps**, 6 endpoints, -50.7 ps in all | release 1.0 run |
| Setup, typical and fast corners | no negative slack | pass | release 1.0 run |
| Hold, every corner | no negative slack | **-76.5 ps at FF** (452 endpoints), -62.4 ps at TT, -43.3 ps at SS, func and shift alike | release 1.0 run |
| Scan shift through every chain | all 16 | 16 of 16 on the final netlist | release 1.0 run, `scripts/scan_shift/run.sh` |
| Reset from a random start | clean idle | pass from all ones and three seeds, synthesized and final netlist | release 1.0 run, `scripts/gate_reset/run.sh` |
| Idle ratio at SS | at most 15% | **15.38%** (13.26% at TT) | release 1.0 run, `scripts/idle_power/run.sh` at bcb0d1a |
| SLVT share | at most 25% | 0.44% | release 1.0 run, `scripts/check_slvt.tcl` |
| Power, func workload | | 90.0 mW at TT | release 1.0 run |
| Static IR drop | 3% | VDD 2.23%, VSS 2.24% | release 1.0 run |
| Clock-pin slew, typical | 60 ps | 59.98 ps | release 1.0 run |
| Port registers from their mean | 50 ps | **101.1 ps** at SS, 86 of 1,357 over | release 1.0 run |
| Slew at the slow corner | 320 ps | **988 pins over**, worst 516.4 ps; 5 ports meet logic with no buffer | release 1.0 run |
| DRC, LVS, routing | none | **7 of 9 drc items fail** (V1.M2.EN.2 40,591 and others) and 25 M2 wires missing from the GDS; routing has no opens but Min_Area and corner-spacing markers (32,200 Min_Area on M2) | release 1.0 run |
| RTL against the final netlist | equal | **40 outputs and 2,690 registers differ** | release 1.0 run |

Every figure in the table is from the release 1.0 run. The one surviving
mutant lets the W FIFO pop during a quiesce. It changes only the data of
zero-strobe beats, which the interface specification leaves free, and the
mutant check keeps no internal name that a check could watch. The
tag-state gate's wake term, the refetch section pointer and the staging
lane pick are caught by the tests described in `doc/verification.rst`, two
of them only by the extra bench, which does not count at a release.

Every open item stands in `signoff/pending` with its figure or reason;
there is no 'tool:' row. CI passed on a fresh clone of the tag `v1.0` in
17 minutes (1,041 s), niced beside a flow run on the same machine. It places without the
timing-driven passes, which the release build keeps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file; `rtl/models/` holds simulation models of the SRAMs and the clock gate |
| `tb/` | Self-checking top-level testbench, L2 memory model and the idle clock-gate watch |
| `model/` | Bit-exact reference model, test-case generator and the Murphi models of the spill ring |
| `tests/` | Unit benches, the drain latency test and the cases they read |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | Floorplan, SLVT, utilization, scan shift, four-state, idle power and hand-off view checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Design plan, interface specification, verification, design review, floorplan note, integration notes and hand-off views |
| `runs/` | Run records, report excerpts and layout pictures |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout, the ASAP7 kit with its fakeram
macros, and the `signoff` command, which is the project's sign-off. Only a
SIGNOFF PASS from `signoff run signoff/pontoise_asp.toml` is signed off.
`make model` also needs rumur from Debian, which `make deps` installs.

The route stage runs the detailed router through its full schedule, with
tcmalloc preloaded (`make deps` installs Debian's libtcmalloc-minimal4). On
the release placement it reached zero markers in seven passes and 2 h 55 min
on a shared machine, with a largest resident size of 44.2 GB and up to
12 GB more in swap (`runs/route_convergence.rst`); on the setup-family RTL
it took nine passes and 2 h 44 min, with 48.8 GB resident and up to 21 GB
in swap (`runs/eco_setup_trim.rst`). A machine with 48 GB therefore needs a
swap file of about 40 GB for the route stage. The ECO stage makes only
threshold-voltage swaps and needs no router.
The scripts under `scripts/` and
`tests/` check what the sign-off command does not measure: drain latency,
scan shift, idle power, utilization, the SLVT share and the four-state reset
behaviour.

## Use

```
make synth            # ORFS synthesis at the slow corner
make check-gates      # one gate level, reset copies and free-clock synchronizers in the synthesized netlist
make global-place     # floorplan, macros, pins, grid, taps, scan, global placement
make place            # timing repair after global placement
make gds              # clock tree, global and detailed route, threshold-voltage ECO, final stage, GDS
make views            # hand-off views: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC by mode
make check-views      # reads every view back, and damaged copies that must fail
make own-checks       # gate structure, drain latency, four-state, random-start reset, scan shift, idle power, utilization, SLVT, views
make model            # Murphi models of the spill ring (outside CI)
make signoff          # the whole sign-off run
bash .ci/run          # what CI runs
```

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement,
the early sign-off checks on the placed database and the floorplan check.
CI places with `PLACE_EFFORT=quick`, which leaves out the timing-driven and
routability-driven passes of global placement.
`build/` may be a link to a folder elsewhere; the stages rerun when the
content of their inputs changes.
