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
100 MHz with `adc_clk` at 50 MHz.

![routed layout](doc/layout.png)

The routed layout of release 1.4 (runs signoff-11 and release-6, whose final
DEFs are equal), drawn by `flow/finish.tcl` in the finish stage as
`build/layout/routed.png` and copied here. Release 1.5 keeps every cell and
wire of it but nine nets, rerouted on met1 to met3 (the change and the spare
clusters are pictured in the [release notes](doc/release_notes.rst#release-1-5)).

## Release 1.5 against its targets

Release 1.5 is commit 44b88fb, at SIGNOFF PASS in all four configurations
(run release-7). It refuses a `FIT` taken while fewer than three pairs are
held, made in six masks on release 1.4's layout with five spare cells. Run
release-7 rebuilt the layout, netlists, LEF and Liberty models of run
signoff-12 byte for byte from a clean clone, so the figures are signoff-12's.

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
| 1.5 | 44b88fb | a `FIT` with fewer than three pairs refused, made in six masks on release 1.4's layout | SIGNOFF PASS at 80 MHz and at 100 MHz, for release 1.4's layout and for the change on it | release-7, signoff-12 |
| 1.4 | 96de606 | a new base of release 1.3's function with 43 spare clusters | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-6, signoff-11 |
| 1.3 | b23d26c | one layout for both grades, carry-save lanes and time units | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-5, signoff-10, rebuild-3 |
| 1.2 | 16b1cc3 | a new implementation from the RTL, with the channel offsets folded in and two clock gates | SIGNOFF OPEN: the goals check (two power goals) and the `rebuilt` check (the abstract's antenna figures), both listed as open | release-4, rebuild-2 |
| 1.1 | 07352ff | a trace offset for each channel, by an ECO on release 1.0 | SIGNOFF PASS at 80 MHz, with the channel-offset ECO | release-2, rebuild-1 |
| 1.0 | 29c34d6 | the first release | SIGNOFF PASS at 80 MHz | release-1, rebuild-1 |

Each release is declared in a commit of its own after its clean-checkout run:
1.5 in 4fd6b6c, 1.4 in 810090a, 1.3 in 5400ffb, 1.2 in 643ec20, 1.1 in
1cd5c80 and 1.0 in 17edab6. **RTL freeze** was declared at commit 7e82d1e
and held through release 1.1. Since then the RTL changed at 7edd258 and
4985a83 (release 1.2) and at 78d1f06 (release 1.3), each with its reason in
the commit. Releases 1.4 and 1.5 leave `rtl/`, `tb/` and `model/` as
released, and release 1.5's one function change is the patch `eco/rtl.patch`
([RTL freeze](doc/release_notes.rst#rtl-freeze)).

## Closed and open

At commit 44b88fb all four configurations give SIGNOFF PASS, all 29 project
steps pass, and `signoff/pending` is empty for releases 1.4 and 1.5, with
figures from runs signoff-12 (commit 49db696) and signoff-11 (commit 2e60aa5,
the base). Release 1.2 stays at SIGNOFF OPEN with its power goals, its clock
targets and the abstract's antenna figures (runs signoff-8 and rebuild-2,
[open items](doc/release_notes.rst#open-items)). These weaknesses stand open,
each written down in the release notes:

- The fit unit's own pair-count test is unreachable, so coverage and the mutant draw miss it ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- The registers to change are the equivalence check's diagnosis (run endpoints-1, [1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- The runs from random states are two-state, and the bench is looser than the interface on refusals ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- The stage connects no spare diode or `buf_2` itself, and that part has not run ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- The scratch routing session grows odd-size patches of held nets by one database unit ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- At 100 MHz the touched registers keep +0.249 ns by the flow's timer ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- The worst 100 MHz path, a lane's select into trace bank 0, has +0.038 ns and rests on the clock tree ([timing](doc/release_notes.rst#timing-and-clocks))
- `make figures` takes its frequency from the flow's timer, 0.015 ns above sign-off ([timing](doc/release_notes.rst#timing-and-clocks))
- The flow's timer reads the reset bound tighter than sign-off, and the early stages time the port budgets before extraction (run extract-1, [timing](doc/release_notes.rst#timing-and-clocks))
- Hold is repaired on sign-off's extraction with no margin (run setup-1, [timing](doc/release_notes.rst#timing-and-clocks))
- The timing models cannot carry the bounds of the reset inputs ([timing](doc/release_notes.rst#timing-and-clocks))
- Clock gates that span far apart registers set the tree's depth (run clock-2, [timing](doc/release_notes.rst#timing-and-clocks))
- The tree stage starts further from setup with the spares, and the area moved between runs (traced in run base-trace-1, [layout](doc/release_notes.rst#placement-and-routing))
- Global routing has 1,385 gcell edges over the router's adjusted capacity ([layout](doc/release_notes.rst#placement-and-routing))
- The placement is fragile, and power moves by up to 0.9 mW between builds (run power-2, [layout](doc/release_notes.rst#placement-and-routing))
- The grade report routes afresh and attributes area by fan-out ([layout](doc/release_notes.rst#placement-and-routing))
- Two flow options are not used (runs area-1 and lane-1, [layout](doc/release_notes.rst#placement-and-routing))
- The fit's multiplier was not restructured (run rtl-1, [layout](doc/release_notes.rst#placement-and-routing))
- The power grid uses met3 only in bars along the macro halos ([layout](doc/release_notes.rst#placement-and-routing))
- The spare stage's fence path runs only in `make spares-fence-test` ([spares](doc/release_notes.rst#spare-cells))
- The spare flops' share of the clock power is an estimate ([spares](doc/release_notes.rst#spare-cells))
- A spare flop's output also drives the next flop's scan data ([spares](doc/release_notes.rst#spare-cells))
- The time unit proof is in parts, joined by hand (run proof-1, [verification](doc/release_notes.rst#verification))
- The first bad input of the hand-off equivalence ended without an answer (run equiv-1, [verification](doc/release_notes.rst#verification))
- Sign-off's RTL check leaves 270 compare points unproved, and its DRC leaves density unchecked ([verification](doc/release_notes.rst#verification))
- Mutant 20 survives, and its masking is proved in the fit unit only (run mutants-3, [verification](doc/release_notes.rst#verification))
- No case file shows the reset term of the frame gate's enable ([verification](doc/release_notes.rst#verification))
- The gates run checks the clock-gate enables from the outside only, as an extra bench that does not count at `--release` ([verification](doc/release_notes.rst#verification))
- The N_RX = 5 case runs only on a copy of the bench ([verification](doc/release_notes.rst#verification))
- The SRAMs have typical views only, so their paths, the power and the IR drop are estimates ([estimates](doc/release_notes.rst#estimates))

## Building and testing

CI runs `.ci/run`, which installs make, patch and Python 3, builds the
model's environment from `model/requirements.txt` and calls the project's
test command:

    make ci CI_VENV=build/ci/venv

It runs the model's tests, sign-off's lock, design, bench, mutant and
coverage checks, synthesis, the flow through placement with its checks and
sign-off's early check, the equivalence of the placed netlist and the
simulations, in both grades and for release 1.5. `.ci/run` passed on 44b88fb
from a clean clone in 571 s at `CI_JOBS=4`, 20 steps.

`make signoff` builds the layout from the RTL to the GDS for the 100 MHz
grade, applies release 1.5's change to it and runs the four sign-offs with
the project's own steps. From a clean checkout (run release-7) it took
5,252 s on a 15-core machine at 11 jobs, while CI ran beside it. The
[release notes](doc/release_notes.rst#building-and-checking) give every step
of both commands, their settings, the other targets and the project's checks.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
Only SIGNOFF PASS from `signoff run signoff/saft.toml` signs the design off at
80 MHz, and from `signoff/saft_100mhz.toml` at 100 MHz. For release 1.5 the
same holds of `signoff/saft_fit_eco.toml` and
`signoff/saft_fit_eco_100mhz.toml`.

## Where things are

- [doc/](doc/): the [specification](doc/spec.rst) (arithmetic, pipeline, resets, floorplan, power grid and clocking), the [interface](doc/interface.rst) (ports, commands, status and every place where requests meet), the [integration notes](doc/integration.rst), the [release notes](doc/release_notes.rst), the [design review](doc/design_review.rst) (the findings and what covers each) and the [range analysis](doc/ranges.rst) of every fixed-point signal
- [runs/](runs/index.rst): the run table and the run records
- [signoff/](signoff/): the sign-off configurations of both grades and of release 1.5's change, and `pending`, the open items that `make signoff` accepts
- [eco/](eco/): release 1.5's patches, cases and base checksum, and its make include
- [tools/](tools/README.rst): the tools, their versions and which runs each step
- hand-off views: `make views` writes them to `build/views` ([integration notes](doc/integration.rst#hand-off-views))
- notch pin order: `flow/notch_pins.txt`, and `saft_notch_pins.txt` in the views ([integration notes](doc/integration.rst#pins))

## Release 1.6, seven channels

The seven-channel derivative, release 1.6, is in progress in `rx7/` and has no figures yet.
