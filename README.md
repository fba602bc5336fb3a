# Neman-KWS

Neman-KWS is a four-stream always-on keyword and event detector in IHP
SG13G2. A host codec writes 40 log-mel features per stream every 10 ms over
SPI; a delta temporal-convolution network (four causal layers of 48 channels
and a 16-class output layer) processes only the features that moved past a
threshold, and each stream drives a wake pin. The chip is one flat level,
`kws_chip`: a 56-pad ring, the core `kws_core`, eleven SRAM macros, an
L-shaped core with the south-east corner left free, memory BIST through an
IEEE 1149.1 TAP, and eight scan chains. It runs at 100 MHz at the slow corner.

![Placed kws_chip](doc/figures/kws_chip_placed.png)

The picture shows the design after placement: weight macros along the north
edge, the two facing accumulator rows under them with the accumulate
datapath between, the history and layer-0 weight macros at the south edge
of the west arm, and the empty notch at the south-east.

## State

The design is **not signed off**. RTL, testbench, constraints and the
layout flow through placement exist; clock tree, routing, GDS and the full
sign-off run have not been done. The figures below come from commit
`21a30ef` unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained column rate | at most 6.0 cycles | 6.000 (RTL, dense scenario) | RTL simulation of `tests/cases/dense.hex` |
| CLK at the slow corner | 10 ns | +0.46 ns setup slack after placement, ideal clocks | `make flow`, run `place-2` |
| Placement within 5% of the period | WNS -0.5 ns or better | -0.087 ns (`sck`, MOSI input) | `make flow`, run `place-2` |
| Global-route overflow | none | none | `make flow`, run `place-2` |
| Utilization over the L core | 53% | 52.90% | `make flow`, run `place-2` |
| Instances | about 30,000 (estimate) | 36,550 after synthesis, 43,413 cells after placement | `make synth`, `make flow` |
| Memory BIST | under 12,000 cycles | 10,244 cycles (RTL) | RTL simulation of the memory test |
| Equivalence, placed netlist to RTL | proved | proved | `make equiv` |
| Scan chains | 8, balanced within one flop | 8 chains of 890 or 891 flops | `make flow` |
| CLK insertion, skew, hold buffers, IR drop, TM2 spacing | see the specification | not yet measured | no clock tree or routing yet |

## Use

The flow needs the EDA tools of the machine image (see `tools/README.rst`
for the tools and their versions), the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, the sign-off function group (lock, design, bench, mutants), the flow through placement with its floorplan check and that check's negative test, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make model` | Regenerates the bench scenarios in `tests/cases/` from the reference model |
| `make synth` | Synthesis into `build/synth/` |
| `make flow` | Floorplan, pads, power grid, scan, placement, report, picture and floorplan check in `build/flow/` |
| `make equiv` | Equivalence of the placed netlist to the RTL |
| `make early` | `signoff run --early` on the placed DEF |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

The specification (`doc/spec.rst`), the interface with pins, protocol and
registers (`doc/interface.rst`), and the design review table
(`doc/design_review.rst`) describe the design. `runs/` keeps the table of
runs and a record of each run that decided something. `signoff/pending`
lists what is not yet met.

## Open

- Clock trees, routing, GDS with seal ring and fill, and the full sign-off
  run in every mode have not been run.
- Scan shift simulation and the BIST gate-level simulation of the final
  netlist wait for the routed netlist.
