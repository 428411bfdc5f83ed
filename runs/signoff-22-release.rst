.. ===========================================================================
.. signoff-22-release.rst : release run of release 2.2
.. ===========================================================================

=============================
Release run of release 2.2
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``7c300fb`` beside the locked limits, with an empty build folder
(``build`` linked to ``/var/cache/qlc_ldpc/rel23``). It rebuilt release
2.1's base, signed it off and ran its own checks, then laid the change
``CTRL.FULL_ITER`` on it (``make metal_change``, whose ``check_base`` ended
``build/qlc_ldpc/base.digest equals eco/base.digest``), signed the change
off and ran its own checks. The run took 109 minutes: 3 for the base layout,
31 for the base's sign-off (its last check ended at 1,847 s), 18 for its own
checks, 3 for the change stage, 37 for the change's sign-off (2,216 s) and
18 for its own checks. The verdicts:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   own checks: 12 passed, 0 open, 0 failed
   SIGNOFF PASS qlc_ldpc-full_iter: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks of full_iter: 12 passed, 0 open, 0 failed

Both ran with the release bars, so nothing was open. The change's ``rtl``
check, which had failed in the recorded run (``signoff-22-record.rst``),
passed 6 of 6 on the layout whose nets carry the RTL registers' names, and
the change's own checks, which the recorded run had made on the layout
before that renaming, passed on it. Commit ``7c300fb`` is release 2.2.

1 Figures
=========

The release run's figures are those of the recorded runs. They are listed
in the following table from the two reports (``report.json`` of each run)
and the own checks' reports.

==============================  =================  =================
Figure                          2.1 base           2.2 change
==============================  =================  =================
Setup, functional, SS           +14.6 ps           +14.5 ps
Setup, functional, FF           +205.5 ps          +205.8 ps
Hold, FF                        +9.3 ps            +5.2 ps
Hold, SS                        +26.8 ps           +24.0 ps
Setup, shift mode, SS           +901.3 ps          +901.7 ps
Placed cells                    91,173             91,173
Cells added or removed          -                  none
Cells moved or resized          -                  none
Nets rerouted                   -                  53
Wire                            807,678 um         808,066 um
Power at full load, TT          118.4 mW           118.4 mW
Idle standard-cell power        13.45%             13.44%
IR drop, VDD                    1.42%              1.42%
DRC stock markers               70,237             70,245
Crossings                       1,186              1,187
Mutants, all and control        28 of 30, 17/20    28 of 30, 17/20
==============================  =================  =================

2 Masks and views
=================

``make masks CHANGE=full_iter`` on this build compared 40 layers: 13 differ
(M1 to M7, V1 to V6), no base layer differs, and the XOR of M1 is empty, so
the 12 masks of integration notes section 10.2 are the new ones.
``make compare_views CHANGE=full_iter`` found the LEF equal (1,032
statements, 328 pins) and the timing models with 1,330 arcs against the
base's 1,322, with the differences of integration notes section 10.4. The
hand-off views of release 2.2 are those of ``build/qlc_ldpc-full_iter/views``
on this build: GDS, LEF, SS and FF timing models, netlist, SPEF and the SDC
of each mode.

3 Not checked
=============

The hand-off tables of the integration notes (section 7) were not written
again from this build, since section 7 holds release 2.1's figures and
section 10 those of the change. Release 2.2 keeps release 2.1's power-up
fault (integration notes, section 10.6), which release 2.3 repairs.
