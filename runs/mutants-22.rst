.. ===========================================================================
.. mutants-22.rst : mutants and the first-beat check in the bench
.. ===========================================================================

===================================
Mutants and the first-beat check
===================================

The sign-off mutant check ran on commit ``4a42e74``, whose RTL is that of
release 2.1 (unchanged since ``259d718``), first with the bench of that
commit and then with the working tree on it. The working tree adds a check
of the first bin beat after each core reset and the case ``reset_no_table``
to ``tb/qlc_ldpc_tb.sv``, and chains the case onto the ``core_reset`` run in
``design.json``, which keeps twelve runs. The RTL and the draw did not
change, so the mutants are those of ``mutants-32.rst`` with the same
numbers. The results are listed in the following table.

=====================  ===========  ===========  ==================================
Bench                  All          Control      Survivors
=====================  ===========  ===========  ==================================
``4a42e74``            28 of 30     17 of 20     1, 18, 94, 97, 109
working tree on it     28 of 30     17 of 20     1, 18, 94, 97, 109
=====================  ===========  ===========  ==================================

The runs are ``build/so_mut_before`` and ``build/so_mut_after``. In both,
mutant 15 was set aside by the check's rule and redrawn, and mutant 93 hung
a run and counts as caught. No verdict changed. The survivors' lines of
``mutants.csv`` were the same in both runs, and are listed in the following
table.

========  =======  ===========================================================
Mutant    Draw     Place and change
========  =======  ===========================================================
1         all      ``rtl/engine_lane.sv:212``, ``u_valid`` stuck at 1 in
                   ``u_valid && !u_pass``, in the logic of lane 28's
                   ``build_state`` in engine 0
18        all      ``rtl/code_table.sv:28``, ``advance`` stuck at 1 as the
                   condition of ``if (advance)``, in the logic of ``delta``
94        control  ``rtl/demapper.sv:77``, ``dm_start`` stuck at 1 as the
                   condition of ``if (dm_start)``, in the logic of
                   ``pass_frozen``
97        control  ``rtl/decode_control.sv:119``, the case match for
                   ``PHASE_TAKE`` inverted, in the logic of ``descriptor``
109       control  ``rtl/demapper.sv:131``, ``busy && !pass_first`` stuck at 1
                   in ``busy && !pass_first && !step[0]``, in the logic of
                   ``llr_read``
========  =======  ===========================================================

Each survivor's repeat command, ``mutants/runs/NUMBER.log.cmd``, repeats the
``commit`` run with the mutant on, for example for survivor 1:

.. code-block:: text

   prlimit --fsize=50000000 --core=0 --stack=1000000000
     build/so_mut_before/mutants/bench0/test=commit.sh +verilator+seed+1
     +verilator+rand+reset+1 +test=commit +period_ns=0.8333 +signoff_mutant=1

1 Survivors
===========

No survivor was given a new test, because none of them changes anything
that the ports can show. The reasons are those of ``mutants-32.rst`` and
``mutants-second.rst``, and are listed in the following table.

========  ====================================================================
Mutant    Reason
========  ====================================================================
1         The extra pass-1 writes fall on a frozen page while the engine
          runs, and on the held pass-1 command after a core reset. A frozen
          page's state reaches only gated writes and its own state words,
          and the held command's writes are replaced by the first circulant
          of the next decode. Only a scoreboard hold in pass 1 would show
          the mutant, and the generated code never stalls.
18        The table output differs only in cycles without ``advance``,
          which while running occur only in a scoreboard stall. Between
          decodes the output is not read, and priming reloads it.
94        ``dm_first`` and ``dm_frozen`` change only in the cycle that
          raises ``dm_start``, so reloading ``pass_frozen`` while the
          demapper is idle writes the value that it already holds.
97        The descriptor is read only in the egress phase, and the taken
          buffer stays full, with its descriptor unchanged, from the take
          to its release.
109       The extra LLR reads change no word. Their data reaches the cells
          while the demapper is idle, in a first pass, where the cells do
          not use it, or before the first group of a later pass, and it
          leaves the write assembly before the first write.
========  ====================================================================

The premises of these reasons were checked on the twelve runs of the
working tree with a probe, a second top that reads inside the design and is
therefore kept out of the bench and the repository. The probe kept each
mutant's register as the mutant would compute it from the design's own
signals and compared it with the design's register in every cycle in which
that register is read. The results, summed over the twelve runs in the
simulator, are listed in the following table.

========  ============================================  =========================
Mutant    Compared where read                           Cycles that differ
========  ============================================  =========================
18        table entry in every running cycle            0 of 515,593, with no
                                                        cycle held
94        ``pass_frozen`` in every demapper busy cycle  0 of 116,118
97        descriptor in every egress cycle              0 of 116,122
========  ============================================  =========================

For survivor 1 the probe counted lane 28's pass-1 writes without
``u_valid``. There were 29,376 on frozen pages in the engine phases, none on
a live page there, and 1,081 in the ``pulse`` run, whose first pulse came
in pass 1 and left a pass-1 command held. The slots that these writes
reached were replaced by the first circulant of the next decode before any
read. The probe was seen to fail with a wrong rule for each of 18, 94 and
97 (every running cycle, 2,336 of 7,008 busy cycles and every egress cycle
of the ``random`` run differed). Survivor 109 was not compared. ``make
code`` passed, and its planted order fault was reported as ``processing
order stalls at 32 lanes``, which is the generator's check behind the stall
premise of 1 and 18.

Survivors 1 and 109 were applied again by hand to copies of the RTL in
``build/mut1`` and ``build/mut109``, and their unit testbenches failed as
before, with these lines. Both pass on the RTL (``make unit``).

.. code-block:: text

   ERROR: tests/engine_tb.sv:420: L32: iteration 2 layer 9 page 0 word 5 lane 28 is -5, model 10
   FATAL: tests/engine_tb.sv:523: FAIL: 9487 errors
   ERROR 492060: first LLR word 0 read 3 times
   FATAL: tests/demapper_tb.sv:484: FAIL: 289 errors

2 First beat after a core reset
===============================

A core reset leaves both table banks invalid, and only the APB side can
load one again, by sending the committed table or by a new commit
(interface, sections 5.4 and 6.1). The bench now keeps, from the ports
alone, the first core cycle in which each bank can hold a table, and fails
every bin beat accepted before it. The rules are listed in the following
table.

==========================================  ====================================
State after the core reset                  First cycle a beat may be taken
==========================================  ====================================
No table committed since the APB reset      none, until a commit
Table committed, no table transfer in       two core edges after the third APB
flight                                      edge since ``rst_core_n`` fell
Table transfer possibly in flight           any cycle after the reset window
A commit written                            two core edges after the write
==========================================  ====================================

The bound of the second row follows from the two-stage synchronisers of
both directions (specification, section 8.4), without the bank's load and
the ready register, which leaves two cycles of margin. A transfer counts as
finished only when a ``STATUS`` read shows ``COMMIT_BUSY`` low, and after a
core reset only if a beat had been accepted before the read began. The case
``reset_no_table`` commits a table, resets the APB domain, then resets the
core with a stripe offered from inside the reset, checks that no beat is
taken for 1,200 cycles and that ``STATUS`` shows no table, commits a table
and checks that the stripe is decoded with generation 1.

On the RTL the twelve runs passed in sign-off's bench check
(``build/so_func``) and in the simulator, and again in Verilator from three
random two-state starts and from all ones (48 runs). Of the 24 core resets of the twelve runs, 17 had no table committed
since the APB reset (the start-ups and ``reset_no_table``), 6 were timed
from the APB side (the three of ``core_reset``, ``short_reset``,
``reset_reload`` and the first pulse of ``pulse``), and one, the second
pulse, was judged only for the reset window. The first beat after a timed
reset came at least 2 cycles after the bound in ``core_reset`` and
``short_reset``, 83 in ``pulse`` and 1,224 in ``reset_reload``.

The fault was a copy of the RTL in ``build/fault/rtl`` whose ingress takes
the bank as valid once any bank has been loaded, so that ``bin_tready``
ignores the bank after every later core reset. The two benches gave the
results of the following table in the simulator. Verilator stops a run at
its first error, and failed and passed the same runs.

===============================================  ====================  =======================
Run                                              Bench of ``4a42e74``  Working tree
===============================================  ====================  =======================
``core_reset``, with ``reset_no_table`` chained  pass                  fail, resets 2 to 6
``commit_banks,apb_reset_wait,short_reset``      fail, resets 2 and 3  fail, resets 2, 3 and 4
``check_pass,reset_reload``                      fail, reset 2         fail, reset 2
the other nine runs                              pass                  pass
===============================================  ====================  =======================

The bench of ``4a42e74`` failed only at the start-up of a second case in a
chained run, where no table is committed yet and its check "stripe 0
accepted with no table committed" fires. The new check also failed the
three resets of ``core_reset``, the short reset and ``reset_no_table``, with
these lines.

.. code-block:: text

   core_reset,reset_no_table: core cycle 3520: bin beat into buffer 0 after core reset 2, before the table sent again can arrive
   core_reset,reset_no_table: core cycle 16930: bin beat into buffer 0 after core reset 3, before the table sent again can arrive
   core_reset,reset_no_table: core cycle 38852: bin beat into buffer 0 after core reset 4, before the table sent again can arrive
   core_reset,reset_no_table: core cycle 52458: bin beat into buffer 0 after core reset 6, with no table committed since the APB reset
   commit_banks,apb_reset_wait,short_reset: core cycle 109110: bin beat into buffer 0 after core reset 4, before the table sent again can arrive

``make first_beat`` on the same copy failed ``core_reset`` and
``short_reset`` and passed ``reset_reload``, and on the RTL it passed all
three. A second copy, in which the bank counted as valid whenever
``TABLE_LOADED`` was set, failed every run of both benches at start-up: the
one-beat stripe offered before the first commit was taken before a bank was
loaded, and its four status beats differed.

3 Run times
===========

The bench's run times are listed in the following table. The machine was
shared, so a run's time varies by about half a second from one check to
the next.

=========================================  ===========  ==============
Figure                                     ``4a42e74``  Working tree
=========================================  ===========  ==============
Twelve runs, sign-off's bench check        26.5 s       27.0 s
``core_reset`` run in that check           1.20 s       1.84 s
Twelve runs, mutant check's baseline       29.2 s       25.5 s
Mutant check                               831 s        869 s
=========================================  ===========  ==============

The bench figure of ``4a42e74`` comes from ``build/so_bench_before``, run
on an export of the commit, and that of the working tree from
``build/so_func``. The new case adds about 0.6 s to the ``core_reset`` run.
The limit is 40 s. Coverage with the working tree was 99.8% of lines and
99.4% of branches (``build/so_func``), the figures of release 2.1.

4 Not checked
=============

The gate-level runs of sign-off were not made with the new bench, because
this build folder holds no netlist. The timed rule rests on the
synchroniser depth of the specification, with two cycles of margin, and a
reset with a table transfer possibly in flight is judged only for the reset
window. The probe of section 1 is no proof, and survivor 109 and the state
words of survivor 1 were not compared.
