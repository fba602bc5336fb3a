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

The picture shows the routed chip of release 2.0: weight macros along the
north edge, the two facing accumulator rows under them with the
accumulate datapath between, the history and layer-0 weight macros at the
south edge of the west arm, and the empty notch at the south-east. The 25
spare-cell groups, 33 by 15 um each, stand in five columns over the L
(specification, section 13.2).

## State

Release 2.0 is a new base. Its RTL holds the function of release 1.2
(the wake confirmation of ECO 1), and its layout, built from RTL by the
release flow, carries 550 spare cells in 25 groups and 31
metal-programmable constant bits (`REVISION` 0x03, the IDCODE version 3
and manufacturer field, and a spare register at 0x0E), so that the next
functional change can be made in the metal layers alone (specification,
section 13; run record Release 2.0). The RTL was frozen at commit
`318b41d`, after the merged design, its model and its bench passed. One
later RTL commit, `b91edcc`, makes the constants' tie nets vectors; it
was made on a wrong diagnosis of a stop of the power flow's activity
reader (run record Release 2.0, section 1) and changes no function.

Release 2.0 is built from commit `da76aea`. Later commits change documents
and records, the two scripts that generate the chain list and the
spare-cell list, the report names of two negative checks and the file list
of one proof, none of which changes the layout. Each earlier release is
rebuilt from its own commit with `make signoff`: release 1.2 from
`4ed252d` (release 1.1 rebuilt, then ECO 1 on it), release 1.1 from
`da8480e` and release 1.0 from `21a93b5`.

No release is **signed off**. `signoff-9` is a whole `make signoff` from a
clean checkout of commit `da76aea` (59 minutes at `THREADS=8`). All 31 own
steps passed, among them the final floorplan check of the spare and
revision cells with its negative run, and the power judgement within 2% of
release 1.2. The sign-off command ends `SIGNOFF OPEN` with 28 checks
passed, open on `electrical` alone, the MISO pad load that the kit's
tri-state pads cannot meet (see Open), listed in `signoff/pending`.
`signoff run --release` on the same build (`release-4`, 19 minutes) passes
29 checks, the record of figures among them, and fails on `electrical`
alone, as the release bars must with a pending row.

The targets are listed below for releases 1.2 and 2.0. Each figure comes
from the run named in its column unless the last column names another.

| Target | Specification | Release 1.2, `signoff-8` | Release 2.0, `signoff-9` | Measured by |
|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| Delta to first rewritten row | 5 cycles (limit 7) | 5 in every layer | 5 in every layer | `make unit` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.243 ns setup, +0.113 ns hold | +0.167 ns setup, +0.114 ns hold | sign-off `slack`, extracted, slow and fast corners |
| Same, with the metal fill | positive slack | +0.128 ns setup, +0.114 ns hold | +0.034 ns setup, +0.115 ns hold | `make fill-timing`, grounded fill |
| CLK insertion from the pad | under 3.5 ns | 2.880 ns mean, 2.975 ns max | 2.778 ns mean, 2.890 ns max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.220 ns | 0.228 ns (spare flops included in shift) | `make flow-clock`, slow |
| Wake registers' branch | about 1.3 ns | 0.967 ns | 0.943 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 1.76% | 1.46% | `make flow-hold` |
| Utilization over the L core | 53% | no new placement, 53.94% final | 53.24% placed (53.00% without the spare set), 54.26% final (54.02%) | `make flow`, `make flow-final-check` |
| Die area | at most 9.78 mm2 | 9.777 mm2 | 9.777 mm2 | sign-off `goals` |
| Idle power | at most half of release 1.0's; 2.0 within 2% of 1.2 | 2.715 mW | 2.752 mW (+1.4%), spare set 0.0016 mW | `make power-use power-previous`, typical corner |
| Average at 400 frames/s, events | 2.0 within 2% of 1.2 | 2.742 mW | 2.779 mW (+1.3%) | same |
| Dense traffic and memory test | within 2% of release 1.0's; 2.0 within 2% of 1.2 | 27.22 and 64.86 mW | 27.34 and 65.41 mW (+0.4%, +0.8%) | `make power power-previous` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.619% (VDD, memory test) | 0.647% (VDD, memory test) | `make ir` |
| Static IR drop, sign-off, memory test only | 1.6% | 0.489% (VDD, 65.38 mW) | 0.512% (VDD, 65.94 mW) | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.000 um | closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,285 | 10,285 | `make gatesim` on the routed netlist |
| Signals on Metal1 to Metal5 | yes | yes | yes | sign-off `routing` |
| Scan chains | 8, balanced within one flop | 893 or 894 flops, one lockup latch | 906 flops each (100 spare flops closing the chains), one lockup latch | `make gatesim`, flush and random patterns |
| Spare set | 550 cells in 25 groups, farthest site on the grid | -- | 25 groups of 22 cells, fixed and tied, farthest site 743 um | `make flow-check`, `make flow-final-check` |
| Revision cells | every bit of `REVISION` and the IDCODE version in metal | -- | 31 bits (with the IDCODE manufacturer field and the spare register), fixed and tied to 0x03 and 3 | same |
| Instances | about 30,000 (estimate) | 36,933 after synthesis, 48,505 standard cells final | 37,165 after synthesis, 49,125 standard cells final | sign-off figures `synth_cells`, `placed_cells` |
| DRC, LVS | clean | pass (main and density rules) | pass (main and density rules) | sign-off |
| Extra DRC rules of the kit | clean | 0 markers | 0 markers (`drc-extra-4`) | `make drc-extra` |
| Antennas | clean | pass, stricter deck 0 violations | pass, stricter deck 0 violations | sign-off `antenna`, `make antenna-strict` |
| Crossings, equivalence, gate-level benches, coverage | pass | pass | pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 (coverage 99.07% and 95.23%) | sign-off `mutants` |
| MISO load | 10 pF | 10.25 pF on the pad pin, **open** | 10.25 pF on the pad pin, **open** | sign-off `electrical` |
| CI | within 20 minutes | 5 min 11 s | 4 min 36 s, 11 of 11 checks (`ci-21`, clean clone of `146bf52`) | `.ci/run`, fresh clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants), the flow through placement with its floorplan check (spare and revision cells included) and the check's negative tests, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis into `build/synth/` |
| `make flow` | Floorplan, pads, power grid, spare cells, scan, placement, revision cells, report, picture and floorplan check in `build/flow/` |
| `make flow-final` | Clock trees, routing, ECO and the final views, with the clock and hold checks |
| `make flow-final-check` | The spare and revision cells, chains and keep-outs of the final layout against their insertion |
| `make gds` | GDS with bond pads, seal ring and fill kept off the clock wires |
| `make power`, `make ir` | Activity of the three workloads on the routed netlist, and the IR-drop check |
| `make power-use`, `make power-targets`, `make power-previous` | Idle power, frame energy and the average at the use rate, by group and unit with the share of the spare set, judged against release 1.0 and within 2% of release 1.2 |
| `make gate-idle` | The idle gating bench on the RTL: every clock gate closed and every macro idle between host actions |
| `make fill-timing` | Timing with the GDS fill drawn into a copy of the routed database |
| `make antenna-strict` | The kit's antenna deck, made stricter, on the GDS |
| `make drc-extra` | The kit's extra DRC rules on the GDS, a run of its own of about an hour |
| `make gatesim` | Memory test, fault bench and scan shift (flush and random) on the routed netlist |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlists with and without supplies, SPEF and the SDC of each mode, each read back against its source |
| `make doc-scan`, `make doc-spares` | The chain list and the spare and revision cell list, generated from the final layout into `doc/` |
| `make eco-report`, `make eco-frozen` | For a later ECO: its cells and rerouted nets against its bounds, and the except list of its frozen table (`flow/eco.mk`, with `flow/eco_route.tcl` for its incremental route) |
| `make proofs` | The proofs that three surviving mutants change no port (outside `make signoff`) |
| `make signoff` | Everything above but `drc-extra` and `proofs` from a clean checkout, with the negative run of each own check, followed by the whole sign-off run |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`, with the spare cells and revision
cells in section 13), the interface with pins, protocol, registers, the
TAP instructions and the test procedures (`doc/interface.rst`), the
integration datasheet with the pinout, supplies, board loads, power and
hand-off views (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the scan chain list (`doc/scan_chains.rst`)
and the spare and revision cell list (`doc/spare_cells.rst`), both
generated from the final layout of release 2.0, describe the design.
`runs/` keeps the table of runs and a record of each run that decided
something. `signoff/pending` lists what is not met.

## Open

- `electrical`: the MISO pad carries the specification's 10 pF board load
  plus its own 0.25 pF, while every tri-state and bidirectional pad of the
  kit has delay tables only up to 10 pF. MISO is still valid 8.5 ns after
  SCK falls, 6.2 ns inside its 15 ns budget. Listed in `signoff/pending`;
  a board load of at most 9.74 pF stays inside the tables (run record
  Electrical check on the MISO pad).
- Fill is timed as grounded metal, the conservative case for setup; it
  takes 0.13 ns of setup slack in release 2.0 against 0.12 ns in 1.2.
  Floating fill and crosstalk are not analysed.
- Three mutants still survive the chip bench: the held access flag of
  `u_acc3`, the `near_write` term of the engine's gate enable and the
  `!sum_we` term. `make proofs` proves by miter that none changes a port
  or a register readable over SPI (the last under the interface's spacing
  of host requests, which is assumed, not proved on the SPI target).
  All three proofs and their three negative cases end as expected on
  release 2.0's RTL (`proofs-2`, 49 minutes). The sign-off command does
  not read these proofs and counts the three as survivors.
- No metal-only change has been made on release 2.0 yet. The spare
  wiring of specification, section 13.4 is a plan that its checks hold,
  and the ECO scripts in `flow/` were last run on release 1.2's database.
  The set serves a change of a few tens of gates, and a spare flop used in
  function sets the whole spare clock branch running (about 0.4 mW).
- The wake outputs keep +0.034 ns of setup with the grounded fill, the
  thinnest margin of the chip (+0.128 ns in release 1.2); the fill takes
  0.133 ns from them.
- The final netlist holds one repair buffer without loads
  (`rebuffer5`), which no check of the flow or of the sign-off command
  flags.
- The frame-end against memory-test-start window is documented as
  order-free rather than fixed.
- `router_violations` in `flow/corners.tcl` reads 0 when its report is
  missing.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 37,165 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
