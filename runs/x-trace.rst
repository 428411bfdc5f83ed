.. ===========================================================================
.. x-trace.rst : unknown values of engine 0 in four-state netlist runs
.. ===========================================================================

=============================================
Unknown values of engine 0 at gate level
=============================================

In the fourth whole sign-off the full-load run of the final netlist, in four
states with the flops started at random values, wrote unknown words into
``u_edge[0]``, ``u_post[0]`` and ``u_post[1]`` from the first iteration on,
while engine 1 did not (``signoff-fourth.rst``). The unknowns were traced to
their cell and source, and the design was then run from random start values
in two states. The unknowns are simulation pessimism. No result of the RTL or
of the final netlist changed with the start values in these runs, and the RTL
is unchanged.

The runs used the RTL of commit ``2f9188c`` and the final netlist of the
current layout (``final.v``, sha256 ``ee83ed3bf55b...``), with the bench of
``tb/`` and its SRAM models.

Four-state run
==============

The four-state activity run as it stood before commit ``d5595f1`` was
repeated on the final netlist with ``+test=workload +stripes=1``, on the
kit's cell models without their timing blocks and with the flops started at
random values (seed 1). A monitor at the SRAM models reported every read of an unknown word
and every write of unknown data. The first unknown
writes and the first bench errors were these:

.. code-block:: text

   XWRITE u_edge[0]    3766 ns  addr=144   (state word of layer 0)
   XWRITE u_post[0]    3767 ns  addr=65
   XWRITE u_post[1]    3769 ns  addr=65
   workload: core cycle 14140: stripe 1 packet: 64 of 132 beats differ,
             first at beat 0 (page 0 data beat 0)
   workload: core cycle 34914: bin_tready, res_tvalid or irq unknown after reset

The unknowns also reached ``decision_flip`` of engine 0 and ``flipped`` of
the control at 3,766 ns. Engine 1 and the LLR memories got unknown writes only after
24.7 us, in a later stripe. The run was stopped at 300 us.

Trace
=====

A dump of the first 3.78 us was walked back from bit 4 of the first unknown
write into ``u_edge[0]`` and from bit 0 of the first one into ``u_post[0]``.
At each cell only the unknown inputs that can change its output were
followed, and at each flop the inputs at its last clock edge. Both walks end
at one source. The chain of the edge write is listed in the following table,
source first.

==================  ==============================================  ====================================
Time, ps            Cell                                            RTL signal
==================  ==============================================  ====================================
416                 ``u_edge[0].u_sram.u_macro`` read, address 167  ``edge_rdata``, a word never written
1,249 and 2,082     AO32x1 ``_110375_`` into ``sign_word[0]``       old sign word, captured while the
                                                                    capture flag followed a start value
2,915 to 3,643,125  ``g_engine[0].u_engine.sign_word[0]``           held, no reset, not loaded in the
                                                                    first iteration
3,643,125           OA332x1 ``_110390_``, AO21x1 ``_117815_``,      ``r_signs`` select and
                    AO32x1 ``_117816_``, XOR2x1 ``_117817_``        ``r_state[14] ^ r_signs[...]``
3,643,958           ``g_lane[0].u_lane.rold_sign``                  ``rold_sign``
3,643,958           XOR2x2 ``_084107_``, FAx1 ``_084110_``,         ``q_sum = q_p +/- rold_magnitude``
                    ``_084113_`` and the rest of the chain
3,644,791           ``g_lane[0].u_lane.q_value[0]``                 ``q_value``
3,645,624           ``g_lane[0].u_lane.build_state[0][4]``          ``build_state``, then ``state_word``
3,766,409           ``u_edge[0]`` write, address 144                ``edge_wdata[4]``
==================  ==============================================  ====================================

The posterior write follows the same chain to ``q_value[6]`` and then runs
through ``p_new[0]`` and ``write_word`` to ``post_a_wdata``.

Cause
=====

At the first core clock edge the port registers of the engines still held
their random start values, before the synchronous reset reached them.
``u_edge[0]`` (address 167) and ``u_post[0]`` (address 199) saw a read and
returned words that were never written, which start as X in the SRAM models.
``sign_capture_rep[0]``, loaded from the random start value of
``sign_pending_rep[0]``, then took the unknown word into ``sign_word`` at the
second and third edges. ``sign_word`` has no reset and is not loaded in the
first iteration. No macro of engine 1 was read at the first edge with this
seed, which is why only engine 0 failed.

In the first iteration and in the check pass ``rold_magnitude`` is forced to
0, so ``q_sum`` equals ``q_p`` whatever ``rold_sign`` is, and the RTL defines
it. In the netlist the sign drives two inputs of every full adder of the
subtractor. At FAx1 ``_084110_`` input A is the inverted sign and input B is
the sign through XOR2x2 ``_084107_`` with the magnitude bit 0, so A equals B
and the sum is CI, which was 0. The next adder gets the sign on A and on CI
in the same way. Each cell's model sees two independent unknowns and gives X,
so the pessimism lies in this reconvergence at the FAx1 cells, not in the
design. The four-state RTL run does not show it, because its flops start as
X and an unknown chip enable does not start a read in the SRAM model.

Proof
=====

The synthesised netlist of the same RTL reproduced the failure in four
states with seed 1 (first unknown write at 3,766 ns, the same error at core
cycle 14,140) and wrote no unknown word with seeds 2, 3 and 4. A copy of the
RTL with the sign cleared in the first iteration was synthesised and run the
same way:

.. code-block:: systemverilog

   rold_sign <= !r_first_iteration && (r_state[14] ^ r_signs[sign_of(r_position[1:0], r_page[1], r_half[1])]);

With the same reads of unwritten words at the first three edges, it wrote no
unknown word and passed the whole workload run with seeds 1 and 2 (72,331
cells against 72,335). This path is therefore the only one by which the
unknowns of seed 1 reached the memories.

The four-state RTL run of ``+test=workload +stripes=1`` passed with no
unknown read or write at the SRAM models, also with the models' read ports
started at X. It cannot show a dependence on start values, because an
unknown select or condition takes one branch, so the RTL and the final
netlist were run in two states from random start values as well.

Random-start runs
=================

The simulator's random two-state start draws a random value for every word
of the SRAM models inside the design, as well as for every flop. A probe read
the words at time 0 and got different values for each word and seed, and the
same values in the RTL and the netlist for one seed. The models' read ports
keep their start value of 0. The SRAM models were therefore left unchanged.

``make random_start`` (``tools/sim.mk``) runs the RTL and the final netlist
side by side for each seed, on one thread each, with the netlist's cells
modelled from their Liberty functions. Each run must exit with status 0 and
print ``BENCH PASS`` with no ``ERROR`` or ``BENCH FAIL`` line, and its report
is ``reports/random_start.txt``. The test is ``+test=random,workload
+stripes=1``, 128,886 core cycles. The random case's stripe is the first
decode after power-up, and three of its four pages run a second iteration
(2, 2, 2 and 1 iterations), which is the first to read the stored signs and
states of engines 0 and 1. The workload then adds two stripes at limit 1 and
one of 16 iterations on every page. The bench's stimulus stays at its default
seed, so the runs of one design differ only in their start values. The four
runs took 43 s.

The runs are listed in the following table. Seeds 3 and 4 were run as well.

========  =========  =======  ==================================================
Design    Seed       Result   Bench
========  =========  =======  ==================================================
RTL       1          PASS     6 stripes, 792 result beats, 4 pages converged
Netlist   1          PASS     6 stripes, 792 result beats, 4 pages converged
RTL       2          PASS     6 stripes, 792 result beats, 4 pages converged
Netlist   2          PASS     6 stripes, 792 result beats, 4 pages converged
RTL       3, 4       PASS     the same
Netlist   3, 4       PASS     the same
========  =========  =======  ==================================================

The target was seen to fail on bad inputs. An RTL copy without the
first-iteration clear of ``rold_magnitude`` and a netlist copy with the D pin
of ``g_engine[1].u_engine.g_lane[5].u_lane.p_new[3]`` tied to 0 gave:

.. code-block:: text

   rtl seed 1: FAIL 5 errors, first: ... core cycle 92844: stripe 1 packet:
               132 of 132 beats differ, first at beat 0 (page 0 data beat 0)
   netlist seed 1: FAIL 4 errors, first: ... core cycle 92844: stripe 1 packet:
               33 of 132 beats differ, first at beat 66 (page 2 data beat 0)
   FAIL rtl seed 1; netlist seed 1; rtl seed 2; netlist seed 2;

The unit benches passed after the change to ``tools/sim.mk``.

Not run and open
================

* The unknowns of engine 1, of the LLR memories and of the control were not
  walked back. They started after the first unknown writes of engine 0.
* The four-state trace used seed 1 of the final netlist only.
* The read ports of the SRAM models start at 0 in the random-start runs. A
  read port started at X was tried in the four-state RTL run only.
* The random-start runs were not repeated in Verilator, which sign-off uses.
* In two states the netlist ran far slower on the kit's cell models than on
  the Liberty models. ``+test=random +stripes=1`` (15,670 core cycles) took
  12.5 minutes on the kit's models, while the whole target, 128,886 cycles a
  run, took 43 s. The activity runs of ``idle_power`` use the kit's models.
* The four-state netlist runs will keep failing with some seeds as long as
  the sign is not cleared in the first iteration. That change would cost no
  cells, but the RTL is frozen and it is not a design fault, so it was not
  made. ``make signoff-function`` was not run, because the RTL did not
  change.
* The X monitor of the SRAM models and the walk through the netlist were run
  from copies outside the repository and are not kept.
