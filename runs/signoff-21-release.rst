.. ===========================================================================
.. signoff-21-release.rst : release run of release 2.1
.. ===========================================================================

=============================
Release run of release 2.1
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``3f22731`` beside the locked limits, with an empty build folder
(``/var/cache/qlc_ldpc/rel22``). That commit adds to the recorded run's
commit (``9fb3277``, ``signoff-21-record.rst``) the trial change's script
with islands and nets chosen by rule (``trial-full-iter.rst``) and the
record, and its ``runs/signoff.csv`` holds the recorded figures. The run
took 123 minutes: about 5 for the layout, 72 for the sign-off command (its
last check ended at 4,288 s) and 45 for the own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       18 of 18 items passed
   own checks: 12 passed, 0 open, 0 failed

The final DEF is byte-identical to the recorded run's, so every figure and
worst path is that of ``signoff-21-record.rst``: setup +14.6 ps at SS, hold
+9.3 ps at FF and +26.8 ps at SS, shift setup +901 ps, 91,173 cells, 1,463
of them spare in 77 islands, all 326 signal pins where release 2.0 has
them. ``make check_base`` on this build ended ``equals eco/base.digest``.
Commit ``3f22731`` is release 2.1.

The hand-off tables (``doc/handoff_figures.rst``) and the unit picture
(``qlc_ldpc_units.png``) were written from this build. The pin table of the
hand-off tables is unchanged against release 2.0's.

The DRC deck ran on 146 of the die's 726 windows, as in release 2.0's
release run. Its
70,237 markers lie in 14 rules that sign-off counts as broken by stock
blocks too, one more than release 2.0's 13: ``GATE.S.1``, 33 markers where a
filler cell abuts three ``AO332x1`` cells (``_116969_``, ``_116968_``,
``_116971_``, x 45.5 to 47.6 um, y 129.0 to 129.3 um). The check passed; the
markers were not removed.

Earlier candidate, not released
===============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``7fa7047`` beside the locked limits, with an empty build folder.
That commit adds to the earlier recorded run's commit (``0107880``, the
middle column of ``signoff-21-record.rst``) the change stage, the base
digest, the trial change, the two fixed own checks and the documents, and
its ``runs/signoff.csv`` held the recorded figures. The run took 107 minutes.
The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       18 of 18 items passed
   own checks: 12 passed, 0 open, 0 failed

The final DEF is byte-identical to that earlier recorded run's, and all
twelve own checks, ``check_floorplan`` and ``scan_sim`` among them, passed
on one build. It was not released:

The hand-off tables written from this build (``make handoff_tables``)
showed the signal pins in other places than release 2.0's: 296 of the 326
pins stood elsewhere along the same edges, up to 36.7 um
(``apb_pwdata[23]`` to ``[25]``), and ``irq`` 4.7 um lower. The pin placer
of the floorplan orders each group by the netlist, and the version module
and the new synthesis changed it. Release 2.1 must keep release 2.0's pins,
so that a parent laid out for 2.0 takes it unchanged, and no check of the
run compared the pins with release 2.0's. The commit is therefore not
released, its hand-off tables were not committed, and release 2.0 stays the
signed-off release.

The floorplan now places every signal pin from a table written from release
2.0's final layout, and ``make check_floorplan`` compares the placement's
pins with it, which fails on this build's placement (commit ``4474211``,
specification section 9.3). With release 2.0's pins the bin write address
registers of the ingress moved up to 27 um from the west edge, beyond the
ingress zone of the islands, and the island check failed on four of them
(24.5 to 25.0 um from an island). The zone now reaches 32 um, with 77
islands (``spare-cells.rst``).
