.. ------------------------------------------------------------------
.. synthesis_first.rst    First synthesis and the lane count
.. ------------------------------------------------------------------

==========================================
First synthesis at eight lanes
==========================================

1 Run
=====

The full chip was synthesized at the slow corner (1.08 V, 125 C) with
the flow constraints, registers kept by name, and LANES = 8. The figures
come from ``make synth`` at commit ``21a30ef`` (flat netlist), and the
breakdown by unit from the same script with every module kept apart,
which only the report uses::

   cells 36550
   registers 7287
   area 3328333.571

The 36,550 instances hold 11 macros, 56 pads and 36,483 standard cells,
of which 6,883 are buffers and inverters and 7,287 are flops.

2 Units
=======

The table below gives the standard cells of each unit in the build with
modules kept apart (37,396 instances in all there). Area excludes the
macros.

.. table:: Cells by unit

   ======================  ==========  =======  =============
   Unit                    Cells       Flops    Area (um2)   
   ======================  ==========  =======  =============
   ``host_regs``           9,301       1,804    153,635
   ``delta_queue`` x 5     7,261       1,585    127,001
   ``mac_engine``          6,536       1,067    104,103
   ``activation``          3,374       579      52,835
   ``wake_logic``          3,075       525      48,507
   ``delta_encoder``       3,024       496      47,380
   ``mbist``               1,312       197      20,598
   ``sequencer``           1,167       254      20,370
   ``jtag_tap``            727         160      12,721
   ``spi_slave``           337         83       6,428
   Wrappers and glue       about 700   290      about 18,000
   ======================  ==========  =======  =============

The feature staging (1,280 flops) dominates ``host_regs``. The five
queues cost 7,261 cells, of which the replay look-ahead uses two at a
time.

3 Lane count
============

The specification estimates the design at about 30,000 cells. At eight lanes it has
36,483 standard cells before scan, clock tree and repair. A lane costs
about 450 cells, so six lanes would save about 900 cells (2.5%) and
still leave the design near 35,600 cells. A column would then take
eight cycles, against the specification's limit of 6.0 cycles a column.
LANES therefore stays at 8: no lane count in the accepted range comes
near 30,000, and only eight meets the throughput limit. The difference
to the estimate lies in the staging registers, the five queues and the
class thresholds, none of which the estimate counted in full.

4 Timing
========

Synthesis reports the clock missed by 0.39 ns by its estimate of the
layout, on the activation multiplier and the engine's stage 4. The
placement of the same netlist (run ``place-2`` of the run table) met the
``clk`` group with +0.46 ns, so the RTL was left as it is.
