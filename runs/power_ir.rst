.. ------------------------------------------------------------------
.. power_ir.rst    Power window and IR drop on the final layout
.. ------------------------------------------------------------------

==========================================
Power and IR drop on the final layout
==========================================

1 Cause
=======

Sign-off's ``power`` and ``ir`` checks took the activity of the bench's
memory-test run over its whole 5.06 ms. Most of that run is set-up,
host traffic and idle time around the 102 us of the test itself, so the
sign-off figure of ``signoff-3`` (31.37 mW, 0.33% drop) was an average and
not the drop of the heaviest workload. The project's own check,
``make ir``, had last run on a copy of the layout made before the ECO
stage and before the last change of the supply grid.

2 Fix
=====

The bench's memory-test run prints two figures at the end of the test:
``bist_window_start_ns`` (the Update-DR that starts the test, plus the
request synchronizer) and ``bist_window_end_ns`` (the same start plus
the 10,244 cycles of the run). The span between them lies inside the
test whatever the synchronizer's latency. ``[power]`` in
``signoff/kws_chip.toml`` takes them as ``from_ns`` and ``to_ns``::

   PASS  power        5 of 5 items passed, 266 s
           note: activity is counted from 38360 to 140400 ns of the run's 5.0605e+06
   PASS  ir           2 of 2 items passed, 361 s
           note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points of power.sources

``make power ir`` then ran on the same routed database
(``build/flow/final.def``, ``final.v`` and ``final.spef`` of the flow at
commit ``7a4d70f``, which the later commits leave unchanged). Its
activity simulation of the three workloads moved to the four-state
simulator, which runs each workload in 3 to 7 s where the two-state
build and run had taken over half an hour. A workload whose simulation
fails used to fall back to an estimated toggle rate and still pass. It
now fails the check.

3 Results
=========

The figures below are at the typical corner (1.2 V, 25 C), static, with
the six ``VDD`` and six ``VSS`` pads as ideal sources. The sign-off
figures come from ``signoff run --only bench,power,ir`` at commit
``53bceeb``; the own figures from ``make power ir`` with ``THREADS=4``.

.. table:: Power and drop before and after

   ========================  ==============  ==============  ==============  ==============
   Figure                    Before          After           Limit           Run
   ========================  ==============  ==============  ==============  ==============
   Sign-off power, memory    31.37 mW        73.07 mW        --              sign-off
   test                      (whole run)     (test only)
   Sign-off drop             0.33% (VSS)     0.518% (VDD,    1.6% per rail   sign-off
                                             6.22 mV)
   Own, dense traffic        44.79 mW,       48.03 mW,       2% per rail     ``make ir``
                             0.506% at       0.504% at
                             1.25 x          1.25 x (VSS)
   Own, memory test          64.44 mW,       72.60 mW,       2% per rail     ``make ir``
                             0.554% at       0.654% at
                             1.25 x          1.25 x (VDD)
   Own, scan shift           13.53 mW,       13.53 mW,       2% per rail     ``make ir``
                             0.184% at       0.190% at
                             1.25 x          1.25 x (VDD)
   ========================  ==============  ==============  ==============  ==============

The memory test is the heaviest workload in both. At one times its
current the own solve gives 0.523% on ``VDD``, against sign-off's
0.518% on the same layout and a power within 0.7%, so the two
analyses now judge the same activity. The own memory-test window is
20 us from 40 us after the start of the test, inside sign-off's window.
The worst current density is on a TopMetal2 strap at 0.24 of its limit
(19.05 mA on 5 um at 1.25 times the memory test's current).

The "before" column of the own check is the run on the older layout
(198,995 instances); the final layout has 199,533, the 529 hold cells of
the ECO stage among them.

4 Not checked
=============

- The pads' own current and the ``IOVDD`` and ``IOVSS`` rails, which
  feed no core cell.
- Dynamic drop. Both analyses are static.
- Glitch power: the activity comes from zero-delay simulation.
