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

![pyr_lane after routing](runs/pyr_lane_route.png)

*`pyr_lane` after detailed routing and fill (see `runs/index.rst`): the ten
macros along the south edge, ports on the east edge.*

## Status

The design is **not signed off**. The RTL is frozen (`doc/plan.rst`, RTL
freeze), with the outline fixed at 370.710 x 195.480 um. Both partitions are
routed to GDS with clock trees and fill, and have had a whole `signoff run`
(the ECO stage is kept apart, see `runs/eco.rst`); the top is placed with its
clock tree, its global route did not converge, and its sign-off run could
judge only its function, which passes. Every miss stands in `signoff/pending` with its figure,
and `runs/` records what was run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile build time | at most 700 cycles | 668 cycles | bench `+test=workload`, `FIGURE tile_cycles` |
| Gather latency without contention | 16 cycles | 16 on every uncontended request | bench `+test=workload`, `FIGURE gather_latency` |
| BIST of all 40 macros | at most 6,000 cycles | 2,939 cycles | bench `+test=workload`, `FIGURE bist_cycles` |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | `signoff run --only coverage` |
| Lane size | about 22,000 cells | 21,162 synthesized, 25,384 after global routing | `make pyr_lane-grt` |
| Gather size | about 22,000 cells | 19,451 synthesized, 29,316 after global routing | `make pyr_gather-grt` |
| Top's own cells | about 10,000 | 9,975 synthesized, 16,781 after the clock tree | `make pyr_top-cts` |
| Core clock, slow corner, 5% OCV, 25 ps uncertainty | 888.9 ps, extracted parasitics | lane -3.0 ps (one output), gather -14.1 ps (ten lane data inputs); hold met in both | `signoff run`, runs 20 and 21 |
| Top | routed and signed off | clock tree built, +15.7 ps setup and +9.6 ps hold with estimated wires; global route did not converge | run 25 and 26 |
| Routing and DRC | clean | lane: two M4 spacing misses where stacked macros abut; gather clean; KLayout DRC passes at both | `signoff run`, routing and drc |
| LVS (pins traced through the GDS) | clean | lane and gather pass | `signoff run`, lvs |
| Outline | about 2:1, channels at most 12 um | 370.710 x 195.480 um (1.90:1), channels 6.21 um, bands 5.94 um; fixed at RTL freeze | `checks/layout_targets.tcl` |
| Utilization | 54% | lane 56.6%, gather 66.2% after routing; the top's own cells 31.9% | `checks/layout_targets.tcl` |
| SLVT share | at most 35% of cells | lane 0.4%, gather 0.1% on the final layouts, top 0.1% on its clock-tree database | `checks/layout_targets.tcl` |
| Clock-path slew (SDC limit) | 80 ps | lane 158.6 ps, gather 201.0 ps at the root buffer behind the port | `checks/clock_slew.tcl` |
| Static IR drop at the floorplan, macro load alone | 0.5% in a partition, 2.5% at the top | lane 0.275%, gather 0, top 2.02% | `checks/ir_floorplan.sh` |
| Scan chains | at most 800 flops | lane 8 chains of 576 or 577, gather 6 of 698 or 699 on the final netlists; top 5 chains up to 685 on its clock-tree database | `checks/scan_shift.sh` |
| Control outputs after reset (four-state simulation) | never unknown | 10 of 10 outputs known in every cycle | `checks/four_state.sh` |
| Static IR drop at the workload's power | 0.5% in a partition | gather passes; lane 1.24% on VDD at its register file | `signoff run`, ir |
| Workload power | reported | lane 73.3 mW, gather 15.9 mW (typical corner) | `signoff run`, power |
| Flat timing across the levels | met | not run with parasitics, since the top is not routed | `checks/flat_timing.sh` |

## Building and testing

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs side by side the reference model's proofs, the four-state
simulation of the control outputs after reset, `signoff run --only
lock,design,bench,coverage,mutants` at each level, the lane through global
placement with the floorplan and scan target check and its bad-input test,
the lane's IR-drop check at the floorplan with its bad-input test, and
`signoff run --early` on every level. It takes about 15 minutes.

`make signoff` builds every level to GDS and runs `signoff run` at each level,
then the project's own checks (`checks/signoff.sh`): four-state simulation,
floorplan targets, layout targets and clock-path slew, IR drop at the
floorplan, scan shift on the final netlists and flat timing. It takes hours.

Stage targets: `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`grt`, `route`, `final` (all levels), or one stage of one level such as
`make pyr_lane-route`; `make eco` runs the ECO stage, which is kept apart
from the chain for now (see `runs/index.rst`). Databases are written to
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

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `gather/`, `top/`, and `sim/` the project's own simulation models of the three macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the proof of the bank map |
| `tests/cases/` | test inputs the project writes, with their generator named in the bench |
| `constraints/` | SDC of each level, one file for the three modes |
| `flow/` | the flow's stage scripts and each level's settings |
| `checks/` | the project's own checks (floorplan and layout targets, clock slew, IR drop at the floorplan, scan shift, four-state, flat timing), CI and `make signoff` drivers |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, review table and integration notes |
| `runs/` | the run table, run records and layout pictures |
