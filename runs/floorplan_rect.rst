.. ------------------------------------------------------------------
.. floorplan_rect.rst    Floorplan of the rectangular die
.. ------------------------------------------------------------------

==========================================
Floorplan of the rectangular die
==========================================

``kws_chip_rect`` has the RTL, pads and pad order of ``kws_chip`` in a
rectangular core. Its floorplan was planned in the specification,
section 9.5, from the first synthesis of release 3.0 and the data flow,
and reviewed before its first placement (design review, D1 to D3). The
runs below are of the working build, at the commits named, with
``THREADS=6`` or ``3``.

1 As planned
============

The outline came from the first synthesis of the rectangular die
(37,053 cells, 0.629 mm2) with the L's sizing rule: 2.683 mm2 of placed
cells and macros at 53% gives 5.064 mm2 of core. At the L's width of
2,571.4 um the core is 1,969.4 um high, and the die 3,312 by 2,710 um,
8.976e6 um2 against the goal of 9.0e6 um2. The first four stages of the
flow drew the plan below: the weight row and the two accumulator rows in
the north, as on the L, and the history and L0 weight memories centred
on the south edge under the gaps of the accumulator rows.

.. image:: ../doc/figures/kws_chip_rect_planned.png

The review worked the wide buses, the wake budget, IR drop, macro hold
and congestion through this plan and found no fault in them. It found
that the sign-off configuration still gave the L's IR source points
(D1, high), which were replaced before the first sign-off run and are
now checked against the grid in CI (``make power-sources``).

2 First placement and route
===========================

The first placement (working tree of commit ``cd73b32``) filled 53.11% of the core, and
the placement report's global route estimate showed 66 tracks over on
56 gcell edges. The routed layout (``rect-1``) met timing, but global
routing overflowed by 80 tracks on 61 edges, and detailed routing left
one violation:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD
       bbox = (335.0800, 2316.0000) - (347.0800, 2317.9400) on Layer TopMetal2

A level VDD strap ran out over the ring 1.94 um from the strip of the
west VDD pad's connection. On the L no strap fell so near a side pad.
The straps now keep off the edges of every west and east pad connection
as they keep off the core edges (commit ``e15c3a3``), and ``rect-2``
routed clean.

The overflow lay in the 82 um band between the weight row and the upper
accumulator row, at x = 1,950 to 2,000 um, on the wires of ``u_wgt0``
and ``u_wgt3`` (``dout_q``). The L0 weight bus rises through the east
gap of the accumulator rows and turns west in that band to the weight
registers, where the bus of ``u_wgt3`` runs west too. Two changes were
tried, each in its own build: the south pair swapped, so that the L0
bus rises through the west gap, and a 100 um band.

.. table:: Trials against the overflow under the weight row

   =========  ======================  ===========  ==========  ==========  ============================
   Run        Change                  Overflow     Setup (ns)  Hold, fast  Note
   =========  ======================  ===========  ==========  ==========  ============================
   ``O``      None                    80 tracks    +0.16       +0.11
   ``A``      Pair swapped            3 tracks     +0.20       +0.11
   ``B``      100 um band             none         +0.28       -0.45       Wake register into a scan
                                                                           input, no hold repair
   ``C``      Both                    5 tracks     +0.25       -0.45       As ``B``
   ``O2``     None                    72 tracks    +0.14       +0.11       With the split below
   ``A2``     Pair swapped            5 tracks     +0.05       +0.11       With the split
   ``B2``     100 um band             1 track      +0.33       +0.12       With the split, adopted
   ``C2``     Both                    6 tracks     +0.25       +0.11       With the split
   =========  ======================  ===========  ==========  ==========  ============================

``B`` and ``C`` showed a fault of the flow, not of the plan. Setup
repair had put the scan input of ``u_wgt2.dout_q[40]``, which follows
``wake[0]`` on its chain, on a chain of repeaters on the way from the
wake register to its pad. Hold repair leaves that way alone, since it
carries the tightest port budget, so the scan input of a register
clocked 0.84 ns after the early wake register kept a hold slack of
-0.446 ns at the fast corner. Before hold repair the flow now gives
every inner load on the pad's way a buffer of its own (commit
``eef7bcb``), and the runs marked with the split were made so. ``B2``,
with the 100 um band and the pair as planned, left one track over, at
the foot of the east gap, and the best setup slack, so the band is 100
um on the rectangular die. The logic band under the accumulator rows is
then 708 um high in place of 727 um.

The accumulator rows moved 19 um south with the band, and with them the
spare groups in the datapath channel. The farthest standard-cell site,
at the top of the weight row's east channel, then lay 761.6 um from the
nearest group, over the 750 um of the L, and the floorplan check failed
on it. That channel holds the north pads' wires and few cells, and the
rectangular die's limit is 765 um (``flow/settings_rect.tcl``).

3 As placed
===========

The placement adopted (commit ``f980ede``) fills 53.12% of the core,
52.88% without the spare set, and its global route estimate shows no
overflow. Every item of the floorplan check passes, among them the
outline (rectangular core 2,571.36 by 1,969.38 um, die 3,312 by 2,710
um), the macros, the spare grid, the spare gating and the chains.

.. image:: ../doc/figures/kws_chip_rect_placed.png

The cells gather in the band between the south memories and the
accumulator rows at the placement density of 60%, and the ends of the
south edge hold the spare groups of columns 0 and 4 and little else.
The layout from this floorplan is judged in the run record of release
3.0.
