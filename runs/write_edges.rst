.. ------------------------------------------------------------------
.. write_edges.rst    Clk edge of WAKE writes at 10 and 9.09 ns
.. ------------------------------------------------------------------

==========================================
Write latency of WAKE in clk edges
==========================================

The confirm and missed runs of the chip testbench time one write of WAKE
each (``check_write_latency``). A one-byte write of WAKE must take effect,
seen as wake[0] falling, on clk edge 4 or 5 after the rising SCK edge that
ends its data byte. The testbench fails only when neither outcome is seen,
so a probe counts which edge each fall lands on, for every
one-byte write of WAKE in every run of the testbench.

1 Measurement
=============

The probe (``tests/write_edges/write_edge_probe.sv``) is bound into
``kws_tb`` and reads only its pins. It decodes every transaction while
spi_cs_n is low. The byte end of a write with command 0x02 and address
0x000007 is its 40th rising SCK edge. The write is counted as a one-byte
write when no 41st rising edge follows. Edges are counted as the probe
prints them:

* byte end: rising SCK edge 40 of a transaction, the end of its data byte
* edge 1: the first rising clk edge later than the byte end (one at the
  byte end is 0)
* edge N: a wake[0] fall with N rising clk edges in (byte end, fall], up
  to edge 16

This is the testbench's own rule, whose write ends on a clk edge and takes
the next edge as edge 1. The script ``tests/write_edges/write_edges.py``
checks each fall's time against its edge from the period. It also checks
the two timed writes against the testbench's own line (fall time less
1600 ns).

All eleven runs of the design description were simulated on the RTL at
+period_ns=10 and +period_ns=9.09, with seed 1 and four threads. The
``rtl/`` and ``tb/`` folders are those of commit 079dd74. Every run ended
with ``BENCH PASS`` at both periods. No check of the testbench failed at
9.09 ns.

2 Results
=========

The counts of ``make write-edges`` are given in the table below. "Kept"
is a write of 1 to bit 0 with the pin high at the byte end and no fall,
which is the missed sweep's write in the decision cycle. "On edge" counts
byte ends at the same time as a rising clk edge.

.. table:: Falls after one-byte writes of WAKE, all runs

   ======  ======  ======  ======  =====  =======  ====  =======  ==================
   Period  Writes  Edge 4  Edge 5  Other  No fall  Kept  On edge  Edge 1 after (ns)
   ======  ======  ======  ======  =====  =======  ====  =======  ==================
   10      87      58      0       0      29       1     28       5.000 to 10.000
   9.09    87      58      0       0      29       1     0        0.145 to 8.930
   ======  ======  ======  ======  =====  =======  ====  =======  ==================

The writes come from the confirm run (57, 40 falls), the missed run (22,
16 falls), multi (5, 1 fall), bist (1, 1 fall), spi (1) and resets (1).
At 10 ns only two phases occur: 37 falls follow a byte end on a falling
clk edge (fall 35 ns after it) and 21 a byte end on a rising clk edge
(fall 40 ns after it). At 9.09 ns edge 1 came between 0.145 and 8.930 ns
after the byte end. Every fall at both periods landed on edge 4, so
outcome 5 was never seen at 10 ns and never seen at 9.09 ns.

The writes that the testbench times are listed below.

.. table:: Writes timed by the testbench

   ======  =======  =================  ====  ====================
   Period  Run      Edge 1 after (ns)  Edge  Fall after end (ns)
   ======  =======  =================  ====  ====================
   10      confirm  10.000             4     40.000
   10      missed   10.000             4     40.000
   9.09    confirm  8.930              4     36.200
   9.09    missed   8.930              4     36.200
   ======  =======  =================  ====  ====================

3 Negative run
==============

``make write-edges-test`` places two clk flops ahead of the byte
synchronizer in a copy of ``spi_slave.sv`` in the build folder and runs
confirm and missed at both periods. Every fall then lands on edge 6, and
the script ends with status 1 on that outcome::

   outcome edge 6 counted 56 times at 10 ns, outside edges 4 and 5 (...)
   outcome edge 6 counted 56 times at 9.09 ns, outside edges 4 and 5 (...)
   write-edges-test: the late write path fails on edge 6 at every period (10 9.09 ns), as it must

The testbench fails as well, on its latency check alone::

   sweep: wake[0] fell 60.0 ns after the data byte of a write of WAKE, not on clk edge 4 or 5
   sweep: wake[0] fell 54.4 ns after the data byte of a write of WAKE, not on clk edge 4 or 5

A copy with one flop (run by hand with the same script) moves every fall
to edge 5. The testbench and the measurement both pass it, with
"outcome 4 never seen" at both periods.

.. table:: Outcomes of the RTL and of its late copies, confirm and missed

   ===============  ===========  ===========  ============  =============
   Write path       Edge (10)    Edge (9.09)  Testbench     Script status
   ===============  ===========  ===========  ============  =============
   RTL              4 (56)       4 (56)       pass          0
   One flop more    5 (56)       5 (56)       pass          0
   Two flops more   6 (56)       6 (56)       fail          1
   ===============  ===========  ===========  ============  =============

4 Notes
=======

Outcome 5 cannot appear in this simulation. The two-stage synchronizer
takes the new toggle on the first clk edge after the SCK edge at every
phase, and a clk edge at the same time still samples the old value. The
late branch of the synchronizer is therefore never simulated, and the
testbench's acceptance of edge 5 is not exercised.

The testbench judges latency in ns, inside (4P - 0.5, 5P + 0.5). That
matches edge 4 only when edge 1 lies more than P - 0.5 after the byte
end. Its writes start on a clk edge and end 1600 ns later, which leaves
edge 1 at 8.930 ns at 9.09 ns, 0.34 ns inside the bound. Of the 58 falls
at 9.09 ns, 43 had edge 1 earlier than 8.59 ns and would be rejected by
that window, although they land on edge 4. The testbench applies the
window only to its two clk-aligned writes, so it did not fail.

A write path one cycle late on every write passes the testbench, because
edge 5 is accepted for the synchronizer's late case.

Only seed 1 and the RTL were run. The gate-level netlist was not run with
the probe.

5 Commands
==========

The runs were made with the commands below from the repository root,
with the make include in a build folder of its own, before the include
joined the Makefile (commit ``6a535b7``), and again in CI (``ci-27``).

::

   make write-edges
   make write-edges-test
