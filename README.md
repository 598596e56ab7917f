# Moselle-SAFT

Moselle-SAFT is the anisotropic synthetic-aperture focusing engine of an ice
and layered-rock array instrument ASIC. A fit unit turns calibration arrival
times into a curve of one-way delay per unit depth, indexed by the tangent of
the ray angle. Seven time units read that curve for every voxel, six lanes
fetch and weight the captured samples, and an adder tree sends one 32-bit
partial sum per cycle to the compounding block. The block is one flat level,
`saft`, on sky130hd with a reduced cell list, about 37,000 cells and seven
SRAM macros, on an L-shaped outline.

![routed layout](doc/layout.png)

The picture is the routed layout of run route-2 (the ECO of run eco-1 changed three nets), drawn by `flow/finish.tcl`.

**Status: signed off.** The whole sign-off run on the routed layout (run
signoff-3) gives SIGNOFF PASS: 29 checks pass, among them timing in both modes
at every corner, DRC, LVS, routing, antennas, electrical limits, IR drop,
power, the bench on RTL and netlists, coverage, mutants, equivalence and
crossings, and the project's own checks pass. The layout was rebuilt from a
clean checkout to the same DEF. The SRAM figures rest on typical-only views
and are estimates, and the worst SRAM address slew lies only 1.6% inside its
limit.

**RTL freeze** is declared at commit 7e82d1e, after the first whole sign-off
run. Any later RTL change needs a reason from a report, a review or a failing
test, given in its commit.

## Targets

Figures name the run that made them. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | 80 MHz, slack >= 0 | +0.550 ns | signoff-3, 4b5aa5a |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.104 ns (ff_n40C_1v95) | signoff-3, 4b5aa5a |
| adc_clk 40 MHz, asynchronous | met | met (in the setup figure above) | signoff-3, 4b5aa5a |
| scan shift at 25 MHz | slack >= 0 | setup +7.34 ns, hold +0.104 ns | signoff-3, 4b5aa5a |
| port budgets (samples 9.0 of 25 ns, commands 5.0 ns, sums 6.0 ns) | as stated | sdc and slack checks pass | signoff-3, 4b5aa5a |
| voxel latency, issue to sum | at most 26 cycles | 24 from the frame's last word | signoff-3 bench |
| throughput | 1 sum per cycle | 4,096 sums in 4,096 cycles | signoff-3 bench |
| cells | about 38,000 | 37,245 at synthesis, N_RX = 6 | synth-1, 7e82d1e |
| starting utilization of the free L area | 46% | 46.05% | place-2, c57bfbe |
| static IR drop per rail, 10 mW per SRAM | under 3% | VGND 1.16%, VPWR 1.49% | signoff-3, 4b5aa5a |
| hold buffers | under 8% of cell area | 3.65% | route-2 and eco-1, 4b5aa5a |
| cells outside the approved list | none | none in the synthesized, placed and final netlists and the routed DEF | eco-1, 4b5aa5a |
| full scan, clock gating | every flop, 9 chains | 7,034 flops in 9 chains, 17 clock gates; shift simulation passes | place-2 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signoff-3, 4b5aa5a |

No item is pending.
The SRAM path and power figures rest on the macros' typical-only views and are
estimates.

## Building and testing

The project's test command, which CI runs, is:

    make ci

It runs the model's tests, the cell-list and hold-buffer checks on their
bad inputs, sign-off's lock, design, bench, mutant and coverage checks,
synthesis, the layout flow through placement with its own checks, the cell,
floorplan and scan checks of the placed layout, the equivalence check of the
placed netlist against the RTL, sign-off's early check on the placed layout,
and the four-state and scan-shift simulations. It takes about three minutes.

`make signoff` rebuilds the block from the RTL to the GDS (synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the eco stage,
fill and the GDS merge) and runs the whole sign-off and the project's own
checks below. `make views` writes the hand-off views (GDS, LEF, Liberty and
SPEF at three corners, netlists and SDCs) to `build/views`. Other targets:
`make synth count`, `make place`, `make cts route eco finish gds`,
`make xcheck`, `make scan-shift` and `make equiv`.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. Only SIGNOFF PASS from
`signoff run signoff/saft.toml` signs the design off.

## The project's own checks

Sign-off does not measure every target, so these scripts stand beside it.
Each reads the run's own files, fails when it cannot run, and was seen to fail
once on a bad input.

| Check | Command | Last result | Fails on |
|---|---|---|---|
| utilization of the free L area | `scripts/utilization.py DEF` | 46.05% at the floorplan, 47.4% placed, 51.6% routed (route-2) | a DEF without its outline or macros |
| hold buffers as a share of cell area | `scripts/hold_buffers.py DEF` | 3.65% (route-2) | `make check-hold-test` |
| approved cell list | `scripts/check_cells.py` | no cell outside the list in any netlist or the routed DEF (route-2) | `make check-cells-test` |
| floorplan and scan targets | `scripts/check_floorplan.py DEF` | 423 passed (place-2) | a DEF with a mirrored macro, a cell in a halo, a pin off its edge, met5 wiring and a mixed chain |
| flow checks through placement | `make ci-place` | pass (place-2) | `make ci-place-test` |
| four-state simulation, no control output unknown after reset | `make xcheck` | pass, 16,258 samples | a copy of the RTL without one status reset |
| scan shift through every chain | `make scan-shift` | 9 chains, 1,590 shifts (place-2) | a copy of the netlist with one chain cut |
| equivalence of the placed netlist | `make equiv` | equivalent (place-2) | a copy with one gate changed |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the arithmetic,
  pipeline, resets, floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, commands, status and every
  place where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review findings and what
  covers each
- [doc/ranges.rst](doc/ranges.rst): the range analysis of every fixed-point
  signal
- [runs/](runs/index.rst): the run table and run records
