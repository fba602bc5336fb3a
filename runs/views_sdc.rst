.. ------------------------------------------------------------------
.. views_sdc.rst    Read-back of the hand-off SDC against its source
.. ------------------------------------------------------------------

==========================================
Hand-off SDC read-back
==========================================

1 Finding
=========

The read-back of the hand-off SDC in First hand-off views passed every
mode with a bare count of check_setup warnings, ten inputs without input
delay and eight unconstrained endpoints in ``func`` and ``bist``, two
inputs in ``shift`` and ``capture``. The sign-off report of the full
sign-off run gives 0 inputs without input delay and 0 unconstrained
endpoints in every mode. The warnings name these objects:

.. table:: check_setup warnings of the hand-off SDC

   ========================  ==============================================  =========================================
   Modes                     Inputs without ``set_input_delay``              Unconstrained endpoints
   ========================  ==============================================  =========================================
   ``func``, ``bist``        ``jtag_trst_n``, ``rst_n``, ``scan_in[0:7]``    ``SCD`` of the eight scan-chain heads
   ``shift``, ``capture``    ``jtag_trst_n``, ``rst_n``                      none
   ========================  ==============================================  =========================================

The eight heads are ``u_core.u_encoder.hist_bm[0]$_DFFE_PN0P_``
(``scan_in[0]``), ``u_core.u_hist.dout_q[41]$_DFF_P_`` (1),
``u_core.u_spi.u_reply_sync.first_stage$_DFF_PN0_`` (2),
``u_core.u_wgt0.dout_q[0]$_DFF_P_`` (3), ``u_core.u_wgt0.dout_q[12]$_DFF_P_`` (4),
``u_core.gen_queue[0].u_queue.entries[12][3]$_DFFE_PN0P_`` (5),
``u_core.u_wgt0.dout_q[41]$_DFF_P_`` (6) and ``u_core.u_wgt0.dout_q[56]$_DFF_P_`` (7).

2 Cause
=======

``write_sdc`` loses nothing here. ``check_setup -verbose`` gives the same
two lists, name for name, in three sessions:

- ``constraints/func.sdc`` and ``shift.sdc`` on ``final.odb`` in the
  place-and-route tool, with the clock tree built, as the writer reads them
- each mode's own constraints on the written ``kws_chip.v`` in OpenROAD
- each written SDC on ``kws_chip.v`` in OpenROAD, as the read-back reads it

The written files keep the case analysis on ``test_mode`` and
``scan_en``, the 17 ``A_BIST_EN`` and ``B_BIST_EN`` pins held at 1 in
``bist``, every ``set_max_delay -ignore_clock_latency``, the hold false
paths and the ``-through`` false path to ``spi_miso``. Ports under case
analysis are left out of the count by the timer, so ``test_mode`` and
``scan_en`` do not appear.

The warnings come from the timer's own rule. The installed timer counts
an input as missing its delay even when a ``set_max_delay -from`` bounds
it, and it calls a setup endpoint unconstrained when its only arrival is
unclocked, even when such a bound times it. A small design with two
flops reproduces both in the standalone timer. The resets and, in
functional use, the scan inputs are bounded that way on purpose
(``crossings.tcl`` and ``ports.tcl``). The chain heads are timed by the
scan input's bound and meet it (5.49 ns of slack from ``scan_in[0]`` and
7.02 ns from ``scan_in[2]`` against 10 ns, on the netlist of the first
views). The difference from the sign-off report therefore lies in how
the two count, not in the constraints.

3 Fix
=====

The writer is unchanged. The read-back (``flow/views_check.tcl``) now does
the following for each mode:

- It reads the mode's own constraints on the same netlist in a session
  of their own (``VIEWS_CHECK=sdc_source``, ``build/views/work/sdc_MODE.figures``).
- It compares the written SDC with them: clocks, ports and macro pins
  under case analysis, the full check_setup lists, and worst slack and
  TNS for setup and hold. Any difference fails.
- It accepts an input without input delay only where ``report_checks``
  finds a ``max_delay`` path from it, and an unconstrained endpoint only
  where its worst path is such a bound from one of those inputs. It names
  each in the log and in the PASS line with that reason.
- It fails on an output without output delay, on any other check_setup
  warning and on any check_setup line it cannot parse.

The slack figures are a fingerprint of the constraints only. They are
taken without parasitics, so the hold slack of -0.136 ns in every mode
is not a timing result.

``make views-test`` has two new bad SDC files. One is the written ``func``
SDC without its ``set_case_analysis`` lines, and the other drops
``rst_n`` from its ``set_max_delay``.

4 Results
=========

``make views VIEWS_DIR=build/views_sdc THREADS=4`` was run on the layout
in ``build/flow`` (``final.odb`` of 07:45, 199,782 instances),
with ``-o`` on ``final.def``, ``final.odb`` and the GDS. Every view
passed. Each source session took 7.4 to 8.1 s and each SDC read-back
6.6 to 8.9 s.

.. table:: SDC read-back before and after

   ===========  ================================================  ==================================================================
   Mode         Before (First hand-off views)                     After
   ===========  ================================================  ==================================================================
   ``func``     PASS, check_setup: 10 input ports missing         PASS, as ``constraints/func.sdc``; held ``scan_en`` = 0,
                set_input_delay, 8 unconstrained endpoints        ``test_mode`` = 0; bounded by set_max_delay ``jtag_trst_n``,
                                                                  ``rst_n``, ``scan_in[0:7]``; the eight chain heads' ``SCD``
                                                                  timed by that bound alone (from ``scan_in[0:7]``)
   ``bist``     as ``func``                                       as ``func``, and 17 macro pins ``A_BIST_EN``, ``B_BIST_EN`` = 1
   ``shift``    PASS, check_setup: 2 input ports missing          PASS, as ``constraints/shift.sdc``; held ``scan_en`` = 1,
                set_input_delay                                   ``test_mode`` = 1; bounded ``jtag_trst_n``, ``rst_n``
   ``capture``  as ``shift``                                      PASS, as ``constraints/capture.sdc``; held ``test_mode`` = 1;
                                                                  bounded ``jtag_trst_n``, ``rst_n``
   ===========  ================================================  ==================================================================

The fingerprint of each mode, identical for the written SDC and its
source:

.. table:: Slack fingerprint without parasitics

   ===========  ================  ==============  ===============  =============
   Mode         Setup WNS (ns)    Setup TNS (ns)  Hold WNS (ns)    Hold TNS (ns)
   ===========  ================  ==============  ===============  =============
   ``func``     0.8031            0               -0.1357          -0.6699
   ``bist``     0.8031            0               -0.1357          -0.6699
   ``shift``    1.0807            0               -0.1357          -0.6700
   ``capture``  0.3346            0               -0.1357          -0.6700
   ===========  ================  ==============  ===============  =============

``make views-test`` failed all eleven bad views for their reasons. The
SDC cases gave the following lines:

.. table:: Bad SDC files

   =================================  ===================================================================================
   Bad view                           FAIL line (shortened)
   =================================  ===================================================================================
   SDC naming a missing port          constraints name objects that do not exist: port 'no_such_port' not found
   SDC without set_case_analysis      ports under case analysis differ from constraints/func.sdc: none here,
                                      {scan_en 0} {test_mode 0} there
   SDC without the bound on rst_n     input rst_n has neither set_input_delay nor set_max_delay
   =================================  ===================================================================================

5 Not done
==========

- The source and the written file are compared on the written netlist in
  OpenROAD. The comparison on ``final.odb`` was made once by hand for
  ``func`` and ``shift``, not in every run, because OpenROAD cannot read
  the database that the place-and-route tool writes.
- No bad SDC drops a bound that only the endpoint test would catch.
  The chain-head endpoints are covered through their inputs.
- The views in ``build/views`` are still those of First hand-off views,
  made on an older layout (199,533 instances against 199,782 now).
