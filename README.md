# Pontoise-ASP

Pontoise-ASP is the attribute spill packer of a console GPU shader engine.
Mesh-shader attribute vectors that overflow the on-chip attribute ring enter
at one 256-bit vector per cycle, are delta and zigzag coded per component in
eight pack lanes, staged in sixteen 256x64 SRAM banks and written in meshlet
order to a ring in memory over a 256-bit AXI4 manager. The rasterizer refetches
a meshlet by tag through four landing banks and four unpack lanes, and frees it
when done. APB on its own clock configures the ring. The block targets ASAP7
at 1.0 GHz, flat, with 22 SRAM macros.

![Final layout](runs/release_cbf41bd.png)

The picture is the final layout of the release run of the frozen RTL,
described in `runs/release_cbf41bd.rst`.

## Status

The design is **not signed off**. The last complete `make signoff` rebuilt
the frozen RTL from a clean checkout to GDS in 3 hours 13 minutes and ran the
own checks and the whole sign-off command on it (`runs/release_cbf41bd.rst`,
`runs/signoff.csv`). That layout was not clean: the router ran one pass in
the route stage and one in the ECO and left about 41,700 markers, so drc,
lvs and routing failed, and setup missed by about 205 ps at the slow corner.
The table below gives its figures unless a row names another run.

Since that run, each of the following has been run as far as its record
says, but none has been through a complete `make signoff`:

* A release-candidate run of commit 4185631 (`make -k signoff` in a clean
  clone beside a copy of the lock) routed the setup-family RTL to zero
  router markers in 2 h 44 min, and was stopped in its ECO stage: the
  detailed router lays out every net that has a guide again, so the ECO's
  reroute over the kept wires counted over two million markers a third of
  the way into its first pass. On that route's extraction, setup read
  -235.7 ps, hold -76.5 ps and the port registers up to 101.1 ps from the
  mean clock arrival (`runs/eco_setup_trim.rst`). Setup repair on the
  extracted wires then brought setup to +0.3 ps before a reroute. The same
  repairs with a port-register clock trim, run at global route, reached
  -39.8 ps setup, -14.3 ps hold and 59.1 ps port spread with no overflow in
  a scratch script, but the stage built on them never finished a run (its
  incremental global route met congestion after the first round), so the
  global-route stage is back to the plain route and those repairs are kept
  on the branch `grt-repair`.
* An ECO stage that ran the trim and the repairs on extracted wires, let
  every cell move while the placer legalized and routed the whole block
  again did not converge: its router passes read 129,420, 47,941 and 41,216
  markers, where the route stage of the same placement read 46,680, 7,557
  and 5,423 and reached zero, and it was stopped in its fourth pass
  (`runs/eco_reroute.rst`). It stays on the branch `eco-reroute`. The ECO
  stage now swaps cells only between their LVT, RVT and SLVT versions,
  which share every pin and obstruction and so keep the routed wires. On
  the converged route above it took setup from -235.7 ps to -24.1 ps with
  1,087 swaps and left hold at -76.5 ps, which clock skew sets
  (`runs/vt_eco_trial.rst`).
* The route stage runs the router to convergence. On the release run's
  global route it reached zero markers, and LVS and routing passed
  (`runs/route_convergence.rst`). The one deck item left, M4.S.2 at the
  macro pin edges, came from the SRAM cells that the GDS stage draws, and
  with the supply straps of those cells held 72 nm off the pin edge the
  drc and lvs checks pass on the same windows (`runs/m4_pin_spacing.rst`).
* RTL with exactly one clock-gate level and the core reset in 30 kept
  copies, and the RTL for the setup families of the release run on top of
  it (`runs/setup_families_rtl.rst`, reviewed as cases C1 to C6 and A1 to
  A13 of the design review). A held meshlet now has at most three vectors
  accepted (the interface specification, Ingress), and the testbench holds
  every run to that bound (`runs/bench_admission.rst`).
* Flow changes: input ports buffered at placement, a slew margin in design
  rule repair, a balanced `scan_en` tree, SLVT in setup repair within 4% of
  cells, the staging pair gates placed at their SRAMs, and netlist names that
  the sign-off equivalence check can read. With them, the cluster-gate RTL
  routes globally without overflow where the earlier flow left 495 edges
  (`runs/flow_fix_grt.rst`), and so does the setup-family RTL
  (`runs/setup_rtl_grt.rst`). At global route of the setup-family RTL the
  worst setup paths are the W data and AR address outputs, and the registers
  on the north edge arrive up to 133 ps after the mean clock arrival.
* M8 and M9 straps on the bump grid with every bump site on a strap of its
  rail (the design plan, section Power).
* Hand-off views built by `make views` and read back by `make check-views`
  (`runs/views_release.rst`, on the release database).

**RTL freeze: commit cbf41bd**, with the outline fixed there: a core of
273.024 x 218.160 um (59,562.9 um2) in a die of 277.344 x 222.480 um
(61,703.5 um2). The RTL changes above were made for the setup paths of the
release run and keep that outline (53.93% utilization at the floorplan
stage for the RTL of commit ca2df7d, `runs/setup_families_rtl.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress rate at 2:1 compression | 1000 per 1000 cycles | 1000 | release run of cbf41bd; CI on a fresh clone of commit 2d26ec9 |
| Bench runs passing | all | 15 of 15 items | release run of cbf41bd; CI on a fresh clone of commit 2d26ec9 |
| Line and branch coverage | 90% and 90% | 99.38% and 98.58% | CI on a fresh clone of commit 2d26ec9 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 (93.3% and 85.0% by the own bench alone, measured on commit 491ebac), one survivor listed below | CI on a fresh clone of commit 2d26ec9 |
| Drain access, every bank | at most 5 cycles | 4 register stages on the final netlist | `tests/drain_latency/run.sh` |
| Synthesized cells | at most 144,000 | 121,928 (117,510 for commit ca2df7d) | `synth_stat.txt`; `runs/setup_families_rtl.rst` |
| Utilization at the outline | 54% | 54.38% | `scripts/check_utilization.tcl` |
| Setup, slow corner | no negative slack | -205.3 ps, 1,766 endpoints, -73.0 ns | `runs/release_cbf41bd.rst` |
| Setup, typical corner | no negative slack | -1.6 ps, 1 endpoint (`axi_wready`) | `runs/release_cbf41bd.rst` |
| Hold, every corner | no negative slack | -29.2 ps in func (3 SI pins), -117.5 ps in shift (`scan_en`, 56 SE pins) | `runs/release_cbf41bd.rst` |
| Scan shift through every chain | all 16 | 16 of 16 on the final netlist | `scripts/scan_shift/run.sh` |
| Reset from a random start | clean idle | pass from all ones and three seeds, synthesized and routed netlist | `scripts/gate_reset/run.sh`, `runs/bench_resets.rst` |
| Idle ratio at SS | at most 15% | 11.87% (9.75% at TT) | `scripts/idle_power/run.sh`, `runs/bench_resets.rst` |
| SLVT share | at most 25% | 0% | `scripts/check_slvt.tcl` |
| Power, func workload | | 86.7 mW at TT, 53.9 mW of it macro estimates | sign-off power check |
| Static IR drop | 3% | VDD 3.48% on the east strip, VSS within | `runs/release_cbf41bd.rst` |
| Clock-pin slew, typical | 60 ps | 79.8 ps, 23 pins over | `runs/release_cbf41bd.rst` |
| Port registers from their mean | 50 ps | pass | `runs/release_cbf41bd.rst` |
| Slew at the slow corner | 320 ps | 246 pins over, worst 362.1 ps | `runs/release_cbf41bd.rst` |
| DRC, LVS, routing | none | 18 of 21 deck items fail, 2,072 LVS shorts, no opens but 26,056 rule markers; on the converged route of the same placement with the GDS fix, no drc item fails on the 129 windows drawn, and the lvs and routing items pass | `runs/release_cbf41bd.rst`; `runs/route_convergence.rst`, `runs/m4_pin_spacing.rst` |

Every figure in the table is from the release run of the RTL freeze
(commit c669460 with the own-check fix 3a1bb43) unless the row says
otherwise. In that run the worst setup paths ran into the dropped-free check of the
sequencer, the clock-gate enables (from the core reset through its buffer
tree), the unpack extraction, the tag-table scan and the W data registers
(from `axi_wready`). The one surviving mutant lets the W FIFO pop during a
quiesce. It changes only the data of zero-strobe beats, which the interface
specification leaves free, and the mutant check keeps no internal name that
a check could watch. The tag-state gate's wake term, the refetch section
pointer and the staging lane pick are caught by the tests described in
`doc/verification.rst`, two of them only by the extra bench, which does not
count at a release.

Every open item stands in `signoff/pending` with its figure or reason.
CI passed on a fresh clone of commit 2d26ec9 in 16 minutes, niced beside
a flow run on the same machine. It places without the timing-driven passes,
which the release build keeps.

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
