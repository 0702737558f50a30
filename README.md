# Pyramid and gradient unit

`pyr_top` is the pyramid and gradient unit of a four-camera direct visual
odometry processor, built in ASAP7 for a 1.125 GHz core clock. It takes 10-bit
camera tiles from one 96-bit valid/ready stream, builds a four-level image
pyramid with x and y gradients and squared magnitude for each camera, and
answers bilinear quad reads on two warp-engine ports with a fixed latency of
16 cycles. Memory BIST, lane state and error flags are reached over a register
ring on its own clock.

The unit has three levels: `pyr_lane` (one hardened partition placed four
times, one per camera, with ten SRAM macros each), `pyr_gather` (the warp
ports, lane arbitration and interpolation) and `pyr_top` (tile splitter, bus
stations, ring node, BIST controllers, resets). The specification is
`doc/plan.rst` and `doc/interface.rst`; the review of the plan is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`.

![pyr_lane after placement](runs/pyr_lane_place.png)

*`pyr_lane` after global placement and legalization (run 2026-12-25, see
`runs/index.rst`): the macro row along the south edge, ports on the east edge.*

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size; both partitions are placed with their
scan chains, and all three levels are within a picosecond of the clock or
better at placement, with estimated wires and ideal clocks. The top's first placement missed by 529 ps with
congested channels, and north and south bands for the crossings closed it
(`runs/top_placement.rst`). Clock trees, routing,
GDS and the full `signoff run` at every level have not been run yet, so
every layout, timing-with-parasitics, IR-drop, DRC and LVS target below is
open. Open items stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile build time | at most 700 cycles | 668 cycles | bench `+test=workload`, `FIGURE tile_cycles` |
| Gather latency without contention | 16 cycles | 16 on every uncontended request | bench `+test=workload`, `FIGURE gather_latency` |
| BIST of all 40 macros | at most 6,000 cycles | 2,939 cycles | bench `+test=workload`, `FIGURE bist_cycles` |
| Lane size | about 22,000 cells | 21,162 synthesized, 22,789 placed | `make pyr_lane-place` |
| Gather size | about 22,000 cells | 19,499 synthesized, 21,874 placed | `make pyr_gather-place` |
| Top's own cells | about 10,000 | 9,975 synthesized | `make pyr_top-synth` |
| Core clock, placed, slow corner, 5% OCV, 25 ps uncertainty | 888.9 ps (placement goal: WNS no worse than -45 ps) | lane -0.7 ps, gather +10.4 ps, top +16.1 ps | runs 9, 6 and 8 in `runs/index.rst` |
| Utilization at the floorplan | 54% | lane 54.0%, gather 54.0%, top's own cells 26 to 53% of the channels | floorplan reports |
| Outline | about 2:1, channels at most 12 um | 370.7 x 195.5 um (1.90:1), not fixed yet | run 8 |
| Scan chains | at most 800 flops | lane 8 chains of 576 or 577, gather 6 of 698 or 699, all shifting | `checks/floorplan.tcl`, `checks/scan_shift.sh` on the placed netlists |
| SLVT share | at most 35% of cells | lane 0.2%, gather 0.1%, top 0.1% after placement | placement reports |
| Macro row, pin sides, keep-outs | as planned | lane passes | `checks/floorplan.tcl` |
| Control outputs after reset (four-state simulation) | never unknown | 10 of 10 outputs known in every cycle | `checks/four_state.sh` |
| Setup and hold with extracted parasitics in every mode | met | not run | open |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

Figures come from the commit that adds this table and the runs recorded in
`runs/index.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs side by side the reference model's proofs, the four-state
simulation of the control outputs after reset, `signoff run --only
lock,design,bench,mutants` at each level, the lane through global placement
with the floorplan and scan target check and its bad-input test, and
`signoff run --early` on every level.

Other targets: `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place` (all levels), or one stage of one level such as
`make pyr_lane-place`. Databases are written to `build/<level>/`, one a
stage. Runs use `THREADS` (default 4) threads, so they repeat exactly.

## Tools

The project needs the `signoff` command, which is the project's sign-off
judge, and the tools installed with this machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, whose cell and macro
views are read in place and not copied.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `gather/`, `top/`, and `sim/` the project's own simulation models of the three macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the proof of the bank map |
| `tests/cases/` | test inputs the project writes, with their generator named in the bench |
| `constraints/` | SDC of each level, one file for the three modes |
| `flow/` | the flow's stage scripts and each level's settings |
| `checks/` | the floorplan and scan target check and the CI driver |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, review table and integration notes |
| `runs/` | the run table, run records and layout pictures |
