.. ===========================================================================
.. mutants-32.rst : mutant runs at 32 lanes
.. ===========================================================================

===================
Mutants at 32 lanes
===================

The sign-off mutant check ran on the RTL of commit ``f8ba425``, the first
with 32 lanes by default, and judged each mutant with the twelve bench runs
of that commit. The draw follows the RTL, so survivors 1 and 109 are new,
while 18, 94 and 97 are the survivors 18, 94 and 96 of the record "Mutants
after the RTL change". The results are listed in the following table.

===================  ===========  ===========  ==================================
Bench of commit      All          Control      Survivors
===================  ===========  ===========  ==================================
``f8ba425``          28 of 30     17 of 20     1, 18, 94, 97, 109
===================  ===========  ===========  ==================================

Mutant 15 was set aside by the check's rule and redrawn. Mutant 93 hung the
random run and counts as caught. The twelve runs took 29.8 s in sign-off's
baseline, against the 40 s that the command allows.

Survivors 1 and 109 were applied by hand to copies of the RTL, limited to the
logic that the check names. All twelve runs passed on both copies, in four
states and again from a random two-state start (seed 1), so both survivors
reproduce.

New survivors
=============

Survivor 1 sets ``u_valid`` to 1 in the write enable of the check-node state
in lane 28 of engine 0. The lane then also updates its state in pass 1 for an
operation that is not valid. The sequencer issues the operations of a decode
without a gap, and between decodes the engine holds the last command, which
is a pass-2 command. In running order the extra writes therefore fall only on
a frozen page. A frozen page's state reaches the posterior write and the
decision flip flag, which are both gated by the valid bit, and the edge
memory's state words of that page. Those words are read for the same page
only, and the page stays frozen until the stripe ends. The next stripe's
first iteration takes no R_old magnitude and starts every row's state at the
first circulant. A core reset in pass 1 leaves a pass-1 command held, and the
writes it causes are replaced by the first circulant of the next decode.

A scoreboard hold in pass 1 would show the mutant at a port, because the held
command then folds the last Q into the state again. The generated code never
stalls (specification, section 7.3), and no run held the sequence for a
single cycle.

Survivor 109 removes ``busy && !pass_first`` from the demapper's LLR read
request. The demapper then also reads the LLR macros in a first pass, and
after a reset it reads word 0 on every core cycle until the first pass
starts. A read changes no word. The cells use the old LLR only outside a
first pass, where the first-pass flag forces the difference to 0 and no page
is frozen. The macros keep their last read word, but every later pass reads
each LLR word before its group reaches the cells at step g + 4.

Both mutants can be seen at the ports of their own units, and the unit
testbenches that CI runs already catch them. The engine testbench fails
survivor 1 at its stand-in scoreboard hold before pass 2 of layer 9 in
iteration 2. The demapper testbench counts the LLR reads of each pass and
fails survivor 109 in its first pass. The following lines are taken from
their logs.

.. code-block:: text

   engine_tb: ERROR: L32: iteration 2 layer 9 page 0 word 5 lane 28 is -5, model 10
   engine_tb: engine_tb L32: 128 layer checks, 4032 writes, 9487 errors
   demapper_tb: ERROR 492060: first LLR word 0 read 3 times
   demapper_tb: FATAL: FAIL: 289 errors

The demapper testbench reports 288 first-pass words read once each and word
0 read twice after its reset. Both testbenches pass on the committed RTL. The
engine testbench took 1.4 s for both lane counts and the demapper testbench
0.3 s. The sign-off check judges with the top-level bench only, so its
figures stay at 28 of 30 and 17 of 20.

Note that the engine testbench's other stand-in hold, in pass 1 of layer 5,
did not fail survivor 1. The mutant state differed on 18 pass-1 reads there,
but the row's minima and parity came out as the model's by the end of the
pass. The testbench also drives zeros into the command during a hold, where
the sequencer holds the last command.

Old survivors
=============

Survivors 18, 94 and 97 are the earlier 18, 94 and 96. Their descriptions in
the draw match the earlier ones word for word, and ``code_table.sv``,
``demapper.sv`` and ``decode_control.sv`` are unchanged since commit
``f04083c``. The arguments for 94 and 96 do not depend on the lane count.
The argument for 18 rests on the scoreboard never stalling and on the
priming before every sequence.

At 32 lanes one cycle lies between the end of priming and the first issue.
It is the demapper's done cycle, in which neither ``prime`` nor ``issue`` is
high. The table index does not move in that cycle, so survivor 18 reloads
the entry that priming left. The same cycle explains why the former survivor
108 (``issue`` stuck at 1 for the index copies, now 107) is caught at 32
lanes by the random run. Priming leaves the page bit at 1 at 32 lanes, so the
stuck ``issue`` advances the index copies in that cycle. At 16 lanes the half
bit was set after priming, and the index copies were left alone.

Internal comparison
===================

A copy of the RTL with added checks, which compare each mutant's register
with the original wherever it is read, ran the twelve runs. The results are
listed in the following table, with the differing cycles as the range over
the twelve runs and the reads summed over them.

==========  ===================  ==============================================
Survivor    Cycles that differ   Differences where read
==========  ===================  ==============================================
1           0 to 18,086          0 of 219,864 pass-1 reads, 0 of 226,080
                                 pass-2 reads, 0 of 228,096 R_old reads
109         1,737 to 12,919      0 of 69,601 LLR groups in use at the cells
18          3,734 to 6,567       0 of 510,984 running cycles
94          0                    0 of 114,949 busy cycles
97          3,896 to 18,036      0 of 2,397 status beat offers
==========  ===================  ==============================================

For survivor 1 the state words of a frozen page differed on 544 writes, and
192 prefetches took such a word, none of them for an active page. The pulse
run also made 6 extra writes from the command held over its reset pulse. For
survivor 109 the macros made 4,598 to 18,735 extra reads a run, and no write
request differed. The LLR input of the cells differed on 4 to 12 cycles a
run in a later pass, all before the first group arrived. These comparisons
support the arguments and are no proof.

The runs for this record used the project's simulator, whereas the sign-off
check uses its own. The mutant copies of 18, 94 and 97 were not rerun, only
their comparison copy. The random two-state start was run with one seed. The
scoreboard's hold path is exercised only by the engine testbench, never by
the top-level bench.
