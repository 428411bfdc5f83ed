.. ===========================================================================
.. signoff-32-release.rst : release 2.0 sign-off from a clean checkout
.. ===========================================================================

==========================================
Release 2.0 sign-off, from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``5bf3bda`` with an empty build folder. That commit adds only
documents and records to the commit of the recorded sign-off
(``signoff-32-record.rst``, ``07bdf67``), and its ``runs/signoff.csv`` holds
that run's figures. The release bars compare the run's figures with the
record and allow nothing to be open, so the pending list was empty. The run
took 107 minutes. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   PASS  goals        3 of 3 items passed
   own checks: 11 passed, 0 open, 0 failed

The final DEF is byte-identical to that of the recorded sign-off, and every
recorded figure equals the record: 2,900 cycles an iteration, 78,479
synthesised cells, 88,539 cells in the final layout, 14,227 um2 of cells, a
die of 70,626 um2, setup +32.3 ps at SS, hold +8.7 ps at FF and 117.4 mW at
TT. The worst paths, the port register skew, the comparison with release 1.0
and the own checks' figures are therefore those of the recorded sign-off.

The hand-off views were built in this run, and the views check passed. The
integration notes' tables (``doc/handoff_figures.rst``) were generated from
this build with ``make handoff_tables HANDOFF_RUN=signoff-32-release
HANDOFF_COMMIT=5bf3bda``, and the unit picture of the README
(``qlc_ldpc_units.png``) with ``make picture_units``.

What was not checked is listed in the recorded sign-off's record.
