# Moselle-SAFT

Moselle-SAFT is the anisotropic synthetic-aperture focusing engine of an ice
and layered-rock array instrument ASIC. A fit unit turns calibration arrival
times into a curve of one-way delay per unit depth, indexed by the tangent of
the ray angle. Seven time units read that curve for every voxel, six lanes
fetch and weight the captured samples, and an adder tree sends one 32-bit
partial sum per cycle to the compounding block. The block is one flat level,
`saft`, on sky130hd with a reduced cell list, about 38,000 cells and seven
SRAM macros, on an L-shaped outline. One layout signs off in two speed
grades: `core_clk` at 80 MHz with `adc_clk` at 40 MHz, and `core_clk` at
100 MHz with `adc_clk` at 50 MHz. Release 1.6 is a seven-channel
derivative with eight macros on its own outline, built beside it from `rx7/`
and signed off in both grades.

![routed layout](doc/layout.png)

Release 1.4's routed layout (runs signoff-11 and release-6), which release 1.5
keeps but for nine nets ([release notes](doc/release_notes.rst#release-1-5)).

## Release 1.5 against its targets

Release 1.5 is commit 44b88fb, at SIGNOFF PASS in all four configurations
(run release-7, which rebuilt run signoff-12's views byte for byte). It
refuses a `FIT` with fewer than three pairs, made in six masks on release
1.4's layout with five spare cells.

| Target | Limit or goal | 80 MHz grade | 100 MHz grade | Run, commit |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | slack >= 0 | +1.771 ns at 12.5 ns | +0.038 ns at 10 ns | signoff-12, 49db696 |
| setup of the changed registers at ss | slack >= 0 | +1.771 ns (`stat_fit_reject`) | +0.271 ns (`stat_fit_reject`) | signoff-12, 49db696 |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.036 ns (ff) | +0.036 ns (ff) | signoff-12, 49db696 |
| scan shift at 25 MHz | slack >= 0 | setup +7.58 ns | setup +5.08 ns | signoff-12, 49db696 |
| logic / clock power at ss, 80 MHz workload | at most 22.76 / 7.40 mW | 22.055 / 6.718 mW | goals judged at 80 MHz only | signoff-12, 49db696 |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | signoff-12, 49db696 |
| nets rerouted | the 9 of `eco/fit_nets.txt` | 9 | 9 | signoff-12, 49db696 |
| masks changed | mcon, met1, via, met2, via2, met3 only | those six | the same mask set | signoff-12, 49db696 |
| static IR drop, VPWR | under 3% | 1.47% | 1.60% | signoff-12, 49db696 |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | | signoff-12, 49db696 |
| coverage, lines / branches | | 100% / 99.71% | | signoff-12, 49db696 |
| sign-off | SIGNOFF PASS | PASS, 31 checks, 32 at `--release` | PASS, 31 checks, 32 at `--release` | signoff-12, 49db696; release-7, 44b88fb |

The [release notes](doc/release_notes.rst) hold the full table and every earlier release's figures.

## Releases

| Release | Commit | What changed | Sign-off | Runs |
|---|---|---|---|---|
| 1.6 | b40f96b | a seven-channel derivative with eight macros on its own outline, the lanes' index registered | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-8, rx7-signoff-2, rx7-close-1 to 3 |
| 1.5 | 44b88fb | a `FIT` with fewer than three pairs refused, made in six masks on release 1.4's layout | SIGNOFF PASS at 80 MHz and at 100 MHz, for release 1.4's layout and for the change on it | release-7, signoff-12 |
| 1.4 | 96de606 | a new base of release 1.3's function with 43 spare clusters | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-6, signoff-11 |
| 1.3 | b23d26c | one layout for both grades, carry-save lanes and time units | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-5, signoff-10, rebuild-3 |
| 1.2 | 16b1cc3 | a new implementation from the RTL, with the channel offsets folded in and two clock gates | SIGNOFF OPEN: the goals check (two power goals) and the `rebuilt` check (the abstract's antenna figures), both listed as open | release-4, rebuild-2 |
| 1.1 | 07352ff | a trace offset for each channel, by an ECO on release 1.0 | SIGNOFF PASS at 80 MHz, with the channel-offset ECO | release-2, rebuild-1 |
| 1.0 | 29c34d6 | the first release | SIGNOFF PASS at 80 MHz | release-1, rebuild-1 |

Each release is declared in a commit of its own after its clean-checkout run:
1.6 in the commit "Declare release 1.6", 1.5 in 4fd6b6c, 1.4 in 810090a, 1.3 in 5400ffb, 1.2 in 643ec20, 1.1 in
1cd5c80 and 1.0 in 17edab6. **RTL freeze** was declared at commit 7e82d1e.
The RTL changed at 7edd258 and 4985a83 (1.2) and 78d1f06 (1.3), each with its
reason, releases 1.4 and 1.5 leave `rtl/` as released, and 1.5's change is
`eco/rtl.patch` ([RTL freeze](doc/release_notes.rst#rtl-freeze)). The
derivative's **RTL freeze** is `rx7/rtl.patch` of b2612c3, changed once
after, at 864ba89, with run rx7-signoff-1 as its reason.

## Closed and open

Releases 1.4 and 1.5 give SIGNOFF PASS in all four configurations with all
29 project steps (runs signoff-11 and signoff-12), release 1.6 in both of its
own (runs rx7-signoff-2 and release-8), and `signoff/pending` is empty.
Release 1.2 stays at SIGNOFF OPEN ([open items](doc/release_notes.rst#open-items)).
These weaknesses stand open, each written down in the release notes:

- Release 1.6: hold has 14 ps in sign-off and one seed was run for each closure setting, the strip beside the notch is soft-blocked and the column beside `u_curve0` is full, the trace select keeps one gate, the bounds at `N_RX` = 5 differ from the six-channel part's, three seed-2 survivors' proofs were undecided, and the random-start check leaves out the clock-gate latches ([1.6](doc/release_notes.rst#weaknesses-of-release-1-6))
- Release 1.5: the fit unit's own pair-count test is unreachable, the registers to change are the equivalence check's diagnosis (run endpoints-1), the stage connects no spare diode or `buf_2` itself, and the touched registers keep +0.249 ns at 100 MHz by the flow's timer ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- Releases 1.4 and earlier: [timing and clocks](doc/release_notes.rst#timing-and-clocks) (the worst 100 MHz path has +0.038 ns and rests on the clock tree), [layout](doc/release_notes.rst#placement-and-routing), [spares](doc/release_notes.rst#spare-cells), [verification](doc/release_notes.rst#verification) (the time unit proof is in parts, 270 compare points unproved, density unchecked in sign-off), and the SRAMs' typical views, which make their paths, the power and the IR drop [estimates](doc/release_notes.rst#estimates)

## Building and testing

CI runs `.ci/run`, which installs make, patch and Python 3, builds the
model's environment from `model/requirements.txt` and calls the project's
test command:

    make ci CI_VENV=build/ci/venv

It runs the model's tests, sign-off's lock, design, bench, mutant and coverage
checks, synthesis, the flow through placement with its checks, sign-off's
early check, the equivalence of the placed netlist and the simulations, in
both grades, for release 1.5 and for the derivative (run ci-rx7-2: 34 steps in 972 s at `CI_JOBS=4` from a clean clone with an empty HOME).

`make signoff` builds the layout from the RTL to the GDS for the 100 MHz
grade, applies release 1.5's change and runs the four sign-offs with the
project's own steps and release 1.4's and 1.5's digests, then builds and
signs off the derivative in both grades with its own steps. From a clean
checkout it took 7,223 s at 10 jobs on 15 cores, 59 steps (run release-8).
The [release notes](doc/release_notes.rst#building-and-checking) give every
step, the settings and the other targets.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
Only SIGNOFF PASS from `signoff run signoff/saft.toml` signs the design off at
80 MHz, and from `signoff/saft_100mhz.toml` at 100 MHz. For release 1.5 the
same holds of `signoff/saft_fit_eco.toml` and
`signoff/saft_fit_eco_100mhz.toml`, and for the derivative of
`signoff/saft_rx7.toml` and `signoff/saft_rx7_100mhz.toml`.

## Where things are

- [doc/](doc/): the [specification](doc/spec.rst) (arithmetic, pipeline, resets, floorplan, power grid and clocking), the [interface](doc/interface.rst) (ports, commands, status and every place where requests meet), the [integration notes](doc/integration.rst), the [release notes](doc/release_notes.rst), the [design review](doc/design_review.rst) (the findings and what covers each) and the [range analysis](doc/ranges.rst) of every fixed-point signal
- [runs/](runs/index.rst): the run table and the run records
- [signoff/](signoff/): the sign-off configurations of both grades and of release 1.5's change, and `pending`, the open items that `make signoff` accepts
- [eco/](eco/): release 1.5's patches, cases, the digests of release 1.4's base and release 1.5's views, and its make include
- [rx7/](rx7/): the derivative's patches, make includes, design files, notch pin order, views digest and lane proof, with its cases in `tests/cases/rx7`
- [tools/](tools/README.rst): the tools, their versions and which runs each step
- hand-off views: `make views` (six channels, `build/views`) and `make rx7-views` (seven, `build/rx7/build/views`), with the chip views in [abstract/](abstract/README.rst) and the notch pin orders in `flow/notch_pins.txt` and `rx7/notch_pins.txt` ([integration notes](doc/integration.rst#hand-off-views))

## Release 1.6 against its targets

Release 1.6 is release 1.5's design at `N_RX` = 7 with the lanes' index
registered, made by the patches of `rx7/` in a copy in `build/rx7`, so that
releases 1.4 and 1.5 build unchanged. One layout built for 10 ns gives
SIGNOFF PASS in both grades (runs rx7-signoff-2 and release-8, commit
b40f96b).

| Target | Limit or goal | 80 MHz grade | 100 MHz grade | Run, commit |
|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | slack >= 0 | +1.865 ns at 12.5 ns | +0.365 ns at 10 ns | rx7-signoff-2, bdd10b6 |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.014 ns (tt) | +0.014 ns (tt) | rx7-signoff-2, bdd10b6 |
| scan shift at 25 MHz | slack >= 0 | setup +7.27 ns | setup +4.77 ns | rx7-signoff-2, bdd10b6 |
| latency, frame's last word to first sum | at most 26 cycles | 24 | 24 | rx7-signoff-2, bdd10b6 |
| burst, sums in cycles | one sum a cycle | 4,096 in 4,096 | 4,096 in 4,096 | rx7-signoff-2, bdd10b6 |
| die area of the L's bounding box | at most 5,008,000 um2 | 5,007,493 um2 | the same layout | rx7-signoff-2, bdd10b6 |
| utilization, placed, of the free L area | 44 to 48%, 46% at the start | 47.33%, from 45.99% | the same layout | rx7-signoff-2, bdd10b6 |
| static IR drop, VPWR | under 3% | 1.52% | 1.65% | rx7-signoff-2, bdd10b6 |
| power at ss, SRAMs at 10 mW each | | 136.6 mW | 150.6 mW | rx7-signoff-2, bdd10b6 |
| pins over a slew or load limit, DRC | 0 | 0, 0 | 0, 0 | rx7-signoff-2, bdd10b6 |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | | rx7-signoff-2, bdd10b6 |
| coverage, lines / branches | | 100% / 99.71% | | rx7-signoff-2, bdd10b6 |
| sign-off | SIGNOFF PASS | PASS, 31 checks, also at `--release` | PASS, 31 checks, also at `--release` | release-8, b40f96b |

| Part | Channels | Macros | Standard cells | Bounding box | Sign-off |
|---|---|---|---|---|---|
| six-channel, release 1.5 | 6 | 7 | 37,785 | 2114.6 by 1936.6 um | SIGNOFF PASS at 80 and 100 MHz (release-7) |
| seven-channel, release 1.6 | 7 | 8 | 41,286 | 2585.7 by 1936.6 um | SIGNOFF PASS at 80 and 100 MHz (release-8) |

![derivative layout](doc/rx7_layout.png)

The derivative's routed layout (run rx7-signoff-2), drawn by the finish
stage. The [release notes](doc/release_notes.rst#release-1-6-seven-channels)
give its closure, hand-off and verification.
