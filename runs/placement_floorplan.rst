.. ------------------------------------------------------------------
.. placement_floorplan.rst    Floorplan runs against route overflow
.. ------------------------------------------------------------------

==========================================
Placement floorplan runs
==========================================

All runs below are ``make flow`` on the synthesized netlist with the eight
``scan_in`` pads added by hand (``build/flow/dev/real/kws_chip.v``), four
threads each, one build folder per run. Overflow is that of global route
in ``report_place.tcl``, with the adjustments of 0.65, 0.5, 0.15 and 0.15
on Metal2 to Metal5. Slack is the worst setup slack of the ``clk`` group
at the slow corner, with ideal clocks.

1 Overflow and its cause
========================

The first placement (``build/fp_before``, a copy of that run) reported::

   utilization (cells+macros)         52.93 %
     worst slack, clk                 0.19
   global route overflow              7995 tracks over on 2852 gcell edges

Of the 7,995 tracks, 5,679 were on upright edges in the two 40 um gaps
of the accumulator rows and at their west end, and the rest on level
edges in the channel between the rows, at its west end and at the east
gap. The rows stood across the
middle of the core, and nothing routes upright over a macro: Metal1 to
Metal4 are blocked there and Metal5 runs level. The placer had put the
engine's window registers and the output registers of ``u_wgt0`` north of
the rows, next to ``u_wgt1`` to ``u_wgt3``, the wake thresholds into the
channel, and the host registers and the encoder south of it. Every
wide bus thus crossed the rows through 80 um of gaps.

2 Floorplan
===========

The accumulator pair now hangs under the weight row, so that only the
weight buses and the north pads cross it, and the rest of the logic has
the open core south of it. ``u_hist`` and ``u_wgt0`` stay at the south
edge of the west arm. From ``3_macros.rpt``::

   u_acc3   RM_IHPSG13_2P_256x32_c2_bm_bist      MX  pins north    410.88   1689.66   1113.71   1826.63
   u_acc0   RM_IHPSG13_2P_256x32_c2_bm_bist      R0  pins south    410.88   1999.62   1113.71   2136.59
   weight band                     82.23 um
   accumulator channel            172.99 um
   accumulator gaps               173.17 um
   accumulator row ends            40.80 um

Each gap is centred under a channel of the weight row, so that the weight
buses and the pad wires run straight down. The rows left in the gaps are
removed, which keeps cells, rails and strap vias out of them. The channel
is 170 um: at 123 um it held 40 % of the area of the engine's and the
accumulators' registers and the rest spilled south of the lower row; at
170 um it holds 75 %. These shares come from a query of the placed
databases of ``fp_vb`` and ``fp_vc``, not from the flow's reports. The
vias from the rails to the TopMetal1 straps are two cuts wide: full-width
stacks left 3 to 5 upright tracks in the gcells under each strap, and
every overflow left after ``fp_vc`` stood there.

3 Runs
======

The runs below were made in this order, each with the fixes that the one
before it justified. Seeds other than 1 check that a result holds.

.. table:: Placement runs

   ================  ==============================================  ========  =========  ===========
   Run               Change                                          Overflow  Slack, ns  Utilization
   ================  ==============================================  ========  =========  ===========
   ``fp_before``     rows across the middle, 40 um gaps              7,995     0.19       52.93 %
   ``fp_va``         pair under the weight row, 123 um channel       90        0.27       52.87 %
   ``fp_vb``         as ``fp_va``, soft blockages over the gaps      25        -0.37      52.87 %
   ``fp_vc``         170 um channel, gap rows removed                0         0.46       52.85 %
   ``fp_vd``         as ``fp_vc``, 210 um channel                    1         -0.24      52.86 %
   ``fp_ve``         as ``fp_vc``, soft blockages, gap rows kept     1         0.22       52.85 %
   ``fp_vc_seed2``   as ``fp_vc``, seed 2                            1         0.30       52.84 %
   ``fp_vc_seed3``   as ``fp_vc``, seed 3                            3         -1.66      52.80 %
   ``fp_vf_seed1``   as ``fp_vc``, density 0.5                       2         0.46       52.89 %
   ``fp_vf_seed2``   as ``fp_vc``, density 0.5, seed 2               1         0.05       52.87 %
   ``fp_vf_seed3``   as ``fp_vc``, density 0.5, seed 3               0         -0.17      52.86 %
   ``fp_vg_seed1``   as ``fp_vc``, two-cut rail vias                 0         0.46       52.85 %
   ``fp_vg_seed2``   as ``fp_vg_seed1``, seed 2                      0         0.30       52.84 %
   ``fp_vg_seed3``   as ``fp_vg_seed1``, seed 3                      0         -1.66      52.80 %
   ``flow``          default now, as ``fp_vg_seed1``                 0         0.46       52.85 %
   ================  ==============================================  ========  =========  ===========

A lower placement density did not remove the overflow at the straps, and
was not kept. The floorplan check passes all nine checks on ``flow``, and
fails all nine on ``tests/cases/floorplan_faults.tcl``. The new check
``acc_rows`` holds the rows facing each other across the planned channel
and the gaps free of rows and cells. The picture is
``build/flow/5_place.png``.

4 Open
======

- Slack varies with the seed, from 0.46 to -1.66 ns. The worst paths run
  from ``s3_bank`` through the weight bank select into the products of
  lanes 1 and 2, where single-strength cells drive 0.14 to 0.21 pF at
  slews of 1.7 to 2.1 ns. These are within the 2.5 ns limit of the
  library, so ``repair_design`` leaves them; timing repair after the
  clock tree should take them. Not tried here.
- IR drop and current density with two-cut rail vias were not analysed.
- The ``sck``, asynchronous and path delay groups fail on constraint and
  RTL items outside the floorplan, and are not counted here.
- Detailed routing was not run. The synthesized netlist with 56 pads was
  not yet there; the runs must be repeated on it.
- The router writes no congestion report when nothing overflows, so an
  earlier run's report stayed in place; ``report_place.tcl`` now removes
  it first.
