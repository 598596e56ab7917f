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

The picture is the routed layout of release 1.1 (run release-2, commit
07352ff), drawn by `flow/finish.tcl` through `make eco-picture`.

## Release 1.1

**Release 1.1 is commit 07352ff, and it is signed off.** It gives each receive
channel its own 10-bit trace offset: `OFFSET` with header bit 27 low writes
every channel, as release 1.0 did, and with bit 27 high it writes channel `c`
in bits 26:24 alone and refuses a channel above `N_RX` - 1 (see
[doc/interface.rst](doc/interface.rst)). The change was made as a functional
ECO on the routed layout of release 1.0: the RTL change is `eco/rtl.patch`,
applied to a copy under `build/eco`, and `make eco-layout` adds 251 cells to
the 1.0 database after its closure stage, removes 18 that the change leaves
without a load and moves none (run eco-offset-1). rtl/, tb/ and the 1.0 flow
are as released.

From a clean checkout of that commit into an empty build folder, `make
signoff` rebuilt release 1.0 to the same final DEF, byte for byte, and gave
SIGNOFF PASS for both `signoff/saft.toml` (release 1.0) and
`signoff/saft_channel_offset.toml` (release 1.1), with every project check of
both layouts passing. `make views` wrote and checked the 1.1 views, and
`signoff run signoff/saft_channel_offset.toml --release` gave SIGNOFF PASS
(run release-2). The SRAM figures rest on typical-only views and are
estimates.

## Release 1.0

Release 1.0 is commit 29c34d6, signed off in run release-1. Its layout is the
start of release 1.1's ECO, and `make signoff` still rebuilds it and signs it
off unchanged.

**RTL freeze** was declared at commit 7e82d1e, after the first whole sign-off
run. rtl/ has not changed since. The release 1.1 function is a patch in eco/,
made for the change that release 1.1 asked for, and applied to a copy.

## Targets

Runs are recorded in [runs/](runs/index.rst). Release 1.0's figures are those
of run release-1 (commit 29c34d6), release 1.1's those of run release-2
(commit 07352ff) unless another run is named.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | 80 MHz, slack >= 0 | +0.311 ns | +0.256 ns |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.099 ns (ff_n40C_1v95) | +0.055 ns (ff_n40C_1v95) |
| adc_clk 40 MHz, asynchronous | met | met | met |
| scan shift at 25 MHz | slack >= 0 | setup +7.71 ns, hold +0.099 ns | setup +7.71 ns, hold +0.055 ns |
| port budgets (samples 9.0 of 25 ns, commands 5.0 ns, sums 6.0 ns) | as stated | sdc and slack checks pass | sdc and slack checks pass |
| port-register skew, core_clk at ss | within 0.5 ns of the mean | 0.159 ns | 0.371 ns |
| voxel latency, issue to sum | at most 26 cycles | 24 from the frame's last word | 24 from the frame's last word |
| throughput | 1 sum per cycle | 4,096 sums in 4,096 cycles | 4,096 sums in 4,096 cycles |
| outline | die area at most 4,096,000 um2 | 4,095,258 um2 (2114.62 by 1936.64 um) | the same, kept by `[frozen]` |
| cells | about 38,000 | 37,238 at synthesis, N_RX = 6 | 37,238 plus 251 added, 18 removed |
| utilization of the free L area | 46% at the start | 46.05% floorplan, 47.03% placed, 50.33% routed | 50.55% as placed by the ECO, 50.59% routed |
| static IR drop per rail, 10 mW per SRAM | under 3% | VGND 1.16%, VPWR 1.49% | VGND 1.16%, VPWR 1.49% |
| hold buffers | under 8% of cell area | 2.82% | 2.88% |
| cells outside the approved list | none | none | none |
| SRAM input slew in the flow | at most 0.5 ns | 0.333 ns worst (signoff-4) | 0.332 ns worst |
| core_clk insertion delay and skew | as low as the floorplan allows | 4.58 ns at ss, 1.63 ns at ff; skew 0.32 and 0.13 ns | 4.60 ns at ss, 1.64 ns at ff; skew 0.45 and 0.17 ns (eco-offset-1) |
| full scan, clock gating | every flop, 9 chains | 7,034 flops in 9 chains, 17 clock gates | 7,084 flops in 9 chains, new flops in chains 5 to 7 only |
| ECO: start cells moved | none | | none; 251 added and 18 removed, as recorded |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and with `--release` | SIGNOFF PASS, 30 checks, and with `--release` |

## Open items and weaknesses

No item is pending in `signoff/` and no check is waived. These stand open:

- The SRAM macros have typical views only, so every SRAM path, the SRAM clock
  figures and the power (120.4 mW, of which about 96 mW is the assumed 10 mW
  per SRAM) and the IR drop that rests on it are estimates.
- Release 1.1 lowered setup at ss from +0.311 to +0.256 ns: the refusal of
  bit 27 high patches the next state of the decoder's state, ready and busy
  registers, behind the slow frame checks (eco-offset-1). Hold at ff fell from
  +0.099 to +0.055 ns on the scan inputs of the new flops, just over the
  flow's 0.05 ns margin.
- The new registers sit on the gated configuration subtree, which runs about
  0.15 ns behind the main tree at ff and 0.37 ns behind the register mean at
  ss. core_clk skew rose to 0.45 ns at ss and the port-register skew to
  0.371 ns, within sign-off's 0.5 ns. The new flops took 78 delay cells on
  their scan inputs.
- The change added about 2,800 um2 of cells against the plan's estimate of
  1,500 um2, because channel 0 got new next-state logic and the scan inputs
  took delay cells.
- The N_RX = 5 case of release 1.1 (an `OFFSET` to channel 5 refused) cannot
  run under sign-off, which builds N_RX = 6 only. `make eco-nrx5` runs it on a
  copy of the bench and passes. The 1.0 bench run `commands` runs on 1.1
  expectations in release 1.1, because its random unused bits set bit 27 on
  two `OFFSET` words.
- The testbench code needed no change for release 1.1, so eco/ holds no
  testbench patch. The new tests are case files in `eco/cases`, generated by
  `tests/gen_cases.py --eco`.
- core_clk's insertion delay of about 4.6 ns at ss is still more than a third
  of the period. About 1.5 ns of it is padding behind the trunk's route round
  the trace SRAMs to the east edge, which was not cut (clock-1).
- Of the 330 SRAM inputs with a driver, 85 have their last buffer 100 to
  280 um from the pin. Their slews stay under 0.34 ns (signoff-4).
- Two mutants survive in both releases: curve copy 3's port-0 select during
  a fit (13) and a bit of the fit adder's shift clamp (20). Neither changes an
  output that a frame can see, by reasoning, and neither could be proved
  equal (mutants-2).
- Sign-off's RTL check compares 729 of 21,698 points of release 1.1 (730 of
  21,548 of release 1.0) over 20,000 random cycles only, and its DRC leaves
  density unchecked, as its notes say.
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
and the four-state and scan-shift simulations. For release 1.1 it then makes
the patched copies (`make eco-sources`), runs sign-off's lock, design, bench,
mutant and coverage checks of the channel-offset configuration on them, and
the N_RX = 5 case (`make eco-nrx5-test`). With `CI_JOBS=4` it took 3 min 53 s
on a 15-core machine, of which the ECO's sign-off checks took 98 s; `CI_JOBS`
defaults to 8.

`make signoff` rebuilds release 1.0 from the RTL to the GDS (synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the eco stage,
fill and the GDS merge), then synthesizes the patched RTL and applies the
channel-offset ECO to the routed database of release 1.0. The whole sign-off
of `signoff/saft.toml` and then of `signoff/saft_channel_offset.toml`
follows, one after the other, each with the project's own checks below on its
own layout, with logs under `build/signoff/logs/CONFIG`. Sign-off runs on
`SIGNOFF_JOBS` cores (8 by default), synthesis and the layout tools on
`SYNTH_THREADS` and `PNR_THREADS` threads (4 each). With these defaults a
clean-checkout `make signoff` of both releases took 20 min 13 s on a 15-core
machine (run release-2; the two sign-offs 8 and 8.6 min). A clean-checkout
`make signoff` of release 1.0 alone took 9.5 to 32 minutes on 15-core
machines, of which sign-off took 8.6 to 25 minutes, so these times vary by
machine. `make views` then writes the hand-off views of release 1.1 to
`build/views` and checks each, and `make views-1.0` those of release 1.0 to
`build/views-1.0`.

Other targets: `make synth count`, `make place`, `make cts route eco finish
gds`, `make clock-report`, `make eco-test`, `make eco-test-clean`, `make
views-test`, `make xcheck`, `make scan-shift`, `make equiv`, and for release
1.1 `make eco-sources eco-synth eco-layout`, `make eco-clock-report`, `make
eco-picture`, `make eco-xcheck`, `make eco-scan-shift` and `make eco-nrx5
eco-nrx5-test`.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
`patch`, Python 3 and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros. Only SIGNOFF PASS from `signoff run` of
`signoff/saft.toml` (release 1.0) and `signoff/saft_channel_offset.toml`
(release 1.1) signs the design off.

## The project's own checks

Sign-off does not measure every target, so these scripts stand beside it.
Each reads the run's own files, fails when it cannot run, and was seen to fail
once on a bad input.

| Check | Command | Last result | Fails on |
|---|---|---|---|
| utilization of the free L area | `scripts/utilization.py DEF` | 1.0: 47.03% placed, 50.33% routed; 1.1: 50.55% and 50.59% (release-2) | a DEF without its outline or macros |
| hold buffers as a share of cell area | `scripts/hold_buffers.py DEF` | 1.0: 2.82%; 1.1: 2.88% (release-2) | `make check-hold-test` |
| approved cell list | `scripts/check_cells.py` | no cell outside the list in any netlist or routed DEF of either release (release-2) | `make check-cells-test` |
| floorplan and scan targets | `scripts/check_floorplan.py DEF` | pass (CI of 29c34d6) | a DEF with a mirrored macro, a cell in a halo, a pin off its edge, met5 wiring and a mixed chain |
| flow checks through placement | `make ci-place` | pass (CI of 29c34d6) | `make ci-place-test` |
| four-state simulation, no control output unknown after reset | `make xcheck`, `make eco-xcheck` | pass, 16,258 samples, on both RTLs (release-2) | a copy of the RTL without one status reset |
| scan shift through every chain | `make scan-shift`, `make eco-scan-shift` | 1.0: 9 chains, 1,590 shifts; 1.1: 9 chains, 1,672 shifts, lengths from the ECO's chain list (release-2) | a copy of the netlist with one chain cut |
| equivalence of the placed netlist | `make equiv` | equivalent (CI of 29c34d6) | a copy with one gate changed |
| ECO stage on a planted miss and on its own result | `make eco-test eco-test-clean` | mended; nothing to change (eco-2) | the test fails if the stage changes nothing on the planted copy or anything on its own result |
| mutant against the design | `make mutant-equiv MUTANT=N` | 13 differs at copy 3's chip select, 20 undecided after 929 s (mutants-2) | mutant 103 of the default draw (differs at `cmd_ready`) |
| clock report | `make clock-report`, `make eco-clock-report` | see the integration notes and eco-offset-1 | `make clock-report-test` |
| release 1.1 at N_RX = 5 | `make eco-nrx5` | an `OFFSET` to channel 5 refused (release-2) | `make eco-nrx5-test`: the same case at N_RX = 6 |
| hand-off views | `make views`, `make views-1.0` | every view of release 1.1 checked, chains against the ECO's chain list (release-2) | `make views-test` |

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
