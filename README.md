# Moselle-SAFT

Moselle-SAFT is the anisotropic synthetic-aperture focusing engine of an ice
and layered-rock array instrument ASIC. A fit unit turns calibration arrival
times into a curve of one-way delay per unit depth, indexed by the tangent of
the ray angle. Seven time units read that curve for every voxel, six lanes
fetch and weight the captured samples, and an adder tree sends one 32-bit
partial sum per cycle to the compounding block. The block is one flat level,
`saft`, on sky130hd with a reduced cell list, about 41,500 cells and seven
SRAM macros, on an L-shaped outline. One layout signs off in two speed
grades: `core_clk` at 80 MHz with `adc_clk` at 40 MHz, and `core_clk` at
100 MHz with `adc_clk` at 50 MHz. A seven-channel derivative with eight
macros on its own outline is built beside it from `rx7/`. It gives SIGNOFF
PASS in both grades but is not signed off: one register misses the spare
target, and the miss stands in `signoff/pending`.

![routed layout](doc/layout.png)

The six-channel part's routed layout of release 1.8, drawn by the finish
stage at commit 7b5c1cb. The picture leaves the supply nets out, so it is
release 1.7's picture byte for byte (run r17-close-2). The derivative's is [doc/rx7_layout.png](doc/rx7_layout.png).

## Release 1.8 against its targets

Release 1.8 is release 1.7's layout of both parts with the power grid's vias
inside the SRAMs' outlines drawn on the SRAMs' own via3 cuts: release 1.7's
were 0.08 um off them and broke the kit's via3.1 and via3.2 rules at every
SRAM ring corner, inside the SRAMs, where sign-off's drc does not look. The
project's `make gds-drc` now runs the kit's rules there
([release notes](doc/release_notes.rst#release-1-8)). Release 1.7 had laid
both parts out anew from their RTL: `cmd_ready` is low from the second edge
of a core reset, and the cell list removes the four-input mixed-polarity
AND-OR and OR-AND gates by their function. Each part has one layout built
for 10 ns, judged in both grades. Release 1.8 is commit 7b5c1cb,
declared after its clean-checkout run release-11. The six-channel part is
signed off in both grades. The derivative gives SIGNOFF PASS in both grades,
but its spare step misses the 200 um target on one register; that miss stands
in `signoff/pending` as row `saft_rx7-spares` (from commit 4713792 on), so
the derivative is not signed off.

| Target | Limit or goal | Six channels, 80 MHz | Six channels, 100 MHz | Derivative, 80 MHz | Derivative, 100 MHz |
|---|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, 5% OCV, 375 ps | slack >= 0 | +1.615 ns at 12.5 ns | +0.115 ns at 10 ns | +1.543 ns at 12.5 ns | +0.043 ns at 10 ns |
| hold at ss, tt and ff, 50 ps | slack >= 0 | +0.056 ns (ff) | +0.056 ns (ff) | +0.062 ns (ff) | +0.062 ns (ff) |
| scan shift at 25 MHz | slack >= 0 | setup +6.36 ns | setup +3.86 ns | setup +6.04 ns | setup +3.54 ns |
| logic / clock power at ss, 80 MHz workload | at most 22.76 / 7.40 mW | 22.556 / 7.109 mW | goals judged at 80 MHz only | no goal; 135.8 mW, clock 8.39 mW | no goal; 149.6 mW, clock 10.48 mW |
| utilization, placed, of the free L area | 44 to 48%, 46% at the start | 47.81%, from 46.85% | the same layout | 47.14%, from 45.83% | the same layout |
| standard cells after synthesis | about 38,000 (six channels) | 41,482, 9.2% over the plan | the same netlist | 43,715 | the same netlist |
| die area of the L's bounding box | 4,096,000 / 5,008,000 um2 at most | 4,095,258 um2 | the same layout | 5,007,493 um2 | the same layout |
| spares: farthest bulk register from a full cluster | at most 200 um | 173.5 um | the same layout | 227.4 um, **missed** by one register, listed in `signoff/pending` | the same layout |
| static IR drop, VPWR | under 3% | 1.50% | 1.62% | 1.53% | 1.66% |
| latency, frame's last word to first sum | at most 26 cycles | 24 | 24 | 24 | 24 |
| pins over a slew or load limit, DRC | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| the kit's rules inside the SRAMs' outlines (`make gds-drc`, which stands in for sign-off's drc there) | 0 markers | 0 on 7 outlines | the same layout | 0 on 8 outlines | the same layout |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% | 96.7% / 100% |
| coverage, lines / branches | | 100% / 99.71% | 100% / 99.71% | 100% / 99.71% | 100% / 99.71% |
| sign-off | SIGNOFF PASS and the project's steps pass | signed off | signed off | SIGNOFF PASS; **not signed off**, spare miss listed | SIGNOFF PASS; **not signed off**, spare miss listed |

Figures from the clean-checkout run release-11 of commit 7b5c1cb. All but
the static drop equal release 1.7's (run release-10), whose drop was 1.48%,
1.61%, 1.51% and 1.64%: the grid's vias at the SRAM ring corners have nine
cuts where they had sixteen.

| Part | Channels | Macros | Standard cells | Bounding box | Sign-off |
|---|---|---|---|---|---|
| six-channel, release 1.8 | 6 | 7 | 41,482 | 2114.6 by 1936.6 um | signed off at 80 and 100 MHz (release-11) |
| seven-channel, release 1.8 | 7 | 8 | 43,715 | 2585.7 by 1936.6 um | not signed off: SIGNOFF PASS at 80 and 100 MHz, spare miss listed in `signoff/pending` (release-11) |

The [release notes](doc/release_notes.rst) hold the full tables and every earlier release's figures.

## Releases

| Release | Commit | What changed | Sign-off | Runs |
|---|---|---|---|---|
| 1.8 | 7b5c1cb | release 1.7's layouts with the grid's vias inside the SRAMs drawn on the SRAMs' own via3 cuts; `make gds-drc` | six-channel part signed off at 80 MHz and at 100 MHz; the derivative at SIGNOFF PASS in both grades but not signed off, its spare miss listed in `signoff/pending` | release-11, drc-1, ci-r18-1 |
| 1.7 | 56685bf | both parts laid out anew: `cmd_ready` low in a core reset, the four-input mixed-polarity AND-OR gates off the cell list | six-channel part signed off at 80 MHz and at 100 MHz; the derivative at SIGNOFF PASS in both grades but not signed off, its spare miss listed in `signoff/pending` | release-10, r17-signoff-1, r17-close-1, r17-rx7-5, ci-r17-1 |
| 1.6 | b40f96b | a seven-channel derivative with eight macros on its own outline, the lanes' index registered | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-8, rx7-signoff-2, rx7-close-1 to 3 |
| 1.5 | 44b88fb | a `FIT` with fewer than three pairs refused, made in six masks on release 1.4's layout | SIGNOFF PASS at 80 MHz and at 100 MHz, for release 1.4's layout and for the change on it | release-7, signoff-12 |
| 1.4 | 96de606 | a new base of release 1.3's function with 43 spare clusters | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-6, signoff-11 |
| 1.3 | b23d26c | one layout for both grades, carry-save lanes and time units | SIGNOFF PASS at 80 MHz and at 100 MHz, also at `--release` | release-5, signoff-10, rebuild-3 |
| 1.2 | 16b1cc3 | a new implementation from the RTL, with the channel offsets folded in and two clock gates | SIGNOFF OPEN: the goals check (two power goals) and the `rebuilt` check (the abstract's antenna figures), both listed as open | release-4, rebuild-2 |
| 1.1 | 07352ff | a trace offset for each channel, by an ECO on release 1.0 | SIGNOFF PASS at 80 MHz, with the channel-offset ECO | release-2, rebuild-1 |
| 1.0 | 29c34d6 | the first release | SIGNOFF PASS at 80 MHz | release-1, rebuild-1 |

Each release is declared in a commit of its own after its clean-checkout run:
1.8 in the commit "Declare release 1.8", 1.7 in the commit "Declare release 1.7", 1.6 in the commit "Declare release 1.6", 1.5 in 4fd6b6c, 1.4 in
810090a, 1.3 in 5400ffb, 1.2 in 643ec20, 1.1 in 1cd5c80 and 1.0 in 17edab6.
**RTL freeze** was declared at commit 7e82d1e. The RTL changed at 7edd258 and
4985a83 (1.2) and 78d1f06 (1.3), each with its reason. From release 1.4 on
`rtl/` and `tb/` stay as released, and both parts are built from
`eco/rtl.patch`, which refuses a short `FIT` (1.5) and, from 614cb92, drops
`cmd_ready` in a core reset, with the failing `core_reset` bench run as its
reason ([RTL freeze](doc/release_notes.rst#rtl-freeze)). The derivative's
**RTL freeze** is `rx7/rtl.patch` of b2612c3, changed once after, at 864ba89,
with run rx7-signoff-1 as its reason. Release 1.5's metal change on release
1.4's layout (`eco/eco.mk`, `signoff/saft_fit_eco*.toml`) is outside the
build and CI and runs at commit 44b88fb.

## Closed and open

Release 1.8's six-channel part is signed off: SIGNOFF PASS in both grades and all its project steps pass (run release-11). The derivative is **not signed off**: it gives SIGNOFF PASS in both grades, but one register misses the spare target, and that miss stands in `signoff/pending` as row `saft_rx7-spares`, with which `make signoff` ends OPEN (run release-11). Sign-off's drc does not check inside the kit's SRAMs, and it passed on release 1.7's layouts, whose grid vias broke the kit's via3 rules there (run drc-1). That item stays open in `signoff/pending` as the `tool:` row `saft-gds-drc`; the project's `make gds-drc` runs the kit's rules on the SRAMs' outlines, stands in for both parts and passes (run release-11). Release 1.2 stays at SIGNOFF OPEN
([open items](doc/release_notes.rst#open-items)). These weaknesses stand
open, each written down in the release notes:

- Release 1.8: `make gds-drc` checks each SRAM's outline grown by 5 um and leaves markers wholly in that margin to sign-off's drc, the grid's vias are drawn on the SRAMs' cuts in the finish stage for the two SRAM layouts of the kit as they are, and the static drop rises by up to 0.02 points ([1.8](doc/release_notes.rst#weaknesses-of-release-1-8))
- Release 1.7, where release 1.8 keeps them: one register of the derivative is 227.4 um from a full spare cluster, over the 200 um target, listed in `signoff/pending`, so the derivative is not signed off; the six-channel part is 9.2% over the planned 38,000 cells, setup at 10 ns keeps +0.115 ns (six channels) and +0.043 ns (derivative) with one seed for each setting, the derivative rests on a box for two time units' registers and the eco's second round, its clock insertion is 7.91 ns with 1.40 ns of skew, and the bench leaves the cycle after the second edge of a reset's release open ([1.7](doc/release_notes.rst#weaknesses-of-release-1-7))
- Release 1.6, where releases 1.7 and 1.8 keep them: the strip beside the notch is soft-blocked and the column beside `u_curve0` is full, the trace select keeps one gate, the bounds at `N_RX` = 5 differ from the six-channel part's, three seed-2 survivors' proofs were undecided, and the random-start check leaves out the clock-gate latches ([1.6](doc/release_notes.rst#weaknesses-of-release-1-6))
- Release 1.5: the fit unit's own pair-count test is unreachable ([1.5](doc/release_notes.rst#weaknesses-of-release-1-5))
- Releases 1.4 and earlier: [timing and clocks](doc/release_notes.rst#timing-and-clocks), [layout](doc/release_notes.rst#placement-and-routing), [spares](doc/release_notes.rst#spare-cells), [verification](doc/release_notes.rst#verification) (the time unit proof is in parts, 270 compare points unproved, density unchecked in sign-off), and the SRAMs' typical views, which make their paths, the power and the IR drop [estimates](doc/release_notes.rst#estimates)

## Building and testing

CI runs `.ci/run`, which installs make, patch and Python 3, builds the
model's environment from `model/requirements.txt` and calls the project's
test command:

    make ci CI_VENV=build/ci/venv

It runs the model's tests, sign-off's lock, design, bench, mutant and coverage
checks, synthesis, the flow through placement with its checks, sign-off's
early check, the equivalence of the placed netlist and the simulations, in
both grades, for both parts, and the design-rule check on the SRAMs' outlines on its own cases (run ci-r18-1: 33 steps in 746 s at `CI_JOBS=4` from a clean clone with an empty HOME).

`make signoff` builds the six-channel layout from the RTL to the GDS for the
100 MHz grade and runs both grades' sign-offs with the project's own steps,
then builds and signs off the derivative in both grades with its own steps.
Its last line is `make signoff: PASS`, `OPEN` (exit 0; every miss is listed in `signoff/pending`, so not signed off) or `FAIL`. From a clean checkout it took 4,874 s at 12 jobs on 15 cores, 50 steps: 49 passed, the derivative's spare step open, and it ended OPEN (run release-11). The [release notes](doc/release_notes.rst#building-and-checking)
give every step, the settings and the other targets.

The tools the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/](tools/README.rst) with their versions, OpenROAD, KLayout, Verilator,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
Only SIGNOFF PASS from `signoff run signoff/saft.toml` signs the design off at
80 MHz, and from `signoff/saft_100mhz.toml` at 100 MHz, and for the
derivative from `signoff/saft_rx7.toml` and `signoff/saft_rx7_100mhz.toml`.
Where sign-off can't judge, a `tool:` row of `signoff/pending` says so and
names the project's step that stands in: sign-off's drc does not check inside
the kit's SRAMs, and `make gds-drc` runs the kit's `sky130A_mr.drc` there.

## Where things are

- [doc/](doc/): the [specification](doc/spec.rst) (arithmetic, pipeline, resets, floorplan, power grid and clocking), the [interface](doc/interface.rst) (ports, commands, status and every place where requests meet), the [integration notes](doc/integration.rst), the [release notes](doc/release_notes.rst), the [design review](doc/design_review.rst) (the findings and what covers each) and the [range analysis](doc/ranges.rst) of every fixed-point signal
- [runs/](runs/index.rst): the run table and the run records
- [signoff/](signoff/): the sign-off configurations of both parts and grades, release 1.5's change's, and `pending`, the open items: sign-off's rows (`NAME:CHECK`) and the project steps' rows (keys without a colon); while a row of a miss stands `make signoff` ends OPEN and its part is not signed off, and a `tool:` row names a check that sign-off can't make and the step that stands in for it
- [eco/](eco/): the patches from which both parts' RTL, bench, model and cases are built, the six-channel part's cases, and release 1.5's change with its digests and make include
- [rx7/](rx7/): the derivative's patches, make includes, design files, notch pin order, views digest and lane proof, with its cases in `tests/cases/rx7`
- [tools/](tools/README.rst): the tools, their versions and which runs each step
- hand-off views: `make views` (six channels, `build/views`) and `make rx7-views` (seven, `build/rx7/build/views`), with the chip views in [abstract/](abstract/README.rst) and the notch pin orders in `flow/notch_pins.txt` and `rx7/notch_pins.txt` ([integration notes](doc/integration.rst#hand-off-views))
