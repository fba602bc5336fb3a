.. ------------------------------------------------------------------
.. release_2_0.rst    Release 2.0, the new base with spare cells
.. ------------------------------------------------------------------

==========================================
Release 2.0
==========================================

Release 2.0 is a new base: a whole new layout from RTL that holds the
function of release 1.2 (ECO 1, the wake confirmation) in its RTL, with a
spare-cell set and metal-programmable constants, so that the next
functional change can be made in the metal layers alone (specification,
section 13). This record gives the set as built, the figures against
release 1.2 and what failed on the way. The figures are those of the
clean run ``signoff-9`` (commit ``da76aea``, 59 minutes at ``THREADS=8``)
unless a line names another run.

1 RTL
=====

The RTL patch and the bench patch of ECO 1 were merged into ``rtl/`` and
``tb/``, and the reference model gained the wake confirmation, so the case
files now carry every wake expectation and the bench no longer has a
model of its own. A fresh review of the spare-cell plan (N1 to N10 in the
design review table) added a spare register at ``0x0E``, with a kept
write strobe and read bits set in metal, and put the IDCODE manufacturer
field in metal. The RTL was frozen at commit ``318b41d`` with these, once
the merged design, its model and its bench passed (sign-off ``bench`` 15
of 15, mutants 27 of 30 and 20 of 20, coverage 99.07% of lines and 95.24%
of branches).

One RTL commit followed the freeze. Commit ``b91edcc`` turned the tie
nets of the metal-programmable constants into vectors, on the diagnosis
that the power flow's activity reader stopped on their names. The true
cause was another (section 4), the change alters no function, and it was
kept.

2 Spare cells and constants as built
====================================

The placement run (log of ``5_place``) inserted 25 groups of 22 spare
cells with their clock gates and ties, 757 cells with the root gate of
their clock branch, its tie and five delay cells.

.. table:: Spare set and constants

   ==========================================  ==========================================
   Item                                        Release 2.0
   ==========================================  ==========================================
   Spare cells                                 550 in 25 groups, 30 cells a group with
                                               gate and ties, 12,293 um2
   Grid                                        Five columns of five, every group within
                                               half a row of its point
   Farthest standard-cell site from a group    742.7 um, at (2,068, 2,580) um
   Utilization, placed                         53.24%, 53.00% without the set
   Utilization, final                          54.26%, 54.02% without the set
   Spare flops on the chains                   100, closing the chains (positions 893 or
                                               894 to 905), 8 chains of 906
   Spare flops' clock in ``shift``, slow       2.667 to 2.775 ns, registers 2.663 to
                                               2.890 ns
   Spare flops clocked in ``func``             0 of 100
   Revision cells                              31 bits: ``REVISION`` (8) and the spare
                                               register's read bits (8) at (1,569,
                                               1,236) um, the IDCODE version (4) and
                                               manufacturer field (11) at (732 to 750,
                                               1,875) um
   Spare register write strobe                 Kept, with its driver
   ==========================================  ==========================================

The floorplan check holds all of this on the placed design and on the
final layout (``check_floorplan_final.rpt``)::

   PASS  spare_cells     25 groups of 30 cells on the grid, fixed and tied, farthest site 742.7 um at (2068 2580)
   PASS  revision_cells  31 bits in place, fixed, giving the codes of this release, 1 spare net kept

It failed, as it must, on the placed design with group ``spare_g12``
removed, with ``spare_g07_nand2_1`` moved by three sites, and on the
final layout with that cell moved.

3 Figures against release 1.2
=============================

The figures below come from the same scripts and sign-off command on
both releases.

.. table:: Release 2.0 against release 1.2

   ======================================  =====================  =====================
   Figure                                  Release 1.2            Release 2.0
   ======================================  =====================  =====================
   Setup, slow, every mode (sign-off)      +0.243 ns              +0.167 ns
   Hold, fast, every mode (sign-off)       +0.113 ns              +0.114 ns
   Setup and hold with the fill            +0.128, +0.114 ns      +0.034, +0.115 ns
   Insertion, mean and max, slow           2.880, 2.975 ns        2.778, 2.890 ns
   Register skew                           0.220 ns               0.228 ns
   Wake registers' branch                  0.967 ns               0.943 ns
   Hold cells                              1.76%                  1.46%
   Standard cells, final                   48,505                 49,125
   Cells after synthesis (sign-off)        36,933                 37,165
   Idle power                              2.715 mW               2.752 mW (+1.4%)
   Average at 400 frames a second          2.742 mW               2.779 mW (+1.3%)
   Dense traffic, memory test              27.22, 64.86 mW        27.34, 65.41 mW
   IR drop at 1.25 x, own                  0.619%                 0.647%
   IR drop, sign-off                       0.489%                 0.512%
   Die area                                9.777 mm2              9.777 mm2
   Memory test                             10,285 cycles          10,285 cycles
   ======================================  =====================  =====================

The spare set draws 0.0016 mW at idle (0.06%) and the revision cells
0.00001 mW. The rest of the idle difference, 0.035 mW, lies in the
register clock tree of the new placement: its free-running part has more
upper-level buffers than release 1.1's tree had, which release 1.2 kept.
Setup slack is lower because the layout is new: the slowest path in both
is a wake output to its north pad, and in release 2.0 the fill costs it
0.133 ns against 0.116 ns. The memory-test workload draws 0.8% more, on
a layout with 1.3% more standard cells.

Idle power was judged on four layouts of the working build before the
clean run (``power-20``), each change made for the cause that the one
before showed:

.. table:: Idle power of the spare clock's forms

   ================================================================  ==========
   Layout                                                            Idle power
   ================================================================  ==========
   Each group's gate a sink of the register tree                     3.200 mW
   One root gate opened by ``test_mode`` ahead of the groups' gates  2.785 mW
   The spare branch built apart, beside the pad, delayed behind it   2.773 mW
   Delay cells in front of clock gates moved behind them             2.752 mW
   ================================================================  ==========

With the groups' gates on the register tree, the tree reached 25 more
sinks spread over the die, in every cycle. The root gate stopped that,
but built with the registers its deep branch made the builder add
free-running delay buffers elsewhere to balance it. Built apart, it costs
nothing in functional use, and five delay cells behind its gate bring the
spare flops within 0.042 ns of the register mean. The last step moved 9
delay cells that the builder had put in front of 6 clock gates behind
them. Release 1.2's power bound of 2% was met only by that step.

4 What failed on the way
========================

Each of the faults below was found by a run and fixed before the clean
run.

* **Revision buffers removed by placement.** Timing-driven global
  placement took out the revision-code buffers, whose inputs are tie
  cells, and the placement stage stopped (``revision_cells: no revision
  cells in the netlist``). They are now held from the start of placement.
* **A cell and a net of one name.** The spare groups' tie cells and their
  nets shared a name, and the sign-off command's netlist reader stopped
  (``Cannot add cell `\spare_g00_tie_high_0' because a signal with the
  same name was already created``, ``probe-20a``). The nets are now
  ``..._tied_...``.
* **Unconstrained scan inputs.** With a spare flop on the chain ahead of a
  functional flop, that flop's scan input had no clocked driver in
  ``func`` and ``bist`` (``24 endpoints are unconstrained``), and the
  spare gates, whose enable was tied low and whose test enable was
  ``test_mode``, were taken as closed in every mode. The spare flops now
  close the chains, and ``test_mode`` drives the gates' enable.
* **Die over its goal.** Sized from the new netlist, the outline gave a
  die of 9.793 mm2 against the 9.78 mm2 goal (``probe-20a``). Release 2.0
  keeps release 1.2's outline, 9.777 mm2.
* **The activity reader.** The power flow's VCD reader takes every word
  that starts with ``#`` for a time stamp, and stopped (``stoll``) on the
  first real value of a variable whose identifier code started with it.
  The larger netlist gave the bench's window-start variable the code
  ``#&/``. The activity script now renames such codes. A first fix, tie
  nets as vectors (``b91edcc``), rested on a wrong diagnosis and did not
  help; the bisection of the activity file found the line.
* **Final floorplan check.** Its wire-by-wire layer check took over half
  an hour on the routed database, and the chain trace met the output gate
  in the form repair left it (an inverter and a NAND). The final run
  leaves routing layers to the sign-off command and traces chains from
  ``scan_out`` back through any repair cells.
* **Views check.** The SPEF check counted the 450 spare logic outputs,
  which have no net, as unannotated drivers, and the SDC check took the
  spare flops' data pins, which have no clock in ``func``, as
  unconstrained endpoints. Both are now set apart by kind and by name.
* **Proofs.** The host-write miter did not elaborate once the host
  registers instantiated the constants' wrapper; its file list now has
  it, and ``make proofs`` ends with all three proofs and their negative
  cases as expected (``proofs-2``).
* **Idle power,** section 3.

5 Release run
=============

``signoff run signoff/kws_chip.toml --release`` on the build of
``signoff-9`` (``release-4``, 19 minutes) ended::

   SIGNOFF FAIL kws_chip (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The release bars allow no pending row, so the MISO pad load fails there
as in releases 1.0 to 1.2. Its ``record`` check compared the 20 figures
that ``signoff-9`` wrote to ``runs/signoff.csv`` and passed. The kit's
extra DRC rules ran once on the same GDS (``drc-extra-4``, 56 minutes)
and found nothing.

6 Not done
==========

No metal-only change was made on release 2.0. The spare wiring of the
specification, section 13.4, is a plan that the checks hold, and the
scripts a change would use (``flow/eco_route.tcl``, ``flow/eco_report.py``,
``flow/eco_frozen.py``) were last run on release 1.2's database.
