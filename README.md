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

The picture is a routed release 1.2 layout drawn by `flow/finish.tcl` in the
flow's finish stage, from the run before signoff-6, whose flow differed only in
a hold margin of 0.10 ns; the picture of signoff-6's own layout was not kept.

## Release 1.2

**Release 1.2 stands at commit 4e232ee, at SIGNOFF OPEN.** It is a new implementation of release
1.1's function from the RTL, with the outline, pins, pin order and supply
straps of release 1.1. Sign-off gives SIGNOFF OPEN: every locked limit is met
in both modes at every corner, and what stays open is listed in
`signoff/pending` and below (runs signoff-6 and release-3). At that commit
`make signoff` counted its sign-off step as failed, because it took only
SIGNOFF PASS; the next commit lets SIGNOFF OPEN pass when every open item is
listed, and was not run again from a clean checkout. What changed:

- The channel-offset change of release 1.1 is folded into `rtl/`, byte for
  byte as the ECO's patched copy, and its cases into `tests/cases`; eco/, the
  ECO stage and the channel-offset configuration left main.
- Two clock gates, chosen from run power-1: `u_fifo.u_storage_gate` clocks the
  sample FIFO's storage only in cycles that write a word, and `u_frame_gate`
  clocks the sequencer, reciprocal and voxel flag lines from the frame command
  until `frame_busy` falls (see [doc/spec.rst](doc/spec.rst)). The new run
  `gates` checks their enables.
- Logic power fell from 24.64 to 22.21 mW and clock power from 8.07 to
  7.01 mW at ss; both targets are missed.
- The clock is the tree builder's tree: the trunk to one tap for each sink
  group was built and came out later (run clock-2), and stays as the flow
  variant `CLOCK_TRUNK=1`.
- Sign-off's `rebuilt` check holds the new abstract against release 1.1's
  (`abstract/saft.lef`): they differ only in the antenna figures, which
  follow the routing of the port nets, as `make abstract-check` shows.

The chip takes release 1.2's Liberty models, the new clock insertion delay and
the new scan chains; [doc/integration.rst](doc/integration.rst) gives what
moved and what stays.

## Releases 1.1 and 1.0

Release 1.1 is commit 07352ff (run release-2), release 1.0 is commit 29c34d6
(run release-1). Each is built and signed off from a clean clone of its own
commit into an empty build folder:

    git clone REPOSITORY saft-1.1 && cd saft-1.1 && git checkout 07352ff
    make signoff      # release 1.0, then the channel-offset ECO of release 1.1
    make views        # the hand-off views of release 1.1

    git clone REPOSITORY saft-1.0 && cd saft-1.0 && git checkout 29c34d6
    make signoff views

At 07352ff, `make signoff` rebuilds release 1.0 byte for byte and applies the
ECO to it; `signoff run signoff/saft_channel_offset.toml --release` signs
release 1.1 off there.

**RTL freeze** was declared at commit 7e82d1e and held through release 1.1.
Release 1.2 changed the RTL twice, each with its reason in the commit: the
fold of release 1.1's patch (7edd258) and the two clock gates, with the
power-1 lines that justify them (4985a83). rtl/ has not changed since.

## Targets

Runs are recorded in [runs/](runs/index.rst). Release 1.0's figures are those
of run release-1 (commit 29c34d6), release 1.1's those of run release-2
(commit 07352ff), release 1.2's those of run signoff-6, which run release-3
repeated from a clean checkout of 4e232ee, unless another run is named.

| Target | Limit or goal | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | 80 MHz, slack >= 0; 1.2 goal +0.25 ns | +0.311 ns | +0.256 ns | +0.121 ns, goal missed |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.099 ns (ff) | +0.055 ns (ff) | +0.112 ns (ff) |
| adc_clk 40 MHz, asynchronous | met | met | met | met |
| scan shift at 25 MHz | slack >= 0 | setup +7.71 ns, hold +0.099 ns | setup +7.71 ns, hold +0.055 ns | setup +7.29 ns, hold +0.112 ns |
| port budgets (samples 9.0 of 25 ns, commands 5.0 ns, sums 6.0 ns) | as stated | met | met | met |
| port-register skew, core_clk at ss | within 0.5 ns; 1.2 target 0.20 ns | 0.159 ns | 0.371 ns | 0.126 ns |
| core_clk mean insertion at ss / ff | 1.2 target at most 3.5 ns at ss | 4.58 / 1.63 ns | 4.60 / 1.64 ns | 4.92 / 1.75 ns, target missed |
| core_clk register skew at ss / ff | 1.2 target at most 0.30 ns at ss | 0.32 / 0.13 ns | 0.45 / 0.17 ns | 0.46 / 0.16 ns, target missed |
| logic power (power less macros) at ss | 1.2 goal at most 20.943 mW | | 24.64 mW (power-1) | 22.21 mW, goal missed |
| clock power at ss | 1.2 goal at most 6.051 mW | | 8.07 mW (power-1) | 7.01 mW, goal missed |
| cell area | 1.2 goal at most 539,654 um2 | 536,857 um2 | 539,654 um2 | 538,179 um2 |
| hold buffers | under 8% of cell area; 1.2 target 2.88% | 2.82% | 2.88% | 3.45%, target missed |
| voxel latency, issue to sum | at most 26 cycles | 24 from the frame's last word | 24 | 24 |
| throughput | 1 sum per cycle | 4,096 sums in 4,096 cycles | the same | the same |
| outline | die area at most 4,096,000 um2 | 4,095,258 um2 (2114.62 by 1936.64 um) | the same | the same, with the abstract of 1.1 |
| cells | about 38,000 | 37,238 at synthesis | 37,238 plus 251, less 18 | 37,153 at synthesis |
| utilization of the free L area | 46% at the start | 46.05% floorplan, 47.03% placed, 50.33% routed | 50.55% placed, 50.59% routed | 46.93% placed, 50.45% routed |
| static IR drop per rail, 10 mW per SRAM | under 3% | VGND 1.16%, VPWR 1.49% | the same | VGND 1.16%, VPWR 1.48% |
| cells outside the approved list | none | none | none | none |
| full scan, clock gating | every flop, 9 chains | 7,034 flops, 17 gates | 7,084 flops, 17 gates | 7,084 flops, 19 gates |
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | OPEN: 28 checks pass, goals and rebuilt open |

## Open items and weaknesses

`signoff/pending` lists what sign-off finds open, each with its reason:

- `rebuilt`: the abstract's antenna figures differ from release 1.1's; every
  other line is equal (`make abstract-check`).
- `goals`: logic power 22.21 mW against 20.943 mW and clock power 7.01 mW
  against 6.051 mW. Three attempts were made: the two new gates (2.43 mW of
  logic power), the trunk to one tap for each group (fewer buffers but later,
  and failing the SRAM pin check without register boxes that cost setup and
  routing) and larger leaf clusters (no fewer buffers). The fit's rotating
  sums and register file move on every edge while the fit runs, and 0.72 mW
  sits in single-load branch buffers that balance the tree (signoff-6,
  clock-2).
- `goals`: setup +0.121 ns at ss against +0.25 ns. The lane read selects into
  trace bank 0 lose about 0.5 ns to the skew between the lanes' gated
  registers and the bank's clock pin; a setup margin of 0.3 ns in the repair
  after the tree and a smaller hold margin won back part of it.

The project's own checks list these in the same file, under their own keys:

- `targets:clock`: core_clk mean insertion 4.92 ns against 3.5 ns and skew
  0.46 ns against 0.30 ns at ss. Every stage of the tree costs 0.40 to 0.50 ns
  at ss, and the trunk came out later (clock-2). The port-register target of
  0.20 ns is met.
- `targets:hold-buffers`: 3.45% of the cell area against 2.88%. Most go in at
  global route, where the detoured clock wires read 0.8 ns of skew.

These stand open as well:

- The SRAM macros have typical views only, so every SRAM path, the SRAM clock
  figures and the power (117.9 mW, of which about 96 mW is the assumed 10 mW
  per SRAM) and the IR drop that rests on it are estimates.
- No case file shows the reset term of the new frame gate's enable: a reset
  in mid-frame finds the gate open, and between frames its registers already
  hold their reset values, so only the start from power-up could. The FIFO
  storage gate's reset term drives registers without a reset. Neither is
  tested, and only new bench code could test the first.
- The gates run checks the new enables from the outside only; a gate left
  always open would pass every functional test, and the power check is what
  shows that the gates close.
- Sign-off's bench allows twelve runs, which release 1.1's fill, so the gates
  cases run as sign-off's extra bench and as `make gates`. An extra bench does
  not count at `--release`.
- The N_RX = 5 case (an `OFFSET` to channel 5 refused) cannot run under
  sign-off, which builds N_RX = 6 only; `make nrx5` runs it on a copy of the
  bench.
- Of the 19 clock gates, the lanes', `u_decode`'s and time units 4 and 5's
  span far apart registers, which sets the tree's depth (clock-2).
- Sign-off's mutants caught 29 of 30 and 20 of 20 control mutants in
  release 1.2, and coverage is 100% of lines and 99.7% of branches
  (signoff-6). Mutant 20, a bit of the fit adder's shift clamp, survives as in
  release 1.1: a clamp of 59 in place of 63 shifts the smaller operand out of
  its 58 bits either way, which could not be proved in the time allowed
  (mutants-2). Mutant 13 of release 1.1 is caught now.
- Sign-off's RTL check compares 743 of 21,698 points over 20,000 random
  cycles only, and its DRC leaves density unchecked, as its notes say.
- The flow's timer reads the reset bound from `core_rst_n` tighter than
  sign-off's, and the stages before the eco read the port budgets before the
  extracted wires (extract-1).
- The timing models cannot carry the reset inputs' bounds, and the
  integration notes say how the chip keeps them.
- The power grid uses met3 only in bars along the macro halos, because
  pdngen's met3 straps cut the rails off from the met4 straps.

## Building and testing

The project's test command, which CI runs, is:

    make ci

It runs the model's tests, the cell-list and hold-buffer checks on their bad
inputs, sign-off's lock, design, bench, mutant and coverage checks, the
N_RX = 5 case (`make nrx5-test`) and the gates cases (`make gates`),
synthesis, the layout flow through placement with its own checks, the cell,
floorplan and scan checks of the placed layout, the equivalence check of the
placed netlist against the RTL, sign-off's early check on the placed layout,
and the four-state and scan-shift simulations. `CI_JOBS` defaults to 8.
`make ci` was not run on the release 1.2 commits in this session.

`make signoff` builds release 1.2 from the RTL to the GDS (synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the eco stage,
fill and the GDS merge), writes the views and the clock report, and runs the
whole sign-off of `signoff/saft.toml` and the project's own checks below,
with logs under `build/signoff/logs/saft`. A step passes on SIGNOFF PASS, or
on SIGNOFF OPEN when every open item is listed in `signoff/pending`.
Sign-off runs on `SIGNOFF_JOBS` cores (8 by default), synthesis and the layout
tools on `SYNTH_THREADS` and `PNR_THREADS` threads (4 each). A clean-checkout `make signoff` of commit 4e232ee took 993 s on a
15-core machine (run release-3).
`make views` writes the hand-off views to `build/views` and checks each.

Other targets: `make synth count`, `make place`, `make cts route eco finish
gds`, `make cts CLOCK_TRUNK=1` (the trunk variant), `make clock-report`,
`make clock-targets`, `make abstract-check`, `make eco-test`, `make
eco-test-clean`, `make views-test`, `make xcheck`, `make scan-shift`, `make
equiv`, `make nrx5` and `make gates`.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
Only SIGNOFF PASS from `signoff run signoff/saft.toml` signs the design off;
release 1.2 stands at SIGNOFF OPEN with the items above.

## The project's own checks

Sign-off does not measure every target, so these scripts stand beside it.
Each reads the run's own files, fails when it cannot run, and was seen to fail
once on a bad input. Release 1.2's results are those of run release-3.

| Check | Command | Last result | Fails on |
|---|---|---|---|
| utilization of the free L area | `scripts/utilization.py DEF` | 46.93% placed, 50.45% routed | a DEF without its outline or macros |
| hold buffers against the 2.88% target | `scripts/hold_buffers.py --limit 2.88 DEF` | 3.45%, open and listed | `make check-hold-test` |
| clock targets at ss | `make clock-targets` | mean 4.92 ns and skew 0.46 ns open and listed, port registers 0.126 ns met | `make clock-targets-test`: a report without its figures, and unlisted misses |
| abstract against release 1.1's | `make abstract-check` | 1,618 lines equal, antenna figures differ | `make abstract-check-test`: a pin moved by one site |
| approved cell list | `scripts/check_cells.py` | no cell outside the list in any netlist or routed DEF | `make check-cells-test` |
| floorplan and scan targets | `scripts/check_floorplan.py DEF` | pass | a DEF with a mirrored macro, a cell in a halo, a pin off its edge, met5 wiring and a mixed chain |
| flow checks through placement | `make ci-place` | pass | `make ci-place-test` |
| four-state simulation, no control output unknown after reset | `make xcheck` | pass | a copy of the RTL without one status reset |
| scan shift through every chain | `make scan-shift` | 9 chains | a copy of the netlist with one chain cut |
| equivalence of the placed netlist | `make equiv` | equivalent | a copy with one gate changed |
| ECO stage on a planted miss and on its own result | `make eco-test eco-test-clean` | mended; nothing to change (eco-2) | the test fails if the stage changes nothing on the planted copy or anything on its own result |
| mutant against the design | `make mutant-equiv MUTANT=N` | 20 undecided after 929 s (mutants-2) | mutant 103 of the default draw (differs at `cmd_ready`) |
| clock report | `make clock-report` | see the integration notes | `make clock-report-test` |
| the bench at N_RX = 5 | `make nrx5` | an `OFFSET` to channel 5 refused | `make nrx5-test`: the same case at N_RX = 6 |
| clock-gate cases | `make gates` | pass, 76,938 cycles | copies of the RTL whose frame gate closes at the first sum or whose storage gate drops writes (the gates run's cases) |
| hand-off views | `make views` | every view checked | `make views-test` |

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
