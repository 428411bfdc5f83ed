.. ===========================================================================
.. mutants-second.rst : mutant runs after the check pass and table copy
.. ===========================================================================

=============================
Mutants after the RTL change
=============================

The sign-off mutant check ran on the RTL of commit ``2f9188c`` (check pass and
committed table) with the twelve bench runs of that commit, and again in CI on
commit ``f04083c``. The draw follows the RTL, so the mutants differ from those
of ``mutants-first.rst``. The results are listed in the following table.

===================  ===========  ===========  ==================================
Bench of commit      All          Control      Survivors
===================  ===========  ===========  ==================================
``2f9188c``          29 of 30     16 of 20     18, 94, 96, 100, 108
``f04083c`` (CI)     29 of 30     17 of 20     18, 94, 96, 108
===================  ===========  ===========  ==================================

Each survivor was applied by hand to a copy of the RTL, limited to the logic
that the check names, and all twelve runs passed on it, so each survivor
reproduces.

Survivor 100 inverts ``!q_pass`` in the row parity of slot 0 of lane 8 in
engine 0, so that lane accumulates its parity in pass 2 and the stop test
reads the previous layer's. The bench's late-parity stripe fails every row of
layer 15 in its first iteration. At a limit of 2 the check pass reported the
page correctly, which hid the late parity. A second copy of the stripe at a
limit of 3 in the ``limit1`` run kills it: the mutant reports the page
converged after 3 iterations where the model gives 2.

.. code-block:: text

   limit1: stripe 9 packet: 1 of 132 beats differ, first at beat 32 (page 0
   status beat): expected converged 1 iterations 2, got converged 1 iterations 3

The other four cannot change a port, for these reasons.

* 94 (``dm_start`` stuck at 1 for the demapper's frozen pages). ``dm_first``
  and ``dm_frozen`` change only in the cycle that raises ``dm_start``, while
  the demapper is idle, so the mutant only reloads the value that the
  register already holds.
* 96 (the ``PHASE_TAKE`` match inverted for the descriptor). The descriptor
  reaches a port only in the status beat, which the egress reads in the
  egress phase. The buffer being decoded stays full until it is released, so
  its descriptor does not change, and the mutant tracks the same value.
* 108 (``issue`` stuck at 1 for the issue index) and 18 (the code table's
  advance stuck at 1). Both differ only while the column scoreboard stalls. The
  generated code never stalls (specification, section 7.3), so ``issue``
  equals ``running``, and every gap between decodes ends in at least two prime
  cycles that reset the index and reload the table output.

A copy of the RTL with added checks, which compare each mutant's register with
the original wherever it is read, ran the twelve runs. The copies for 18, 96
and 108 differed internally on thousands of cycles, never where read, and the
copy for 94 never differed. This supports the arguments and is no proof. The
scoreboard stalled on no cycle, so its stall path is not exercised by any run.

The twelve runs took 37.7 s in sign-off's baseline for commit ``2f9188c``,
against the 40 s that the command allows, and up to 45 s on the loaded
machine. CI on commit ``f04083c`` passed 9 of 9 targets in 22.4 minutes.
