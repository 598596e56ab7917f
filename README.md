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

The picture is the routed layout of the release run (run release-1, commit
29c34d6), drawn by `flow/finish.tcl`.

## Release 1.0

**Release 1.0 is commit 29c34d6, and it is signed off.** The layout was
rebuilt from a clean checkout of that commit into an empty build folder, and
the whole sign-off of it gave SIGNOFF PASS with every project check passing,
and `signoff run signoff/saft.toml --release` gave SIGNOFF PASS too (run
release-1). Every figure below comes from that run unless another run is
named. The SRAM figures rest on typical-only views and are estimates.

**RTL freeze** is declared at commit 7e82d1e, after the first whole sign-off
run. Any later RTL change needs a reason from a report, a review or a failing
test, given in its commit. No RTL has changed since.

## Targets

Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | 80 MHz, slack >= 0 | +0.311 ns | release-1, 29c34d6 |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.099 ns (ff_n40C_1v95) | release-1, 29c34d6 |
| adc_clk 40 MHz, asynchronous | met | met (in the setup figure above) | release-1, 29c34d6 |
| scan shift at 25 MHz | slack >= 0 | setup +7.71 ns, hold +0.099 ns | release-1, 29c34d6 |
| port budgets (samples 9.0 of 25 ns, commands 5.0 ns, sums 6.0 ns) | as stated | sdc and slack checks pass | release-1, 29c34d6 |
| voxel latency, issue to sum | at most 26 cycles | 24 from the frame's last word | release-1 bench |
| throughput | 1 sum per cycle | 4,096 sums in 4,096 cycles | release-1 bench |
| outline | die area at most 4,096,000 um2 | 4,095,258 um2 (2114.62 by 1936.64 um) | release-1, 29c34d6 |
| cells | about 38,000 | 37,238 at synthesis, N_RX = 6 | release-1, 29c34d6 |
| starting utilization of the free L area | 46% | 46.05% at the floorplan, 47.03% placed, 50.33% routed | release-1, 29c34d6 |
| static IR drop per rail, 10 mW per SRAM | under 3% | VGND 1.16%, VPWR 1.49% | release-1, 29c34d6 |
| hold buffers | under 8% of cell area | 2.82% | release-1, 29c34d6 |
| cells outside the approved list | none | none in the synthesized, placed and final netlists and the routed DEF | release-1, 29c34d6 |
| SRAM input slew in the flow | at most 0.5 ns | 0.333 ns worst (u_curve1 addr0[7]) | signoff-4, 736c19c |
| core_clk insertion delay | as low as the floorplan allows | 4.58 ns at ss, 1.63 ns at ff; skew 0.32 and 0.13 ns | signoff-4, 736c19c |
| full scan, clock gating | every flop, 9 chains | 7,034 flops in 9 chains, 17 clock gates; shift simulation passes | release-1, 29c34d6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and with `--release` | release-1, 29c34d6 |

## Open items and weaknesses

No item is pending in `signoff/` and no check is waived. These stand open:

- The SRAM macros have typical views only, so every SRAM path, the SRAM clock
  figures and the power (120.3 mW, of which about 96 mW is the assumed 10 mW
  per SRAM) and the IR drop that rests on it are estimates.
- Setup slack at ss is +0.311 ns, less than the +0.550 ns of run signoff-3.
  The worst paths carry 0.43 to 0.64 ns of clock skew, and the SRAM input
  paths gained a buffer (signoff-4). Hold at ff is +0.099 ns against
  +0.104 ns.
- core_clk's insertion delay of 4.58 ns at ss is still more than a third of
  the period. About 1.5 ns of it is padding behind the trunk's route round the
  trace SRAMs to the east edge, which was not cut. Cloning the clock gates
  made it worse and was dropped (clock-1).
- Of the 330 SRAM inputs with a driver, 85 have their last buffer 100 to
  280 um from the pin, where the west faces of the curve SRAMs meet the core
  edge or full channels. Their slews stay under 0.34 ns (signoff-4).
- Two mutants of the default draw survive: curve copy 3's port-0 select during
  a fit (13) and a bit of the fit adder's shift clamp (20). Neither changes an
  output that a frame can see, by reasoning, and neither could be proved
  equal (mutants-2).
- Sign-off's RTL check compares 730 of 21,548 points over 20,000 random cycles
  only, and its DRC leaves density unchecked, as its notes say.
- The flow's timer reads the reset bound from `core_rst_n` 0.45 ns tighter
  than sign-off's, and the stages before the eco read the port budgets before
  the extracted wires, 0.03 ns optimistic on port hold paths (extract-1).
- The timing models cannot carry the reset inputs' bounds, and the
  integration notes say how the chip keeps them.
- The fit is 10,660 cells against its 7,000 plan. The power grid uses met3
  only in bars along the macro halos, because pdngen's met3 straps cut the
  rails off from the met4 straps.

## Building and testing

The project's test command, which CI runs, is:

    make ci

It runs the model's tests, the cell-list and hold-buffer checks on their
bad inputs, sign-off's lock, design, bench, mutant and coverage checks,
synthesis, the layout flow through placement with its own checks, the cell,
floorplan and scan checks of the placed layout, the equivalence check of the
placed netlist against the RTL, sign-off's early check on the placed layout,
and the four-state and scan-shift simulations. It takes about two minutes.

`make signoff` rebuilds the block from the RTL to the GDS (synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the eco stage,
fill and the GDS merge) and runs the whole sign-off and the project's own
checks below, in about 15 minutes. `make views` then writes the hand-off views
to `build/views` and checks each. Other targets: `make synth count`,
`make place`, `make cts route eco finish gds`, `make clock-report`,
`make eco-test`, `make eco-test-clean`, `make views-test`, `make xcheck`,
`make scan-shift` and `make equiv`. Each command of this section was run once
from a clean checkout of the release commit (run release-1).

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
Only SIGNOFF PASS from `signoff run signoff/saft.toml` signs the design off.

## The project's own checks

Sign-off does not measure every target, so these scripts stand beside it.
Each reads the run's own files, fails when it cannot run, and was seen to fail
once on a bad input.

| Check | Command | Last result | Fails on |
|---|---|---|---|
| utilization of the free L area | `scripts/utilization.py DEF` | 47.03% placed, 50.33% routed (release-1) | a DEF without its outline or macros |
| hold buffers as a share of cell area | `scripts/hold_buffers.py DEF` | 2.82% (release-1) | `make check-hold-test` |
| approved cell list | `scripts/check_cells.py` | no cell outside the list in any netlist or the routed DEF (release-1) | `make check-cells-test` |
| floorplan and scan targets | `scripts/check_floorplan.py DEF` | pass (CI of 29c34d6) | a DEF with a mirrored macro, a cell in a halo, a pin off its edge, met5 wiring and a mixed chain |
| flow checks through placement | `make ci-place` | pass (CI of 29c34d6) | `make ci-place-test` |
| four-state simulation, no control output unknown after reset | `make xcheck` | pass, 16,258 samples (release-1) | a copy of the RTL without one status reset |
| scan shift through every chain | `make scan-shift` | 9 chains, 1,590 shifts (release-1) | a copy of the netlist with one chain cut |
| equivalence of the placed netlist | `make equiv` | equivalent (CI of 29c34d6) | a copy with one gate changed |
| ECO stage on a planted miss and on its own result | `make eco-test eco-test-clean` | mended; nothing to change (eco-2) | the test fails if the stage changes nothing on the planted copy or anything on its own result |
| mutant against the design | `make mutant-equiv MUTANT=N` | 13 differs at copy 3's chip select, 20 undecided after 929 s (mutants-2) | mutant 103 of the default draw (differs at `cmd_ready`) |
| clock report | `make clock-report` | see the integration notes | `make clock-report-test` |
| hand-off views | `make views` | every view checked (release-1) | `make views-test` |

The block is one flat level, so flat timing across a hierarchy does not apply.

## Hand-off

`make views` writes the GDS, the LEF abstract, a Liberty model and a SPEF for
each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlists with and
without supply pins, the func and shift SDCs, the notch pin order, the
cell-list report and the scan chain description to `build/views`, with a
check report for each in `build/views/checks`. What the chip needs is in
[doc/integration.rst](doc/integration.rst).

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
- [tools/](tools/README.rst): the tools, their versions and which runs each step
