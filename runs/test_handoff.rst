.. ------------------------------------------------------------------
.. test_handoff.rst    Gate-level memory test, fault and scan runs
.. ------------------------------------------------------------------

==========================================
Test hand-off runs on the routed netlist
==========================================

1 What was run
==============

The memory test of the bench, the fault bench and the scan shift ran on
the routed netlist through the targets of ``tools/gatesim.mk``. A first
pass ran the benches in Verilator and the shift in Icarus Verilog; the
figures below come from the second pass, in the four-state simulator,
which the targets now use::

   make gatesim THREADS=4

.. table:: Run conditions

   ===================  ===================================================================
   Item                 Value
   ===================  ===================================================================
   Netlist              ``build/flow/final.v`` (``GATESIM_NETLIST``), MD5
                        ``20dfe74e338277435e230a74b81e4e7b``, 45,909 logic cells of 66
                        kinds after the layout-only cells are taken out
   Chain file           ``build/flow/scan_chains.txt``, MD5
                        ``b016833e581bef53f569ef1992f10ced``
   Source               The benches and SRAM models of commit ``ba61aa6`` (SRAM pin
                        monitor), with ``tb/kws_bist_fault_tb.sv`` printing each failing
                        macro's address
   Benches              Four-state simulator, every register and memory from X (seed 1),
                        the kit's cell models without their timing, SRAMs from
                        ``tb/models``
   Scan shift           Four-state simulator (``tests/scan/scan_shift.py``), flops,
                        latches and clock gates from ``tests/scan/scan_cells.v``,
                        combinational cells from the kit's typical Liberty, 40 ns clock,
                        ``clk`` and ``spi_sck`` on one waveform
   Delays               None: zero-delay function only, every state change nonblocking
   ===================  ===================================================================

2 Results
=========

.. table:: Runs

   =======================  =====================================================  ========  ===========
   Target                   Check                                                  Result    Wall time
   =======================  =====================================================  ========  ===========
   ``gatesim-bist``         ``kws_tb +test=bist``: BENCH PASS, ``bist_cycles``     pass      10 s
                            under 12,000
   ``gatesim-fault``        ``u_wgt2`` bit 37 stuck at 1 in words 679 and 301:     pass      1 s
                            FAIL of macro 2 alone, first failing address 301
   ``gatesim-fault``        ``u_acc4`` bit 19 stuck at 0 in word 156: FAIL of      pass      2 s
                            macro 9 alone, first failing address 156
   ``gatesim-scan``         Flush pattern ``0011...``, 1,814 cycles, 8 chains      pass      4 s
   ``gatesim-scan``         Random pattern (seed 1), 1,814 cycles, 8 chains        pass      3 s
   ``scan-shift-test``      Chain 2 cut at position 35: must fail on chain 2       pass      2 s
                            alone
   =======================  =====================================================  ========  ===========

The first pass took 475 s for the memory test in Verilator (after a
147 s build) and about a minute for each shift in Icarus Verilog, with
the same results.

The clean rebuild ``signoff-4`` (commit ``21a93b5``, with the slew
limit of the flow's repairs) ran the same six targets on its own routed
netlist inside ``make signoff``, with the same results: 10,285 cycles
(9 s), addresses 301 and 156, both patterns through all eight chains,
and the cut chain failing alone.

2.1 Memory test
---------------

The bench ran its whole memory-test run: the test with host traffic
beside it, a test stopped by ``rst_n``, one across ``jtag_trst_n``, one
started in traffic, and a workload afterwards::

   test bist
   memory test: DONE between 10215 and 10285 cycles after the start
   FIGURE bist_cycles 10285
   FIGURE bist_window_start_ns 38360.0
   FIGURE bist_window_end_ns 140400.0
   scenario dense: 4043 operations, last mark 5, 219683 cycles so far
   scenario events: 7100 operations, last mark 10, 506049 cycles so far
   141475 checks, 0 failed, 5060.5 us simulated
   BENCH PASS
   wall 10 s

The bench measures from the Update-DR that starts the test to the first
capture of ``DONE`` at 1, at the resolution of its two-bit polls (seven
``jtag_tck`` periods, 70 ``clk`` cycles). The figure is the same as in
the RTL and in sign-off's gate-level run. The bench also checks that the
test lasts at least the 10,244 cycles of the run and no more than 10,284
cycles after the update.

2.2 Memory faults
-----------------

The stuck bits are those of the ``[[extra_bench]]`` of
``signoff/kws_chip.toml``; the fault lands in the routed macro instance::

   kws_bist_fault_tb.dut.u_core.u_wgt2.u_mem.unnamedblk2: bit 37 of words 679 and 301 stuck at 1
   all macros: DONE 1, RUNNING 0, FAIL 00000000100 after about 12420 cycles
   all macros: FAIL of u_wgt2, first failing address 301
   without the broken macro: DONE 1, RUNNING 0, FAIL 00000000000 after about 12420 cycles
   broken macro alone: DONE 1, RUNNING 0, FAIL 00000000100 after about 12420 cycles
   broken macro alone: FAIL of u_wgt2, first failing address 301
   4585 checks, 0 failed, 434.7 us simulated
   BENCH PASS

   kws_bist_fault_tb.dut.u_core.u_acc4.u_mem.unnamedblk2: bit 19 of words 156 and 156 stuck at 0
   all macros: FAIL of u_acc4, first failing address 156
   broken macro alone: FAIL of u_acc4, first failing address 156
   BENCH PASS

The first failing address of ``u_wgt2`` is the lower of the two stuck
words, 301: the stuck 1 is first read against a 0 in element 2, which
runs upwards. The make target checks the ``FAIL`` bits of each of the
three tests and the reported macro and address against the plusargs, not
only the bench's pass line. The "about 12420 cycles" is the resolution of
the fault bench's full 123-bit reads, which it uses so that no update can
start a second test. The check is not vacuous: judged against address
157, or against ``u_acc3``, the same log fails.

2.3 Scan shift
--------------

Each chain gets 2 x 891 + 32 = 1,814 shift cycles. Every bit that has
passed the whole chain is compared at ``scan_out`` (923 bits on the
chains of 891 flops, 924 on those of 890), and every flop's content is
compared once the chains are full::

   scan_shift: flush pattern, 1814 shift cycles, 8 chains, 7123 flops
   chain  flops  expected  measured  checked  wrong  contents  result
       0    891       891       891      923      0         0  pass
       2    891       891       891      923      0         0  pass
       7    890       890       890      924      0         0  pass
   scan shift: 8 passed, 0 failed (flush pattern)
   scan shift: 8 passed, 0 failed (random pattern)

The negative run ties the scan input of ``u_core.u_spi.read_enable``, the
falling-edge flop behind the lockup latch of chain 2, to 0::

   scan_shift: scan input of u_core.u_spi.read_enable$_DFFE_NN0P_ (chain 2, position 35) tied to 0
       2    891       891      none      923    461       428  FAIL
   scan shift: 7 passed, 1 failed (flush pattern)
   scan-shift-test: the cut of 2:35 fails chain 2 alone, as it must

3 Findings on the way
=====================

- **Zero-time resets in two states.** The first memory-test run failed
  at 880 ns (``spi_miso not driven``). The SPI flops' reset is low from
  time 0 while ``spi_cs_n`` is high, and a two-state simulator gives no
  edge from X, so flops modelled with ``negedge RESET_B`` kept their
  random start until the first transaction. ``scan_cells.v`` now wakes
  every flop once at time 0, as sign-off's own models do. No chip fault.
- **Slow stripping of the netlist.** ``scan_shift.py`` (and so ``make
  scan-shift``) spent about five minutes on ``build/flow/final.v`` before
  simulating: removing 150,000 fill cells left long runs of blank lines,
  over which its port pattern took quadratic time. The stripping, now in
  ``tests/scan/gate_models.py``, closes them up.
- **Falling-edge flops are not at the head of chain 2.** Specification
  8.1 places the MISO output and enable flops at the head of their chain.
  In the chain file they are positions 35 and 36 of chain 2, behind 35
  ``spi_sck`` flops and the lockup latch, and before the ``clk`` flops.
  The shift works (above) and every flop holds its own bit. The
  specification now says that such a flop stands behind a lockup latch.

4 Not run
=========

- The benches' other runs (workload, events, multi, hostmem, spi, resets,
  tap) at gate level: sign-off's ``gatesim`` check runs them.
- Timing: every run here is zero-delay. Shift and capture timing, the
  hold of the lockup latch and of the falling-edge flops behind it, is
  the static timing of the ``shift`` and ``capture`` modes.
- The benches in two states from a random start: sign-off's ``gatesim``
  runs them so, in Verilator. The scan shift runs in four states, where
  the 512 flops without reset stay X until they are loaded.
- A capture cycle and any ATPG pattern: no pattern set exists yet.
- More seeds than seed 1, and a start from all ones.
