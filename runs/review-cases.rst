.. ===========================================================================
.. review-cases.rst : second plan review cases, tests and RTL changes
.. ===========================================================================

=====================================
Second review cases and RTL changes
=====================================

A second reading of the plan gave six cases (R13 to R18 in
``doc/design_review.rst``). Each case got a directed case in the top-level
bench, which was first run on the frozen RTL of commit ``3045e91``. The cases
run in two bench runs, ``+test=commit_banks,apb_reset_wait,short_reset`` and
``+test=check_pass,reset_reload``, because the sign-off command takes at most
twelve runs.

Results on the frozen RTL
=========================

The cases were run in the simulator and in Verilator on a copy of the frozen
RTL, with the reference model already following the new stop rule. Their
results are listed in the following table.

==================  ======  ==============================================
Case                Result  What was seen
==================  ======  ==============================================
``commit_banks``    pass    every stripe after a commit decoded with it
``check_pass``      fail    converged 0 where the sent word is a codeword
                            (limit 1, and limit 2 after two iterations)
``reset_reload``    fail    98 of 132 beats wrong, decoded with ten words
                            of the next table and 22 of the committed one
``apb_reset_wait``  pass    the waiting commit was dropped, whole old table
``short_reset``     pass    table, limit and interrupt enable restored
``limit1`` (old)    fail    noisy pages now converge in the check pass
==================  ======  ==============================================

Changes
=======

Two RTL changes followed, at the cause.

* Check pass (R15). When the iteration limit is reached, decode_control runs
  the engines once more through the 16 layers on every page that has not
  converged, with a new flag ``eng_check``. The flag zeroes R_old through the
  existing first-iteration copies and starts every row's state with both
  minima at 0, so R_new is 0 and pass 2 writes back the posterior that it read.
  A page whose rows all have parity 0 is reported converged, with the limit as
  its iteration count. The check pass takes 4,620 cycles at 16 lanes and runs
  only on stripes that reach the limit.
* Committed table (R16). ``apb_regs`` copies the 32 ``METRIC`` words into a
  committed copy at each commit, and only that copy goes to the core. The
  crossing entry of the sign-off configuration names the copy.

The unit benches got the matching cases (``decode_control_tb``: limit 4 with
two pages failing the check pass, limit 2 with one page converging only in it;
``engine_tb``: a check pass at both lane counts; ``periphery_tb``: a core reset
half-way through a table load). Each was seen to fail with its change taken
out.

Figures before and after
========================

The figures of the two RTL states are listed in the following table. Cells
and registers are from synthesis, WNS from placement at SS with the flow's
constraints (4 threads).

============================  =============  =============
Figure                        ``3045e91``    after
============================  =============  =============
Synthesised cells             70,009         72,335
Registers                     18,386         18,988
Placed cells                  74,215         76,323
Placed WNS at SS              +60.4 ps       +56.8 ps
Layer-control fanout          28             27
Scan chain 15 (clk_apb)       627 flops      1,203 flops
Bench runs, all pass          10 of 10       12 of 12
============================  =============  =============

The committed copy gives 576 of the 602 new registers. The check pass adds
tens of cells.

Iteration figure
================

The workload's stripes never converge, so every packet now holds a check pass,
and the old figure (packet period divided by 16) rose from 5,238 to 5,526
cycles although the iteration did not change. The workload run now sends two
stripes at a limit of 1 and then its stripes at 16, back to back, and the figure
is the difference of the two packet periods divided by 15. All other parts of a
decode cancel. It gives 5,204 cycles on both RTL states (periods 10,360 and
88,420 cycles after the change, 5,740 and 83,800 before). The sign-off power
window covers only the stripes at the limit of 16 (FIGURE ``load_from_ns`` to
``load_to_ns``).
