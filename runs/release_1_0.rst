.. ------------------------------------------------------------------
.. release_1_0.rst    Release 1.0: clean sign-off and release bars
.. ------------------------------------------------------------------

==========================================
Release 1.0
==========================================

1 Release commit
================

Release 1.0 is commit ``21a93b5``. At that commit a clean checkout with
an empty build folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``signoff-4``, run record Clean rebuild and sign-off), and then, on the
same build, the release bars of the sign-off command once::

   signoff run signoff/kws_chip.toml --release -j 8 --out build/signoff/release

Later commits change run records, documents and the name of the fill
check's negative report only. None of them changes the RTL, the
constraints, the flow or the sign-off configuration.

2 Results
=========

The two runs end as follows::

   make signoff:  SIGNOFF OPEN kws_chip (not signed off): 28 passed; open: electrical;
                  not applicable: frozen, rebuilt, levels, faults, record
                  signoff: own steps 21 of 21, sign-off command exit 0
   --release:     SIGNOFF FAIL kws_chip (not signed off): 29 passed; failed: electrical;
                  not applicable: frozen, rebuilt, levels, faults

The release bars fail on any open item, and they name one:
``electrical``, the capacitance on ``u_pad_spi_miso/pad`` in all 12 pairs
of mode and corner (10.25 pF at the slow corner, 10.24 pF at the others,
against the 10 pF end of the pad's delay tables). It is the item of
``signoff/pending`` and of the run record Electrical check on the MISO
pad. Every other check passes under the release bars, ``record`` among
them, which compares this run's figures with those that ``signoff-4``
wrote into ``runs/signoff.csv``.

Under the release bars the coverage and mutant checks count the chip
bench alone, without the memory-fault bench. The figures are listed
below.

.. table:: Function checks at the release

   ====================  =========  =========================  ==============================
   Check                 Bar        signoff-4 (both benches)   Release (chip bench alone)
   ====================  =========  =========================  ==============================
   Lines                 90%        99.05%                     98.8%
   Branches              90%        95.49%                     95.3%
   Mutants, all          26 of 30   27                         27
   Mutants, control      14 of 20   20                         19
   ====================  =========  =========================  ==============================

The control mutant that only the fault bench catches is ``mbist.sv:214``
(a failing compare never sets the macro's FAIL bit). The chip bench's
memory tests all pass, so it never sees a fault.

3 What is signed off and what is not
====================================

Release 1.0 is **not signed off**, because one check of the sign-off
command is open. Its cause is the kit's tri-state pads, whose delay
tables end at 10 pF while MISO carries the specification's 10 pF plus
the pad's own 0.25 pF. MISO is valid 8.1 ns after SCK falls, inside its
15 ns budget. A board that keeps the MISO load at or below 9.74 pF keeps
the pad inside its tables.

Everything else that the sign-off command checks passes on the released
layout, and so do the project's own 21 steps: the clock, hold, TopMetal2,
IR-drop, fill-timing, antenna, gate-level, view, unit-bench and reset
checks, each with its negative run.
