.. ------------------------------------------------------------------
.. release_2_1.rst    Release 2.1, missed-wake flags in metal
.. ------------------------------------------------------------------

==========================================
Release 2.1
==========================================

Release 2.1 adds ``WAKE_MISSED`` at ``0x0E`` and the codes ``0x04`` and
``0x44B57001`` as a change of the metal layers of release 2.0, on its
routed database (specification, section 13.7; interface, sections 6,
6.1, 7.3 and 7.4). No cell was added, removed, moved or resized. This
record gives the change as built, what failed on the way and the
figures against release 2.0. The figures are those of the clean run
``signoff-10`` (``make signoff`` from a clean checkout of commit
``5050596``), which rebuilt release 2.0, checked its final DEF against
``eco/base.sha256`` and then ran the change, unless a line names another
run. Those of release 2.0 are from ``signoff-9``.

1 Sources
=========

``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` stay as release 2.0
froze them. The RTL change (``eco/rtl.patch``) adds the four flags to
``host_regs`` behind a clock gate enabled in the decision cycle and by
the register's write strobe, a ``wake_again`` term per stream to
``wake_logic`` and the codes 0x04 and 4. The model change
(``eco/model.patch``) gives the reference model the flags and the codes
and regenerates the copy's case files, with a new scenario ``missed``.
The bench change (``eco/tb.patch``) adds the run ``missed`` and reads the
flags after every round of the confirm case. The bench was written from
the interface by someone other than the RTL's author. ``make eco-rtl``
applies the three patches to copies in ``build/eco2``.

The function group of the change's configuration on the patched copy
(lock, design, bench, coverage, mutants) passed: bench 11 of 11 runs,
coverage 99.08% of lines and 95.27% of branches, mutants 27 of 30 and
control 20 of 20, with the three survivors of release 2.0 and none in
the new code. Each new check was seen to fail on a broken copy of the
patched RTL: the write winning over the set, a write clearing every
bit, a write of ``WAKE`` in the decision cycle not counted as service,
a flag set by the first wake, a reset value of 0xF, a clear or the
memory test zeroing the flags, and the codes of release 2.0.

2 The change as built
=====================

The plan (specification, section 13.7) was reviewed by a reviewer who
had no part in it before it was wired (W1 to W5 in the design review
table), and the trial routes found three more faults (section 3). The
change as built takes 32 cells of the spare set and 10 revision
buffers, and connects them as listed below.

.. table:: Cells of the change

   ========================  =====  ===========================================================
   Cells                     Count  Use
   ========================  =====  ===========================================================
   ``spare_g16_flop_0..3``   4      ``WAKE_MISSED`` bits 0 to 3, reset by the chip reset of the
                                    nearest host registers (``net8011``, ``net7836``)
   ``spare_g16_clock_gate``  1      Clock of the flags: ``GATE`` from the decision cycle or the
                                    write strobe, ``SCE`` from ``test_mode``
   Group 12 and 13 gates     16     Next state of the flags: 4 ``nand2``, 4 ``mux2``, 4
                                    ``a22oi`` and 4 inverters
   Group 13 inverters        2      Buffer of the run check ``conf``
   Group 12 gates            4      ``nor2`` and inverter of each enable
   Groups 11, 6, 5 and 0     4      Inverters repeating the root enable to the ``clk`` pad
   ``spare_clock_gate``      1      Root of the spare branch: ``GATE`` from the engine's
                                    wake-row flag or the bus request, ``SCE`` from ``test_mode``
   ``u_spare_read`` 0 to 3   4      Read buffers of the flags, moved from their tie-low cells
   Revision and version      6      Buffers moved to their other tie: ``REVISION`` bits 0 and 1
   buffers                          and IDCODE version bits 0 and 1 to 0, bit 2 of each to 1
   ========================  =====  ===========================================================

The stage (``flow/eco2.tcl``) changed the pins of 85 nets, 26 of them
new, took the wires off them and routed them again on Metal2 to Metal5
in 4 s. The global route found two antenna violations on the long nets
to group 16, and the antenna repair put in two metal jumpers; the
detailed route ended with 0 violations and the antenna check with 0.
Lines from the stage's log:

::

    eco: 49396 nets and 49506 cells at the start
    [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
    eco: 85 nets rerouted, 0 router violations, 0 antenna violations after 0 antenna rounds

The map below shows the rewired cells (red) and the wires of the changed
nets, by layer (Metal1 grey, Metal2 blue, Metal3 green, Metal4 orange,
Metal5 violet), generated by ``make eco-doc-wiring``. The long L from
group 12 to the south-west corner is the root enable. The line that
runs up column 0 is the test-mode net of the root gate, which also opens
the gates of groups 0 to 3 and the output gate of ``scan_out[0]``. It was
routed again whole because its pin on the root gate moved from ``GATE``
to ``SCE``.

.. image:: ../doc/figures/eco2_wiring.png

3 What failed on the way
========================

The stage runs in seconds, so each fault below was found on a trial
route in the working build and fixed in the plan and the script before
the clean run. None needed a cell.

**Enable on the test enable.** The first trial put the enables on the
gates' ``SCE`` pins and left ``test_mode`` on ``GATE``. The constraints
of sign-off then showed no clock at the flags in ``func`` and ``bist``:
the timer evaluates a gate's output from ``GATE`` alone and took the
root gate's ``GCLK`` as constant 0 (``pin_sim_logic_value`` 0), so the
flags and their enables would have gone untimed in function. The enables
now drive ``GATE`` and ``test_mode`` moved to ``SCE``, which keeps both
gates open in ``shift`` and ``capture``.

**Fanout of the reset net.** The flags first took the reset net of the
nearest host register, whose driver then had 11 loads against the
kit's limit of 8 (``rebuffer7814/X`` in the limit report of the final
stage). Each flag now takes the nearest reset net that stays within the
limit.

**Root enable from a decoded term.** The plan took the decision cycle
into the root enable. The decision term settles 6.2 ns into the cycle
after a chain of repair buffers, and after five inverters across the
core the enable kept 1.13 ns of setup, and 0.17 ns with the grounded
fill (``make eco-fill-timing`` in the second run of the ECO steps on the
working build, the path the fill moved most). The review had questioned the figure (W1). The root
enable now comes from the engine's wake-row register and the bus
request register and keeps 3.94 ns; the fill no longer moves it among
the worst paths.

**A flag behind an unclocked spare flop.** The plan took the flops of
group 12, beside the logic. In the first run of the ECO steps
(``make eco-steps``, 32 of 34 passed) the hand-off view check failed in
``func`` with ``endpoint spare_g12_flop_0/SCD is
unconstrained``: on chain 3 the flag followed ``spare_g09_flop_3``,
whose gate stays closed in function, so its scan input had no timed
start. The flags moved to group 16, whose flops head the spare run of
chain 5 behind a functional flop (W6; specification, section 13.7). The
timer's unconstrained endpoints in ``func`` fell from 100 in release 2.0
(the unclocked spare flops) to 96.

**Gate-level runs on the release's package.** In the same run
``make eco-gatesim`` failed to compile (``REG_WAKE_MISSED is not
declared``): the SRAM models include the bench package of release 2.0
ahead of the patched one. The ECO part names the patched package first
again (``GATESIM_PACKAGE``), as the ECO of release 1.2 did.

**Sign-off of the change's configuration.** The trial run of
``signoff run signoff/kws_chip_eco2.toml`` failed ``electrical`` on the
MISO pad load, which ``signoff/pending`` listed for release 2.0's
configuration only, and ``record``, which needs a first run with
``--record``. The pending row for the change's configuration was added,
and ``signoff-10`` ran with ``--record``.

4 Figures against release 2.0
=============================

Every figure of release 2.0 that a change of the metal layers can move is
listed below, for release 2.0 in ``signoff-9`` and for release 2.1 in
``signoff-10``. Release 2.0 was rebuilt in ``signoff-10`` with the same
final DEF (``4c54a4c3``), so its figures there are the same.

.. table:: Release 2.1 against release 2.0

   ==========================================  ==========================  ==========================
   Figure                                      Release 2.0                 Release 2.1
   ==========================================  ==========================  ==========================
   Cells added, removed, moved, resized        --                          0, 0, 0, 0
   Nets routed again (sign-off ``frozen``)     --                          93 (bound 170)
   Router and antenna violations               0, 0                        0, 0 (2 metal jumpers)
   Setup, slow corner, every mode              +0.167 ns                   +0.167 ns
   Hold, fast corner, every mode               +0.114 ns                   +0.114 ns
   Setup and hold with the grounded fill       +0.034 ns, +0.115 ns        +0.034 ns, +0.115 ns
   Wake outputs, setup with the fill           +0.034 ns                   +0.034 ns
   Wake registers' inputs, setup, ``func``     +0.78 ns                    +0.64 ns
   Root enable of the spare branch, setup      --                          +3.94 ns
   Flags' inputs, setup and hold               --                          +1.09 ns, +0.32 ns
   Flags' inputs, setup with the fill          --                          +0.72 ns
   ``clk`` insertion, mean and max             2.778 ns, 2.890 ns          2.778 ns, 2.891 ns
   Register skew, wake branch                  0.228 ns, 0.943 ns          0.228 ns, 0.943 ns
   Clock-pin slew, worst (slow)                --                          106 ps at ``spare_g16_flop_3``
   Hold cells                                  1.46% (1,227 cells)         1.46% (1,227 cells)
   Utilization, final                          54.26%                      54.26%
   Idle power                                  2.752 mW                    2.752 mW
   Average at 400 frames/s                     2.779 mW                    2.780 mW
   Dense traffic                               27.34 mW                    27.53 mW
   Memory test                                 65.41 mW                    65.41 mW
   Spare cells in use, idle / events / dense   --                          0.0015 / 0.0046 / 0.0043 mW
   IR drop, own, 1.25 x memory test            0.647% ``VDD``              0.647% ``VDD``
   IR drop, sign-off                           0.512% ``VDD``              0.512% ``VDD``
   TopMetal2, closest wide pair                5.000 um                    5.000 um
   Memory test                                 10,285 cycles               10,285 cycles
   Scan shift, flush and random                8 chains of 906 pass        8 chains of 906 pass
   ``clk`` to ``wake[0]``, slow view           5.070 ns                    5.070 ns
   Cells after synthesis                       37,165                      36,950 (patched RTL)
   Mutants, control, coverage                  27/30, 20/20, 99.07/95.23%  27/30, 20/20, 99.08/95.27%
   ==========================================  ==========================  ==========================

The timing of the wake registers' inputs, the root enable and the flags
comes from the extracted analysis of the change with the constraints of
sign-off (the third trial route, whose final DEF equals that of
``signoff-10``); the fill figures from ``make eco-fill-timing``. The
share of the spare cells in use is that of ``make eco-power-use``: at
idle it is the root gate's clock pin, which toggled in release 2.0
too.

The dense-traffic figure rose 0.19 mW (0.7%). In the dense frame the
clock tree took 4.46 mW against 4.18 mW in release 2.0 and the clock
gates 0.10 mW against 0.07 mW: the root gate opens for every bus request,
and in the dense scenario the host writes the features of the next
frames while the engine runs, so the spare branch's buffers and the 25
groups' gate inputs switch in those cycles. The flags themselves take
0.004 mW. A root enable from the write strobe alone would have saved this
but could not be timed (section 3).

5 Runs
======

The runs of the change are listed below.

.. table:: Runs of release 2.1

   ==================  ===========  ========================================================
   Run                 Commit       Result
   ==================  ===========  ========================================================
   ``eco-steps-1``     ``9ff38a0``  Working build: flags in group 12, root enable from the
                                    decision. 32 of 34 ECO steps: views (unconstrained scan
                                    input) and gate-level runs (package) failed
   ``eco-signoff-t``   ``55f6436``  Working build, flags in group 16: the change's
                                    configuration failed ``electrical`` (no pending row) and
                                    ``record`` (no row yet), 29 passed
   ``eco-steps-2``     ``55f6436``  34 of 34 ECO steps; root enable +0.17 ns with the fill
   ``eco-trial-3``     ``1143145``  Root enable from two registers: +3.94 ns, equivalence,
                                    frozen and final check pass
   ``signoff-10``      ``5050596``  Clean ``make signoff``: release 2.0 31 of 31 own steps,
                                    OPEN (28 passed); release 2.1 34 of 34, OPEN (29 passed)
   ``release-5``       ``5050596``  ``signoff run --release`` on the change, 23 minutes:
                                    FAIL on ``electrical`` alone, 30 passed, record 20
                                    of 20
   ``drc-extra-5``     ``5050596``  Extra DRC rules on the change's GDS (working build, same
                                    final DEF ``99dec0b2`` as ``signoff-10``): 0 markers,
                                    3,336 s
   ``ci-22``           ``9ff38a0``  ``.ci/run`` on a clean clone, empty HOME: 12 of 12,
                                    7 min 50 s
   ``ci-23``           ``9c1391a``  The same at the documents' commit: 12 of 12, 8 min 55 s
   ==================  ===========  ========================================================

6 Not checked
=============

The sweeps of the bench assume that a write of ``0x0E`` reaches ``clk``
in the same cycle as one of ``WAKE``, which holds for this RTL but is not
stated in the interface. The read in the first access after ``rst_n``
was not seen to fail on its own. Scan patterns for release 2.1 were not
generated; the four flags now capture their next state. Floating fill
and crosstalk are not analysed, as for release 2.0.
