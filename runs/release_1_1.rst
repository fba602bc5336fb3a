.. ------------------------------------------------------------------
.. release_1_1.rst    Release 1.1: clean sign-off and release bars
.. ------------------------------------------------------------------

==========================================
Release 1.1
==========================================

1 Release commit
================

Release 1.1 is commit ``da8480e``. It adds the clock gates of the
specification's section 5.1 to release 1.0 (commit ``21a93b5``), with the
layout changes that they asked for, the fill kept off the clock wires,
the pad connections in strips, and the idle-power measurement and its
targets (run records Clock gates of release 1.1, Power of release 1.1,
Fill kept off the clock nets, Extra DRC rules). The RTL is frozen at
commit ``57ac634``. At the release commit a clean checkout with an empty
build folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``signoff-6``), and then, on the same build, the release bars of the
sign-off command once (``release-2``)::

   signoff run signoff/kws_chip.toml --release -j 8 --out build/signoff/release

An earlier clean run at commit ``fff58df`` (``signoff-5``) failed. Its
``ir`` check found its feed points in the gaps of the new pad
connections, the negative run of ``power-targets`` passed idle against
a quarter of the baseline, and setup with grounded fill was +0.015 ns on
a wake output. The three fixes are in the release commit.

2 Results
=========

The two runs end as follows::

   make signoff:  SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical;
                  not applicable: frozen, rebuilt, levels, faults, record
                  signoff: own steps 27 of 27, sign-off command exit 0
   --release:     SIGNOFF FAIL kws_chip (not signed off): 29 passed; failed: electrical;
                  not applicable: frozen, rebuilt, levels, faults

``signoff-6`` took 63 minutes (3,803 s) at ``THREADS=8``. Its own steps are the 21 of
release 1.0 and six more: ``power-use``, ``power-targets`` and
``gate-idle``, each with its negative run. Sign-off's main figures of
the run are in ``runs/signoff.csv``.

The release bars fail on any open item, and they name one:
``electrical``, the capacitance on ``u_pad_spi_miso/pad`` in all 12 pairs
of mode and corner (10.25 pF at the slow corner, 10.24 pF at the others,
against the 10 pF end of the pad's delay tables). It is the item of
``signoff/pending``. Every other check passes under the release bars,
``record`` among them, which compares this run's figures with those that
``signoff-6`` wrote into ``runs/signoff.csv``. The release run took
1,316 s.

Under the release bars the coverage and mutant checks count the chip
bench alone, without the memory-fault bench. The figures are listed
below.

.. table:: Function checks at the release

   ====================  =========  =========================  ==============================
   Check                 Bar        signoff-6 (both benches)   Release (chip bench alone)
   ====================  =========  =========================  ==============================
   Lines                 90%        99.06%                     98.8%
   Branches              90%        95.14%                     94.9%
   Mutants, all          26 of 30   26                         26
   Mutants, control      14 of 20   20                         19
   ====================  =========  =========================  ==============================

The four mutants that survive are listed with their reasons in the run
record Clock gates of release 1.1.

The main figures of the two releases are listed below.

.. table:: Sign-off figures, release 1.0 and 1.1

   ===============================  ==============  ==============
   Figure                           ``signoff-4``   ``signoff-6``
   ===============================  ==============  ==============
   Setup slack, every mode          +0.152 ns       +0.244 ns
   Hold slack, every mode           +0.117 ns       +0.113 ns
   Cells after synthesis            36,516          37,064
   Standard-cell area, final        815,419 um2     826,499 um2
   Memory-test power (sign-off)     73.07 mW        65.38 mW
   Static drop, sign-off            0.518% (VDD)    0.489% (VDD)
   Memory test                      10,285 cycles   10,285 cycles
   Column cycles                    6               6
   ===============================  ==============  ==============

3 What is signed off and what is not
====================================

Release 1.1 is **not signed off**, for the same reason as release 1.0.
The ``electrical`` check is open on the MISO pad, whose delay tables end
at 10 pF while MISO carries the specification's 10 pF plus the pad's own
0.25 pF. MISO is valid 8.55 ns after SCK falls, inside its 15 ns budget.
A board that keeps the MISO load at or below 9.74 pF keeps the pad inside
its tables.

Everything else that the sign-off command checks passes on the released
layout, and so do the project's own 27 steps. The kit's extra DRC rules,
which sign-off leaves out at this size, were run on the release GDS with
``make drc-extra`` (run record Extra DRC rules).

The targets of release 1.1 are met:

- idle power 2.71 mW, 8.3% of release 1.0's 32.69 mW, against at most
  half;
- average at four streams of 100 frames a second 2.74 mW, against
  32.71 mW;
- dense traffic 27.22 mW and memory test 64.86 mW, 57% and 89% of
  release 1.0's, against at most 102%;
- every figure of release 1.0 held, as the README's table lists.
