.. ===========================================================================
.. idle-seeds.rst : idle power over three activity seeds
.. ===========================================================================

=============================
Idle power over three seeds
=============================

The idle-power check measured one activity seed until commit ``1281d89``. It
now runs three seeds side by side on the final layout and judges the worst.
A seed sets the flops' random start values, the simulator's seed and the
testbench's stimulus. Each seed gives a full-load window (two iterations of
the workload at the limit of 16) and an idle window (285 core cycles after
the last APB access), and the check prints each seed's power by group.

The three seeds were run on the layout of commit ``795dc5f``, first with the
kit's Verilog cell models and then with the cells modelled from their Liberty
functions, which the check now uses. The standard-cell power at the typical
corner is listed in the following table.

====  ===================  ===================  ======  =====================
Seed  Full load, mW        Idle, mW             Ratio   Time of a full-load
      (kit / Liberty)      (kit / Liberty)              run (kit / Liberty)
====  ===================  ===================  ======  =====================
1     41.907 / 41.907      6.101 / 6.101        14.56%  41.5 min / 3 min
2     41.888 / 41.888      6.096 / 6.097        14.55%  43.6 min / 3 min
3     41.869 / 41.869      6.101 / 6.101        14.57%  44.4 min / 3 min
====  ===================  ===================  ======  =====================

The kit's models ran at 2 threads a seed and peaked at 8.6 to 13.2 GB. The
Liberty models ran at 2 threads a seed in about 2.4 GB. The power script took
24 to 28 minutes for the six windows in either case. The check's verdict line
was:

.. code-block:: text

   ok    idle standard-cell power 14.57 % of full load at seed 3, the worst of 3 (limit 15 %)

Seed 3's split in mW is listed below. About half of the idle power is in the
flops' clock pins on the free-running clocks and 43% in the clock network,
which holds the tree, the clock gates and the SRAM clock trunk, since all ten
SRAM clocks run when idle.

.. code-block:: text

                          full load       idle
   standard cells            41.869      6.101
     clock network            9.577      2.607
     sequential              22.178      3.103
     combinational           10.114      0.390
   SRAM macros (estimate)    33.643     33.582

The check was seen to fail twice: with the limit set to 14% (``miss ... 14.57
% of full load at seed 3``), and with seed 2's full-load run made to fail, in
which case the report named seed 2 as not measurable and still measured
seeds 1 and 3.

Weaknesses
==========

* The seeds move the figure by only 0.02 points, because the windows are
  fixed in time and the workload stripe is the same in each. Other workloads
  are not measured, and the margin to the limit is 0.43 points.
* The simulator keeps only about one core busy per run, whatever its thread
  count.
