.. ------------------------------------------------------------------
.. bench_latency_models.rst    Engine latency, macro pins, kit models
.. ------------------------------------------------------------------

==========================================
Bench latency and kit models
==========================================

1 What was run
==============

All runs were made on the frozen RTL (no change to ``rtl/``), from the
project's root, with four threads, each sign-off run with its own
``--out`` under ``build/bench_v/``.

.. table:: Runs

   ========================  ============================================  ==========================================
   Run                       Command or set-up                             Result
   ========================  ============================================  ==========================================
   Unit benches              ``make -f Makefile -f tools/unit.mk unit``    3 passed, 0 failed, under 1 s
                             (four-state simulator, ``$(SIM_RUN)``)
   Unit bench, bad engine    ``... unit-test``: scratch engine with one    Fails on the latency, as it must
                             register more before port B
   Chip bench                ``signoff run ... --only design,bench``       PASS, 8 of 8 runs, 10 to 16 s in all
   Mutants                   ``signoff run ... --only mutants``            27 of 30, 20 of 20 in control
   Coverage                  ``signoff run ... --only coverage``           99.05% lines, 95.49% branches
   Kit models, Verilator     sign-off configuration without ``[[macro]]``  PASS, 8 of 8 runs
                             and ``[[extra_bench]]``, ``--only
                             design,bench``
   Kit models, four-state    ``$(SIM_RUN)``, kit models with               PASS, 8 of 8 runs
                             ``FUNCTIONAL``
   Kit models, timing view   ``$(SIM_RUN)``, kit models without            PASS, 8 of 8 runs
                             ``FUNCTIONAL`` (specify blocks)
   Own models, four-state    ``$(SIM_RUN)``, project's models              PASS, 8 of 8 runs
   Gate level, Verilator     bench on the flattened synthesis netlist      PASS, 8 of 8 runs (section 5)
   ========================  ============================================  ==========================================

2 Latency from the queue to the accumulator
===========================================

The unit bench ``tb/unit/mac_engine_tb.sv`` drives the queue interface
of ``mac_engine`` with the real macro wrappers and the project's SRAM
models behind it, without host accesses or row reads, and counts the
rising edges from the one at which the queue is popped (stage 0) to the
one at which port B writes the column's first row (stage 5). It asserts
exactly 5 (specification 4.1, limit 7).

.. table:: Pop to first write of the row, no contention

   =====  ======  =======  =====  ======  ================================
   Layer  Stream  Row      Beats  Cycles  Note
   =====  ======  =======  =====  ======  ================================
   L0     0, 3    0, 96    6      5       Second column follows at 6
   L1     1       38       6      5
   L2     2       76       6      5
   L3     3, 2    114, 82  6      5       Second column follows at 6
   L4     1, 0    56, 24   2      5       Second column follows at 2
   =====  ======  =======  =====  ======  ================================

For every beat the bench also sees the weight read in stage 1, the port
A read in stage 2 and the port B write in stage 5 with the full mask and
the sum of eight products, a row read taking the first slot after its
request and delivering its row in stage 5 (activation rows 8 cycles
apart, wake rows in consecutive slots), one answer to each host read and
none to a write, and every macro enable low at once when ``rst_n``
falls. On a scratch copy of the engine with port B registered once more
(made by ``unit-test`` in ``build/bench_v/unit/late``) the bench fails:
"L0: pop-to-write latency 6 cycles, specified 5", and the same for L1 to
L4.

At chip level the bench cannot see the queue. The project's SRAM models
now report their functional pins at each edge into ``kws_tb_pkg``, and
``tb/kws_tb_pins.svh`` checks the distances that the specification fixes
at the macro pins: for every column beat, weight read, port A read one
cycle later and port B write three cycles after that, of the same row,
with the bank and weight word that the row's layer and group call for.
In the dense workload this held for all 67,008 beats, the ``BEATS``
count of the run.

.. table:: Macro pin checks, main bench

   ============  ============  =========  ==========  ===================  ==================
   Run           Column beats  Edges in   Same-row    Activation rows,     Wake rows, first
                 checked       ``rst_n``  A/B edges   first read after     read after last
                                                      last beat (slots)    beat (slots)
   ============  ============  =========  ==========  ===================  ==================
   workload      67,008        19         60          4 (113 of 113)       3 (17 of 17)
   events        9,502         19         30          4, 18 after L0       3
   multi         15,722        19         4           4                    3
   hostmem       71,656        38         52          4                    3
   spi           714           19         0           4                    --
   resets        1,790         257        4           4, 18 after L0       3
   tap           4,828         23         18          4, 18 after L0       3
   bist          11,368        23         14          4                    3
   ============  ============  =========  ==========  ===================  ==================

The row-read distances are taken only where no host access to a weight
or accumulator can take a slot; the shortest is exact wherever a layer
ends on its queue, and longer (18 after L0 in three runs) where the
encoder ends the layer. The workload run requires the exact distance
after every layer.

3 Mutants
=========

.. table:: Sign-off mutant check, same draw

   =======================  =========  =============================  ===================
   Draw                     Bar        Before (bench at ``8c05e43``)  With the pin checks
   =======================  =========  =============================  ===================
   All                      26 of 30   27 (90%)                       27 (90%)
   All, main bench alone    --         27 (90%)                       27 (90%)
   Control                  14 of 20   18 (90%)                       20 (100%)
   Control, main bench      --         17 (85%)                       19 (95%)
   =======================  =========  =============================  ===================

The two new catches are ``mac_engine.sv:155`` (first row read one cycle
late: the workload gives 5 slots after the last beat of L0 instead of 4)
and ``mac_engine.sv:285`` (port A enabled at an edge while ``rst_n`` is
low). The other three survivors are caught only by the unit benches,
which sign-off does not run; their reasons stay in the run record Bench,
coverage and mutants. Coverage is unchanged at 99.05% of lines and
95.49% of branches.

4 Kit SRAM models
=================

With the kit's behavioural models in place of the project's, every run
of the chip bench passes in Verilator as sign-off builds it, in the
four-state simulator with ``FUNCTIONAL``, and in the four-state
simulator with the kit's timing view (its ``$setuphold`` checks warn
about hold at every edge, since the zero-delay RTL changes the inputs at
the clock edge; no run fails). The SRAM pin checks are left out there
with a note, since only the project's models report their pins.

No difference was found between the kit's models and the project's.
Both return the old word when port A reads the word that port B writes
in the same edge. The specification (4.2) states that such a read
returns undefined data from the macro, so neither model showed whether
the engine ever used such data. The project's two-port model now
returns an unknown word in a four-state simulator, and the inverted old
word in a two-state one, for that read. The main bench counts 0 to 60
such reads a run (all of them rows in the forward window), and every run
still passes in Verilator and in the four-state simulator: the forward
window covers every one. With ``match_sum`` removed from the engine in a
scratch copy, the bench fails in seven of eight runs. No RTL change is
needed; the model change belongs to the project's own model, because the
RTL already forwards the row and only the model was more lenient than
the macro.

The before figures come from the same sign-off command on an export of
``8c05e43`` (``build/bench_v/before_tree``); the twentieth control
mutant, ``mbist.sv:214``, is caught by the memory-fault bench alone in
both.

5 Gate level
============

The changed bench and models were built in Verilator as sign-off builds
its gate-level runs, on the flattened synthesis netlist of the third
whole sign-off run, and all eight runs passed (workload from a random
start and from all ones, resets, spi from all ones, the other five from
a random start). The models found their macros in the netlist's names
(``\u_u_core.u_acc0.u_mem``), and the pin figures equal those of the
RTL: 67,008 beats in the workload, every row-read distance the same.

6 Specification text needed
===========================

The two new chip-level checks rest on statements that
``doc/spec.rst`` does not make yet:

- 4.3, after "Row reads have priority in stage 0": "A layer ends in the
  cycle after the stage 0 of its last beat if its passes are done and
  its queue is empty by then. The next layer becomes active in the
  following cycle, its row reads are requested one cycle later, and the
  first takes stage 0 in the cycle after the request unless a host
  access takes it. The first row read for the activation therefore
  follows the last beat of a layer that ends on its queue by 4 slots,
  and the first row read of the wake decision the last beat of layer 4
  by 3 slots; it never comes earlier. The two row reads of the wake
  decision take consecutive slots."
- 6.2, at the end: "No macro port is enabled at a ``clk`` edge while
  ``rst_n`` is low."

For the unit benches: 4.3, "The engine answers a host read once and a
host write never"; 2.5, "One encoder job may hold the replay passes and
the compare pass of a layer, which it runs in the order above"; 8.1,
"Every other flop, the staging registers behind their clock gates
included, takes its data at the rising edge".

The comment above ``[[macro]]`` in ``signoff/kws_chip.toml`` ("without
a plusarg they behave as the kit's models") should add: "except that a
port A read of the word port B writes at the same edge returns
undefined data, as the specification (4.2) says of the macro".

7 Not run
=========

- The sign-off ``gatesim`` check itself, and any run on the final
  (routed) netlist.
- The unit benches run in the four-state simulator only; sign-off does
  not run them, and ``tools/unit.mk`` is not yet included from the
  Makefile.
- The exact row-read distance is required only in the workload run.
