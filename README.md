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

The design is **not signed off**. The last whole sign-off run on the
routed chip (GDS with seal ring and fill) ends `SIGNOFF OPEN`: 29 checks
pass, and `electrical` stays open on the MISO pad load, which is listed in
`signoff/pending` (see Open). The RTL is frozen at commit
`081a8fe`; later RTL changes need a reason from a report, a review or a
failing test. The figures below come from the flow at commit `7a4d70f`
and the sign-off run recorded in `runs/signoff.csv`, unless a row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 | bench `workload`, sign-off figure `bench_column_cycles` |
| CLK at the slow corner, every mode | 10 ns, 0.3 ns setup and 0.05 ns hold uncertainty, 5% derate | +0.27 ns setup, +0.12 ns hold | sign-off `slack`, extracted, slow and fast corners |
| CLK insertion from the pad | under 3.5 ns | 2.54 ns mean, 2.62 ns max (slow) | `make flow-clock` |
| Register skew | 0.6 ns | 0.16 ns (slow) | `make flow-clock` |
| Wake registers' branch | about 1.3 ns | 0.90 ns (slow) | `make flow-clock` |
| Hold buffers | under 8% of cell area | 1.52% | `make flow-hold` |
| Utilization over the L core | 53% | 52.90% placed, 53.5% final | `make flow` |
| Static IR drop at 1.25 x heaviest workload | 2% per rail | 0.554% (VSS, memory test) | `make ir`, on the routed layout before the last grid change |
| Static IR drop, sign-off workload | 1.6% | 0.33% (memory-test run of the bench) | sign-off `ir`, run record Second whole sign-off run |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | clean, closest pair 5.000 um | `make check-tm2` |
| Memory BIST | under 12,000 cycles | 10,244 cycles | bench `bist`, gate-level in sign-off |
| Signals on Metal1 to Metal5 | yes | yes | sign-off `routing`, floorplan check |
| Scan chains | 8, balanced within one flop | 8 chains of 890 or 891 flops, one lockup latch | `make scan-shift` on the routed netlist |
| Instances | about 30,000 (estimate) | 36,516 after synthesis | sign-off figure `synth_cells` |
| DRC | clean | sign-off `drc` passes (main and density rules); the kit deck alone shows 5,882 markers, all inside the kit's cells | `signoff-2`, run record First DRC of the chip GDS |
| LVS, antennas, crossings, equivalence, gate-level BIST | pass | pass | `signoff-2` |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools, their versions and which one runs each step), the IHP SG13G2
PDK in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, four-state reset check, the sign-off function group (lock, design, bench, coverage, mutants), the flow through placement with its floorplan check and the check's negative test, equivalence of the placed netlist to the RTL, and the early sign-off of the placed design |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis into `build/synth/` |
| `make flow` | Floorplan, pads, power grid, scan, placement, report, picture and floorplan check in `build/flow/` |
| `make flow-final` | Clock trees, routing, ECO and the final views, with the clock and hold checks |
| `make gds` | GDS with bond pads, seal ring and fill |
| `make power`, `make ir` | Activity of the three workloads on the routed netlist, and the IR-drop check |
| `make signoff` | Everything above from a clean checkout, the project's own checks, and the whole sign-off run |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`), the interface with pins, protocol,
registers and the TAP instructions (`doc/interface.rst`), the design review
table (`doc/design_review.rst`) and the scan chain list for test
(`doc/scan_chains.rst`, generated from the layout) describe the design.
`runs/` keeps the table of runs and a record of each run that decided
something. `signoff/pending` lists what is not met.

## Open

- `electrical`: the MISO pad carries the specification's 10 pF board load
  plus its own 0.24 pF, while every tri-state pad of the kit has delay
  tables only up to 10 pF. Listed in `signoff/pending`.
- The kit's extra DRC rules and the stricter antenna deck were not run.
- The fill exists only in the GDS, so its coupling to signal wires is not
  in the timing.
