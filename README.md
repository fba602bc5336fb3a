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

Release 1.1 is built from commit `da8480e`. It puts 24 more clock gates
on the register groups that wait between frames (specification, section
5.1), which cuts idle power, and so the average power at the use rate, to
8% of release 1.0's. Release 1.0 stays built from commit `21a93b5`. The
RTL of release 1.1 is frozen at commit `57ac634`; the commits after it
up to `da8480e` change the layout scripts, the sign-off configuration,
tests and documents, and the commits after `da8480e` change records and
documents only.

Neither release is **signed off**. For release 1.1 the whole run of `make
signoff` from a clean checkout (`signoff-6`, 63 minutes at `THREADS=8`)
ends `SIGNOFF OPEN`, with 28 checks passed, all 27 of the project's own
steps passed, and one check open: `electrical`, on the MISO
pad load, which the kit's tri-state pads cannot meet (see Open). It is
listed in `signoff/pending`. `signoff run --release` on the same build
(`release-2`) passes 29 checks and fails on that open item alone, as the
release bars must (run record Release 1.1). Release 1.0 ended the same
way (`signoff-4`, `release-1`).

The targets are listed below for both releases. Each figure comes from
the run named in its column unless the last column names another.

| Target | Specification | Release 1.0, `signoff-4` | Release 1.1, `signoff-6` | Measured by |
|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| Delta to first rewritten row | 5 cycles (limit 7) | 5 in every layer | 5 in every layer | `make unit` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.152 ns setup, +0.117 ns hold | +0.244 ns setup, +0.113 ns hold | sign-off `slack`, extracted, slow and fast corners |
| Same, with the metal fill | positive slack | +0.039 ns setup, +0.122 ns hold | +0.129 ns setup, +0.114 ns hold | `make fill-timing`, grounded fill |
| CLK insertion from the pad | under 3.5 ns | 2.535 ns mean, 2.637 ns max | 2.864 ns mean, 2.959 ns max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.178 ns | 0.220 ns | `make flow-clock`, slow |
| Wake registers' branch | about 1.3 ns | 0.898 ns | 0.966 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 1.62% | 1.78% | `make flow-hold` |
| Utilization over the L core | 53% | 52.90% placed, 53.7% final | 52.92% placed, 53.9% final | `make flow`, sign-off `placement` |
| Die area | at most 9.78 mm2 | 9.777 mm2 | 9.777 mm2 | sign-off `goals` |
| Idle power | at most half of release 1.0's | 32.69 mW | 2.71 mW (8.3%) | `make power-use power-targets`, typical corner |
| Average at 400 frames/s, events | reported against release 1.0's | 32.71 mW | 2.74 mW (8.4%) | same |
| Dense traffic and memory test | within 2% of release 1.0's | 48.02 and 72.61 mW | 27.22 mW (57%) and 64.86 mW (89%) | `make power power-targets` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.654% (VDD, memory test) | 0.619% (VDD, memory test) | `make ir` |
| Static IR drop, sign-off, memory test only | 1.6% | 0.518% (VDD, 73.07 mW) | 0.489% (VDD, 65.38 mW) | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.000 um | closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,285 | 10,285 | `make gatesim` on the routed netlist |
| Signals on Metal1 to Metal5 | yes | yes | yes | sign-off `routing`, floorplan check |
| Scan chains | 8, balanced within one flop | 890 or 891 flops, one lockup latch | 891 or 892 flops, one lockup latch | `make gatesim`, flush and random patterns |
| Instances | about 30,000 (estimate) | 36,516 after synthesis, 46,576 standard cells final | 37,064 after synthesis, 48,290 standard cells final | sign-off figure `synth_cells`, final report |
| DRC, LVS | clean | pass (main and density rules) | pass (main and density rules) | sign-off |
| Extra DRC rules of the kit | clean | 15 markers (Slt.c, pad connections) | 0 markers | `make drc-extra`, run record Extra DRC rules |
| Antennas | clean | pass, stricter deck 0 violations | pass, stricter deck 0 violations | sign-off `antenna`, `make antenna-strict` |
| Crossings, equivalence, gate-level benches, coverage | pass | pass | pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 (19 with the chip bench alone) | sign-off `mutants` |
| MISO load | 10 pF | 10.25 pF on the pad pin, **open** | 10.25 pF on the pad pin, **open** | sign-off `electrical` |
| CI | within 20 minutes | 5 min 47 s | 5 min 51 s | `.ci/run`, fresh clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants), the flow through placement with its floorplan check and the check's negative test, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis into `build/synth/` |
| `make flow` | Floorplan, pads, power grid, scan, placement, report, picture and floorplan check in `build/flow/` |
| `make flow-final` | Clock trees, routing, ECO and the final views, with the clock and hold checks |
| `make gds` | GDS with bond pads, seal ring and fill kept off the clock wires |
| `make power`, `make ir` | Activity of the three workloads on the routed netlist, and the IR-drop check |
| `make power-use`, `make power-targets` | Idle power, frame energy and the average at the use rate, by group and unit, and the judgement against release 1.0 |
| `make gate-idle` | The idle gating bench on the RTL: every clock gate closed and every macro idle between host actions |
| `make fill-timing` | Timing with the GDS fill drawn into a copy of the routed database |
| `make antenna-strict` | The kit's antenna deck, made stricter, on the GDS |
| `make drc-extra` | The kit's extra DRC rules on the GDS, a run of its own of over an hour |
| `make gatesim` | Memory test, fault bench and scan shift (flush and random) on the routed netlist |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlists with and without supplies, SPEF and the SDC of each mode, each read back against its source |
| `make signoff` | Everything above but `drc-extra` from a clean checkout, with the negative run of each own check, then the whole sign-off run |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`), the interface with pins, protocol,
registers, the TAP instructions and the test procedures
(`doc/interface.rst`), the integration datasheet with the pinout, supplies,
board loads, power at idle and in use and hand-off views
(`doc/integration.rst`), the design review table (`doc/design_review.rst`)
and the scan chain list for test (`doc/scan_chains.rst`, generated from the
layout) describe the design. `runs/` keeps the table of runs and a record of
each run that decided something. `signoff/pending` lists what is not met.

## Open

- `electrical`: the MISO pad carries the specification's 10 pF board load
  plus its own 0.25 pF, while every tri-state and bidirectional pad of the
  kit has delay tables only up to 10 pF. MISO is still valid 8.5 ns after
  SCK falls, 6.2 ns inside its 15 ns budget. Listed in `signoff/pending`;
  a board load of at most 9.74 pF stays inside the tables (run record
  Electrical check on the MISO pad).
- Fill is timed as grounded metal, the conservative case for setup.
  Floating fill and crosstalk are not analysed. The fill keeps 2 um from
  the clock wires, which still gain 5% of capacitance from it.
- Four mutants survive the chip bench, which is locked for this release:
  a held access flag, which only costs power and which the gating bench
  catches; an equivalent term of the engine's gate enable; an inverted
  ring slot bit of the sequencer; and the `!sum_we` survivor of release
  1.0 (run record Clock gates of release 1.1).
- Scan shift draws 3% more than in release 1.0, since `scan_en` opens
  every gate; it is no target and stays the lightest workload.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 37,064 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
