.. ------------------------------------------------------------------
.. release_3_1.rst    Release 3.1, the 110 MHz grade of kws_chip
.. ------------------------------------------------------------------

==========================================
Release 3.1
==========================================

Release 3.1 lays the L-shaped die out once for a ``clk`` of 9.09 ns
(110 MHz) and signs the layout off at 10 ns (``kws_chip``) and at 9.09 ns
(``kws_chip_110``). The rectangular die stays a 100 MHz part and is
rebuilt from the same commit. No RTL changed: the RTL is that of release
3.0 (last change ``6af4f6d``), and the codes stay ``0x05`` and
``0x54B57001`` (specification, section 14).

1 Paths at 9.09 ns
==================

The routed layout of release 3.0 (``signoff-11``) was timed at both
periods in ``func`` and ``bist`` at the slow corner, first by the
sign-off command (``--only slack`` with the grade's configuration) and
then by class with ``flow/path_classes.py``, which times the extracted
layout as the fill timing does and sorts the worst endpoint of each
path group into classes. Both gave -0.728 ns on the wake outputs. The
sign-off command reported::

   fail setup/func/slow_1p08V_125C: -0.28275 ns, u_core.u_engine.sum_index[0]$_DFF_PN0_/Q to
        u_core.u_wake.wake[2]$_DFFE_PN0P_/D; 11 of 16425 endpoints miss, by 2.105 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.72821 ns, u_core.u_wake.wake[1]$_DFFE_PN0P_/Q to wake[1];
        4 of 6 endpoints miss, by 2.632 ns in all

The classes at both periods stand in the specification, section 14.1.
Every class moved by the 0.91 ns of the period. Four missed at 9.09 ns:
the wake outputs (-0.728 ns), the paths into the early-clocked wake
registers (-0.283 ns), the multipliers (-0.250 ns) and the encoder
(-0.020 ns). The weight read kept +0.806 ns, so the macro clock lead
stays as it is.

2 Closure at 9.09 ns
====================

The flow takes the period from ``CLK_PERIOD`` (9.09 for ``kws_chip``),
and synthesis starts again when it changes. Four layouts were built from
the same 9.09 ns netlist (37,586 cells; synthesis left the effort-2
build, 0.5% better by its estimate than the effort-3 one). They differ
only in the wake outputs' handling. The figures are from
``flow/path_classes.py`` on each final layout, ``func`` at the slow
corner.

.. table:: Layouts at 9.09 ns

   ======  ==============================================  =========  =========  ===========  ==========
   Layout  Wake handling                                   Wake,      Wake,      Worst other  Cell area
                                                           9.09 ns    10 ns      at 9.09 ns   (um2)
   ======  ==============================================  =========  =========  ===========  ==========
   ``a1``  Flow budget at 9.09 ns, registers together      -0.929     -0.019     +0.117       851,725
           2000 um from the ``clk`` pad (as in 3.0)                              (resets)
   ``a2``  Each register 2000 um along its own way         -0.986     -0.076     -0.122       --
                                                                                 (resets)
   ``a3``  Each register at its pad, branch 1.47 ns        -0.970     -0.060     -0.105       --
                                                                                 (resets)
   ``a4``  Flow keeps the 100 MHz wake budget,             -0.739     +0.171     +0.120       849,560
           registers as in 3.0 (kept)                                            (wake D)
   ======  ==============================================  =========  =========  ===========  ==========

Layouts ``a2`` and ``a3`` moved the wake registers, which then also
missed recovery from the reset synchronizer at 9.09 ns, and their wake
outputs came out no better: the early branch crosses the core at about
0.21 ns a mm, and a register placed at its pad only moves the way from
the data to the clock. Repair against a wake budget that no layout can
meet (``a1``) left the wake outputs 0.19 ns worse at both periods than
on release 3.0's layout, since the register was upsized (clock-to-output
0.384 ns against 0.356) and the last inverter before the pad stood 420 um
from it. Layout ``a4`` times the wake outputs in the flow at their 100
MHz budget (``constraints/ports.tcl``), and everything else at 9.09 ns.
It gives the best figure at both clocks, and release 3.1 keeps it. The
cause of the miss is worked out in the specification, section 14.2.

On ``a4``, ``signoff run --only slack,clocks`` passed 78 of 78 items with
``kws_chip`` (10 ns) and 76 of 78 with ``kws_chip_110``, whose two
failures are the wake outputs in ``func`` and ``bist``::

   fail output_setup/func/slow_1p08V_125C: -0.73876 ns (at least 0),
        u_core.u_wake.wake[0]$_DFFE_PN0P_/Q to wake[0]; 4 of 6 endpoints miss, by 2.854 ns in all

2.1 The register tree and the power rule
----------------------------------------

``make power-grade`` on ``a4`` failed the rule of specification 14.5 at
100 MHz in dense traffic::

   FAIL  dense traffic           27.902 mW  27.162 mW   1.027 0.980-1.020
   PASS  idle                     3.152 mW   2.662 mW   1.184  clock tree +0.489 mW, the rest 1.001 of the baseline

The 0.74 mW of dense traffic lay in the combinational group, and the
dense frame of ``make power-use`` put 0.65 mW of it in the clock tree.
The register tree of ``a4`` had 14 levels and 1,278 buffers (release
3.0: 12 and 1,161), with 536 full clusters of eight sinks against 824.
Four builds of the tree on the same placement tested why. The idle
figures are those of ``flow/power_use.py`` on the idle workload at 10 ns.

.. table:: Register tree trials on the placement of a4

   =======  ==========================================  ========  ===========  ============  ==========
   Trial    Tree builder option                         Buffers   Latency      Idle tree     Idle total
                                                                  (ns)         (mW)          (mW)
   =======  ==========================================  ========  ===========  ============  ==========
   ``a4``   none                                        1,278     2.86-2.97    2.265         3.152
   ``t1``   no skew on purpose                          1,278     2.86-2.97    as ``a4``     as ``a4``
   ``t2``   skew bound of 0.12 ns                       1,292     2.81-2.88    2.508         3.399
   ``t3``   leaves aimed at 111 ps, a ratio of 0.8 to   1,327     2.42-2.57    1.937         2.820
            the libraries' pace
   ``t4``   clusters up to 150 um across                1,386     2.54-2.64    2.185         3.073
   =======  ==========================================  ========  ===========  ============  ==========

The builder spent no skew on purpose, since ``t1`` gave the same tree.
The leaves had aimed at 84 ps, the libraries' pace, and at that slew the
more spread registers of the grade's placement filled fewer clusters. A
slew aim of 111 ps, under the sign-off limit of 150 ps at the typical
corner, gave a tree of 11 levels that draws 0.33 mW less at idle. The
flow takes it for the L-shaped die (``clock_leaf_slew_ratio``), and the
rectangle keeps the tree of release 3.0. The kept layout, ``a5``, has
the wake handling of ``a4`` and this tree. On it the wake outputs give
-0.787 ns at 9.09 ns and +0.123 ns at 10 ns, and the worst other path
+0.122 ns at 9.09 ns (into the wake registers).

2.2 Fill timing and the kept layout
-----------------------------------

The first clean run, ``signoff-12`` (commit ``e78b1f4``), failed
``make fill-timing`` of the L-shaped die at 9.09 ns on the paths into
the wake registers::

   FAIL  setup func slow: -0.141 ns below 0.000 ns
         (u_core.u_engine.sum_index[0]$_DFF_PN0_/Q -> u_core.u_wake.wake[1]$_DFFE_PN0P_/D)

Without the fill the path kept +0.122 ns. The fill added 0.074 ns to
its launch clock behind the engine's gate, 0.217 ns to its 45 gates and
wires and 0.033 ns to the capture clock, and the slower edge at the
register's input raised its setup time. At 10 ns the same layout passed
with the fill, by 0.025 ns on the wake outputs.

Two things stood in the way of a repair. The flow timed ``scan_out``
at the functional period with no output delay, which at 9.09 ns left it
0.42 ns short, and every setup repair of the flow, the ECO stage's too,
ended on that path (``RSZ-0062``) before it reached the wake registers.
``scan_out`` shifts at 40 ns, so the flow now keeps its 10 ns budget
below 10 ns. A trial that gave the wake registers' clock pins 0.3 ns
more setup uncertainty from synthesis on (``a7``) moved the registers,
and hold repair then put a delay cell on a wake register's way to its
pad, which left -0.063 ns at 10 ns. The kept fix gives that margin in
the ECO stage alone, with the registers fixed in size and place
(``a9``).

.. table:: Fill timing of the L-shaped die, worst setup, slow corner

   ======  ====================  ===================  =================  ==================
   Layout  Into wake registers,  Same with fill       Wake outputs,      Same with fill
           9.09 ns                                    10 ns
   ======  ====================  ===================  =================  ==================
   ``a5``  +0.122                -0.141 (fails)       +0.123             +0.025
   ``a9``  +0.307                passes               +0.227             +0.167
   ======  ====================  ===================  =================  ==================

``signoff-12`` also showed a fault of the make steps: ``views-100`` had
run its sub-make with ``CLK_PERIOD=10.0``, so the synthesis stamp of the
grade changed and the L-shaped die was built again at 10 ns inside the
run. Its two sign-off runs then timed that layout (final DEF
``78f0659d``, 37,006 cells, the netlist of release 3.0) in place of the
110 MHz one, so ``signoff-12`` was stopped during the run of
``kws_chip_110`` and stands for the rectangle alone, whose 33 own steps
passed and whose sign-off ended ``SIGNOFF OPEN`` on ``electrical``. The
views and the fill timing at 10 ns now pass the period to their own
analysis only (commit ``542d0d2``).

3 Builds that repeat
====================

Two builds of release 3.0 had given 37,094 and 37,006 cells. The runs
below found the cause, and showed that synthesis and the layout repeat
for the same inputs.

.. table:: Repeat runs

   =====================================================  ========  ==============  ====================
   Run                                                    Threads   Netlist MD5     Result
   =====================================================  ========  ==============  ====================
   Synthesis of ``1bbed18``, clean worktree               6         ``f5456e5a``    Equal to
                                                                                    ``signoff-11``'s
   Synthesis of ``6020b14``, before ``524c73f``           4         ``7092d6f4``    Equal to the working
                                                                                    build's 37,094 cells
   Synthesis for ``a1`` at 9.09 ns, twice, side by side   4 and 6   ``125a7a1a``    Equal
   Synthesis of the rectangle at the head                 4         ``a3fc35a0``    Equal to
                                                                                    ``signoff-11``'s
   =====================================================  ========  ==============  ====================

Commit ``524c73f`` made the flow constraints time the wake outputs 0.15
ns tighter, and synthesis reads them, so the 37,094-cell build was one
of older constraints. Make tracked only ``constraints/flow.sdc`` for
synthesis, and a working build kept its netlist when a sourced file
changed. Synthesis now depends on every constraint file and on the
grade's period, kept in ``build/synth/grade.txt``.

Three layouts of ``a1`` from its netlist (two at 4 threads side by side,
one at 6 threads) gave the same DEF at every stage, ``final.def``
``42b169e4`` and ``final.v`` ``fa1eaf59``. The rectangle's layout at the
head equals that of ``signoff-11`` at every stage (``final.def``
``d744b78d``, ``final.v`` ``5e47feae``), so its figures of release 3.0
hold. The hashes of the release build, beside the other die, and of a
build alone from another clean clone are listed below, for the release
commits of ``signoff-12`` (``e78b1f4``) and ``signoff-13``
(``f65a7d7``). Each alone build ran one die after the other from a
fresh clone, at 6 threads, while no other layout was being built.

.. table:: Release builds beside the other die and alone

   ===========  =================  ==============  ==============  ==============  ==============
   Commit       Die                Netlist         ``final.v``     ``final.def``   Stages
                                   (synthesis)
   ===========  =================  ==============  ==============  ==============  ==============
   ``e78b1f4``  ``kws_chip``       ``513dac58``    ``4acd8feb``    ``57321821``    5 to 8 equal
   ``e78b1f4``  ``kws_chip_rect``  ``a3fc35a0``    ``5e47feae``    ``d744b78d``    5 to 7 equal
   ``f65a7d7``  ``kws_chip``       ``513dac58``    ``ad8a67a3``    ``8d341869``    5 to 8 equal
   ``f65a7d7``  ``kws_chip_rect``  ``a3fc35a0``    ``5e47feae``    ``d744b78d``    5 to 7 equal
   ===========  =================  ==============  ==============  ==============  ==============

The hashes are the first eight hex digits of the MD5 of each file. The
rectangle's netlist and final files equal those of ``signoff-11``, and
its GDS of ``signoff-12`` equals that of ``signoff-11`` record by record
but for the date records of the stream.

4 Review
========

A fresh reviewer worked the plan of section 14 through the cases of the
release (design review, rows H1 to H8). The review came after the four
layouts above and before the release build. Its two high findings were
the open miss of the grade, which the specification had called signed
off, and the chain lists of two layouts with the same codes.

5 Write timing at both clocks
=============================

``make write-edges`` counts the ``clk`` edge of each wake fall after a
one-byte write of ``WAKE`` in every bench run (run record Write latency
of WAKE in clk edges). At both periods 58 falls landed on edge 4 and
none on edge 5. At 9.09 ns the byte ends drift against ``clk`` (edge 1
came 0.145 to 8.930 ns after them), but the synchronizer's late outcome
cannot occur in a simulation without delays, so edge 5 stays an open
weakness. A write path one cycle late would pass the bench.

6 Release run
=============

``signoff-13`` is ``make signoff`` from a clean clone of commit
``f65a7d7``, both dies side by side at ``THREADS=6``, in 117 minutes.
The three sign-off runs took turns, each with ``--record``. The L-shaped
die's layout equals that of the working build ``a9`` (final DEF
``8d341869``), and the rectangle's that of ``signoff-11``.

.. table:: signoff-13

   ==================  ===================  =============================================
   Configuration       Own steps            Sign-off
   ==================  ===================  =============================================
   ``kws_chip``        38 of 39             OPEN: 29 passed, ``electrical`` open
   ``kws_chip_110``    (the same steps)     OPEN: 28 passed, ``slack`` and ``electrical``
                                            open
   ``kws_chip_rect``   33 of 33             OPEN: 29 passed, ``electrical`` open
   ==================  ===================  =============================================

The step that failed is ``power-grade-test``, the negative run of the
power rule. ``power-grade`` itself passed::

   PASS  dense traffic           27.261 mW  27.162 mW   1.004 0.980-1.020
   PASS  memory test             64.852 mW  65.128 mW   0.996 0.980-1.020
   PASS  idle                     2.822 mW   2.662 mW   1.060  clock tree +0.162 mW, the rest 0.999 of the baseline
   PASS  memory test at 110 MHz           71.369 mW  64.852 mW  0.0154 mW  1.1005  1.0901 to 1.1101

Its first bad input, release 3.0's figures 5% higher, was made on
release 3.0's own layout. Release 3.1's idle and average lie 6% above
3.0's, by the clock tree, so with the baseline 5% higher they fell
inside the bound::

   PASS  idle                     2.822 mW   2.795 mW   1.010 0.980-1.020
   power-grade did not fail on idle at 10 ns

Commit ``64fbe0f`` takes release 3.0's figures 20% lower instead, which
no move of the idle clock tree can explain, and the test then fails on
every bad input on ``signoff-13``'s build (``make power-grade-test
BUILD=...``, run by hand on that build). No whole clean run was made
after that commit.

The figures of ``signoff-13`` against release 3.0 are listed below.

.. table:: Release 3.1 against release 3.0, L-shaped die

   ====================================  ==================================================  ===============  ===============
   Figure                                3.0, 10 ns                                          3.1, 10 ns       3.1, 9.09 ns
                                         (``signoff-11``) (``signoff-13``) (``signoff-13``)
   ====================================  ==================================================  ===============  ===============
   Worst setup, sign-off                 +0.182                                              +0.227           -0.683 (wake
                                                                                                              outputs)
   Worst setup of the other paths        +0.182                                              +0.227           +0.307
   Worst hold                            +0.115                                              +0.115           +0.115
   Worst setup with the grounded fill    +0.115                                              +0.167           -0.743 (wake
                                                                                                              outputs)
   Cells after synthesis                 36,972                                              36,920           36,920
   Standard cells, final                 48,712                                              49,647           49,647
   Standard-cell area (um2)              840,328                                             848,072          848,072
   Hold cells, share of cell area        1.14%                                               2.07%            2.07%
   ``clk`` insertion, mean / skew (ns)   2.710 / 0.207                                       2.659 / 0.247    the same
   Idle / average (mW)                   2.662 / 2.688                                       2.822 / 2.849    3.104 / 3.131
   Idle clock tree (mW)                  1.776                                               1.939            2.133
   Dense traffic / memory test (mW)      27.16 / 65.13                                       27.26 / 64.85    29.97 / 71.37
   IR drop at 1.25 x, own / sign-off     0.614 / 0.486%                                      0.608 / 0.480%   0.670 / 0.528%
   Memory test cycles (bench)            10,285                                              10,285           10,314
   ====================================  ==================================================  ===============  ===============

The grade cost 0.9% of standard-cell area (7,744 um2) and 935 cells.
The hold cells grew by about as much (2.07% of the area against 1.14%,
1.65% on the first layout ``a1``), and the clock tree by 179
buffers. The cause of the larger hold repair was not analysed. At 100 MHz it draws
0.16 mW more at idle, all in the clock tree, and within 0.4% the same in
dense traffic and the memory test. At 110 MHz every figure rises by the
ratio of the clocks.

``signoff run --release`` on the builds of ``signoff-13``, two and then
three at a time: ``release-8`` (rectangle) and ``release-9``
(``kws_chip``) fail on ``electrical`` alone with 30 checks passed, and
``release-10`` (``kws_chip_110``) on ``slack`` and ``electrical``, its
two pending items, with 29 passed. The record (20 of 20), the goals and
the faults pass on each.

``make drc-extra`` on the L-shaped GDS of the working build, whose DEF
equals ``signoff-13``'s, found no violation in 112 minutes
(``drc-extra-8``). The rectangle's GDS of ``signoff-12`` equals that of
``signoff-11`` but for its date records, so ``drc-extra-7`` stands for
it. CI on a clean clone of ``f65a7d7`` with an empty HOME passed 27 of
27 checks in 12 minutes 8 seconds (``ci-29``).
