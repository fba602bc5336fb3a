.. ------------------------------------------------------------------
.. fill_clock.rst    Metal fill kept off the clock nets
.. ------------------------------------------------------------------

==========================================
Fill kept off the clock nets
==========================================

:Layout:   ``build/flow/final.def`` of release 1.0 (commit ``21a93b5``),
           new GDS and fill timing in ``build/fill_clock``
:Commands: see section 4
:Scripts:  ``flow/gds.py``, ``flow/gds.mk``, ``flow/fill_compare.py``,
           ``flow/fill_run.py``
:Result:   setup with grounded fill **+0.089 ns** (was +0.039), hold
           +0.121 ns (was +0.122); clock net capacitance +5.2% with fill
           (was +21.5%); the kit's density rules pass

1 Cause
=======

The fill of release 1.0 was drawn without regard to the clock nets. In
the fill timing (run record Fill in timing and strict antenna deck) the
grounded fill raised the clock nets' capacitance by a fifth and slowed
the main register tree more than the short wake branch, so the wake pad
outputs (``wake[n]`` register to pad) kept only +0.039 ns of setup at
the slow corner, against +0.251 ns without fill in the same mode.

2 Fix
=====

``flow/gds.py`` now takes the nets of use ``CLOCK`` from the final DEF
(1,245 nets: the tree's buffer nets, the gated clocks and every net to a
register, latch or SRAM clock pin; no name is listed in the script) and
picks their wires out of the streamed layout by the net name that the
DEF reader attaches to each shape. No fill square, fine fill piece or
Metal1 row bar may come within 2.0 um of a clock wire on its own metal,
nor within 0.5 um of a clock wire's outline on the metal directly above
or below. The GDS step fails when the DEF has no clock net, or when a
clock net has no wire in the layout.

The distances come from the extraction rules (``IHP_rcx_patterns.rules``)
and the kit's density rules. The rules' tables take a neighbour into
account up to a spacing of 2.52 um on Metal2 to Metal5 (six tracks of
0.42 um) and 2.16 um on Metal1, and at 2.0 um they give a side of the
wire at most 7% above that of a lone wire. A plate on the metal above or
below counts only where it overlaps the wire (their diagonal tables are
zero), so 0.5 um covers the wire's footprint with some room for the
fringe. The first trial kept 2.6 um on all
three metals. It cut the clock nets' gain further, but two 800 um
windows in the middle of the die fell below the kit's 25% (rule MFil.h)
on Metal2 (24.0% and 24.8%), Metal3 (24.6%) and Metal4 (24.7%), so it
was dropped.

.. table:: Trials (worst over all modes and both corners, ns)

   =====================================  ==========  ==========  ==============  ================
   Keep-out                               Setup,      Hold,       Clock nets,     Density rules
                                          fill        fill        fill vs none
   =====================================  ==========  ==========  ==============  ================
   none (release 1.0 GDS)                 0.039       0.122       +21.5%          pass
   2.6 um on own, above and below metal   0.090       0.120       +2.6%           MFil.h fails (4)
   2.0 um own, 0.5 um above and below     0.089       0.121       +5.2%           pass
   =====================================  ==========  ==========  ==============  ================

The fill timing reads the fill from the GDS, so it took the new fill
without change. Its shape count per layer matches ``gds.log`` of the new
GDS (squares and fine fill, plus the row bars on Metal1). The narrow
keep-out on the neighbouring metals cuts the free area into more small
pieces, so Metal3 to Metal5 carry more fine fill pieces than before:

.. table:: Fill boxes read back, old and new GDS

   ==========  =========  =========
   Layer       Old        New
   ==========  =========  =========
   Metal1      151,863    151,653
   Metal2      310,010    292,352
   Metal3      281,137    283,471
   Metal4      303,473    316,983
   Metal5      409,625    423,627
   TopMetal1   36,452     34,053
   TopMetal2   37,092     37,092
   Total       1,529,652  1,539,231
   ==========  =========  =========

``flow/fill_compare.py`` now also sums the nominal capacitance of the
DEF's clock nets in both SPEFs and lists the five clock nets that gained
most. It fails when the DEF has no clock net or a clock net is missing
from a SPEF (tried once on a hand-made DEF of each kind).

3 Before and after
==================

The table gives the worst slack over all path groups in ns, from
``build/fill_timing/fill_timing.rpt`` (old fill, release 1.0 GDS) and
``build/fill_clock/fill_timing/fill_timing.rpt`` (new fill). The runs
without fill are identical in both.

.. table:: Worst slack per mode and corner

   =======  ======  =====  =======  ========  ========  ========================================================
   Mode     Corner  Side   No fill  Old fill  New fill  Worst path with new fill
   =======  ======  =====  =======  ========  ========  ========================================================
   func     slow    setup  0.251    0.039     0.141     ``wake[1]`` register to the ``wake[1]`` pad
   func     slow    hold   0.350    0.367     0.365     TAP ``u_status_sync`` first to second stage
   func     fast    setup  1.581    1.626     1.597     ``spi_mosi`` to ``rx_byte[0]``
   func     fast    hold   0.117    0.122     0.121     TAP ``u_status_sync`` first to second stage
   bist     slow    setup  0.251    0.039     0.141     as func
   bist     slow    hold   0.350    0.367     0.365     as func
   bist     fast    setup  1.581    1.626     1.597     as func
   bist     fast    hold   0.117    0.122     0.121     as func
   shift    slow    setup  1.339    1.459     1.380     ``spi_mosi`` to ``rx_byte[0]``
   shift    slow    hold   0.350    0.367     0.365     as func
   shift    fast    setup  1.581    1.626     1.597     as func
   shift    fast    hold   0.117    0.122     0.121     as func
   capture  slow    setup  0.152    0.147     0.089     ``scan_en`` to ``u_spi.read_enable`` /SCE
   capture  slow    hold   0.350    0.367     0.365     as func
   capture  fast    setup  1.581    1.626     1.597     as func
   capture  fast    hold   0.117    0.122     0.121     as func
   =======  ======  =====  =======  ========  ========  ========================================================

The report's summary lines for the new fill::

   worst setup: 0.152 ns without fill (capture slow), 0.089 ns with fill (capture slow), -0.063 ns
   worst hold : 0.117 ns without fill (func fast), 0.121 ns with fill (func fast), +0.004 ns
   PASS  setup with fill >= 0.000 ns and hold >= 0.000 ns with and without fill, 4 modes at 2 corners

The wake pad path gains 0.102 ns and is no longer the worst. The worst
setup with fill is now the scan-enable path of capture mode, which lost
0.005 ns to the old fill and loses 0.063 ns to the new one. Its data
path still sees the fill, while its capturing clock branch no longer
gains the delay that used to offset it. Setup at the fast corner and in
shift mode gives back part of the same credit. Hold is 1 ps lower than
with the old fill and 4 ps above the layout without fill.

The nominal capacitance of the nets is given below (the old figures are
``fill_compare.py`` run again on the old SPEFs with the DEF, report
``build/fill_clock/old_fill_timing.rpt``).

.. table:: Extracted capacitance, nominal

   ============================  ==========  ==========  ==========
   Nets                          No fill     Old fill    New fill
   ============================  ==========  ==========  ==========
   All nets (pF)                 475.3       544.4       535.8
   Clock nets, 1,245 (pF)        24.69       29.99       25.97
   Clock nets, change            --          +21.5%      +5.2%
   ============================  ==========  ==========  ==========

The clock nets that still gain most are roots routed with wide rules
(``clk_macro`` +27.0 fF of 96.5; ``_00739_``, the ``spi_sck`` pad net,
+20.3 fF of 56.2; ``clknet_4_0_0__00738_`` +18.1 fF of 166.5). In the
first trial, with 2.6 um on three metals, the same roots gained most
(``_00739_`` +17.8 fF, ``clknet_0_clk_wake`` +17.5 fF), which points to
the fill two metals away, over and under the cleared band.

The metal densities over the die, from ``gds.log``, are given below
against the kit's global limits (35 to 60% on Metal1 to Metal5, 25 to
70% on TopMetal1 and TopMetal2).

.. table:: Global density

   ==========  ========  ========
   Layer       Old       New
   ==========  ========  ========
   Metal1      46.3 %    46.2 %
   Metal2      42.0 %    41.4 %
   Metal3      51.3 %    50.9 %
   Metal4      53.0 %    52.3 %
   Metal5      56.6 %    55.9 %
   TopMetal1   49.8 %    48.2 %
   TopMetal2   44.4 %    44.4 %
   ==========  ========  ========

The kit's density rules (``run_drc.py --density_only``) found no
violation on the new GDS, global or in any 800 um window (473 s with 2
threads). The deck reports only windows that fail, so the margin of the
lowest window was not measured.

4 Commands and run times
========================

The working tree holds changes to the RTL that are newer than
``build/flow``, so the GDS step is run with ``-o`` on the final DEF, which
keeps make from rebuilding the layout::

   make -o build/flow/final.def gds GDS_FILE=build/fill_clock/kws_chip.gds \
       GDS_WORK=build/fill_clock/gds GDS_LOGS=build/fill_clock/logs
   make fill-timing FILL_GDS=build/fill_clock/kws_chip.gds \
       FILL_WORK=build/fill_clock/fill_timing THREADS=2
   python3 flow/fill_compare.py --work build/fill_timing --def build/flow/final.def \
       --report build/fill_clock/old_fill_timing.rpt
   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/fill_clock/kws_chip.gds --topcell=kws_chip \
       --run_dir=build/fill_clock/density --density_only --density_thr=2

``GDS_LOGS`` is new in ``flow/gds.mk`` and defaults to the flow's log
folder. The GDS step took 420 s (the release 1.0 GDS took 487 s) and the
fill timing 348 s at ``THREADS=2`` (fill timing and density ran side by
side), of which the extraction with fill took 150 s. The first trial's
files are in ``build/fill_clock/v1``.

5 Not run, and caveats
======================

- The clock nets still gain 1.29 pF (5.2%) with grounded fill, from
  the fill within 2.0 um on their own metal, beside the 0.5 um band
  on the metals above and below, and two metals away. A wider keep-out
  where the density allows it, or fill added elsewhere in the windows
  that limit it, was not tried.
- The whole sign-off run was not repeated on the new GDS. Only the
  kit's density rules were run on it. The main DRC deck, LVS and the
  antenna decks were not run, and ``build/flow/kws_chip.gds`` is still
  the release 1.0 GDS.
- Cell pins of the clock nets are kept clear only through the wire or
  via that reaches them. Metal1 fill is kept out of every cell anyway.
- As before, floating fill and crosstalk are not modelled, and only the
  slow and fast corners were timed.
