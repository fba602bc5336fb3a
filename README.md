# Neman-KWS

Neman-KWS is a four-stream always-on keyword and event detector in IHP
SG13G2. A host codec writes 40 log-mel features per stream every 10 ms over
SPI; a delta temporal-convolution network (four causal layers of 48 channels
and a 16-class output layer) processes only the features that moved past a
threshold, and each stream drives a wake pin. The chip is one flat level,
`kws_chip`: a 56-pad ring, the core `kws_core`, eleven SRAM macros, memory
BIST through an IEEE 1149.1 TAP, and eight scan chains. It runs at 100 MHz
at the slow corner.

From release 3.0 one RTL and one flow build two dies: `kws_chip`, whose
L-shaped core keeps its south-east corner free for a variant with a
microphone ADC, and `kws_chip_rect`, a rectangular derivative die with the
same function, pads and pad order, 8% smaller. They differ only in the
outline and the IDCODE part number (`make DIE=kws_chip_rect ...`).

![Routed kws_chip, release 3.0](doc/figures/kws_chip_final.png)

The picture shows the routed L-shaped die of release 3.0: weight macros
along the north edge, the two facing accumulator rows under them with the
accumulate datapath between, the history and layer-0 weight macros at the
south edge of the west arm, and the empty notch. The rectangular die is
in `doc/figures/kws_chip_rect_final.png`.

## State

Neither die is **signed off**. `signoff-11` is a whole `make signoff`
from a clean clone of commit `1bbed18`, both dies side by side, 69
minutes at `THREADS=6` each. Both sign-off runs end `SIGNOFF OPEN` with
29 checks passed, open on `electrical` alone: the MISO pad load, which
no tri-state pad of the kit can carry (see Open), listed in
`signoff/pending` for each die. `kws_chip` passed all 33 own steps;
`kws_chip_rect` passed 32, `power-previous` failing on a fixed bound
that the judgement of commit `fed7f9e` replaced, and that judgement
passes on the same build (run record Release 3.0). Both die-area goals
pass: 9,777,024 um2 against 9.78e6 and 8,975,520 um2 against 9.0e6.
`signoff run --release` on each die's build (`release-6`, `release-7`)
passes 30 checks, the record of figures (20 of 20) among them, and fails
on `electrical` alone, as the release bars must with a pending row.
Later commits change the power judgement against release 2.1, let the
two dies' sign-off runs take turns, and give the rectangle's south pair
its order from the settings (the same macro places); the rest are
documents and records.

Release 3.0 merges release 2.1's function, which was a metal-only change
of release 2.0, into the RTL (commit `9e1d167`, its trees equal to the
patched copies), with the codes 0x05 and version 5, a spare register at
0x0F and a base for the next metal-only change in which every spare flop
can take a function. The RTL was frozen at commit `8222ab7`; one later
change (`6af4f6d`) followed a power report. Each release is built by
`make signoff` at its own commit:

| Release | Part | Built from | Clean run | Verdict |
|---|---|---|---|---|
| 3.0 | `kws_chip`, L-shaped | `1bbed18` | `signoff-11` | OPEN, `electrical` |
| 3.0 | `kws_chip_rect`, rectangular | `1bbed18` | `signoff-11` | OPEN, `electrical` |
| 2.1 | `kws_chip`, as it ships | `5050596` (2.0 rebuilt, then the change) | `signoff-10` | OPEN, `electrical` |
| 2.0 | `kws_chip` | `da76aea` | `signoff-9` | OPEN, `electrical` |
| 1.2, 1.1, 1.0 | `kws_chip` | `4ed252d`, `da8480e`, `21a93b5` | `signoff-8`, `-6`, `-4` | OPEN, `electrical` |

The targets are listed below for release 2.1 and the two dies of 3.0.
Each figure comes from the run named in its column unless the row names
another.

| Target | Specification | 2.1, `signoff-10` | 3.0 `kws_chip`, `signoff-11` | 3.0 `kws_chip_rect`, `signoff-11` | Measured by |
|---|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | 6.000 | bench `workload`, figure `bench_column_cycles` |
| CLK at the slow corner, every mode | 10 ns, 0.3/0.05 ns uncertainty, 5% derate | +0.167 setup, +0.114 hold | +0.182 setup, +0.115 hold | +0.400 setup, +0.117 hold | sign-off `slack`, extracted, slow and fast |
| Same, with the metal fill | positive slack | +0.034 ns | +0.115 ns | +0.189 ns | `make fill-timing`, grounded fill |
| CLK insertion from the pad | under 3.5 ns | 2.778 mean, 2.891 max | 2.710 mean, 2.808 max | 2.782 mean, 2.896 max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.228 ns | 0.207 ns | 0.228 ns | `make flow-clock`, slow |
| Wake registers' branch | about 1.3 ns | 0.943 ns | 0.938 ns | 0.907 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 1.46% | 1.14% | 1.37% | `make flow-hold` |
| Utilization at placement | 53% | 53.24% | 53.20% | 53.09% | `make flow`, floorplan check |
| Die area | 9.78 mm2; 9.0 mm2 for the rectangle | 9.777 mm2 | 9.777 mm2 | 8.976 mm2 | sign-off `goals` |
| Idle, average at 400 frames/s | within 2% of 2.1, or explained | 2.752, 2.780 mW | 2.662, 2.688 mW | 2.912, 2.939 mW | `make power-use`, `power-previous`; the moves are the idle clock tree's (1.776 and 2.024 mW against 1.866), the rest within 0.1% |
| Dense traffic, memory test | within 2% of 2.1 | 27.53, 65.41 mW | 27.16, 65.13 mW | 27.50, 65.60 mW | `make power`, `power-previous` |
| Static IR drop, 1.25 x heaviest workload | 2% per rail | 0.647% | 0.614% | 0.592% | `make ir` (memory test) |
| Static IR drop, sign-off | 1.6% | 0.512% | 0.486% | 0.468% | sign-off `ir`, sources checked by `make power-sources` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 5.000 um | 5.000 um | 5.000 um | `make check-tm2` |
| Memory BIST on the final netlist | under 12,000 cycles | 10,285 | 10,285 | 10,285 | `make gatesim` |
| Scan chains | 8, balanced within one flop | 8 of 906 | 4 of 907, 4 of 906, flush and random pass | the same | `make gatesim` |
| Spare flops that can take a function | -- | 24 of 100 | 100 of 100 | 100 of 100 | floorplan check `spare_scan` |
| Cells without a load | none | 1 (`rebuffer5`) | 0 | 0 | floorplan check `unloaded` |
| Signals on Metal1 to Metal5 | yes | yes | yes | yes | sign-off `routing` |
| Instances | about 30,000 (estimate) | 36,950 synthesized, 49,125 final | 36,972, 48,712 | 36,949, 48,757 | sign-off figures |
| DRC, LVS, antennas | clean | pass | pass, stricter antenna deck 0 | pass, stricter antenna deck 0 | sign-off, `make antenna-strict` |
| Extra DRC rules of the kit | clean | 0 (`drc-extra-5`) | 0 (`drc-extra-6`) | 0 (`drc-extra-7`) | `make drc-extra` on the GDS of `signoff-11` |
| Equivalence, crossings, gate-level benches | pass | pass | pass | pass | sign-off |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.08/95.27%, 27/30, 20/20 | 99.08/95.28%, 27/30, 20/20 | the same | sign-off `coverage`, `mutants` |
| MISO load | 10 pF | **open** | **open**, 10.25 pF on the pad pin | **open**, the same | sign-off `electrical` |
| CI | within 20 minutes | 8 min 55 s | 8 min 52 s, 21 checks of both dies (`ci-26`) | | `.ci/run`, clean clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. Every target below builds `kws_chip` in `build/`; with
`DIE=kws_chip_rect` it builds the rectangular die in `build/rect/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: for `kws_chip` the model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants); for both dies the flow through placement with the floorplan check and its negative runs, the check of the IR sources, equivalence of the placed netlist to the RTL and the early sign-off; for `kws_chip_rect` its bench runs, which check its codes, and its reset check |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis with the die's defines |
| `make flow` | Floorplan, pads, power grid, spare cells, scan, placement, revision cells, report, picture and floorplan check |
| `make flow-final` | Clock trees, routing, ECO and the final views, with the clock and hold checks |
| `make flow-final-check` | The outline, chains, spare set, spare gating, revision cells and cells without a load on the final layout |
| `make gds`, `make check-tm2`, `make antenna-strict` | GDS with seal ring and fill kept off the clock and wake wires, and its own checks |
| `make power`, `make ir`, `make power-use`, `make power-previous` | Workload power and IR drop, idle and average at the use rate, judged against release 2.1 |
| `make fill-timing` | Timing with the GDS fill drawn into a copy of the routed database |
| `make gatesim` | Memory test, fault bench and scan shift (flush and random) on the routed netlist |
| `make views` | Hand-off views: GDS, LEF, Liberty (slow, typical, fast), netlists with and without supplies, SPEF and the SDC of each mode, each read back against its source |
| `make doc-scan`, `make doc-spares`, `make doc-pinout`, `make doc-picture` | The chain list, spare and revision cell list, pinout and picture of the die, generated from its layout into `doc/` |
| `make drc-extra` | The kit's extra DRC rules on the die's GDS, a run of its own of about an hour |
| `make eco-report`, `make eco-frozen` | For a metal-only change: its cells and rerouted nets against its bounds, and its frozen table (`flow/eco.mk`, `flow/eco_route.tcl`) |
| `make proofs` | The proofs that three surviving mutants change no port (outside `make signoff`) |
| `make signoff` | Both dies from a clean checkout, side by side: everything above but `drc-extra` and `proofs`, with the negative run of each own check, and the sign-off run of each die's configuration (`signoff/kws_chip.toml`, `signoff/kws_chip_rect.toml`) |

Release 2.1 and 2.0 are rebuilt by `git checkout 5050596` or `da76aea`
and `make signoff` there. `build/` is a link to a folder outside the
checkout and is never committed.

## Documents

The specification (`doc/spec.rst`, with the rectangular die in section
9.5 and the spare and revision cells in section 13), the interface with
pins, protocol, registers, the TAP instructions and the test procedures
(`doc/interface.rst`), the integration datasheet of both dies with their
pinouts, supplies, board loads, power and hand-off views
(`doc/integration.rst`, `doc/pinout.rst`, `doc/pinout_rect.rst`), the
design review table (`doc/design_review.rst`), and each die's chain list
(`doc/scan_chains.rst`, `doc/scan_chains_rect.rst`) and spare and
revision cell list (`doc/spare_cells.rst`, `doc/spare_cells_rect.rst`),
generated from the layouts of `signoff-11`, describe the design. `runs/`
keeps the table of runs and a record of each run that decided something.
`signoff/pending` lists what is not met.

## Open

- `electrical`, both dies: the MISO pad carries the specification's 10 pF
  board load plus its own 0.25 pF, while every tri-state and bidirectional
  pad of the kit has delay tables only up to 10 pF. MISO is still valid
  8.5 ns after SCK falls, 6.2 ns inside its 15 ns budget. Listed in
  `signoff/pending`; a board load of at most 9.74 pF stays inside the
  tables (run record Electrical check on the MISO pad).
- The rectangle's `power-previous` step failed in `signoff-11` on the
  bound of its commit and passed on the same build with the judgement of
  `fed7f9e`; no whole clean run was made at a later commit.
- Idle power moved between 2.65 and 2.91 mW over seven builds of
  release 3.0, all of it in the free-running clock tree, since synthesis
  and the tree builder give different results for the same sources
  (synthesis gave 37,094 cells in a working build and 37,006 in
  `signoff-11`), so a rebuild does not repeat the figures of a run.
- Fill is timed as grounded metal, the conservative case for setup.
  Floating fill and crosstalk are not analysed.
- Three mutants still survive the chip bench: the held access flag of
  `u_acc3`, the `near_write` term of the engine's gate enable and the
  `!sum_we` term. `make proofs` proves by miter that none changes a port
  or a register readable over SPI (the last under the interface's spacing
  of host requests, which is assumed); the proofs ran on release 2.0's
  RTL (`proofs-2`), whose modules in question are unchanged. The
  sign-off command counts the three as survivors.
- The bench's SCK edges fall on `clk` edges, so only one outcome of the
  SPI synchronizer (the write on `clk` edge 4 of interface section 4) is
  exercised, and the phase is not swept.
- No scan patterns are generated for either die.
- The frame-end against memory-test-start window is documented as
  order-free rather than fixed.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 36,972 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
