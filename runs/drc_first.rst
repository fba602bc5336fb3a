.. ------------------------------------------------------------------
.. drc_first.rst    First DRC of the chip GDS, fixes and result
.. ------------------------------------------------------------------

==========================================
First DRC of the chip GDS
==========================================

1 Runs
======

The kit's DRC deck was run on the flat top cell ``kws_chip`` with::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=GDS --topcell=kws_chip --run_dir=DIR \
       --mp=8 --density_thr=1 --disable_extra_rules

Run A is the last run on the first GDS streamed from ``final.def``
(``build/gds/drc_final``). Run B is the run on the GDS made after the
fixes below: ``make flow flow-final THREADS=8``, ``make gds THREADS=8``
and ``make check-tm2``, then the deck with ``--mp=7``
(``build/gds/drc_fix``), so that a density check of the GDS could run
beside it within 8 threads. Markers were counted per category from the
deck's ``.lyrdb`` files.

2 Classes in run A
==================

Run A found 194,024 markers in 15 classes. By cause they fall into four
groups.

* TV1.a, TV1.b, TV2.a, TV2.b (188,126). The pad ring cells and bond
  pads carry their own TopVia1 and TopVia2 arrays. The second pdngen
  pass, which builds a grid of the existing supply wires, took the
  cells' supply pins for grid shapes and stacked its own arrays on them
  at another pitch: Metal5 to TopMetal1 along the ring rails of every
  pad, corner and filler cell; Metal5 to TopMetal2 over the bond pads
  of the supply pads; TopMetal1 to TopMetal2 over the VDD pads'
  TopMetal2 pin and where the west and east VSS connections stepped
  down inside the pad. Each cell alone is clean (``drc_lone_*``), and a
  copy without these arrays cleared all four rules
  (``drc_tv_novia_on_pads``).
* M2Fil.h to M5Fil.h (16). Four 800 um windows in the logic centre,
  between 800 and 2000 um in x and y, held 14.2 to 22.9 % of metal and
  filler against the 25 % minimum. The fill squares of ``gds.py`` are
  laid on a grid fixed to the die, so in the routed area a free gap
  takes a square only where the grid happens to fit.
* Pad.fR_M2 to Pad.fR_TM2 (762), between the kit's bond pad and its
  I/O cell. They are noted and not counted by sign-off.
* metal1_pin_Offgrid (5,120), all inside the kit's SRAM layouts.

3 Fixes
=======

``flow/pdn.tcl`` now removes, after the second pdngen pass, every via
of the VDD and VSS grid that lies inside a pad ring cell. The cells are
found by query, as the instances whose master is a pad (I/O pads,
corner, pad fillers) or a cover (bond pads); 308 vias in 370 cells were
removed (``4_pdn.log``)::

   removed 308 grid vias inside 370 pad ring cells

The supply pads join the ring through their own metal: the VDD
connections overlap the VDD pads' TopMetal2 pin, and the north and south
VSS connections the VSS pads' TopMetal1 pin, as before. The west and
east VSS connections cross the VDD line on TopMetal2 and used to step
down to TopMetal1 inside the pad. They now step down in the gap between
the VDD line and the pad: the TopMetal1 piece starts 3 um beyond the
VDD line and runs on over the pad's pin, and TopMetal2 stops 2 um short
of the pad (``pad_drop_clearance``, ``pad_drop_gap`` in
``settings.tcl``).

check_power_grid reports both nets connected, but it counts the pad
ring's rails as joints: with the step-down vias of the west VSS pad
deleted in a copy of ``4_pdn.odb`` it still passed. The stage therefore
adds a check of its own: for each core supply pad, a TopMetal1 or
TopMetal2 shape of the grid must overlap the pad's own pin on that
layer and reach the ring over TopMetal1, TopMetal2 and TopVia2 alone.
On the same broken copy it failed with ``VSS pad u_pad_vss_2``; on the
flow it passes for all pads.

``flow/gds.py`` adds a fine fill on Metal2 to Metal5 where the squares
find no room. In each piece of free area, on a grid of that piece's
own, it lays 1.0 x 4.58 um bars along the layer's routing direction,
then 1 um squares in what is left. Both keep 0.42 um to metal (MFil.c),
to the squares and to each other (MFil.b), are at least 1 um wide
(MFil.a1) and stay under the 5 um maximum (MFil.a2); the values are
those of the kit's rule decks. The run deck checks only MFil.c and
MFil.a2. Boxes are placed one
grid step inside the free area and then snapped to the 5 nm grid; boxes
of two pieces that meet at a corner and come closer than 0.42 um are
dropped. The fine fill replaces a pass of 1.2 um squares at 2.0 um
pitch on a die-fixed grid, added to ``gds.py`` after run A, which
brought the window at (800, 800) um only to 19.5 % on Metal2 and 24.9 %
on Metal5 (``build/gds/final2.gds``). On that window the fine fill was
tried first: Metal2 went to 29.0 %, Metal3 to 32.1 %, Metal4 to 35.7 %
and Metal5 to 45.8 %.

4 Result
========

The densities of the new GDS, over the whole die, from ``gds.log``,
against the previous GDS:

.. table:: Global density

   ==========  ========  ========
   Layer       Run A     Run B
   ==========  ========  ========
   Metal2      37.6 %    42.1 %
   Metal3      47.2 %    51.3 %
   Metal4      47.8 %    53.1 %
   Metal5      48.0 %    56.6 %
   ==========  ========  ========

The global maximum is 60 % (Mn.k). A scan of the new GDS over all
800 um windows at a 400 um step gave these extremes, inside 25 to 75 %:

.. table:: Local density of the new GDS, 800 um windows

   ==========  ======================  =======
   Layer       Lowest, window at       Highest
   ==========  ======================  =======
   Metal2      29.5 %, (800, 800)      66.7 %
   Metal3      31.4 %, (800, 800)      60.9 %
   Metal4      34.4 %, (800, 800)      61.2 %
   Metal5      42.4 %, (1200, 1200)    66.4 %
   ==========  ======================  =======

The DRC classes before and after:

.. table:: DRC markers, kit's deck

   ====================  ========  ========
   Class                 Run A     Run B
   ====================  ========  ========
   TV1.a                 95,090    0
   TV1.b                 80,032    0
   TV2.a                 4,584     0
   TV2.b                 8,420     0
   M2Fil.h               4         0
   M3Fil.h               4         0
   M4Fil.h               4         0
   M5Fil.h               4         0
   Pad.fR_M2             446       446
   Pad.fR_M3             56        56
   Pad.fR_M4             56        56
   Pad.fR_M5             56        56
   Pad.fR_TM1            56        56
   Pad.fR_TM2            92        92
   metal1_pin_Offgrid    5,120     5,120
   Total                 194,024   5,882
   ====================  ========  ========

No other class appeared in run B, which took 1,653 s. Its density
table gives the die-wide figures; Metal5 comes nearest its limit::

   Metal5     Density % = 56.62%  [Min = 35.00%,  Max = 60.00%]

``make check-tm2`` passed::

   PASS  tm2_space  build/flow/kws_chip.gds: 37221 polygons, 37180 wide parts,
   455 wide edges over 50 um; closest such pair 5.000 um, near (1174.3, 171.0) um

The layout inside the core did not change: ``final.def`` differs from
the previous one only in the supply vias, and the final timing report
is the same, 0.12 ns setup and 0.35 ns hold slack at the slow corner,
0.12 ns hold at the fast one. ``make gds`` took 474 s, against 202 s
for run A's GDS; the fine fill takes about 270 s of the difference.

5 Open
======

Run B leaves two classes, both inside the kit's own layouts, reported
apart and not counted as faults of this layout:

* Pad.fR_M2 to Pad.fR_TM2, 762 markers, all inside the bond pads and
  I/O cells, between the kit's bond pad and its I/O cell; sign-off
  notes them and does not count them.
* metal1_pin_Offgrid, 5,120 markers, all inside the
  ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` instances, from the kit's SRAM
  layout.

The fill is added to the GDS only, after extraction, so the coupling of
the fine fill at 0.42 um to signal wires is not in the timing. MFil.a1
and MFil.b were checked with KLayout width and space checks on the
800 um window at (800, 800) um only, with 0 faults on Metal2 to Metal5
(44,157 filler shapes on Metal2); not over the whole die. MFil.d
(filler 1 um from bipolar transistors, of which the chip has none) was
not checked. Sign-off was not run.
