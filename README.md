# Neman-KWS

Neman-KWS is a four-stream always-on keyword and event detector in IHP
SG13G2. A host codec writes 40 log-mel features per stream every 10 ms over
SPI; a delta temporal-convolution network (four causal layers of 48 channels
and a 16-class output layer) processes only the features that moved past a
threshold, and each stream drives a wake pin. The chip is one flat level,
`kws_chip`: a 56-pad ring, the core `kws_core`, eleven SRAM macros, memory
BIST through an IEEE 1149.1 TAP, and eight scan chains. It runs at 100 MHz
at the slow corner.

One RTL and one flow build two dies: `kws_chip`, whose L-shaped core keeps
its south-east corner free for a variant with a microphone ADC, and
`kws_chip_rect`, a rectangular derivative die with the same function, pads
and pad order, 8% smaller (`make DIE=kws_chip_rect ...`). From release 3.1
the L-shaped die is laid out once for a `clk` of 9.09 ns (110 MHz) and the
same layout is signed off at 10 ns (`signoff/kws_chip.toml`) and at 9.09 ns
(`signoff/kws_chip_110.toml`). The rectangular die stays a 100 MHz part.
Release 3.2 mends the order of a clear request against a frame start on
both dies: a frame that waits when `CONTROL.CLEAR` is registered now
always runs after the clear (interface, sections 6.1, 7.1 and 7.2).

![Routed kws_chip, release 3.2](doc/figures/kws_chip_final.png)

The picture shows the routed L-shaped die of release 3.2: weight macros
along the north edge, the two facing accumulator rows under them with the
accumulate datapath between, the history and layer-0 weight macros at the
south edge of the west arm, and the empty notch. The rectangular die is
in `doc/figures/kws_chip_rect_final.png`.

## State

No configuration is **signed off**. Release 3.2 was built by two clean
runs. `signoff-14` is a whole `make signoff` from a clean clone of commit
`0e7a30f`, both dies side by side at `THREADS=6`. Its rectangle is the
release build of `kws_chip_rect`. Its `kws_chip` sign-off run failed on
`parasitics`: the extractor left one net of the L-shaped layout
(`net7416`, eight pins) in two parts although its wires join every pin,
so the flow now checks the extracted layout for such nets and routes
them again (commit `3cf9419`), and the run was stopped. `signoff-15` is
`make signoff-kws_chip`, the L-shaped die alone with both of its
configurations, from a clean clone of commit `3cf9419` at `THREADS=8`.
The rectangle's layout does not change with that commit, since no net of
it is split. The results are listed below.

| Configuration | Layout | Clean run | Own steps | Sign-off | Open |
|---|---|---|---|---|---|
| `kws_chip` | L-shaped, laid out at 9.09 ns, timed at 10 ns | `signoff-15` | 40 of 40 | OPEN, 29 passed | `electrical` (MISO pad load) |
| `kws_chip_110` | the same layout at 9.09 ns | `signoff-15` | (the same steps) | OPEN, 28 passed | `electrical`; `slack`: the wake outputs at 9.09 ns, -0.541 ns |
| `kws_chip_rect` | rectangular, 10 ns | `signoff-14` | 33 of 33 | OPEN, 29 passed | `electrical` |

The L-shaped die's own steps include its power at both clocks, judged
by the rule of the specification (section 14.5), the fill timing and the
views at 10 ns, the write timing at both clocks and the split-net check.
`signoff-15` took 148 minutes. `signoff run --release` on the builds
(`release-11` to `release-13`) fails only on the open items, as the
release bars must with pending rows: `release-11` (the rectangle) and
`release-12` (`kws_chip`) fail on `electrical` alone with 30 checks
passed. `release-13` (`kws_chip_110`) was started on the same build
and stopped unfinished when the work landed.

Both die goals pass: 9,777,024 um2 against 9.78e6 and 8,975,520 um2
against 9.0e6.

The wake outputs of the 110 MHz grade cannot meet their 4 ns: at
9.09 ns the 16 mA pad into 5 pF and the `clk` input take 4.09 of the
4.79 ns that the budget leaves, and the rest cannot cover the way from
the south-west `clk` pad to the north wake pads. Four layouts were tried
for release 3.1 (specification, sections 14.2 and 14.3), and the layout
of release 3.2 misses by 0.541 ns. The miss stands in
`signoff/pending`, and a board that needs the full 4 ns runs `clk` at
100 MHz.

Release 3.2 changes the sequencer (`3879e50`), which no longer starts a
frame in the cycle after a clear request is registered. The bench test
`clears` fails 9 checks on the RTL before the change and passes after
it. The codes become `REVISION` 0x06 and IDCODE 0x64B57001 (L-shaped)
and 0x64B58001 (rectangle), so a host can tell whether the mend is in.
Both dies are laid out again, and their chain lists replace those of
releases 3.1 and 3.0 (run record Release 3.2). Each release is built by
`make signoff` at its own commit:

| Release | Part | Built from | Clean run | Verdict |
|---|---|---|---|---|
| 3.2 | `kws_chip`, L-shaped, 100 MHz | `3cf9419` | `signoff-15` | OPEN, `electrical` |
| 3.2 | `kws_chip`, L-shaped, 110 MHz | `3cf9419` | `signoff-15` | OPEN, `slack` (wake outputs) and `electrical` |
| 3.2 | `kws_chip_rect`, rectangular | `0e7a30f` | `signoff-14` | OPEN, `electrical` |
| 3.1 | `kws_chip`, L-shaped, 100 and 110 MHz | `f65a7d7` | `signoff-13` | OPEN, `electrical`; at 110 MHz also `slack` (wake outputs) |
| 3.0 | `kws_chip_rect`, rectangular | `1bbed18`, and again `f65a7d7` (equal layout) | `signoff-11`, `signoff-13` | OPEN, `electrical` |
| 3.0 | `kws_chip`, L-shaped | `1bbed18` | `signoff-11` | OPEN, `electrical` |
| 2.1 | `kws_chip`, as it ships | `5050596` (2.0 rebuilt, then the change) | `signoff-10` | OPEN, `electrical` |
| 2.0 | `kws_chip` | `da76aea` | `signoff-9` | OPEN, `electrical` |
| 1.2, 1.1, 1.0 | `kws_chip` | `4ed252d`, `da8480e`, `21a93b5` | `signoff-8`, `-6`, `-4` | OPEN, `electrical` |

The targets are listed below for the L-shaped die of release 3.1 at
100 MHz, the L-shaped die of release 3.2 at both clocks and the
rectangular die of release 3.2. Each figure comes from the run named in
its column unless the row names another.

| Target | Specification | 3.1 `kws_chip` at 100 MHz, `signoff-13` | 3.2 `kws_chip` at 100 MHz, `signoff-15` | 3.2 `kws_chip_110` at 110 MHz, `signoff-15` | 3.2 `kws_chip_rect`, `signoff-14` | Measured by |
|---|---|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | 6.000 (bench at 9.09 ns) | 6.000 | bench `workload`, figure `bench_column_cycles` |
| CLK at the slow corner, every mode | 10 ns (9.09 ns), 0.3/0.05 ns uncertainty, 5% derate | +0.227 setup, +0.115 hold | +0.369 setup, +0.117 hold | **-0.541** on the wake outputs (open); +0.291 every other path (`flow/path_classes.py`); +0.117 hold | +0.244 setup, +0.125 hold | sign-off `slack`, extracted, slow and fast |
| Same, with the metal fill | positive slack | +0.167 ns | +0.301 ns | -0.609 on the wake outputs; every other path positive | +0.194 ns | `make fill-timing`, `make fill-timing-100`, grounded fill |
| CLK insertion from the pad | under 3.5 ns | 2.659 mean, 2.780 max | 2.610 mean, 2.702 max | the same tree | 2.824 mean, 2.901 max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.247 ns | 0.203 ns | the same | 0.210 ns | `make flow-clock`, slow |
| Wake registers' branch | as early as the way allows | 0.920 ns | 0.928 ns | the same | 0.897 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 2.07% | 1.93% | the same | 1.24% | `make flow-hold` |
| Utilization at placement | 53% | 53.23% | 53.22% | the same | 53.11% | `make flow`, floorplan check |
| Die area | 9.78 mm2; 9.0 mm2 for the rectangle | 9.777 mm2 | 9.777 mm2 | 9.777 mm2 | 8.976 mm2 | sign-off `goals` |
| Idle, average at 400 frames/s | rule of specification 14.5 | 2.822, 2.849 mW | 2.713, 2.740 mW | 2.984, 3.011 mW | 2.787, 2.814 mW | `make power-use`, `power-grade`; against release 3.0 the move at 100 MHz is the idle clock tree's (1.828 against 1.776 mW) |
| Dense traffic, memory test | rule of specification 14.5 | 27.26, 64.85 mW | 27.21, 64.83 mW | 29.92, 71.35 mW | 27.34, 65.45 mW | `make power`, `power-grade`, `power-previous` |
| Static IR drop, 1.25 x heaviest workload | 2% per rail | 0.608% | 0.620% | 0.681% | 0.536% | `make ir` (memory test) |
| Static IR drop, sign-off | 1.6% | 0.480% | 0.496% | 0.546% | 0.423% | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 5.000 um | 5.000 um | the same | 5.000 um | `make check-tm2` |
| Memory BIST on the final netlist | under 12,000 cycles | 10,285 | 10,285 (sign-off `gatesim`) | 10,314 | 10,285 | `make gatesim` at the die's grade |
| Scan chains | 8, balanced within one flop | 4 of 907, 4 of 906, flush and random pass | the same | the same | the same | `make gatesim` |
| Signals on Metal1 to Metal5 | yes | yes | yes | yes | yes | sign-off `routing` |
| Instances | about 30,000 (estimate) | 36,920 synthesized, 49,647 final | 37,223 synthesized, 49,590 final | the same | 37,100, 49,001 | sign-off figures |
| DRC, LVS, antennas | clean | pass, stricter antenna deck 0 | pass, stricter antenna deck 0 | the same | pass, stricter antenna deck 0 | sign-off, `make antenna-strict` |
| Extra DRC rules of the kit | clean | 0 (`drc-extra-8`) | 0 (`drc-extra-11`) | the same GDS | 0 (`drc-extra-10`) | `make drc-extra` |
| Parasitics of every loaded net | complete | pass | pass | pass | pass | sign-off `parasitics` |
| Equivalence, crossings, gate-level benches | pass | pass | pass | pass | pass | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.08/95.28%, 27/30, 20/20 | 99.08/95.28%, 27/30, 20/20 | 99.08/95.28%, 27/30, 19/20 | 99.08/95.28%, 27/30, 20/20 | sign-off `coverage`, `mutants` |
| MISO load | 10 pF | **open**, 10.25 pF on the pad pin | **open** | **open** | **open** | sign-off `electrical` |
| CI | within 20 minutes | 12 min 8 s (`ci-29`) | 19 min 21 s, 28 checks of both dies and the 110 MHz configuration (`ci-31`, beside two sign-off runs) | | | `.ci/run`, clean clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Every target below builds `kws_chip` in `build/`; with
`DIE=kws_chip_rect` it builds the rectangular die in `build/rect/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: for `kws_chip` the model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants), the write-timing count at both clocks and its negative run, the split-net check on its written case; for both dies the flow through placement with the floorplan check and its negative runs, the check of the IR sources, equivalence of the placed netlist to the RTL and the early sign-off; for `kws_chip_rect` its bench runs, which check its codes, and its reset check; for the 110 MHz grade its design description's check, the function group and the early sign-off on the L-shaped die's placement |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis with the die's defines |
| `make flow` | Floorplan, pads, power grid, spare cells, scan, placement, revision cells, report, picture and floorplan check |
| `make flow-final` | Clock trees, routing, ECO (with a new route for any net that the extractor leaves in parts) and the final views, with the clock and hold checks |
| `make flow-final-check` | The outline, chains, spare set, spare gating, revision cells and cells without a load on the final layout |
| `make gds`, `make check-tm2`, `make antenna-strict` | GDS with seal ring and fill kept off the clock and wake wires, and its own checks |
| `make power`, `make ir`, `make power-use`, `make power-previous`, `make power-grade` | Workload power and IR drop at the die's clock, idle and average at the use rate; the 100 MHz figures (`power-100`, `power-use-100`) judged against releases 1.0, 2.1 and, with the 110 MHz figures, by the grade's rule against release 3.0 |
| `make fill-timing`, `make fill-timing-100` | Timing with the GDS fill drawn into a copy of the routed database, at the die's clock and at 10 ns |
| `make gatesim` | Memory test, fault bench and scan shift (flush and random) on the routed netlist |
| `make views`, `make views-100` | Hand-off views: GDS, LEF, Liberty (slow, typical, fast), netlists with and without supplies, SPEF and the SDC of each mode, each read back against its source; at the die's clock, and at 10 ns |
| `make doc-scan`, `make doc-spares`, `make doc-pinout`, `make doc-picture` | The chain list, spare and revision cell list, pinout and picture of the die, generated from its layout into `doc/` |
| `make drc-extra` | The kit's extra DRC rules on the die's GDS, a run of its own of about an hour |
| `make eco-report`, `make eco-frozen` | For a metal-only change: its cells and rerouted nets against its bounds, and its frozen table (`flow/eco.mk`, `flow/eco_route.tcl`) |
| `make write-edges` | The `clk` edge on which each write of `WAKE` in the bench runs takes effect, at 10 and 9.09 ns |
| `make proofs` | The proofs that three surviving mutants change no port (outside `make signoff`) |
| `make signoff` | Both dies from a clean checkout, side by side: everything above but `drc-extra` and `proofs`, with the negative run of each own check, and the sign-off runs of the three configurations (`signoff/kws_chip.toml`, `signoff/kws_chip_110.toml`, `signoff/kws_chip_rect.toml`), one at a time |
| `make signoff-kws_chip`, `make signoff-kws_chip_rect` | The same for one die alone |

Releases 3.1, 3.0, 2.1 and 2.0 are rebuilt by `git checkout f65a7d7`,
`1bbed18`, `5050596` or `da76aea` and `make signoff` there. The L-shaped
die is built for its 110 MHz grade (`CLK_PERIOD` 9.09 in the Makefile)
and signed off at both clocks. `build/` is a link to a folder outside
the checkout and is never committed.

The scripts of a metal-only change (`flow/eco_route.tcl`,
`flow/eco_report.py`, `flow/eco_frozen.py` and `flow/eco.mk`) stay in the
tree for the next such change, outside `make signoff` and CI. They last
ran for release 2.1's change of the metal layers of release 2.0, which
`make signoff` at commit `5050596` applies with its patches in `eco/`.
Release 3.2 needed no such change, because both dies were laid out
again from the RTL.

## Documents

The specification (`doc/spec.rst`, with the rectangular die in section
9.5, the spare and revision cells in section 13 and the 110 MHz grade in
section 14), the interface with
pins, protocol, registers, the TAP instructions and the test procedures
(`doc/interface.rst`), the integration datasheet of both dies with their
pinouts, supplies, board loads, power and hand-off views
(`doc/integration.rst`, `doc/pinout.rst`, `doc/pinout_rect.rst`), the
design review table (`doc/design_review.rst`), and each die's chain list
(`doc/scan_chains.rst`, `doc/scan_chains_rect.rst`) and spare and
revision cell list (`doc/spare_cells.rst`, `doc/spare_cells_rect.rst`),
generated from the layouts of release 3.2, describe the design. `runs/`
keeps the table of runs and a record of each run that decided something.
`signoff/pending` lists what is not met.

## Open

- `slack` of `kws_chip_110`: the wake outputs miss their 4 ns budget at
  9.09 ns by 0.541 ns (0.609 ns with the fill). The 16 mA pad
  into 5 pF and the `clk` input take 4.09 of the 4.79 ns that the budget
  leaves, and the rest cannot cover the way from the south-west `clk`
  pad to the north wake pads; no pad of the kit is faster into 5 pF, and
  an earlier launch would move the pins a cycle at the board. Four
  layouts were tried for release 3.1 (specification, sections 14.2 and
  14.3). Listed in `signoff/pending`; a board that needs the full 4 ns
  runs `clk` at 100 MHz, where the pins keep +0.369 ns.
- `electrical`, every configuration: the MISO pad carries the
  specification's 10 pF board load plus its own 0.25 pF, while every
  tri-state and bidirectional pad of the kit has delay tables only up to
  10 pF. MISO is still valid 8.5 ns after SCK falls, 6.2 ns inside its
  15 ns budget. Listed in `signoff/pending`; a board load of at most
  9.74 pF stays inside the tables (run record Electrical check on the
  MISO pad).
- The extractor left one net of the L-shaped layout in two parts
  although its wires join every pin. The flow now routes such nets again
  and fails if one stays split, but why the extractor dropped that wire
  piece was not found, so another layout can meet it again.
- The rectangle of release 3.2 was built by `signoff-14` at `0e7a30f`;
  the flow of `3cf9419` gives the same final DEF for it (working build),
  but no clean run of the rectangle was made from `3cf9419`.
- The bench test `clears` judges the order of a clear and a frame by the
  history and the wake pins. It never reads `STATUS.BUSY` in the idle
  cycle between two frames, sweeps streams 0 and 1 only, and finds the
  start of a frame behind a clear from the length of a like frame
  measured after another frame.
- The write timing of `WAKE` was only ever seen on `clk` edge 4, at both
  clocks: the late outcome of the synchronizer (edge 5) cannot occur in a
  simulation without delays, and a write path one cycle late would pass
  the bench (run record Write latency of WAKE in clk edges).
- The change of release 3.2 was not put to a fresh design review, since
  it changes no part of the architecture. The review of the 110 MHz plan
  came after the four trial layouts of release 3.1, not before them.
- The power rule of the grade was revised once after the review (rows
  H5 and H6) and before any power run of the grade's layout. Its dense
  figure is taken over a window of 2,000 cycles, because the power
  analysis weighs the macros' clock energy by independent enable duties,
  which in a window of fixed length would fall with the period at equal
  accesses.
- Fill is timed as grounded metal, the conservative case for setup.
  Floating fill and crosstalk are not analysed.
- Three mutants still survive the chip bench: the held access flag of
  `u_acc3`, the `near_write` term of the engine's gate enable and the
  `!sum_we` term. `make proofs` proves by miter that none changes a port
  or a register readable over SPI (the last under the interface's spacing
  of host requests, which is assumed); the proofs ran on release 2.0's
  RTL (`proofs-2`), whose modules in question are unchanged.
- No scan patterns are generated for either die, and scan capture runs
  at 25 MHz, so no logic is tested at speed.
- The frame-end against memory-test-start window is documented as
  order-free rather than fixed.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 37,223 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
- `release-13`, the release bars of `kws_chip_110` on `signoff-15`'s
  build, was stopped unfinished.
