.. ------------------------------------------------------------------
.. mutants_1_2.rst    The four surviving mutants of release 1.1
.. ------------------------------------------------------------------

==========================================
Surviving mutants of release 1.1
==========================================

1 Survivors
===========

Sign-off's mutant check on the release 1.1 RTL left four of its 30
drawn mutants alive (``signoff-6``, record Clock gates of release 1.1).
The same four survived a repeat of the check on the unchanged bench
(``build/h_mut/mut_before``, working tree at ``049d0bc``). They are
listed below with the change each one makes.

.. table:: Survivors and their changes

   ====  ===================================  ================================================================
   No.   Mutant                               Change
   ====  ===================================  ================================================================
   17    ``u_acc3`` access flag held at 1     The read register of ``u_acc3`` is clocked at every edge.
         (``kws_sram_2p256x32.sv:76``)        Power only
   20    ``near_write`` term of the engine    The gate closes with a write still marked in the near entry,
         gate enable at 0                     which the next open edge clears. No port changes
         (``mac_engine.sv:601``)
   22    ``slot4[3]`` of the sequencer        The layer 4 ring slot of stream 0 moves at the wrong events,
         inverted (``sequencer.sv:400``)      so layer 4 history lands in the wrong slot and later frames
                                              compare against the wrong one
   24    ``!sum_we`` at 1                     The engine answers host accumulator writes. host_regs never
         (``mac_engine.sv:574``)              waits for a read when the answer comes, so no port changes
   ====  ===================================  ================================================================

2 Mutant 22: ring slot test
===========================

In the mutated netlist the readers of the slot bit see it inverted, and
the hold path of its register writes the inverted value back. The bit
therefore toggles at every edge of the sequencer's stream gate except
the end of a frame of its own stream: at every settings mark, at its own
frame start and at the start and end of every frame of the other
streams. The failing run below shows that the bit is the slot of stream
0. With the bench's scenarios these events always came in a number that
put the slot right, and no run read the layer 4 ring.

The new run ``test=rings`` runs the memory test, so that all weights and
accumulators are 0, and sets every bias of layers 0 to 2, with SCALE 1
and SHIFT 0. The input of each layer is then the bias of the layer
before it in every channel. In three rounds it writes new features and a
new layer 3 bias for every stream, writes ``THRESHOLD4`` once in the
first round, twice in the second and three times in the third, and
commits one frame of every stream. After each round it reads the first
slots of every ring of every stream and checks that slot t mod S of a
layer holds the values of frame t, and that later slots are still 0.
The run takes 1.3 s of the 11.5 s of the nine runs. On the mutant:

::

   round 0: stream 0 L4 slot 0 channel 0 (history word 224): read 0x00, expected 0x50 (mask 0xff)

3 Mutants 17, 20 and 24: proofs
===============================

``make proofs`` (``tests/proofs/proofs.mk``) makes a copy of the RTL file with
the mutant's change and runs a miter of the original and the copy
through SBY (``tests/proofs``). Each proof has a negative task that must
fail: a copy with a change that does show at the outputs, or an
environment that the interface does not allow. The target fails when a
task ends in any other way, an undecided or timed-out proof included.
Inputs change only at rising ``clk`` edges, and the clock gate is the
latch model of ``tb/models/sg13g2_cells.v``.

Mutant 17 is proved on ``kws_sram_2p256x32`` with a macro model whose
output may take any new value at an edge with any port enable high, which
covers the kit's macro. From the second edge after the first access the
two read registers are equal. Before it, both hold a value that no read
has made and that the engine and the memory test never use; this is
read from the RTL, not proved. The power cost is caught by the idle
gating bench: a scratch copy of the RTL with the change in ``u_acc3``
alone fails ``make gate-idle`` in all 18 windows, on that gate only::

   GATING ERROR at 431480.0 ns: window counter snapshot: gate u_core.u_acc3.u_gate passed 500 of 500 edges
   GATING FAIL 18 errors: u_core.u_acc3.u_gate

Mutants 20 and 24 are proved on ``mac_engine``. The outputs are
compared where the core uses them: row data with ``row_valid``, answer
data with ``host_rsp_valid``, addresses, data and masks with their macro
enables. That every reader in ``kws_core`` is qualified so was checked
by reading the RTL. Besides the outputs, the miter asserts that the two
pipelines hold the same beats with the same data in every valid stage,
which makes the proof inductive at a depth of three ``clk`` cycles. For
mutant 24, one ``host_regs`` drives the host side from a free byte bus,
an answer is compared only in a cycle in which ``host_regs`` waits for a
read and has no new request, and bus requests are assumed to be at least
8 ``clk`` cycles apart. The interface gives at least 32: one byte every
8 SCK periods of 40 ns at a ``clk`` period of 10 ns, and between a write
and a read a new transaction. The assumption is not proved on
``spi_slave``. With requests 6 cycles apart the negative task finds the
stray answer taken as read data, with the engine's other inputs tied off
to keep the search short.

The tasks ended as listed below (``make proofs``, build
``build/h_mut/proofs_make``).

.. table:: Proof runs

   ====================  =====================================  ========  ==========  ==========
   Task                  Copy or environment                    Engine    Result      Time
   ====================  =====================================  ========  ==========  ==========
   access_flag proof     mutant 17                              abc pdr   PASS        under 1 s
   access_flag broken    access flag without ``a_men``          z3 BMC    FAIL        under 1 s
   near_write proof      mutant 20                              z3 k-ind  PASS        19 min
   near_write broken     gate enable without ``host_req``       z3 BMC    FAIL        1 s
   host_write proof      mutant 24, requests 8 cycles apart     z3 k-ind  PASS        18 min
   host_write close      mutant 24, requests 6 cycles apart     abc bmc3  FAIL        22 s
   ====================  =====================================  ========  ==========  ==========

4 Figures
=========

The function checks before and after are listed below. Both runs are
``signoff run signoff/kws_chip.toml --only bench,coverage,mutants -j 4``
on the same draw, 4 to 6 minutes each.

.. table:: Mutants and coverage

   ===================================  ==========  ==========================  ==========================
   Figure                               Bar         ``build/h_mut/mut_before``  ``build/h_mut/mut``
   ===================================  ==========  ==========================  ==========================
   Bench runs                           12 at most  8                           9
   Mutants, all                         85% of 30   26 (86.7%)                  27 (90.0%)
   Mutants, control                     70% of 20   20 (100%), 19 by the chip   20 (100%), 19 by the chip
                                                    bench alone                 bench alone
   Lines                                90%         99.06%                      99.06%
   Branches                             90%         95.14%                      95.14%
   ===================================  ==========  ==========================  ==========================

Mutant 22 is caught by ``test=rings``. Mutants 17, 20 and 24 still count
as survivors of the draw, because sign-off's own analysis does not
decide them and does not read these proofs. Its check passes with them.

5 Not done
==========

The full ``make signoff`` and ``make ci`` were not run, and ``proofs`` is
in neither. The proofs take about 37 minutes together, most of it in the
two engine inductions. A first engine miter without the pipeline
assertions was still undecided by abc pdr after 25 minutes, and bounded
checks of it slowed to minutes a step after five cycles, so the
assertions stay. The request spacing of mutant 24 and the
qualified readers of mutants 20 and 24 rest on the interface and on
reading the RTL, as said above. The ring test covers three frames of each
stream, so the rings of layers 0 to 3 are not seen to wrap. After the
mutant run the name of the new run was moved to a line of its own in the
bench's run selection. The nine runs were repeated on that bench
(``--only design,bench``) and all end with ``BENCH PASS``, but the
mutant check was not run again.
