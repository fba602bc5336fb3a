.. ------------------------------------------------------------------
.. fill_antenna.rst    Metal fill in the timing, and the strict antenna deck
.. ------------------------------------------------------------------

==========================================
Fill in timing and strict antenna deck
==========================================

:Layout:   ``build/flow/final.def`` and ``build/flow/kws_chip.gds`` of
           commit ``50c5a93`` (the third whole sign-off run)
:Commands: ``make -f Makefile -f flow/fill.mk fill-timing THREADS=4``,
           ``fill-timing-test``, ``antenna-strict``, ``antenna-strict-test``
:Scripts:  ``flow/fill.mk``, ``flow/fill_timing.tcl``, ``flow/fill_run.py``,
           ``flow/fill_shapes.py``, ``flow/fill_compare.py``,
           ``flow/antenna_strict.py``, ``flow/fill_antenna.py``,
           ``flow/fill_antenna_cases.py``
:Result:   setup with fill **-0.050 ns** (fails, func and bist, slow corner);
           hold with fill +0.123 ns; strict antenna deck **0 violations**.
           Fix: a 0.7 ns slew limit in the flow's repairs, which gives
           +0.039 ns with fill on the rebuilt layout (section 4)

1 Method
========

Fill
----

``flow/gds.py`` draws its metal fill on datatype 22 of each metal, in
the top cell, after the routed DEF is streamed; the flow's own
extraction never sees it. ``flow/fill_shapes.py`` reads those very
boxes back from ``kws_chip.gds`` (only the seven fill layers are
loaded, 6 s), so tiles, keep-outs and fine fill are the GDS's own:

.. table:: Fill boxes read back

   ==========  =========  ==========  =========  =========  =========  ==========  ==========
   Layer       Metal1     Metal2      Metal3     Metal4     Metal5     TopMetal1   TopMetal2
   ==========  =========  ==========  =========  =========  =========  ==========  ==========
   Boxes       157,572    309,868     282,578    306,748    410,263    36,452      37,092
   ==========  =========  ==========  =========  =========  =========  ==========  ==========

1,540,573 boxes in all, as ``gds.log`` counts them (squares, fine fill
and the Metal1 row bars). ``flow/fill_timing.tcl`` reads the final DEF
into openroad, adds every box as a special wire (shape ``FILLWIRE``) of
one new special net of ground type, ``FILL_GND``, without pins, and
extracts as ``flow/extract.tcl`` does (``IHP_rcx_patterns.rules``,
process corner 0). The extractor counts coupling to a supply net as
capacitance to ground, so the fill appears only as ground capacitance
on the signal nets (``FILL_GND`` itself is not in the SPEF). The run
without fill goes through the same script and gives a SPEF identical
to ``build/flow/final.spef``.

Grounded, not floating, and why:

- Setup: a grounded box takes the whole coupling of a wire to it to
  ground. A floating box joins the wire to ground, and to other wires,
  through two capacitances in series, which is less. Grounded fill is
  therefore the most capacitance the fill can add to any net, hence the
  longest data delay: the conservative case for setup. (The capturing
  clock branch gains too, which helps setup; on the failing path the
  launching branch gained more, see section 3.)
- Hold: the short side is the least capacitance, and the layout without
  fill adds none. Floating fill lies between no fill and grounded fill,
  so hold is judged on the worse of the two runs (``fill_compare.py``).
  That also covers a clock branch that gains more than its data path.
- The open extractor has no floating conductors, and the timer without
  crosstalk grounds every coupling capacitance anyway, so floating fill
  would need a reduction of its own; it was not modelled (section 6).

Timing
------

One openroad session for each mode (``constraints/{func,bist,shift,capture}.sdc``)
and corner (slow 1.08 V 125 C with max RC, the extracted capacitance
spread by 1.12; fast 1.32 V -40 C with min RC, 0.88, as
``flow/corners.tcl`` spreads it), with only that corner's Liberty
loaded: 2 extractions and 16 timing sessions, ``THREADS`` sessions
at a time with one thread each; about 5 minutes at ``THREADS=2``, of
which the extraction with fill takes 2.5. Each session reads the constraints as sign-off does
(``/opt/signoff/sdc.tcl``, tree built, real clocks propagated, on-chip
variation with the SDC's 5% derates, recovery, removal and gating
checks, SPEF read again after the SDC). The runs without fill give
sign-off's figures of ``full3`` to the picosecond in every mode and
corner (setup +0.269 func slow, hold +0.118 fast).

2 Before and after
==================

Worst slack over all path groups, ns. No fill is the layout as signed
off; fill is grounded fill.

.. table:: Worst slack with and without fill (``build/fill_timing/fill_timing.rpt``)

   =======  ======  ======  =======  =======  ========  ===================================================
   Mode     Corner  Side    No fill  Fill     Change    Worst path with fill
   =======  ======  ======  =======  =======  ========  ===================================================
   func     slow    setup   0.269    -0.050   -0.319    engine ``sum_data[48]`` to ``wake[0]`` register /D [1]_
   func     slow    hold    0.352    0.369    +0.017    TAP ``u_status_sync`` first to second stage
   func     fast    setup   1.583    1.626    +0.044    ``spi_mosi`` to ``rx_byte[0]``
   func     fast    hold    0.118    0.123    +0.005    TAP ``u_status_sync`` first to second stage
   bist     slow    setup   0.269    -0.050   -0.319    as func [1]_
   bist     slow    hold    0.352    0.369    +0.017    as func
   bist     fast    setup   1.583    1.626    +0.044    as func
   bist     fast    hold    0.118    0.123    +0.005    as func
   shift    slow    setup   1.343    1.459    +0.116    ``spi_mosi`` to ``rx_byte[0]``
   shift    slow    hold    0.352    0.369    +0.017    as func
   shift    fast    setup   1.583    1.626    +0.044    as func
   shift    fast    hold    0.118    0.123    +0.005    as func
   capture  slow    setup   0.377    0.360    -0.016    ``scan_en`` to ``u_spi.spi_miso`` /SCE
   capture  slow    hold    0.352    0.369    +0.017    as func
   capture  fast    setup   1.583    1.626    +0.044    as func
   capture  fast    hold    0.118    0.123    +0.005    as func
   =======  ======  ======  =======  =======  ========  ===================================================

.. [1] Changed: without fill the worst path is ``wake[1]`` register to
   the ``wake[1]`` pad (+0.269); with fill that one is at +0.050, and
   the four ``wake[n]`` register inputs are at -0.050, -0.026, +0.014
   and -0.023.

Total net capacitance rose by 14.1% (498.0 to 568.2 pF, nominal); by
net the median is +9%, nets over 50 fF +15% (a tenth of them over
+32%), clock nets +15%. The setup endpoints that lost most among the
worst listed are ``u_host_regs.bus_rdata[2]`` (-0.71 ns, 1.31 to 0.60)
and ``u_encoder.input_word[58]`` (-0.55, 1.91 to 1.35); hold moved by at
most -0.14 ns (``u_spi.rx_shift[0]``, 19.1 ns of slack), and the worst
hold endpoints gained. Hold keeps +0.118 ns at worst, with or without
fill. **Setup does not: -0.050 ns in func and bist at the slow corner.**

3 Cause on the path
===================

``u_core.u_engine.sum_data[48]`` to ``u_core.u_wake.wake[0]``, func,
slow corner (0.379 ns without fill, -0.050 with):

.. table:: Where the 0.43 ns went

   ===================================================  =========  =========  ========
   Part                                                 No fill    Fill       Change
   ===================================================  =========  =========  ========
   Launch: main tree to ``sum_data[48]``/CLK            2.585      2.859      +0.274
   Capture: wake branch to ``wake[0]``/CLK              0.762      0.884      +0.122
   ``rebuffer9252`` (inv_1, 89 to 100 fF, slew 0.62)    0.457      0.510      +0.053
   ``rebuffer9253`` (inv_1, 143 to 153 fF, slew 0.84)   0.921      1.006      +0.085
   ``_33036_`` (a221oi_1, 30 to 32 fF, slew 0.74)       0.476      0.499      +0.023
   Rest of the data path (24 cells)                                           +0.114
   Setup time and common-path credit                                          -0.002
   ===================================================  =========  =========  ========

The wake registers have their own early branch so that the wake pads
meet their 4 ns budget; the path from the engine therefore starts 1.8
ns late and has about 7.2 ns. The fill lengthens the main tree by 0.27
ns but the short wake branch by only 0.12, which takes 0.15 ns of
skew; and two inverters of the weakest size, which the flow's timing
repair strung on the long nets from the engine, turn the fill's 10 fF
each into 0.14 ns. Liberty's slew limit is 2.5 ns, so nothing asked
the repair to size them.

4 Fix and its test
==================

Each trial ran on a copy of the project's flow files in
``build/fill_ant/TRIAL/tree`` with a copied netlist
(``FLOW_BUILD=../out FLOW_NETLIST=../../kws_chip.v make flow-final gds``,
``GDS_WORK=../gds``), then ``fill-timing`` on its GDS. The unchanged
copy (``base``) gave a ``final.def`` identical to ``build/flow``'s.

.. table:: Trials (worst over all modes and both corners, ns)

   ==========================  ========  ========  ========  ========  =======  ========  ========
   Trial                       Setup,    Setup,    Hold,     Hold,     Cells    Area      Result
                               no fill   fill      no fill   fill               (um2)
   ==========================  ========  ========  ========  ========  =======  ========  ========
   base (as signed off)        0.269     -0.050    0.118     0.123     45,856   808,259   fails
   ECO setup margin 0.45 ns    0.277     -0.042    0.118     0.123     45,856   808,382   fails [2]_
   slew limit 0.5 ns           0.249     0.029     0.119     0.122     48,120   831,598   passes
   slew limit 0.7 ns           0.152     0.039     0.117     0.122     46,576   815,419   passes [3]_
   ==========================  ========  ========  ========  ========  =======  ========  ========

.. [2] The ECO's repair stops on ``wake[1]`` (register to pad, +0.28 in
   the flow's own view), which no sizing moves, and leaves the engine
   paths as they were.
.. [3] The worst without fill is now capture mode, ``scan_en`` to
   ``u_spi.read_enable``/SCE (0.152, 0.147 with fill), a scan-enable
   tree that the repair rebuilt; func is at 0.251. The worst with fill
   is the ``wake[1]`` pad path (+0.039).

With either slew limit the engine-to-wake register paths keep about
0.3 ns with fill (+0.30 to +0.40 at 0.7 ns), and the worst with fill
becomes the wake pad outputs, register to pad: they lose 0.21 to 0.25
ns to the fill in every trial (0.12 ns of it the wake branch, whose
one long net from ``clk_wake_root`` gains 44%), and keep +0.03 to
+0.10. Hold gains a few picoseconds from the fill at the worst
endpoints and stays at +0.117 or better in every trial.

**Fix.** The flow's repairs at global route and in the ECO now hold a
slew limit of 0.7 ns (``max_data_slew`` in ``flow/settings.tcl``), the
cheaper of the two limits that pass (+720 cells, +0.9% cell area). The
flow was rebuilt with it in ``build/flow`` at ``THREADS=8``, and its
checks (``flow-clock``, ``flow-hold``, the floorplan check) pass with no
router violation. ``make fill-timing`` on that layout and its GDS::

   worst setup: 0.152 ns without fill (capture slow), 0.039 ns with fill (func slow), -0.113 ns
   worst hold : 0.117 ns without fill (func fast), 0.122 ns with fill (func fast), +0.005 ns
   PASS  setup with fill >= 0.000 ns and hold >= 0.000 ns with and without fill, 4 modes at 2 corners

The limit is the flow's only; the mode SDCs and sign-off's electrical
check are unchanged. A fuller cure would let the ECO see the fill:
extract ``7_route`` with the fill of ``flow/gds.py`` drawn on it
(``fill_shapes.py`` and ``fill_timing.tcl`` do the extraction part),
so that the repair meets zero with fill in. That costs a fill pass of
about 8 minutes on every run and was not tried. Keeping the fill a few
microns off the clock nets would also take back most of the 0.15 ns of
skew that the fill costs the wake branch against the register tree; it
was not tried either, so the wake pad outputs keep the thinnest margin
with fill.

5 Strict antenna deck
=====================

``make -f Makefile -f flow/fill.mk antenna-strict`` makes a run-time
copy of the kit's ``antenna.drc`` in ``build/antenna/strict.drc`` with
the three edits of ``signoff help closing`` (the diode flag cleared; a
diode, which the deck takes as any source or drain diffusion on the
net, counted only on the layers up to the one that joins it; the deck's
own folder for its rule values), checks that each edit took, and runs
it with ``threads=2`` on ``build/flow/kws_chip.gds``: 948 s, about
3 GB.

.. table:: Strict antenna deck on the final GDS

   ====================================================  ==========
   Rules                                                 Violations
   ====================================================  ==========
   Ant.a, Ant.c (poly, contact)                          0
   Ant.b and Ant.e, Metal1 to TopMetal2 (7 each)          0
   Ant.d and Ant.f, Via1 to TopVia2 (6 each)              0
   Ant.g, Ant.h, Ant.i (diode size and wells)             0
   ====================================================  ==========

No ratio above 200, so nothing needs the note's allowance up to 220,
and no repair is proposed. The layout has 260 diode recognition
polygons (``sg13g2_antennanp`` from ``repair_antennas`` with a margin
of 10%, and the SRAMs' LEFs carry antenna areas, so the router saw
those pins). ``flow/fill_antenna.py`` lists each violation with its
rule and cumulative ratio, and fails on any above 220.

``make -f Makefile -f flow/fill.mk antenna-strict-test`` (a few
seconds) shows that the copy is stricter: on two ``sg13g2_inv_1`` gates
on 200 um Metal1 strips (ratio 414.9), one bare and one whose driver's
output only Via1 and Metal2 reach, the strict copy flags both gates (28
markers, Ant.b on every metal) and the kit's deck only the bare one
(14 markers).

The same deck on the GDS of both trial layouts that pass the fill
timing (slew limits 0.5 and 0.7 ns, ``build/fill_ant/fix2`` and
``fix3``) found no violation either.

6 Not run, and caveats
======================

- Floating fill is not modelled; grounded fill and no fill bound it.
  No crosstalk (SI) analysis: the fill's shielding, which cut the
  coupling capacitors in the SPEF from 449,180 to 391,162, is not
  credited.
- Only the slow and fast corners; the typical corner, which sign-off
  also times, was not run with fill.
- Via resistance: ``flow/extract.tcl``, and so this run, keeps the
  LEF's via resistance; sign-off's extraction sets its own per cut.
  The runs without fill match sign-off's figures to the picosecond, so
  it makes no difference here.
- TopMetal1 and TopMetal2 fill is included; the Activ and GatPoly fill
  is not (no signal wires there).
- ``fill_shapes.py`` warns when the GDS is older than the DEF, since
  the fill then belongs to another layout.
- The whole sign-off run of the layout with the slew limit is recorded
  in the run record Clean rebuild and sign-off.
- The wake pad outputs keep only +0.03 to +0.10 ns with grounded fill
  in every trial; the slew limit does not reach them.
