.. ------------------------------------------------------------------
.. route_first.rst    First clock tree, route and sign-off timing
.. ------------------------------------------------------------------

==========================================
First clock tree and route
==========================================

1 Runs
======

``make flow-final THREADS=8`` took the placed design (``5_place``)
through the clock tree (``6_cts``), global and detailed routing
(``7_route``), the ECO stage (``8_eco``) and the final views
(``final``) in ``build/flow``. Stages 6 to final ran in about 45 s, and
each extraction of a routed stage in about 20 s. The sign-off timing
groups then ran on ``build/flow/final.def``::

   signoff run signoff/kws_chip.toml --only slack,electrical,clocks,parasitics,corners

Two runs were made. In run A the SRAM branch was built of buffers, as
the register tree is. In run B, the flow as it stands, both early
branches are built of inverters. Slack in the table is the worst of all
path groups at each corner, in ns, with the flow constraints. Up to
``7_route`` the wires are estimates, from the placement or from the
global routes. ``8_eco`` reads the extracted wires, with the
capacitance spread by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off spreads it.

.. table:: Stages

   =====  ==============  ==========  ==========  ======  ==========  ==========  ========  ==========  ============
   Run    Stage           Setup slow  Setup fast  TNS     Hold slow   Hold fast   Overflow  Router DRC  Cell area
   =====  ==============  ==========  ==========  ======  ==========  ==========  ========  ==========  ============
   --     ``5_place``     -0.09       0.97        -0.09   -0.65 [1]_  -0.27 [1]_  0         --          776,467 um2
   A      ``6_cts``       -0.29       1.75        -1.04   0.33        0.10        --        --          802,582 um2
   A      ``7_route``     0.19        1.64        0       0.33        0.10        1         0           805,793 um2
   A      ``8_eco``       0.20        1.60        0       0.31        0.11        --        0           805,793 um2
   B      ``6_cts``       -0.26       1.73        -0.90   0.30        0.10        --        --          801,228 um2
   B      ``7_groute``    0.24        1.62        0       0.33        0.10        1         --          804,331 um2
   B      ``7_route``     0.24        1.62        0       0.33        0.10        1         0           804,347 um2
   B      ``8_eco`` in    0.13        1.58        0       0.29        0.07        --        0           804,347 um2
   B      ``8_eco`` out   0.12        1.58        0       0.35        0.12        --        0           808,259 um2
   =====  ==============  ==========  ==========  ======  ==========  ==========  ========  ==========  ============

.. [1] Ideal clocks.

Overflow is in tracks; the one track over lies at the west gap of the
accumulator rows. The ECO stage repairs what falls short of the flow's
margins on the extracted wires: setup under 0, hold under 0.10 ns, or a
broken limit. In run A nothing did, and the routed layout stood. In run
B hold at the fast corner was 0.07 ns into ``u_acc3.u_mem/B_BM[7]``. The
stage added 529 hold cells, rerouted the 450 changed nets with 0 router
violations and 0 antenna violations, and took 7 s. Its repair was also
run on a copy of run A's ``7_route`` with a hold margin of 0.20 ns
(``build/flow_eco_trial``): 6,954 hold cells, 7.88 % of the cell area,
against 1.17 % for run A at 0.10 ns.

2 Clock structure
=================

The CLK pad sits at the south-west corner. The register tree is built
first, from the pad, with the 34 SRAM clock pins and the four wake
registers taken off the net, so that the clock gates are balanced with
the free registers. Two branches then start at root buffers beside the
pad, one for the SRAM pins and one for the wake registers. The register
trunk gets ``sg13g2_buf_2`` cells at its root until the SRAM pins lead
the mean register by 0.8 ns at the slow corner (``6_cts.log``)::

   run A   macro lead 0.132 ns ... 0.842 ns after 5 delay cells
   run B   macro lead 0.516 ns ... 0.829 ns after 1 delay cells

With buffers the SRAM branch took 1.5 ns from its root, so run A's
trunk needed five delay cells and its registers a mean insertion of
2.95 ns. Inverters reached the pins in 1.1 ns, and run B's registers
come at 2.54 ns.

The wake registers stood beside their pads on the north edge, 4.0 mm
from the CLK pad. A branch of ``sg13g2_buf_16`` reached them in 1.88 ns,
and ``wake[3]`` missed by 0.69 ns on placement estimates. The registers
are therefore moved 2.0 mm along the way, next to the wake logic, and
their outputs cover the rest as data. In run B sign-off reads 0.27 ns
of slack on ``wake[1]``, the worst setup path of the chip.

``make flow-clock`` reads the figures below from run B's final layout
with extracted wires, in functional mode; shift mode gives the same.
Insertion counts from the CLK port.

.. table:: CLK tree, run B

   ===================  ========  ========  ========  ==============
   Figure               Slow      Typical   Fast      Target
   ===================  ========  ========  ========  ==============
   Registers, mean      2.54 ns   1.61 ns   1.07 ns   about 2
   Registers, max       2.62 ns   1.65 ns   1.10 ns   under 3.5
   Register skew        0.16 ns   0.09 ns   0.06 ns   0.6
   Wake branch          0.90 ns   0.59 ns   0.40 ns   1.3
   SRAM pins, mean      1.79 ns   1.20 ns   0.85 ns
   SRAM lead            0.75 ns   0.41 ns   0.22 ns   about 0.8
   Clock-pin slew       103 ps    67 ps     44 ps     150 at typical
   ===================  ========  ========  ========  ==============

SCK and TCK have trees of 18 and 29 buffers, with a skew of 0.04 and
0.10 ns at the slow corner. Hold cells take 12,307 um2 in 1,222 cells,
1.52 % of the standard-cell area (``make flow-hold``). The worst hold
at an SRAM input is 0.67 ns at the slow corner and 0.18 ns at the fast
one.

3 Extraction
============

The router's own extraction of run A's ``7_route`` gave a setup slack
of -3.17 ns at the slow corner, with 4,041 failing endpoints::

   2    2.058    3.204    2.358    2.358 ^ clk (in)

It counts the pin shapes of each bond pad and pad as wire, 1.6 pF on
every port net, which the ``sg13g2_buf_4`` driver of the constraints
then drives in 2.4 ns. The open extractor, which sign-off also uses,
sees no wire on these nets, and gave 0.20 ns on the same layout. The
flow now extracts every routed stage with the open extractor
(``flow/extract.tcl``), and the ECO stage and the clock report read
its SPEF.

4 Sign-off
==========

The sign-off configuration needed the pad and bond pad LEFs under
``[platform] lef``: from a DEF, sign-off adds them only in an early
run, and without them it stopped with ``unknown library cell
referenced (bondpad_70x70)``. Run B then gave::

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   25 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
   PASS  corners      18 of 18 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   figures: period_ns=10 setup_slack_ns=0.2687 hold_slack_ns=0.118

Its clock figures are a mean latency of 2.39 ns, a port skew of
0.60 ns and a clock slew of 66 ps. Run A passed the same groups with
0.055 ns of setup slack, in capture mode from ``scan_en`` into the
falling-edge flop ``u_core.u_spi.spi_miso``, and 0.106 ns of hold. Its
sign-off ran before the constraints bounded ``scan_in`` in functional
use; run B's ran after.

5 Open
======

- ``spi_miso`` fails the capacitance item in every mode and corner. The
  board's 10 pF and the tri-state pad's own pin (0.17 pF) exceed the
  10 pF range of the pad's delay tables. No layout change reaches it.
  It needs a pad with a wider table range or a decision on the load.
- The registers' mean insertion is 2.54 ns at the slow corner, above
  the planned 2 ns, since the trunk waits for the SRAM lead.
- At the fast corner the SRAM lead falls to 0.22 ns, and hold into the
  SRAMs has 0.18 ns of slack there.
- No antenna cells were placed beside the SRAM inputs, whose LEF has
  no antenna values, and no GDS was checked with a stricter antenna
  deck.
- Only the timing groups of sign-off were run. Routing, antenna,
  placement, DRC, LVS, power and IR drop were not run on this layout.
