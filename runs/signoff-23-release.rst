.. ===========================================================================
.. signoff-23-release.rst : release run of release 2.3
.. ===========================================================================

=============================
Release run of release 2.3
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``6dfc3fc`` beside the locked limits, with an empty build folder
(``build`` linked to ``/var/cache/qlc_ldpc/rel24``). That commit adds to the
recorded run's commit (``e800540``, ``signoff-23-record.rst``) only the
records and documents, and its ``runs/signoff.csv`` holds the recorded
figures. No change is listed in ``CHANGES``, so the run built the layout,
ran the sign-off command and then the own checks. It took 56
minutes: 3 for the layout, 34 for the sign-off command (its last check
ended at 2,017 s) and 20 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   own checks: 13 passed, 0 open, 0 failed

The final DEF is byte-identical to the recorded run's, so every figure and
worst path is that of ``signoff-23-record.rst``: setup +57.3 ps at SS, hold
+9.4 ps at FF and +22.8 ps at SS, shift setup +1,092 ps, 91,043 placed
cells, idle power 14.26% of full load. Commit ``6dfc3fc`` is release 2.3.

From this build the hand-off tables of the integration notes
(``doc/handoff_figures.rst``, ``make handoff_tables``) and the digest of the
routed base (``eco/base.digest``, ``make base_digest``) were written, so
that a metal-only change on release 2.3 is checked against it. The LEF is
byte-identical to release 2.1's, and the pin table of the hand-off tables
is unchanged against release 2.1's.
