.. ===========================================================================
.. signoff-24-release.rst : release run of release 2.4
.. ===========================================================================

=============================
Release run of release 2.4
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``86bee2c`` beside the locked limits, with an empty build folder
(``build`` linked to ``/var/cache/qlc_ldpc/rel24``). That commit adds to the
recorded run's commit (``149b88e``, ``signoff-24-record.rst``) the bench
case ``apb_reset_clear_probe`` and its make target, a printing fix in the
phase function of ``apb_reset_clear``, and the records and documents. Its
``runs/signoff.csv`` holds the recorded figures. No change is listed in
``CHANGES``, so the run built the layout, ran the sign-off command and then
the own checks. It took 103 minutes: 5 for the layout, 63 for the
sign-off command (its last check ended at 3,751 s) and 35 for the
own checks. The verdict:

.. code-block:: text

   SIGNOFF PASS qlc_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   own checks: 13 passed, 0 open, 0 failed

The final DEF is byte-identical to the recorded run's, so every figure and
worst path is that of ``signoff-24-record.rst``: setup +58.8 ps at SS, hold
+9.0 ps at FF and +21.5 ps at SS, shift setup +1,075 ps, 91,435 placed
cells, idle power 12.94% of full load. The GDS differs from the recorded
run's in its header bytes, which were not compared further. Commit
``86bee2c`` is release 2.4.

The worst paths of the slack check in this run:

.. code-block:: text

   pass setup/func/SS: 0.058753 ns (at least 0), g_engine[0].u_engine.g_lane[3].u_lane.rnew_parity$_DFF_P_/QN
        to g_engine[0].u_engine.g_lane[3].u_lane.p_new[4]$_DFF_P_/D
   pass hold/func/FF: 0.009021 ns (at least 0), g_engine[1].u_engine.prefetch[0][44]$_DFFE_PP_/QN
        to g_engine[1].u_engine.sign_word[34]$_DFFE_PP_/SI
   pass hold/func/SS: 0.021483 ns (at least 0), u_ingress.low_half[23]$_DFF_P_/QN to u_ingress.beat_data[32]$_DFF_P_/SI

From this build the hand-off tables of the integration notes
(``doc/handoff_figures.rst``, ``make handoff_tables``) and the digest of the
routed base (``eco/base.digest``, ``make base_digest``) were written, so
that a metal-only change on release 2.4 is checked against it. The
footprint and pin table of the hand-off tables (integration notes, section
7.2), the port budgets and the scan chain lengths are unchanged against
release 2.3's. The clock latency is not: the mean arrival at the
``clk_core`` registers at SS is 264.9 ps, against 313.7 ps in release 2.3
(integration notes, section 7.4), so a parent must time the block with release 2.4's models.
