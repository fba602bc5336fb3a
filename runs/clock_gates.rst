.. ------------------------------------------------------------------
.. clock_gates.rst    Clock gates of release 1.1, RTL to layout
.. ------------------------------------------------------------------

==========================================
Clock gates of release 1.1
==========================================

1 Change
========

Release 1.0 drew 32.69 mW at idle, 81% of it in the clock pins and tree
of register groups that no frame was using (Power at the use rate,
release 1.0, section 4). The specification's section 5.1 puts 24 more
gates on those groups: one for each delta queue, the engine, each macro
read register, the encoder, the sequencer's stream state, the activation
capture, the counters, the settings and the wake settings, and the memory
test. With the 10 gates of release 1.0 the chip has 34. The plan went
through a review of its own before the RTL (design review, G1 to G4).

Each enable is the OR of the load conditions of its registers, with
every valid flag, tag and macro enable as a term. The pipeline stages of
the engine and the encoder keep stale values behind a closed gate, where
every reader is qualified by a valid flag or a macro enable that is 0.
The macro read registers load at the edge after an access, so their gates
take a free-running access flag, one cycle ahead. Synthesis of the gated
RTL gave the figures below (``make synth``, commit ``57ac634``).

.. table:: Synthesis, release 1.0 and 1.1

   ==========================  ============  ============
   Figure                      1.0           1.1
   ==========================  ============  ============
   Cells                       36,550        37,098
   Registers                   7,287         7,296
   Clock gates                 10            34
   Worst slack, ideal clocks   -1.760 ns     -1.097 ns
   ==========================  ============  ============

The 11 new registers are the access flags. Two unread snapshot bits more
than before are dropped by synthesis.

2 Function
==========

The locked chip bench passed unchanged on the gated RTL and its netlist
(sign-off ``lock``, ``design``, ``bench``: 8 runs, column cycles 6,
memory test 10,285 cycles), and so did the three unit benches, which
compile the gates with their default test enable of 0 (engine 2,059
checks, encoder 673, host registers 184, latency 5 cycles in every
layer). Sign-off's mutants in ``signoff-6`` caught 26 of 30 (86.7%, bar
85%) and 20 of 20 in control logic, 19 of 20 with the chip bench alone.
The survivors are the following.

.. table:: Surviving mutants on the gated RTL

   ====  ===========================================  ============================================
   No.   Mutant                                       Reason
   ====  ===========================================  ============================================
   17    Access flag of ``u_acc3`` held at 1          The gate stays open, which costs power
                                                      alone. The gating bench catches this kind
                                                      (``gate-idle-test``, ``bad_access``)
   20    ``near_write`` term of the engine enable at  Equivalent. A forward entry left marked
         0                                            behind the closed gate is cleared at the
                                                      first open edge, two edges before a new
                                                      beat reaches the compare in stage 3
   22    ``slot4`` of the sequencer inverted          A gap of the chip bench, which is locked for
                                                      this release
   24    ``!sum_we`` at 1                             The survivor of release 1.0
   ====  ===========================================  ============================================

The idle gating bench (``make gate-idle``, ``tests/gating``) runs the
RTL through reset, the memory test, the set-up, every kind of host access
and a frame, and checks 18 idle windows. In each, every one of the 34
gates passed no edge and no macro enable was high. Its mutant runs fail
as they must: the encoder without its history enable leaves ``u_hist``
writing at every edge, the stream gate without the settings mark leaves
the marks clear, and a held access flag keeps all six two-port read
gates open.

3 Layout
========

After global placement each gate is moved to the median of the registers
that it clocks, and the tree builder builds its subtree. The clock report
leaves the gates out of insertion and skew. Three timing problems
followed, each fixed in the flow.

- Capture setup into the MISO flops failed by 0.028 to 0.091 ns. The
  flow's 10 ns ``clk`` put an edge on the ``sck`` fall that captures
  ``scan_en``, so hold repair added 2.7 ns of delay cells to that branch,
  whose real budget in capture is 4 ns. The two falling-edge flops now
  take ``scan_en`` from a buffer of their own on the root net, and the
  flow makes no hold check from ``scan_en`` to the ``sck`` fall. Capture
  setup at the slow corner went from -0.091 to +1.351 ns.
- The wake output held 0.066 ns. A hold buffer for the early-clocked
  register's inner loads sat on the way to the pad. Those loads now hang
  behind a buffer of their own, and setup became +0.176 ns. The first
  clean run (``signoff-5``) then gave +0.015 ns with grounded fill, as
  hold repair had still put a buffer of 0.17 ns at the start of the way
  to the pad, shared with the inner branch. Hold repair now leaves the
  nets from each wake register to its pad alone, and setup rose to
  +0.244 ns, +0.129 ns with fill.
- The extra rules of the kit's deck marked the 60 um supply pad
  connections of release 1.0 (Extra DRC rules, section 2). They are now
  two strips of 27 um.

The figures of the layout are listed below. Those of 1.0 are from
``signoff-4``; those of 1.1 from the flow's reports and a sign-off run of
the slack and clock checks on the layout of ``gate-4``, before the clean
run.

.. table:: Layout, release 1.0 and 1.1

   ==================================  ==============  ==============
   Figure                              1.0             1.1
   ==================================  ==============  ==============
   Standard cells, final               46,576          48,290
   Standard-cell area                  815,419 um2     826,499 um2
   ``clk`` insertion, mean and max     2.535, 2.637    2.864, 2.959
   Register skew, slow corner          0.178 ns        0.220 ns
   Wake branch                         0.898 ns        0.966 ns
   Macro lead, trunk delay cells       0.829 ns, 1     0.838 ns, 0
   Hold cells                          1.62%           1.78%
   Sign-off setup, hold                +0.152, +0.117  +0.244, +0.113
   Setup with grounded fill            +0.039          +0.129
   ==================================  ==============  ==============

The gates add about 0.3 ns of insertion to the registers behind them,
within the 3.5 ns limit, and their delay gives the macro branch its lead
without trunk delay cells.
