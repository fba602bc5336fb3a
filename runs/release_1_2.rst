.. ------------------------------------------------------------------
.. release_1_2.rst    Release 1.2: clean sign-off of both parts
.. ------------------------------------------------------------------

==========================================
Release 1.2
==========================================

1 Runs
======

Release 1.2 is release 1.1 (commit ``da8480e``, RTL frozen at
``57ac634``) with ECO 1 (run record ECO 1 of release 1.2), at commit
``4ed252d``. At commit ``0d65a70`` a clean checkout with an empty build folder ran::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

(``signoff-7``, 110 minutes). The target rebuilt release 1.1 and ran its
27 own steps and the sign-off command on ``signoff/kws_chip.toml``, then
applied the ECO, ran its 34 own steps on the ECO part and the sign-off
command on ``signoff/kws_chip_eco1.toml``. On the same build the release
bars of the ECO's configuration ran once (``release-3``, 1,165 s)::

   signoff run signoff/kws_chip_eco1.toml --release -j 8 --out build/signoff/release_eco1

One own step of the ECO part failed in ``signoff-7`` (section 2). After
its fix, a second clean checkout at commit ``4ed252d`` ran the same
target (``signoff-8``, 109 minutes). Its final DEFs have the SHA-256 of
``signoff-7``'s for both parts (``ec5ab7ca...80e9`` and
``85575eae...74cda8``), and every figure of both configurations is the
same. Its figures are in ``runs/signoff.csv``.

2 Results
=========

The runs end as follows, ``signoff-8`` in its own block::

   release 1.1:  SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical;
                 not applicable: frozen, rebuilt, levels, faults, record
                 signoff: own steps 27 of 27, sign-off command exit 0
   ECO 1:        signoff: 33 of 34 ECO steps passed, failed: eco-gatesim
                 SIGNOFF OPEN kws_chip_eco1 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record
   --release:    SIGNOFF FAIL kws_chip_eco1 (not signed off): 30 passed; failed: electrical;
                 not applicable: rebuilt, levels, faults

   signoff-8:    SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical; ...
                 SIGNOFF OPEN kws_chip_eco1 (not signed off): 29 passed; open: electrical; ...
                 signoff: release 1.1 own steps 27 of 27, sign-off command exit 0
                 signoff: ECO 1 own steps 34 of 34, sign-off command exit 0

Release 1.1's final DEF had the SHA-256 of ``eco/base.sha256``, so the
release rebuilt byte for byte from its frozen scripts, and the ECO
started from it. Both configurations are open on ``electrical`` alone,
the MISO pad load of ``signoff/pending`` (10.25 pF at the slow corner
against the 10 pF end of the pad's tables), which the ECO does not
touch. ``frozen`` passed with its 11 items: ports, pins, pin order,
outline, placement and clock tree (255 removed cells and 18 added clock
sinks and buffers listed under ``except``), and TopVia1, TopMetal1,
TopVia2 and TopMetal2 unchanged. ``goals`` passed: no start cell moved,
470 cells added (bound 700), 1,463 nets rerouted (bound 2,000). Under
the release bars every check but ``electrical`` passes, ``record``
among them, which compares the figures with those that ``signoff-7``
wrote into ``runs/signoff.csv``; ``signoff-8`` wrote the same figures.

``eco-gatesim`` failed at compile::

   build/eco1/tb/kws_tb_confirm.svh:24: error: REG_WAKE_CONFIRM is not declared

The SRAM models include ``tb/kws_tb_pkg.sv`` behind an include guard,
and the gate-level runs read the models first, so the unpatched package
stood in for the patched one. The stand-in check of the ECO plumbing had
run before the bench patch existed. Commit ``4ed252d`` lets a patched
bench name its package, which the runs now read first. ``make
eco-gatesim`` at that commit on the build of ``signoff-7``
(``gatesim-eco``, 24 s) gave::

   gatesim bist: PASS (141475 checks, 0 failed, 5060.5 us simulated)
     bist_cycles 10285
   gatesim fault_u_wgt2: PASS (4585 checks, 0 failed, 434.7 us simulated)
   gatesim fault_u_acc4: PASS (4585 checks, 0 failed, 434.7 us simulated)
   scan shift: 8 passed, 0 failed (flush pattern)
   scan shift: 8 passed, 0 failed (random pattern)
   scan-shift-test: the cut of 2:35 fails chain 2 alone, as it must

The sign-off command's own ``gatesim`` check, which runs the whole bench
on both netlists in Verilator, passed in ``signoff-7`` (20 of 20 items).
In ``signoff-8`` ``eco-gatesim`` passed with the same lines.

3 Function checks
=================

The figures of the function checks are listed below. The release bars
count the chip bench alone, without the memory-fault bench.

.. table:: Function checks of the ECO part

   ========================  ==================  ====================
   Figure                    ``signoff-7``       ``release-3``
   ========================  ==================  ====================
   Bench runs                10 and 2 fault      10
   Mutants, all              27 of 30 (90.0%)    27 of 30 (90.0%)
   Mutants, control          20 of 20            19 of 20
   Lines                     99.07%              98.84%
   Branches                  95.22%              95.03%
   ========================  ==================  ====================

The three survivors are the held access flag, the ``near_write`` term
and the ``!sum_we`` term, which ``make proofs`` shows to change no port
(run record Surviving mutants of release 1.1; ``make proofs`` passed at
commit ``0d65a70`` in 35 minutes, outside ``make signoff``).

4 Not run
=========

``make drc-extra`` did not run on the release 1.1 GDS again, since its
DEF is that of ``drc-extra-2``. The extra rules ran once on the ECO's
GDS (``drc-extra-3``), from a build whose final DEF equals that of
``signoff-7``. ``make proofs`` is not part of ``make signoff``.
