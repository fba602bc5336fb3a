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

Release 1.2 is release 1.1 with one functional ECO, ECO 1, which adds the
wake confirmation: a wake pin rises only after a run of 1 to 4 frames
of its stream with a hit, set in `WAKE_CONFIRM` (interface, sections 6
and 7.3), and new revision codes (`REVISION` 0x02, IDCODE version 2).
`make` rebuilds release 1.1 from its frozen RTL (commit `57ac634`, locked)
and scripts, checks that the final DEF equals release 1.1's (SHA-256 in
`eco/base.sha256`), applies the RTL and bench patches of `eco/` to copies
in the build folder, and runs the ECO stage `flow/eco1.tcl` on the routed
database (specification, section 13; run record ECO 1 of release 1.2).
Release 1.2 is built from commit `4ed252d` with ECO 1, and the commits
after it change records and documents only; release 1.1 stays built from
commit `da8480e`, and release 1.0 from `21a93b5`.

No release is **signed off**. `signoff-8` is a whole `make signoff` from a
clean checkout of commit `4ed252d` (109 minutes at `THREADS=8`). Release
1.1 rebuilt byte for byte and ends `SIGNOFF OPEN` with 28 checks passed
and its 27 own steps passed. The ECO's configuration
(`signoff/kws_chip_eco1.toml`) ends `SIGNOFF OPEN` with 29 checks passed,
and all 34 own steps of the ECO part passed. Both are open on
`electrical` alone, the MISO pad load that the kit's tri-state pads
cannot meet (see Open), listed in `signoff/pending`. `frozen` passes:
ports, pins, outline, placement and clock tree as in release 1.1 but for
the listed cells, and TopMetal1, TopMetal2 and their vias unchanged.
`signoff run --release` on the ECO's configuration (`release-3`, on the
build of the previous clean run `signoff-7`, whose ECO layout has the
same DEF) passes 30 checks and fails on `electrical` alone, as the
release bars must (run record Release 1.2).

The targets are listed below for releases 1.1 and 1.2. Each figure
comes from the run named in its column unless the last column names
another; release 1.0's figures stand in the run record Release 1.1.

| Target | Specification | Release 1.1, `signoff-6` | Release 1.2, `signoff-8` | Measured by |
|---|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| Delta to first rewritten row | 5 cycles (limit 7) | 5 in every layer | 5 in every layer | `make unit`, `make eco-unit` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.244 ns setup, +0.113 ns hold | +0.243 ns setup, +0.113 ns hold | sign-off `slack`, extracted, slow and fast corners |
| Same, with the metal fill | positive slack | +0.129 ns setup, +0.114 ns hold | +0.128 ns setup, +0.114 ns hold | `make fill-timing`, grounded fill |
| CLK insertion from the pad | under 3.5 ns | 2.864 ns mean, 2.959 ns max | 2.880 ns mean, 2.975 ns max | `make flow-clock`, slow |
| Register skew | 0.6 ns | 0.220 ns | 0.220 ns | `make flow-clock`, slow |
| Wake registers' branch | about 1.3 ns | 0.966 ns | 0.967 ns | `make flow-clock`, slow |
| Hold buffers | under 8% of cell area | 1.78% | 1.76% | `make flow-hold` |
| Utilization over the L core | 53% | 52.92% placed, 53.89% final | no new placement, 53.94% final | `make flow`; cells and macros over the L core |
| Die area | at most 9.78 mm2 | 9.777 mm2 | 9.777 mm2 | sign-off `goals` |
| Idle power | at most half of release 1.0's; 1.2 within 2% of 1.1 | 2.714 mW (8.3% of 1.0) | 2.715 mW (+0.06%) | `make power-use power-targets`, typical corner |
| Average at 400 frames/s, events | 1.2 within 2% of 1.1 | 2.740 mW | 2.742 mW (+0.07%) | same |
| Dense traffic and memory test | within 2% of release 1.0's; 1.2 within 2% of 1.1 | 27.22 and 64.86 mW | 27.22 and 64.86 mW (+0.01%, +0.00%) | `make power power-targets` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.619% (VDD, memory test) | 0.619% (VDD, memory test) | `make ir` |
| Static IR drop, sign-off, memory test only | 1.6% | 0.489% (VDD, 65.38 mW) | 0.489% (VDD, 65.38 mW) | sign-off `ir` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | closest pair 5.000 um | closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,285 | 10,285 | `make gatesim` on the routed netlist |
| Signals on Metal1 to Metal5 | yes | yes | yes | sign-off `routing` |
| Scan chains | 8, balanced within one flop | 891 or 892 flops, one lockup latch | 893 or 894 flops, one lockup latch | `make gatesim`, flush and random patterns |
| Instances | about 30,000 (estimate) | 37,064 after synthesis, 48,290 standard cells final | 36,933 after synthesis, 48,505 standard cells final | sign-off figures `synth_cells`, `placed_cells` |
| DRC, LVS | clean | pass (main and density rules) | pass (main and density rules) | sign-off |
| Extra DRC rules of the kit | clean | 0 markers | 0 markers | `make drc-extra`, `make eco-drc-extra` |
| Antennas | clean | pass, stricter deck 0 violations | pass, stricter deck 0 violations | sign-off `antenna`, `make antenna-strict` |
| Crossings, equivalence, gate-level benches, coverage | pass | pass | pass, and the ECO's netlist proved equal to the patched RTL by the project's own check | sign-off, `make eco-equiv` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (27 of 30 in `signoff-8`, with run `rings`) | 27 of 30, 20 of 20 | sign-off `mutants` |
| MISO load | 10 pF | 10.25 pF on the pad pin, **open** | 10.25 pF on the pad pin, **open** | sign-off `electrical` |
| ECO: start cells moved, cells added, nets rerouted | 0, at most 700, at most 2,000 (specification, section 13.4) | -- | 0, 470 (255 removed), 1,463 | sign-off `frozen` and `goals`, `make eco-report` |
| CI | within 20 minutes | 5 min 51 s | 5 min 11 s, 12 of 12 checks (clean clone of `f766c04`) | `.ci/run`, fresh clone, empty HOME |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, unit benches and their negative run, the four-state reset check, the idle gating bench and its mutant runs, the sign-off function group (lock, design, bench, coverage, mutants), the ECO's lock, design and bench on the patched copies, the flow through placement with its floorplan check and the check's negative test, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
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
| `make eco-rtl` | Applies `eco/rtl.patch` and `eco/tb.patch` to copies of `rtl/` and `tb/` in `build/eco1/` |
| `make eco-layout` | ECO 1: synthesis of the patched RTL, the start check against release 1.1's DEF, the changed points, the logic patch and the ECO stage on the routed database, into `build/eco1/flow/` |
| `make eco-final`, `make eco-report`, `make eco-equiv` | The ECO's final views, its cells and rerouted nets against its bounds, and its netlist proved equal to the patched RTL |
| `make eco-steps` | Every own step above on the ECO part (`eco-gds`, `eco-power`, `eco-gatesim`, `eco-views` and the rest, each runnable alone), power judged within 2% of release 1.1 |
| `make proofs` | The proofs that three surviving mutants change no port (about 35 minutes, outside `make signoff`) |
| `make signoff` | Everything above but `drc-extra`, `eco-drc-extra` and `proofs` from a clean checkout, with the negative run of each own check, for release 1.1 and then for the ECO part, each followed by its whole sign-off run |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`), the interface with pins, protocol,
registers, the TAP instructions and the test procedures
(`doc/interface.rst`), the integration datasheet with the pinout, supplies,
board loads, power at idle and in use and hand-off views
(`doc/integration.rst`), the design review table (`doc/design_review.rst`)
and the scan chain lists for test (`doc/scan_chains.rst` for releases 1.0
and 1.1, `doc/scan_chains_eco1.rst` for release 1.2, generated from the
layouts) describe the design. The ECO's RTL and bench changes are the
patches in `eco/`. `runs/` keeps the table of runs and a record of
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
- Three mutants still survive the chip bench, in both configurations:
  the held access flag of `u_acc3`, the `near_write` term of the
  engine's gate enable and the `!sum_we` term. `make proofs` proves by
  miter that none changes a port or a register readable over SPI (the
  last under the interface's spacing of host requests, which is assumed,
  not proved on the SPI target), and the gating bench catches the power
  cost of the first. The sign-off command does not read these proofs and
  counts the three as survivors. The ring-slot survivor is killed by the
  new run `rings` (run record Surviving mutants of release 1.1).
- The reference model (`model/`) and the case files it writes describe
  revision 0x01. The ECO's bench carries its own model of the wake
  confirmation, and translates the register facts of the case files
  that differ (run record Release 1.2).
- In the first clean run, `signoff-7`, the ECO part's gate-level step
  (`eco-gatesim`) failed at compile: the SRAM models included the
  unpatched bench package first. Commit `4ed252d` fixes the order, and
  `signoff-8` passed every step.
- Scan shift draws 3% more than in release 1.0, since `scan_en` opens
  every gate; it is no target and stays the lightest workload.
- The activation's scaled value is compared on random cycles, not
  proved, in sign-off's `rtl` check.
- Cell count is 37,064 after synthesis against the estimate of about
  30,000. LANES stays at 8, as recorded at the first synthesis.
