.. ------------------------------------------------------------------
.. merge_3_0.rst    Release 2.1's function merged into the sources
.. ------------------------------------------------------------------

==========================================
Merge of release 2.1 into the sources
==========================================

Release 2.1 was built as a change of the metal layers of release 2.0,
and its RTL, model and bench changes stood as patches in ``eco/`` that
make applied to copies in ``build/eco2``. Release 3.0 starts from one
RTL that holds the function of release 2.1.

1 The merge
===========

Commit ``9e1d167`` applied ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch`` to ``rtl/``, ``model/`` and ``tb/``, regenerated
``tests/cases/`` with the merged model and added the bench run
``missed`` to the design description. Nothing else changed in that
commit. Before it, ``make eco-rtl`` at commit ``09228d5`` built the
patched copies, and after it the trees were compared with them:

.. code-block:: text

   $ diff -r -x __pycache__ rtl build/eco2/rtl
   exit 0
   $ diff -r -x __pycache__ model build/eco2/model
   exit 0
   $ diff -r -x __pycache__ tb build/eco2/tb
   exit 0
   $ diff -r -x '*.tcl' -x '*.py' tests/cases build/eco2/tests/cases
   exit 0

The case folder also holds the floorplan test cases, which are Tcl and
Python files and not written by the model, so they are left out of the
last comparison. The design description differed from the ECO's only in
the file paths, the flow configuration and the added run.

2 Changes after the merge
=========================

Each later change has a commit of its own, listed below.

.. table:: Commits after the merge

   ===========  ==================================================================
   Commit       Change
   ===========  ==================================================================
   ``7a6099a``  Release 2.1's configuration, patches and make steps leave the
                head; the bench reads ``tests/cases`` again, where the patched
                bench read the copy's cases
   ``8222ab7``  RTL of release 3.0: ``SPARE`` at ``0x0F`` with 8 metal-programmable
                read bits and its kept write strobe, ``WAKE_MISSED`` bits 7:4
                reserved, ``REVISION`` 0x05 and IDCODE version 5, the part number
                by the define ``KWS_DIE_RECT``, and the kept net that opens the
                spare clock gates during a clear. RTL freeze of release 3.0
   ``5fe04ea``  Model: ``REVISION`` 0x05 and the IDCODE of each die, case files
                regenerated
   ``e2ed0d5``  Bench: the codes of each die, ``SPARE``, the write timing of the
                interface, and the first access after ``rst_n``
   ===========  ==================================================================

Releases 2.1 and 2.0 stay buildable: ``make signoff`` at commit
``5050596`` rebuilds release 2.0 to its final DEF hash and runs the
change of release 2.1 on it, and at commit ``da76aea`` it builds release
2.0.
