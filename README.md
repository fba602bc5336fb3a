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
(specification, section 13.2). Release 2.1 has the same cells in the same
places and differs in 93 routed nets (map in the run record Release 2.1).

## State

Release 2.1 adds `WAKE_MISSED` at 0x0E, a flag per stream that a wake
came before the host had serviced the last one, and the codes 0x04 and
IDCODE 0x44B57001, as a change of the metal layers of release 2.0 on its
routed database (specification, section 13.7; interface, sections 6 and
7.3). It rewires 30 of the 550 spare cells, the clock gates of group 16
and of the spare branch and 10 revision buffers, and adds, removes and
moves no cell. `rtl/`, `tb/`, `model/` and `tests/cases/` stay as release
2.0 froze them: the RTL, model and bench changes are patches in `eco/`
that make applies to copies. Release 2.1 is built from commit `5050596`,
whose `make signoff` rebuilds release 2.0, shows its final DEF equal to
`eco/base.sha256` and then runs the change. Later commits change only
documents and records.

Release 2.0 is the base. Its RTL holds the function of release 1.2 (the
wake confirmation of ECO 1), and its layout, built from RTL, carries 550
spare cells in 25 groups and 31 metal-programmable constant bits
(specification, section 13; run record Release 2.0). Its RTL was frozen at
commit `318b41d`, with one later commit, `b91edcc`, that makes the
constants' tie nets vectors and changes no function. Release 2.0 is built
from commit `da76aea`, and rebuilt by every later `make signoff`. Each
earlier release is rebuilt from its own commit with `make signoff`:
release 1.2 from `4ed252d` (release 1.1 rebuilt, then ECO 1 on it),
release 1.1 from `da8480e` and release 1.0 from `21a93b5`.

No release is **signed off**. `signoff-10` is a whole `make signoff` from
a clean checkout of commit `5050596` (126 minutes at `THREADS=8`).
Release 2.0 came out with
the same final DEF as in `signoff-9`, all 31 own steps passed and the
sign-off command ended `SIGNOFF OPEN` with 28 checks passed, open on
`electrical` alone, the MISO pad load that the kit's tri-state pads
cannot meet (see Open), listed in `signoff/pending`. The change's 34 own
steps passed, among them the final floorplan check of the spare set with
its two negative runs, the report of cells and nets with its negative
run, power within 2% of release 2.0 and the gate-level runs on the
patched bench. Its configuration ended `SIGNOFF OPEN` with 29 checks
passed, `frozen` and `goals` among them, open on `electrical` alone, the
same MISO pad load. `signoff run --release` on the change's build
(`release-5`, 23 minutes) passes 30 checks, the record of figures (20 of
20) among them, and fails on `electrical` alone, as the release bars must
with a pending row. The kit's extra DRC rules found 0 markers on the
change's GDS (`drc-extra-5`).

The targets are listed below for releases 2.0 and 2.1. Each figure comes
from the run named in its column unless the last column names another.

| Target | Specification | Release 2.0, `signoff-9` | Release 2.1, `signoff-10` | Measured by |
|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| Delta to first rewritten row | 5 cycles (limit 7) | 5 in every layer | 5 in every layer | `make unit`, `make eco-unit` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.167 ns setup, +0.114 ns hold | +0.167 ns setup, +0.114 ns hold | sign-off `slack`, extracted, slow and fast corners |
| Same, with the metal fill | positive slack | +0.034 ns setup, +0.115 ns hold | +0.034 ns setup, +0.115 ns hold | `make fill-timing`, `make eco-fill-timing`, grounded fill |
| Wake outputs with the fill | kept in a metal-only change | +0.034 ns | +0.034 ns, no new load on the wake registers | same |
| CLK insertion from the pad | under 3.5 ns | 2.778 ns mean, 2.890 ns max | 2.778 ns mean, 2.891 ns max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.228 ns | 0.228 ns | `make flow-clock`, slow |
| Wake registers' branch | about 1.3 ns | 0.943 ns | 0.943 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 1.46% | 1.46%, no hold cell added | `make flow-hold` |
| Utilization over the L core | 53% | 53.24% placed (53.00% without the spare set), 54.26% final (54.02%) | 54.26% final, no cell added | `make flow`, `make flow-final-check` |
| Die area | at most 9.78 mm2 | 9.777 mm2 | 9.777 mm2 | sign-off `goals` |
| Idle power | at most half of release 1.0's; 2.0 within 2% of 1.2, 2.1 within 2% of 2.0 | 2.752 mW (+1.4% on 1.2) | 2.752 mW (1.000 of 2.0), spare cells in use 0.0015 mW | `make power-use`, `power-previous`, `eco-power-targets` |
| Average at 400 frames/s, events | within 2% | 2.779 mW | 2.780 mW | same |
| Dense traffic and memory test | within 2% of release 1.0's; within 2% of the release before | 27.34 and 65.41 mW | 27.53 and 65.41 mW (+0.7%, 0.0%) | `make power`, `eco-power-targets` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.647% (VDD, memory test) | 0.647% (VDD, memory test) | `make ir` |
| Static IR drop, sign-off, memory test only | 1.6% | 0.512% (VDD, 65.94 mW) | 0.512% (VDD, 65.94 mW) | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.000 um | closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,285 | 10,285 | `make gatesim` on the routed netlist |
| Signals on Metal1 to Metal5 | yes | yes | yes, the change on Metal2 to Metal5 with 2 metal jumpers | sign-off `routing` |
| Scan chains | 8, balanced within one flop | 906 flops each (100 spare flops closing the chains), one lockup latch | the same places, flush and random patterns pass; 4 spare flops in use | `make gatesim` |
| Metal-only change | no cell added, removed or moved | -- | 0 added, 0 removed, 0 moved, 0 resized; 93 nets rerouted (bound 170) | sign-off `frozen`, `goals`; `make eco-report` |
| Spare set | 550 cells in 25 groups, farthest site on the grid | 25 groups of 22 cells, fixed and tied, farthest site 743 um | 520 cells as in 2.0, 30 in use, held by the final check | `make flow-final-check`, `make eco-final-check` |
| Revision cells | every bit of `REVISION` and the IDCODE version in metal | 31 bits, tied to 0x03 and 3 | 0x04 and 4, 4 read bits fed by the flags | same |
| Instances | about 30,000 (estimate) | 37,165 after synthesis, 49,125 standard cells final | 36,950 after synthesis of the patched RTL, 49,125 standard cells final | sign-off figures `synth_cells`, `placed_cells` |
| DRC, LVS | clean | pass (main and density rules) | pass (main and density rules) | sign-off |
| Extra DRC rules of the kit | clean | 0 markers (`drc-extra-4`) | 0 markers (`drc-extra-5`) | `make drc-extra`, `make eco-drc-extra` |
| Antennas | clean | pass, stricter deck 0 violations | pass, stricter deck 0 violations | sign-off `antenna`, `make antenna-strict` |
| Equivalence to the RTL | proved | pass | pass against the patched RTL's synthesis | sign-off `equiv`, `rtl` |
| Crossings, gate-level benches, coverage | pass | pass | pass | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (coverage 99.07% and 95.23%) | 27 of 30, 20 of 20 (coverage 99.08% and 95.27%) | sign-off `mutants` |
| MISO load | 10 pF | 10.25 pF on the pad pin, **open** | 10.25 pF on the pad pin, **open** | sign-off `electrical` |
| CI | within 20 minutes | 4 min 36 s (`ci-21`) | 8 min 55 s, 12 of 12 checks with the function group of 2.1 (`ci-23`, clean clone of `9c1391a`) | `.ci/run`, fresh clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants) of release 2.0 and of release 2.1 on the patched copy, the flow through placement with its floorplan check (spare and revision cells included) and the check's negative tests, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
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
| `make eco-rtl`, `make eco-function` | Release 2.1's RTL, model and bench: the patches in `eco/` applied to copies in `build/eco2/`, the case files regenerated by the patched model, and the sign-off function group on them |
| `make eco-steps` | Release 2.1 on release 2.0's layout: the check of its final DEF against `eco/base.sha256`, the metal-only change (`flow/eco2.tcl`, settings `flow/settings_eco2.tcl`), and the release steps above on the result (`flow/eco2.mk`) |
| `make eco-doc`, `make eco-drc-extra` | Release 2.1's chain list, spare and revision cell list (cells in use marked) and wiring map, and the kit's extra DRC rules on its GDS |
| `make eco-report`, `make eco-frozen` | For any ECO: its cells and rerouted nets against its bounds, and the except list of its frozen table (`flow/eco.mk`, with `flow/eco_route.tcl` for its incremental route) |
| `make proofs` | The proofs that three surviving mutants change no port (outside `make signoff`) |
| `make signoff` | Everything above but the extra DRC rules and `proofs` from a clean checkout, with the negative run of each own check: release 2.0 and its sign-off run, then release 2.1 on its layout and the sign-off run of `signoff/kws_chip_eco2.toml` |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`, with the spare cells and revision
cells in section 13), the interface with pins, protocol, registers, the
TAP instructions and the test procedures (`doc/interface.rst`), the
integration datasheet with the pinout, supplies, board loads, power and
hand-off views (`doc/integration.rst`), the design review table
(`doc/design_review.rst`), the scan chain list (`doc/scan_chains.rst`)
and the spare and revision cell list (`doc/spare_cells.rst`), both
generated from the final layout of release 2.0, and those of release 2.1
(`doc/scan_chains_eco2.rst`, `doc/spare_cells_eco2.rst`), describe the
design.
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
  takes 0.13 ns of setup slack in releases 2.0 and 2.1 against 0.12 ns
  in 1.2.
  Floating fill and crosstalk are not analysed.
- Three mutants still survive the chip bench of releases 2.0 and 2.1: the held access flag of
  `u_acc3`, the `near_write` term of the engine's gate enable and the
  `!sum_we` term. `make proofs` proves by miter that none changes a port
  or a register readable over SPI (the last under the interface's spacing
  of host requests, which is assumed, not proved on the SPI target).
  All three proofs and their three negative cases end as expected on
  release 2.0's RTL (`proofs-2`, 49 minutes), whose modules in question
  the patch of release 2.1 leaves unchanged. The sign-off command does not
  read these proofs and counts the three as survivors.
- Release 2.1's dense-traffic power is 0.7% above release 2.0's
  (27.53 against 27.34 mW), within its 2% bound. The root gate of the
  spare branch opens for every SPI bus request, a superset of the write
  strobe that the strobe's late decode forced (specification, section
  13.7), and the host writes the next features during the dense frames.
- Of the 25 spare groups only six (0, 5, 15, 16, 20 and 22) can give a
  flop to a metal-only change without a scan input that no clocked
  register drives in function, because the spare flops close the chains
  in placement order. The next change that needs flops takes one of
  these.
- The bench's sweeps of the same-cycle cases of `WAKE_MISSED` take a
  write of 0x0E to reach `clk` in the same cycle as one of `WAKE`, which
  the RTL gives but the interface does not state, and the read in the
  first access after `rst_n` was not seen to fail on its own (the broken
  reset value is caught earlier by the reset-value reads).
- Release 2.1 changes what the four used spare flops capture, so scan
  patterns must be generated again for it; the project generates none.
- The bound of 170 nets rerouted is twice the nets whose pins the change
  alters, a rule of thumb for wires that the router pushes aside, not a
  derived limit.
- The wake outputs keep +0.034 ns of setup with the grounded fill, the
  thinnest margin of the chip (+0.128 ns in release 1.2), in release 2.0
  and in 2.1; the fill takes 0.133 ns from them.
- The final netlist holds one repair buffer without loads
  (`rebuffer5`), which no check of the flow or of the sign-off command
  flags.
- The frame-end against memory-test-start window is documented as
  order-free rather than fixed.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 37,165 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
