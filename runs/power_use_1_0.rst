.. ------------------------------------------------------------------
.. power_use_1_0.rst    Idle power and frame energy of release 1.0
.. ------------------------------------------------------------------

==========================================
Power at the use rate, release 1.0
==========================================

1 Run
=====

The chip spends nearly all of its time between frames, so its average power at the use rate is set by its idle
power, with one window of frame processing added per frame period. This
record measures both on the release 1.0 layout. The layout is a clean
``make flow flow-final THREADS=8`` of commit ``21a93b5`` in its own
checkout, whose
``final.def`` has the SHA-256 ``edd507d6...``, the same as ``signoff-4``.
The measurement ran from the working tree at this record's commit with
``THREADS=4``, the make variables pointing at that build's
``flow/final.v``, ``final.spef`` and ``final.def`` (``<1.0 build>`` below
stands for that checkout's build folder)::

   make power-use THREADS=4 POWER_USE_NETLIST=<1.0 build>/flow/final.v \
       POWER_USE_SPEF=<1.0 build>/flow/final.spef \
       POWER_USE_DEF=<1.0 build>/flow/final.def POWER_USE_BUILD=build/power_use_r10
   make power-use-test (same variables)

``flow/power_use.py`` simulates each workload on the routed netlist
(``tests/power/activity.py``, four-state, zero delay), then runs
``flow/power_use.tcl`` on the DEF, SPEF and VCD at the typical corner
(1.2 V, 25 C) with ``constraints/func.sdc``. The Tcl writes
``report_power`` and the power of every instance
(``sta::instance_power``), and traces the clock network from the clock
ports. The script sorts every instance into a group and fails if an
instance falls in no group, if the groups differ from the
``report_power`` total by more than 0.5%, or if the VCD annotates fewer
pins than the connected signal pins of the cells with Liberty (169,549).
``make power-use`` took 3 min 8 s, ``make power-use-test`` 42 s.

2 Workloads and windows
=======================

Each workload is a new mode of ``tests/power/power_tb.sv``, which
replays a scenario of ``tests/cases``. The set-up is the scenario's own
(memory test, clear, registers, weights, biases, ``RUN`` = 1). The
events scenario drives stream 0 alone, so with ``+mirror`` the bench
repeats every write of stream 0 (staging, accumulator rows, wake mask)
on streams 1 to 3 and commits all four streams with one ``COMMIT``
write of ``0x0F``. The four streams then carry the same events.

.. table:: Workloads

   ========  ===========================================================  ==========
   Workload  Window                                                       Length
   ========  ===========================================================  ==========
   idle      Events set-up on four streams, 1 us after ``PENDING`` and    20.000 us
             ``STATUS`` read 0, ``spi_cs_n`` high, no host traffic
   events    Frame 22 of every stream (``+frame=22 +frame_marks=1``),     18.220 us
             from the ``COMMIT`` write to the poll that reads ``BUSY`` 0
   dense     Frame 4 of every stream (``+frame=4 +frame_marks=4``), from  213.740 us
             the first staging write of stream 0 to the poll that reads
             ``BUSY`` 0
   ========  ===========================================================  ==========

The bench lets the chip go idle before the chosen frame, so the window
holds that frame of the four streams and nothing else. It closes when
the host, after the last commit of the frame, has read ``PENDING`` = 0
and then ``BUSY`` = ``CLEARING`` = 0. ``BUSY`` falls after the wake
decision, so the wake pins have settled (``0xF`` for events, ``0x7``
for dense). The dense window holds the host's polls and its reads of
the previous frame's wake bits and scores. These reads were checked
against the scenario and all matched. The events scenario reads its
results after the decision, so those reads fall outside the window.

The frames were chosen as follows:

- Events frame 22 lies in the middle of the 43 frames. Its stream
  issues 43 columns (18 in layer 3, 25 in layer 4), and the scenario's
  mean is 43.9 a frame. Frame 21 was not taken, because it issues none
  (every fourth frame is silent while layer 3 alone is active).
  The middle frames write no features, since the features are staged
  once and only the step of frame 2 changes them, so the window opens at
  the commit.
- Dense frame 4 lies in the middle of the 8 frames and is the first of
  frames 4 to 7, which issue the scenario's largest and equal column
  count (456 a stream: 120, 144, 96, 48 and 48 in layers 0 to 4).

3 Results
=========

The groups are the following. Clock tree holds every cell that is not a
register, gate or macro and whose output net carries a clock traced from
the clock ports (1,160 ``sg13g2_buf`` and 72 ``sg13g2_inv``, driving
the 1,248 nets that the DEF marks ``USE CLOCK``). A net's switching
power is counted at its driver, so the clock nets are in this group.
Clock gates are the 10 ``sg13g2_slgcp_1``, registers the 7,288 flops
and the latch, macros the 11 ``RM_IHPSG13_*``. Pads are 0, because the
pads' Liberty is not loaded. Its power tables are given per supply pin,
core and I/O mixed, and ``report_power`` would sum both rails, so the
project's power analyses leave it out. Fill, decap and antenna cells
form a seventh group (152,828 cells, 0.0000 mW). Leakage is the sum of
the leakage column. In every workload 169,707 pins were annotated and
the groups matched the total within 0.0005% (0.0004% in dense).

Idle power is broken down below, in mW.

.. table:: Idle, 20 us

   ==============  ======  ==========  ==========  ==========  ==========  ======
   Group           Cells   Internal    Switching   Leakage     Total       Share
   ==============  ======  ==========  ==========  ==========  ==========  ======
   Clock tree      1,232   3.8590      5.5363      0.00066     9.3960      28.7%
   Clock gates     10      0.0150      0.0000      0.00000     0.0150      0.0%
   Registers       7,288   23.2671     0.0000      0.00486     23.2720     71.2%
   Combinational   38,043  0.0000      0.0000      0.00449     0.0045      0.0%
   Macros          11      0.0000      0.0000      0.00492     0.0049      0.0%
   Pads            370     --          --          --          0           --
   Total           --      27.1411     5.5363      0.01493     32.6923     100%
   Leakage         --      --          --          --          0.01493     0.05%
   ==============  ======  ==========  ==========  ==========  ==========  ======

Frame energies are given below for each group, with the group's mean
power over the window. The energy is that power times the window length.

.. table:: Frame windows, four streams

   ==============  ==========  ==========  ==========  ==========
   Group           Events mW   Events nJ   Dense mW    Dense nJ
   ==============  ==========  ==========  ==========  ==========
   Clock tree      9.4698      172.540     9.4663      2,023.329
   Clock gates     0.0155      0.282       0.0152      3.257
   Registers       23.2669     423.922     22.0787     4,719.105
   Combinational   1.3716      24.991      0.9553      204.180
   Macros          5.7880      105.457     9.2615      1,979.555
   Pads            0           0           0           0
   Total           39.9117     727.191     41.7769     8,929.390
   Leakage         0.01507     0.275       0.01514     3.236
   Window          18.220 us               213.740 us
   ==============  ==========  ==========  ==========  ==========

The internal, switching and leakage columns of every group are in
``build/power_use_r10/power_use.txt``. Above idle power, the events
window costs 131.5 nJ (32.9 nJ a stream) and the dense window
1,941.7 nJ. The registers draw less in the dense window than at idle
(22.08 against 23.27 mW). The clock-pin power tables of the scan flops
depend on the state of their other pins (``when`` conditions on
``SCD``, ``SCE`` and ``Q``), which differ between the two windows. This
was not analysed further.

The average at the use rate is composed from the idle and events runs,
with one window per 10 ms holding one frame of each of the four streams
(400 frames a second in all)::

   P_avg = P_idle + 100/s x (E_window - P_idle x T_window)
         = 32.6923 mW + 100/s x (727.191 nJ - 32.6923 mW x 18.220 us)
         = 32.6923 mW + 100/s x 131.537 nJ
         = 32.7055 mW

The frames add 0.013 mW, 0.04% of the average. By the same formula,
with the dense window in place of the events window, the average would
be 32.886 mW.

4 Where idle power goes
=======================

Idle power is clock power. Registers and the clock tree draw 32.67 of
the 32.69 mW, and no register, gate output or combinational net
toggles (0.0000 mW of switching outside the tree). The registers' idle
power is therefore the power of their clock pins, about 4.29 uW a flop
behind a running clock. The 10 gates of release 1.0 (staging of four
streams, six activation groups) leave most registers clocked.

The table below splits idle power by RTL unit, from the instance names.
A unit's tree is the clock-tree cells that serve that unit's registers
and gates alone. The 418 cells that serve several units or the macros
(4.86 mW, mostly the trunk and the shared leaves) are listed apart. The
last column instead splits every clock-tree cell over the units in
proportion to the clock pins it serves, macros included.

.. table:: Idle power by unit, mW

   =====================================  =====  =========  ======  =========  =========  ======  =========
   Unit                                   Regs   Regs       Gates   Tree       Total      Share   Tree by
                                                                    alone                         pins
   =====================================  =====  =========  ======  =========  =========  ======  =========
   ``u_core.gen_queue``                   1,585  6.7943     --      1.7856     8.5798     26.2%   2.2642
   ``u_core.u_engine``                    1,067  4.5976     --      0.7036     5.3012     16.2%   1.7343
   ``u_core.u_wake``                      525    2.2645     --      0.5144     2.7789     8.5%    0.8350
   ``u_core.u_host_regs``                 1,803  2.2454     0.0060  0.3472     2.5987     7.9%    0.8111
   ``u_core.u_encoder``                   496    2.1315     --      0.3795     2.5110     7.7%    0.8100
   Macro output registers (``u_wgt*``,    512    1.9659     --      0.3455     2.3114     7.1%    0.9334
   ``u_hist``, ``u_acc*`` ``dout_q``)
   ``u_core.u_sequencer``                 254    1.0892     --      0.1978     1.2870     3.9%    0.3690
   ``u_core.u_activation``                579    1.0424     0.0089  0.1085     1.1599     3.5%    0.4325
   ``u_core.u_mbist``                     197    0.8481     --      0.1449     0.9930     3.0%    0.3601
   ``u_core.u_spi``                       88     0.2190     --      0.0090     0.2280     0.7%    0.0764
   ``u_core`` top, synchronizers          17     0.0740     --      0           0.0740     0.2%    0.0339
   ``u_core.u_tap``, scan lock-up         165    0.0001     --      0           0.0001     0.0%    0
   Macros' clock pins                     --     --         --      --          --         --      0.7362
   Shared clock tree                      --     --         --      4.8602     4.8602     14.9%   --
   =====================================  =====  =========  ======  =========  =========  ======  =========

The delta queues draw most (8.58 mW, 4.29 uW a flop). The engine
follows (5.30 mW), then wake, host registers, encoder and the macro
output registers at 2.3 to 2.8 mW each. ``u_host_regs`` has the most
flops but draws 1.25 uW a flop, since its staging registers (4 x 320)
are gated. The TAP registers draw nothing, because ``jtag_tck`` is
still. The queues, the engine, the wake settings, the encoder, the
macro output registers, the counters and settings of ``u_host_regs``,
the sequencer and the memory test hold 26.36 mW of registers and unit
trees, 81% of idle power. A gate saves the part of that which its
enable keeps closed, and the shared tree keeps switching unless its
leaves are gated as well.

5 Negative run
==============

``make power-use-test`` gives the script three bad inputs. Each must
make it fail for its own reason, and each did::

   FAIL idle: VCD annotated 161678 pins, expected at least 169549
   FAIL idle: groups sum to 41.7770 mW, report_power total 32.6923 mW (+27.79 %, tolerance 0.5 %)
   FAIL idle: 11 instances in no group, first u_core.u_acc0.u_mem (RM_IHPSG13_2P_256x32_c2_bm_bist)
   power-use fails on each bad input

The first is a VCD from the wrong netlist, the placed netlist
``5_place.v`` of the same build, which has no clock tree or repair
cells. The second groups the per-instance power of the dense run
against the idle total. The third leaves the macros' master out of
the grouping (``--drop-group macros``).

The three existing bench modes were run again on the 1.0 netlist with the
extended bench. Their logs and the chip's part of their VCDs (every
value change under ``power_tb/dut``) are identical to those of the bench
at its last commit. The VCD files differ only in the new host variables.

6 Not checked
=============

- The pads. Their core-side power is given as 0, and the clock nets
  driven by the pads (the ``clk`` pad to its root buffers) carry no
  switching power, since a net's power is counted at its driver.
- Glitch power. The activity comes from zero-delay simulation.
- The events scenario's reads of scores and wake bits after each frame,
  which fall outside the window, so the composed average leaves them out.
- The events window's results. No read falls inside it, and only the
  polls that reached ``PENDING`` and ``BUSY`` at 0 and the wake pins
  show that the four frames ran.
- The split of a register's internal power by pin. ``instance_power``
  gives one figure an instance. The idle split relies on no register
  data pin toggling in that window.
- ``report_activity_annotation`` prints an unannotated count of
  18446744073709551593 (a negative count shown unsigned). The script
  uses its own count of the pins to be annotated instead. The VCD
  reader also warns that it skips the bench's ``realtime`` variable,
  which lies outside the chip's scope.
- Other corners. Leakage is 0.05% of idle power at the typical corner
  and was not measured at the slow corner.
