# Neman-KWS

Neman-KWS is a four-stream always-on keyword and event detector in IHP
SG13G2. A host codec writes 40 log-mel features per stream every 10 ms over
SPI; a delta temporal-convolution network (four causal layers of 48 channels
and a 16-class output layer) processes only the features that moved past a
threshold, and each stream drives a wake pin. The chip is one flat level,
`kws_chip`: a 56-pad ring, the core `kws_core`, eleven SRAM macros, an
L-shaped core with the south-east corner left free, memory BIST through an
IEEE 1149.1 TAP, and eight scan chains. It runs at 100 MHz at the slow corner.

![Routed kws_chip](doc/figures/kws_chip_final.png)

The picture shows the routed chip: weight macros along the north edge, the
two facing accumulator rows under them with the accumulate datapath between,
the history and layer-0 weight macros at the south edge of the west arm, and
the empty notch at the south-east.

## State

Release 1.0 is built from commit `21a93b5`. The design is **not signed
off**: the whole run of `make signoff` from a clean checkout at that
commit (`signoff-4`, 56 minutes at `THREADS=8`) ends `SIGNOFF OPEN`, with
28 checks passed, all 21 of the project's own steps passed, and one
check open. That check is `electrical`, on the MISO pad load, which the
kit's tri-state pads cannot meet (see Open). It is listed in
`signoff/pending`. `signoff run --release` on the same build
(`release-1`) passes 29 checks and fails on that open item alone, as
the release bars must (run record Release 1.0). Later commits change
records and documents only, and the name of one negative run's report.
The RTL has been frozen since commit `081a8fe`. Every figure below
comes from `signoff-4` unless its row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| Delta to first rewritten row | 5 cycles (limit 7) | 5 in every layer | `make unit` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.152 ns setup, +0.117 ns hold | sign-off `slack`, extracted, slow and fast corners |
| Same, with the metal fill | positive slack | +0.039 ns setup, +0.122 ns hold (grounded fill) | `make fill-timing` |
| CLK insertion from the pad | under 3.5 ns | 2.535 ns mean, 2.637 ns max (slow) | `make flow-clock` |
| Register skew | 0.6 ns | 0.178 ns (slow) | `make flow-clock` |
| Wake registers' branch | about 1.3 ns | 0.898 ns (slow) | `make flow-clock` |
| Hold buffers | under 8% of cell area | 1.62% | `make flow-hold` |
| Utilization over the L core | 53% | 52.90% placed, 53.7% final | `make flow` |
| Die area | at most 9.78 mm2 | 9.777 mm2 | sign-off `goals` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.654% (VDD, memory test, 72.6 mW) | `make ir` |
| Static IR drop, sign-off, memory test only | 1.6% | 0.518% (VDD, 73.07 mW) | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,285 from the TAP update to DONE (run 10,244) | `make gatesim` on the routed netlist |
| Signals on Metal1 to Metal5 | yes | yes | sign-off `routing`, floorplan check |
| Scan chains | 8, balanced within one flop | 8 chains of 890 or 891 flops, one lockup latch, flush and random patterns pass | `make gatesim` |
| Instances | about 30,000 (estimate) | 36,516 after synthesis, 46,576 standard cells final | sign-off figure `synth_cells`, final report |
| DRC, LVS | clean | sign-off `drc` (main and density rules) and `lvs` pass | sign-off |
| Antennas | clean | sign-off `antenna` passes; the kit's deck made stricter finds 0 violations | `make antenna-strict` |
| Crossings, equivalence, gate-level benches, coverage, mutants | pass | pass; mutants 27 of 30 and 20 of 20 in control | sign-off |
| MISO load | 10 pF | 10.25 pF on the pad pin, over the 10 pF end of the pad's tables | sign-off `electrical`, **open** |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, unit benches and their negative run, the four-state reset check, the sign-off function group (lock, design, bench, coverage, mutants), the flow through placement with its floorplan check and the check's negative test, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis into `build/synth/` |
| `make flow` | Floorplan, pads, power grid, scan, placement, report, picture and floorplan check in `build/flow/` |
| `make flow-final` | Clock trees, routing, ECO and the final views, with the clock and hold checks |
| `make gds` | GDS with bond pads, seal ring and fill |
| `make power`, `make ir` | Activity of the three workloads on the routed netlist, and the IR-drop check |
| `make fill-timing` | Timing with the GDS fill drawn into a copy of the routed database |
| `make antenna-strict` | The kit's antenna deck, made stricter, on the GDS |
| `make gatesim` | Memory test, fault bench and scan shift (flush and random) on the routed netlist |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlists with and without supplies, SPEF and the SDC of each mode, each read back |
| `make signoff` | Everything above from a clean checkout, with the negative run of each own check, then the whole sign-off run |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`), the interface with pins, protocol,
registers, the TAP instructions and the test procedures
(`doc/interface.rst`), the integration datasheet with the pinout, supplies,
board loads, power and hand-off views (`doc/integration.rst`), the design
review table (`doc/design_review.rst`) and the scan chain list for test
(`doc/scan_chains.rst`, generated from the layout) describe the design.
`runs/` keeps the table of runs and a record of each run that decided
something. `signoff/pending` lists what is not met.

## Open

- `electrical`: the MISO pad carries the specification's 10 pF board load
  plus its own 0.25 pF, while every tri-state and bidirectional pad of the
  kit has delay tables only up to 10 pF. MISO is still valid 8.1 ns after
  SCK falls, 6.6 ns inside its 15 ns budget. Listed in `signoff/pending`; a board load of at
  most 9.74 pF stays inside the tables (run record Electrical check on the
  MISO pad).
- The kit's extra DRC rules were not run; the sign-off configuration
  leaves them out.
- Fill is timed as grounded metal, the conservative case for setup.
  Floating fill and crosstalk are not analysed. The wake outputs keep the
  thinnest margin with fill (+0.039 ns), since the fill is not kept off
  the clock nets.
- Three mutants survive the chip bench (`mac_engine.sv:570`,
  `delta_encoder.sv:349`, `kws_clock_gate.sv:12`); unit benches catch
  each of them, but sign-off does not run unit benches (run record Bench,
  coverage and mutants).
- The activation's scaled value (102 of 25,159 compare points) is
  compared on 20,000 random cycles, not proved, in sign-off's `rtl`
  check.
