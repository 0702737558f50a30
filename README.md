# Pyramid and gradient unit

The pyramid and gradient unit (`pyr_top`) turns the tiles of four cameras into
four-level image pyramids with gradients and serves bilinear quad reads to the
warp engine. It is built in ASAP7 for a core clock of 1.125 GHz from three
levels: `pyr_lane`, a partition placed four times with ten SRAM macros each,
the partition `pyr_gather`, which serves the two warp-engine ports, and the top
with the tile splitter, bus stations, register ring, BIST controllers and clock
distribution.

**The unit is not signed off.** Its present layout is that of run 86
(`runs/flat_timing.rst`): the partitions of run 83, and the top built from
placement on with the flow of commit ab91b2d, then `make signoff` on a clean
clone of commit 05b80ab, in which every stage of the layout was current. The
lane and the gather give `SIGNOFF PASS`. The top gives `SIGNOFF OPEN` on its
IR drop alone, a pending item marked `tool:` as a fault of the sign-off
command. Flat timing across the levels is met (+6.1 ps of setup, +2.5 ps of
hold). Three of the project's own targets stay open in `signoff/pending`: the
gather's budgets in the flat run at `warp1_req_x` (-0.3 ps) and
`warp0_req_cam` (under 0.05 ps), the top's utilization and the top's IR drop.
Release 1.0 (commit d6a88d7, run 68, `runs/release.rst`) is the last declared
release.

![pyr_top, the whole die](runs/pyr_top_die.png)

*The die of `pyr_top` from run 86's final GDS, without the power grid and fill
(M2 blue, M3 green, M4 red). The four lanes fill the corners with their macros
at the north and south edges, the gather stands in the centre column, and the
top's own cells lie in the two channels beside it and in the north and south
bands.*

## Targets

Figures are from run 86 unless a row names another run. Timing is at the slow
corner for setup and at every corner for hold, in ps of slack.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | a tile per lane in at most 700 cycles | a tile every 700 cycles on every lane, sustained (tile_interval 700) | bench `+test=workload` |
| Tile build time | at most 700 cycles | 672 cycles from the first beat to `READY` (tile_cycles 668 to the first answered request, `READY` 4 edges later) | bench `+test=workload` |
| Gather latency without contention | 16 cycles | 16 cycles | bench `+test=workload` |
| BIST of all 40 macros | at most 6,000 cycles | 2,883 cycles in the bench, 2,934 on the final netlists, each injected fault flagged on its own macro | `checks/bist_results.sh`, `runs/bist.rst` |
| Coverage | 90% of lines and branches | at least 99.1% of lines, 100% of branches | `signoff run`, coverage |
| Gate-level simulation | every bench run | 24 of 24 at every level | `signoff run`, gatesim |
| Lane size | about 22,000 cells | 21,162 synthesized, 25,066 placed | synthesis, layout |
| Gather size | about 22,000 cells | 19,463 synthesized, 26,008 placed | synthesis, layout |
| Top's own cells | about 10,000 | 10,451 synthesized, 14,450 placed | synthesis, layout |
| Setup, slow corner, 5% OCV, 25 ps uncertainty | 888.9 ps with extracted parasitics | lane +1.9, gather +6.0, top +10.9 | `signoff run`, slack |
| Hold, every corner | met | lane +5.0, gather +2.5, top +8.1 | `signoff run`, slack |
| Flat timing across the levels | met | met: setup +6.1 (inside the gather; +7.9 at lane 0's `pix_ready`, the worst path across a boundary), hold +2.5 | `checks/flat_timing.sh` |
| Partition budgets in the flat run | met | **missed** at two of the gather's inputs: `warp1_req_x` -0.3, `warp0_req_cam` under 0.05 (setup); all others met | `checks/budgets.sh` |
| Routing | clean | clean at every level | `signoff run`, routing |
| DRC (KLayout deck) | no class beyond a stock block's | pass at every level | `signoff run`, drc |
| LVS (pins traced through the GDS) | clean | pass at every level | `signoff run`, lvs |
| Outline | about 2:1, channels at most 12 um | 378.486 x 195.480 um (1.94:1), channels 10.10 um | `checks/layout_targets.tcl` |
| Utilization | 54% | lane 57.1%, gather 64.8%, top's own cells **33.8%** | `checks/layout_targets.tcl` |
| SLVT share | at most 35% of cells | lane 0.4%, gather 0.3%, top 0.3% | `checks/layout_targets.tcl` |
| Clock-path slew (SDC limit) | 80 ps | lane 72.5, gather 74.4, top 57.5 at the slow corner, no pin over at any corner | `checks/clock_slew.tcl` |
| Clock-pin slew at the typical corner | 60 ps | lane 38.2, gather 58.2, top 41.4 | `signoff run`, clocks |
| Clock at the top's port registers | within 44.4 ps of their mean | 28.9 ps | `signoff run`, clocks |
| Static IR drop at the floorplan, workload's power | 0.5% in a partition, 2.5% at the top | lane 0.285%, gather 0.250%, top 1.386% | `checks/ir_floorplan.sh` |
| Static IR drop at the workload's power | 0.5% in a partition, 2.5% at the top | lane 0.383%, gather 0.460%, top **4.29%** on VDD and 3.90% on VSS (`tool:` item) | `signoff run`, ir |
| Workload power at the stated throughput | reported | lane 75.41 mW, gather 18.14 mW, whole unit 328.7 mW at the typical corner | `signoff run`, power |
| Scan chains | at most 800 flops | longest 577 in the lane, 699 in the gather, 711 at the top, every chain shifts | `checks/scan_shift.sh`, `runs/scan.rst` |
| Control outputs after reset (four-state simulation) | never unknown | 10 of 10 outputs known | `checks/four_state.sh` |
| Memory paths with the test logic | meet the core clock | every pin group met | `checks/macro_paths.sh`, `runs/macro_paths.rst` |
| Mutants | caught by the benches | lane 28 of 30 and 20 of 20, gather 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | `signoff run`, mutants; `runs/mutants.rst` |

Power is read over the workload's window in which every lane takes a tile
every 700 cycles (`tb/README.rst`), at the typical corner.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs side by side the reference model's proofs, the four-state
simulation of the control outputs after reset, `signoff run --only
lock,design,bench,coverage,mutants` at each level, the lane through global
placement with the floorplan and scan target check and its bad-input test,
the lane's IR-drop check at the floorplan with its bad-input test, and
`signoff run --early` on every level. It takes about 15 minutes.

`make signoff` builds every level to GDS (the partitions side by side, each
level at its own pinned thread count) and runs `signoff run --record` at each
level (the partitions side by side, then the top), which writes the figures to
`runs/signoff.csv`, then the project's own checks (`checks/signoff.sh`): four-state simulation,
floorplan targets, layout targets and clock-path slew, IR drop at the
floorplan, scan shift and March C- of every macro on the final netlists, flat
timing, the macro paths with the test logic, the partition budgets and the
timing excerpts in `runs/timing/`. In run 83 the layout build from an empty
build folder took 2 h 58 min and sign-off with the checks 1 h 13 min; in
run 86 the top's layout from placement on took 35 min and `make signoff`,
with the build step, 1 h 32 min.

`make handoff` writes each level's views from its final database to
`build/handoff/<level>/`: GDS, LEF abstract, Liberty at the slow, typical and
fast corners, the timing and LVS netlists, SPEF for each corner and the SDC of
each mode (`doc/integration.rst`, Hand-off views). `make picture` draws the
picture above from the top's final GDS (`build/pyr_top/reports/die.png`).

Stage targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`grt`, `route`, `eco`, `final` (all levels), or one stage of one level such as
`make pyr_lane-route`. The ECO stage swaps cell flavours on the routed
database, sizes down the tree builder's dummy loads on a leaf net whose register
clock pins read over 57 ps at the typical corner (`flow/scripts/eco_clock.tcl`), then sizes and repairs
hold where the extracted wires still miss (the slew repair uses buffers alone,
a buffer that it inserts gives way to a stronger driver of that net unless the
driver is no buffer, and a sized cell that the legalizer moves more than 2 um, or that stands
beside a pin the router cannot reach, takes back its old size and place), and
routes again the nets of the changed cells. The final stage
fills and streams its result. The top holds each bus station bit at the partition pin
that drives it through global placement, and its tree stage buffers long
signal wires on the placement's straight wires. Its global-route stage moves
its own registers' clock by the nearest whole number of buffer steps to the
partitions' mean register arrival, against which flat timing counts every
port budget, and holds each partition output, for early paths at the slow
corner, to the delay that the partition's early output budget allows, so that
its hold repair builds the rest (`flow/pyr_top/grt_after.tcl`). From its tree
stage on, the top's flow times the tile inputs 8 ps harder than sign-off and
the partitions' clock-to-output arcs 2% slower, since flat timing read those
paths up to 7.4 ps below the top's own view (`constraints/pyr_top.sdc`, mode
`flow`). Databases are written to
`build/<level>/`, one a stage, and a stage is run again when the content of
its inputs changes. Placement and earlier stages use `THREADS` (default 4)
threads, later stages the count pinned in `flow/<level>/backend.mk`, so runs
repeat exactly.

## Tools

The project needs the `signoff` command, which is the project's sign-off
judge, and the tools installed with this machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, whose cell and macro
views are read in place and not copied.

Where the `signoff` command cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and the project's own
smallest check stands in. One such item is open: the top's static IR drop,
which sign-off reads at the lanes' centres, where it draws each lane's whole
current (runs 58, 64, 67, 68, 83 and 86, with sign-off 1.6d); `checks/ir_floorplan.sh`, which loads each partition's own
grid with its workload power per area, stands in for it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `gather/`, `top/`, and `sim/` the project's own simulation models of the three macros |
| `tb/` | the self-checking top-level testbench and the lane's own bench |
| `model/` | the Python reference model and the proof of the bank map |
| `tests/cases/` | test inputs the project writes, with their generator named in the bench |
| `constraints/` | SDC of each level, one file for the three modes |
| `flow/` | the flow's stage scripts and each level's settings |
| `checks/` | the project's own checks (floorplan and layout targets, clock slew, IR drop at the floorplan, scan shift, BIST results, four-state, flat timing, macro paths, budgets, timing excerpts), CI and `make signoff` drivers |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, review table, integration notes and the partition budgets |
| `runs/` | the run table, run records and layout pictures |
