.. ===========================================================================
.. mutants-first.rst : first mutant runs
.. ===========================================================================

===================
First mutant runs
===================

The first mutant check stopped before drawing any mutant: with no mutant on,
the run ``random`` failed on the RTL as the open synthesis front end reads it.

.. code-block:: text

   random: core cycle 10761: stripe 1 packet: 128 of 132 beats differ, first at beat 0

Only the data beats differed. The result egress wrote its assembly register
with a variable part-select, which the front end turned into a shift with a
negative offset; the simulator read that shift wrongly. Rebuilding the bench
with only the egress taken through the front end reproduced the failure. The
register is now written by four constant slices (commit ``44915c2``), which is
the same logic, and the run passes on that reading.

The next runs gave the following results.

=========================  ==========  ==========  ============================
Run                        all         control     Note
=========================  ==========  ==========  ============================
32 lanes, commit 44915c2   24 of 30    passed      bar 26 of 30
16 lanes, commit 3045e91   25 of 30    15 of 20    2 proved equivalent
=========================  ==========  ==========  ============================

The survivors at 16 lanes are the extrinsic clip of the demapper (differs only
when P - L is exactly -32), bit 9 of the stripe counter (needs more than 512
stripes), bit 3 of the generation taken by a stale bank (needs eight commits),
the code table's advance enable (the generated code never stalls), and the
layer parities of the stop test (needs a word that fails parity while no
hard decision changes). They are answered by new bench cases.
