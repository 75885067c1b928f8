# Pontoise-ASP

Pontoise-ASP is the attribute spill packer of a console GPU shader engine.
Mesh-shader attribute vectors that overflow the on-chip attribute ring enter
at one 256-bit vector per cycle, are delta and zigzag coded per component in
eight pack lanes, staged in sixteen 256x64 SRAM banks and written in meshlet
order to a ring in memory over a 256-bit AXI4 manager. The rasterizer refetches
a meshlet by tag through four landing banks and four unpack lanes, and frees it
when done. APB on its own clock configures the ring. The block targets ASAP7
at 1.0 GHz, flat, with 22 SRAM macros.

![Final layout](runs/release_1_1.png)

The picture is the final layout of release 1.1, described in
`runs/release_1_1.rst`.

## Status

**Release 1.1 (tag `v1.1`) is not signed off.** Its release run, a
`make -k signoff THREADS=8` in a clean clone beside a copy of the lock, ended
in `SIGNOFF FAIL`: 24 checks passed, drc failed, and slack, clocks and
electrical are open (`runs/release_1_1.rst`, `runs/signoff.csv`). The layout
is built from the RTL and flow of commit e898b35, before the W port change.

* Passed, newly against release 1.0: rtl, lvs and routing; the idle ratio
  is 14.57% at SS against 15%.
* Open: setup misses by 113.7 ps at SS (139 endpoints), mostly on the AXI
  read-data inputs behind hold cells placed far from the pins and on
  `axi_wready` into the 256 W data selects; hold misses by 7.6 ps at FF
  (9 endpoints); the port registers reach 58.5 ps from the mean against
  50 ps and the clock-pin slew is 92.0 ps at TT against 60 ps on 15 pins;
  60 pins exceed the slew limit at SS and one its capacitance limit.
* Failed: 18 M4.W.5 markers on the offset table's `rd_out[23]` to
  `rd_out[31]` pins, on the windows that the deck drew. The GDS step
  streamed the SRAM cells with the kit abstract's 24 nm square M4 pins,
  and these outputs, which the RTL never reads, have no wire to widen them
  (the length table's `rd_out[21]` to `rd_out[31]` are bare in the same
  way outside the drawn windows).

Since the release, and not yet laid out or signed off:

* The W port takes beats into two entries that take turns as the port
  register, so `axi_wready` reaches 7 flops instead of 260
  (`runs/w_port_and_north_band.rst`).
* A pack lane can write a word into the staging store in every cycle, and
  a write that a drain read blocks is picked again at once. Its output FIFO
  holds 8 words, which cover the waits when lanes queue at the same banks.
  With 2:1 data spread unevenly over the components, the RTL of commit
  2ec0520 measured 989.6 per 1000 at G = 4 (four components at 23.5 bits a
  value), and the 4-word FIFO of commit 39df30f lost 2 or 3 cycles in
  100,000 vectors on four seeds with three components at 27.5 bits a value.
  The current RTL holds 1000 on every run of `tests/ingress_rate/run.sh`
  and on seeds 1 to 80 of the three-wide case (`runs/ingress_rate.rst`).
  The interface specification (Ingress) defines 2:1 over the lane data of
  the meshlets as a whole and names what else can hold ingress back.
* The FIFO added 2,104 flops: synthesis gives 127,742 cells and
  31,620.7 um2, against 116,910 and 30,191.5 um2 before. At the outline
  fixed at RTL freeze the utilization check now reads **57.11%** against
  the starting 54% (plus or minus 1 point), so it fails.
* The GDS step draws every SRAM M4 pin 48 nm long, so a pin without a wire
  meets the M4 minimum; on the placed floorplan no short pin shape is left
  (`scripts/check_macro_pins.py`).
* The clock tree gives each long edge two port-register branches, and the
  global-route trim moves late port registers to nearby leaves instead of
  sizing leaf buffers up (`runs/ingress_rate.rst`).
* The layout of the current RTL and flow is built on the branch
  `release-1.2` up to its global-route stage (commit cf6f653). That stage
  ends with setup +5.7 ps at SS and hold +10.0 ps at FF on global-route
  wires, after a second round of repair that its incremental route made
  necessary (the first round ended at -60.3 ps). The port registers reach
  47.0 ps from the mean clock arrival against the 50 ps limit, and one bank
  data register reads 174.0 ps of clock-pin slew at SS. A fresh global
  route of the same database reads 30.8 ps and 21.4 ps for these two, and
  setup -59.0 ps, so the figures depend on how the clock and data wires are
  laid (`runs/ingress_rate.rst`). On Dec 28 the flow ran again from
  synthesis on a new machine, whose build started empty, and every stage
  up to the global route gave the same figures. Its detailed route ended
  with no marker in 3 h 31 min, and the ECO stage reads setup -17.9 ps at
  SS on one endpoint (the output `axi_wdata[233]`) and hold -7.8 ps at FF
  on routed wires. The final stage, GDS and sign-off run of
  this layout had not ended when this was written. The drain read now reaches the staging
  picks (design review, S1); on that fresh route its worst path into the
  bank write selects has 9.7 ps of slack at SS.
* Sign-off's mutant check on the 8-word FIFO left one survivor: the pack
  lane's `select_first` set instead of held while its funnel waits, which
  only a wait inside a group shows. The bench's `largest` run now ends with
  backlog rounds that fill every lane's staging quota, and with them the
  check caught every mutant drawn (96.7% of all and 90.0% of control ones by
  the own bench alone; `doc/verification.rst`).
* The floorplan note's layout tables (outline, pins, grid, clock tree,
  clock arrival and slew, drain latency, idle power) and the integration
  notes' scan and power tables are all printed by `make floorplan-note`
  from the build of a release run. Until the release 1.2 run they hold the
  figures of the runs that they name.
* CI passed on a fresh clone of commit b29ea14 in 1,241 s, with an empty
  HOME, beside the flow's global-route stage.

**RTL freeze: commit cbf41bd**, with the outline fixed there: a core of
273.024 x 218.160 um (59,562.9 um2) in a die of 277.344 x 222.480 um
(61,703.5 um2). The RTL changes after it were made for the setup paths of
the release run of that freeze (`runs/setup_families_rtl.rst`) and keep the
outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress rate at 2:1 compression | 1000 per 1000 cycles | 1000 on the bench workload, whose half is spread unevenly, and at G = 4, 8 and 16 up to 28 bits a value in a component, three components at 27.5 bits over 100,000 vectors included; the RTL of commit 2ec0520 measures 998 on that workload | bench on the current RTL, `tests/ingress_rate/run.sh` |
| Bench runs passing | all | 15 of 15 items | release 1.1 run |
| Line and branch coverage | 90% and 90% | pass (3 of 3 items) | release 1.1 run |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 (93.3% and 85.0% by the own bench alone), one survivor listed below | release 1.0 run |
| Drain access, every bank | at most 5 cycles | 4 register stages on the final netlist, 4 cycles on every read in the RTL | release 1.1 run, `tests/drain_latency/run.sh` |
| Cells | at most 144,000 | 105,060 by the sign-off count (buffers and ties aside); 117,510 synthesized | release 1.0 run |
| Utilization at the outline | 54% | 54.48%; **57.11%** on the current RTL | release 1.1 run and this RTL's synthesis, `scripts/check_utilization.tcl` |
| Setup, slow corner | no negative slack | **-113.7 ps**, 139 endpoints, -2.23 ns in all | release 1.1 run |
| Setup, typical and fast corners | no negative slack | pass | release 1.1 run |
| Hold, every corner | no negative slack | **-7.6 ps at FF** (9 endpoints), func and shift alike | release 1.1 run |
| Scan shift through every chain | all 16 | 16 of 16 on the final netlist | release 1.1 run, `scripts/scan_shift/run.sh` |
| Reset from a random start | clean idle | pass from all ones and three seeds, synthesized and final netlist | release 1.1 run, `scripts/gate_reset/run.sh` |
| Idle ratio at SS | at most 15% | 14.57% (12.53% at TT) | release 1.1 run, `scripts/idle_power/run.sh` |
| SLVT share | at most 25% | 0.54% | release 1.1 run, `scripts/check_slvt.tcl` |
| Power, func workload | | 90.0 mW at TT | release 1.0 run |
| Static IR drop | 3% | VDD 16.5 mV, VSS 15.9 mV (2.4% and 2.3%) | release 1.1 run |
| Clock-pin slew, typical | 60 ps | **92.0 ps**, 15 pins over | release 1.1 run |
| Port registers from their mean | 50 ps | **58.5 ps** at SS, 75 of 1,356 over | release 1.1 run |
| Slew at the slow corner | 320 ps | **60 pins over**, worst 611.4 ps; one pin over its capacitance limit | release 1.1 run |
| DRC, LVS, routing | none | **18 M4.W.5 markers** at the offset table's pin edge; lvs and routing pass | release 1.1 run |
| RTL against the final netlist | equal | pass (7 of 7 items) | release 1.1 run |

Rows marked release 1.1 are from that run (`runs/release_1_1.rst`). The
rows marked release 1.0 give that run's figures; in the release 1.1 run
the mutants and size checks passed, but their figures were not read here. The one surviving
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
the ingress rate at the group sizes that the bench cannot set, scan shift,
idle power, utilization, the SLVT share, the four-state reset behaviour and
the SRAM pin shapes of the GDS step.

## Use

```
make synth            # ORFS synthesis at the slow corner
make check-gates      # one gate level, reset copies and free-clock synchronizers in the synthesized netlist
make global-place     # floorplan, macros, pins, grid, taps, scan, global placement
make place            # timing repair after global placement
make gds              # clock tree, global and detailed route, threshold-voltage ECO, final stage, GDS
make views            # hand-off views: GDS, abstract LEF, Liberty and SPEF by corner, netlist, SDC by mode
make check-views      # reads every view back, and damaged copies that must fail
make own-checks       # gate structure, drain latency, four-state, random-start reset, scan shift, idle power, utilization, SLVT, SRAM pins, views
make check-macro-pins # SRAM M4 pin shapes of the GDS step, on a bad case and two placed SRAMs
make ingress-rate     # ingress rate with 2:1 data spread unevenly, at G = 4, 8 and 16
make floorplan-note   # prints the figures of the floorplan and integration notes from a release build
make model            # Murphi models of the spill ring (outside CI)
make signoff          # the whole sign-off run
bash .ci/run          # what CI runs
```

The test command is `bash .ci/run`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement,
the early sign-off checks on the placed database, the floorplan and
clock-gate checks, the SRAM pin check of the GDS step and the ingress-rate
test at G = 4, 8 and 16.
CI places with `PLACE_EFFORT=quick`, which leaves out the timing-driven and
routability-driven passes of global placement.
`build/` may be a link to a folder elsewhere; the stages rerun when the
content of their inputs changes.
