.. ===========================================================================
.. signoff-third.rst : make signoff from a clean checkout, M5 grid
.. ===========================================================================

================================================
Third whole sign-off, from a clean checkout
================================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``84511e5`` (frozen
RTL of ``3045e91``, M5 straps every 5.4 um) with an empty build folder. It
synthesised, placed, built the clock tree, routed, filled and merged the GDS,
ran the sign-off command in both modes at SS, TT and FF, and then the
project's own checks. It took 88 minutes on 8 threads, of which the layout
stages took about 4 and the sign-off command 64. The layout came out equal to
the M5-grid layout built at 4 threads (``grid-m5.rst``) in the figures that
both runs give: synthesised cells, cell area, setup and hold slack, IR drop. The verdict:

.. code-block:: text

   SIGNOFF FAIL qlc_ldpc (not signed off): 26 passed; failed: record;
   open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The lines of the checks that did not pass:

.. code-block:: text

   OPEN  drc     rule/M4.S.2: 156 of 'Min. horizontal spacing between M4 : 40nm'
                 at (135.10, 134.46) ... and 153 more; stock blocks have none
                 note: the deck ran on 141 of the die's 704 windows
   OPEN  goals   bench_iteration_cycles: 5238 (at most 3000)
   FAIL  record  listed: 9 figures are not in runs/signoff.csv (--record writes
                 them): excepted_endpoints, exceptions, hold_slack_ns, ...

The own checks gave 7 passed and 1 open:

.. code-block:: text

   own check clock_tree: OPEN, SRAM clock lead at FF of 14.9 to 44.2 ps on
   u_post[1], u_post[2], u_post[3] and u_llr_tail ...
   own checks: 7 passed, 1 open, 0 failed

Its main figures are listed in the following table.

============================  =================================================
Figure                        Value
============================  =================================================
Setup slack, worst            +31.3 ps at SS (res_tready to the egress data)
Hold slack, worst             +9.1 ps
Port register skew            11.5 ps at SS (limit 41.65)
Clock slew, worst             24.5 ps at TT (limit 60)
Static IR drop                1.42% VDD, 1.23% VSS (limit 2%)
Power (workload, TT)          109.2 mW
Routing                       0 violations, 0 opens, 0 shorts
Coverage                      100% of lines, 99.7% of branches
Idle standard-cell power      13.51% of full load (own check ``idle_power``)
============================  =================================================

The record check failed because ``runs/signoff.csv`` had been written by a
partial run with five figures. The next whole run writes it with
``SIGNOFF_FLAGS=--record``. The cause of the M4.S.2 markers was found after
this run (``drc-macros.rst``), and the SRAM clock lead was mended in the clock
script. Both are in the next whole run (``signoff-fourth.rst``).
