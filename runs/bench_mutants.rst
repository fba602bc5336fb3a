.. ------------------------------------------------------------------
.. bench_mutants.rst    Mutants, coverage and the surviving three
.. ------------------------------------------------------------------

==========================================
Bench, coverage and mutants
==========================================

1 Runs
======

The sign-off function group ran on the RTL with the eight bench runs and
the memory-fault bench. All runs pass; together they take about 10 s in
the simulator after a build of about 20 s. The last column is the bench
with the macro pin checks (``tb/kws_tb_pins.svh``, fed by the SRAM
models) and the stricter two-port model of the run record Bench latency
and kit models; the RTL and the draw are unchanged.

.. table:: Function checks

   ==============  ============  ====================  ==================  ==================
   Check           Bar           Before (``38a7e21``)  ``7209a96``         Pin checks
   ==============  ============  ====================  ==================  ==================
   Lines           90%           98.8%                 99.05%              99.05%
   Branches        90%           95.1%                 95.49%              95.49%
   Mutants, all    85% of 30     26 (86.7%)            27 (90%)            27 (90%)
   Mutants, ctrl   70% of 20     16 (80%)              18 (90%)            20 (100%)
   ==============  ============  ====================  ==================  ==================

By the main bench alone, which is what binds at a release, the last run
catches 27 of 30 (90%) and 19 of 20 in control (95%); the twentieth,
``mbist.sv:214`` (the first failing address never stored), needs a
stuck bit and is caught by the memory-fault bench only. Coverage by the
main bench alone is 98.8% of lines and 95.3% of branches.

2 Survivors and their tests
===========================

Three survivors of the first draw got tests that catch them:

- ``mbist.sv:62``, the descending address end inverted: the test ended
  after about 6,220 cycles. Every memory test of the bench must now take
  10,244 cycles from its start, within the synchronizer stages.
- ``mac_engine.sv:183``, layer 4 counted in ``COLUMN_CYCLES``: the dense
  workload must give ``COLUMN_CYCLES`` at most six times ``COLUMNS``, and
  exactly that at rest; the mutant read 67,008 against 63,936.
- ``delta_encoder.sv:466``, the clear ending one word early: a sweep of
  history reads across the end of a clear must leave word 1023 at 0.

Two of the five that survived the second run are now caught by the main
bench, through the SRAM models, which report their pins to the bench
(``kws_tb_pkg``) without a reference into the design:

- ``mac_engine.sv:155``, the first row read of a layer's activation one
  cycle late (``row_wait`` loaded with 1): in the dense workload every
  layer ends on its queue, and the first row read of the activation must
  then follow the layer's last beat by 4 slots, the first row read of
  the wake decision the last beat of layer 4 by 3 slots. The mutant gives
  5 (``test=workload``: "row reads after L0: shortest distance 5 slots
  after the last beat (32 measured), 4 due"). The statement is
  not yet in the specification; see the run record.
- ``mac_engine.sv:285``, port A enable without reset: no macro port may
  be enabled at a ``clk`` edge while ``rst_n`` is low; the mutant holds
  port A enabled at the first edge of a reset taken in the middle of a
  beat, or from its random start value (caught by ``test=spi`` in the
  sign-off run, by ``test=resets`` in a scratch run).

The three below change nothing that the interface defines at the pins,
so no chip-level test can tell them apart. Each has a unit bench
(``make unit``, ``tools/unit.mk``) that fails on a scratch copy of the
mutant; sign-off does not run the unit benches, so they stay survivors
of its draw.

.. table:: Survivors without a chip-level test

   ===========================  ================================================  ===========================================
   Mutant                       Why no pin shows it                               Unit bench that fails on it
   ===========================  ================================================  ===========================================
   ``mac_engine.sv:570``        An extra response after an accumulator write;     ``mac_engine_tb``: a host write must get
                                host requests are 32 cycles apart at the          no answer (960 errors)
                                fastest SCK, so no read waits for it
   ``delta_encoder.sv:349``     ``compare_q`` is never read while it differs:     ``delta_encoder_tb``: a job with replays
                                the sequencer never starts replay and compare     and the compare must run the compare
                                passes in one job                                 after the replays (9 errors)
   ``kws_clock_gate.sv:12``     Staging of stream 2 written half a cycle early;   ``host_regs_tb``: staging changes only at
                                nothing reads it within 32 cycles of a write      a rising edge (12 errors, stream 2 alone)
   ===========================  ================================================  ===========================================

3 Weaknesses
============

The clear sweep hits the end of the clear in one of its 25 steps; a
clear whose length moves by a dozen cycles keeps the check right but
would miss this mutant. The memory-test bound has the resolution of the
bench's polls, about 70 cycles. The exact ``HOST_SLOTS`` count takes
accumulator byte 3 as unmapped. The row-read distances are judged only
where no host access to a weight or accumulator can take a slot (from
the start of such an SPI transaction to 64 cycles after its end), and
their exact value only in the dense workload, where every layer ends on
its queue. With the kit's SRAM models, or if a netlist's macro names
are not found, the pin checks are left out with a note.
