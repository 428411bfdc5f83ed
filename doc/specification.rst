.. ===========================================================================
.. specification.rst : qlc_ldpc block specification
.. ===========================================================================

=============================
qlc_ldpc block specification
=============================

1 Design
========

``qlc_ldpc`` is a joint soft detector and layered LDPC decoder for one QLC
wordline stripe of 4,608 cells. The stripe holds one codeword of each of its
four pages. The block is hardened as one flat macro on ASAP7 at 1.2 GHz
(833 ps) with ten single-port SRAMs. Two copies serve the controller's 16
channels, and only reads that the hard decoder gave up on reach it. Each of
its two min-sum engines has 32 lanes, and an iteration takes 2,900 cycles.
From release 2.1 the base layers carry islands of spare cells, and the
version byte of ``ID`` can be set in the metal, so that a small functional
change can be made in the metal and via layers alone (section 12).

A stripe arrives as 5-bit read bins on a 64-bit AXI4-Stream input and is
written to one of two bin buffers. The demapper turns each cell's bin into four
4-bit page LLRs and initialises the four posterior memories. Two min-sum
engines then run the 16 layers of the code on all four pages, engine 0 on pages
0 and 1 and engine 1 on pages 2 and 3. A demapper pass follows, which computes
the LLRs again with the other pages' extrinsic information and updates the
posteriors. This repeats until every page has converged or the iteration limit
is reached. A converged page is frozen and keeps its checked word. Hard
decisions and a status word for each page then leave on a 128-bit
AXI4-Stream output, and the interrupt is raised. The next stripe is received
into the other bin buffer during the decode.

The ports, registers and stream formats are specified in the interface
document. This document specifies the arithmetic, which the reference model
follows bit for bit, the code, the units and their internal interfaces, the
memories, the schedule, the clocks and resets, the floorplan and the timing
budgets.

2 Code
======

2.1 Structure
-------------

The code is quasi-cyclic with circulant size 32, 16 layers and 144 block
columns, so N = 4,608. Every block column has exactly four circulants, and
every layer has 36, which gives 576 circulants. Block columns 0 to 127 carry
the 4,096 data bits and block columns 128 to 143 the 512 parity bits.

The circulant of layer ``l`` and block column ``c`` has shift ``s``. Check row
``i`` (0 to 31) of layer ``l`` is connected to bit ``32c + ((i + s) mod 32)``.

The base matrix is written by ``scripts/gen_code.py`` with a fixed seed into
``rtl/qlc_code_pkg.sv``. The generated file is committed and is frozen at RTL
freeze. The generator checks the following properties and exits non-zero when
any fails.

* Every column has weight 4 and every layer has 36 circulants.
* No 4-cycle: for any two columns ``j`` and ``k`` that share layers ``a`` and
  ``b``, ``s(a,j) - s(a,k) + s(b,k) - s(b,j)`` is not 0 mod 32.
* No block column has circulants in three consecutive layers, counted
  cyclically from layer 15 to layer 0.
* The parity part has rank 511 over GF(2), and the data part's syndrome of
  every data word lies in the parity part's column space.
* The last circulant of every block column in layer order has shift 0.
* The processing order of every layer gives no scoreboard stall at 32 and at
  16 lanes (section 7.3).

.. include:: code_table.rst

2.2 Rank of the parity part
---------------------------

A 512 x 512 parity part of full rank cannot be built from circulant
permutation matrices with column weight 4. Every scalar column of H has four
ones, so the sum of all 512 rows is zero on every column, and the rank of the
parity part is at most 511. The generator therefore requires rank 511. Because
the row sum is zero on the data part too, every syndrome ``H_d d`` has even
weight and lies in the parity part's column space. The encoder solves
``H_p p = H_d d`` with the one free parity bit set to 0. The free bit is named
in the generated file (``FREE_PARITY_BIT``). The decoder does not use it.

2.3 Normalised shifts and delta shifts
--------------------------------------

Posterior words are stored in the order of the last layer that wrote them. The
engine reads a word, rotates it by the delta shift, which is the difference
between the circulant's shift and the shift of the column's previous
circulant in processing order, and writes it back without rotating it again.
Shifts are normalised so that the last circulant of each column in layer order
has shift 0. Every posterior word is therefore in natural order at the end of
each iteration, where the demapper and the result egress read it, and the
delta of a column's first circulant in an iteration equals its shift.

Rotation by ``d`` means that lane ``i`` of the rotated word takes lane
``(i + d) mod 32`` of the stored word.

2.4 Processing order
--------------------

Layers are processed in the order 0 to 15. Within layer ``l`` the 36
circulants are processed in one order for both passes, with the columns that
layer ``l + 1`` shares placed first, the columns that layer ``l - 1`` shares
placed last, and the rest between them in column order. Because no column is in
three consecutive layers, the two groups are disjoint. Pass 2 of layer ``l``
then writes the shared columns first, and pass 1 of layer ``l + 1`` reads them
last.

2.5 Generated package
---------------------

``qlc_code_pkg`` holds the following items.

============================  =====================================================
Item                          Meaning
============================  =====================================================
``LAYERS``                    16
``COLUMNS``                   144
``CIRCULANT``                 32
``DEGREE``                    36, circulants in each layer
``ENTRIES``                   576
``FREE_PARITY_BIT``           the parity bit that the encoder sets to 0
``code_entry(index)``         entry ``index = 36 * layer + position`` in
                              processing order: ``{column[7:0], shift[4:0],
                              delta[4:0]}``
============================  =====================================================

3 Arithmetic
============

3.1 Number formats
------------------

The number formats are listed in the following table. Every signed value is
two's complement unless it is marked sign-magnitude.

===================  ============================================================
Quantity             Format
===================  ============================================================
Read bin             5 bits: hard level ``h`` in bits 4 to 1, soft bit in bit 0
Metric               6 bits unsigned, 32 bins x 3 candidate levels
Page LLR ``L``       4 bits signed, -7 to +7
Posterior ``P``      7 bits signed, -63 to +63
Extrinsic ``E``      -31 to +31
Check message ``R``  5 bits sign-magnitude, magnitude 0 to 14
Check-node state     min1 (4), min2 (4), index of min1 (6), sign parity (1)
===================  ============================================================

A positive LLR or posterior favours bit value 0. The hard decision of a
posterior is 1 when it is negative and 0 otherwise, so a posterior of 0 decides
0. The sign of a value is 1 when it is negative.

``sat(x, m)`` limits ``x`` to the range ``-m`` to ``+m``.

3.2 Levels and pages
--------------------

A cell holds one of 16 levels ``v``. The four page bits of a level are the bits
of its reflected Gray code ``g = v xor (v >> 1)``: page ``p`` holds bit ``p``
of ``g``.

3.3 Demapper
------------

For a cell with read bin ``b`` and hard level ``h = b[4:1]``, the centre
candidate is ``c = min(max(h, 1), 14)`` and the three candidate levels are
``c - 1``, ``c`` and ``c + 1``. The metric table gives ``M(b, k)`` for
candidate ``k`` (0, 1 and 2 for levels ``c - 1``, ``c`` and ``c + 1``). A
smaller metric means a more likely level.

In a pass after the first, the extrinsic information of page ``q`` is
``E_q = sat(P_q - L_q, 31)``, where ``P_q`` and ``L_q`` are the cell's
posterior and LLR of page ``q`` before the pass. In the first pass of a stripe
every ``E_q`` is 0. The cost of page ``q`` for candidate level ``v`` is
``max(E_q, 0)`` when page ``q``'s bit of ``v`` is 1 and ``max(-E_q, 0)`` when
it is 0.

For page ``p`` the score of candidate ``v`` is ``D_p(v) = M(b, k) + sum of
cost_q(v) over the three pages q other than p``. Let ``m1`` be the smallest
score over candidates whose page-``p`` bit is 1 and ``m0`` the smallest over
those whose bit is 0. The new LLR is ``L'_p = sat(m1 - m0, 7)``. When no
candidate has page-``p`` bit 1, ``L'_p = +7``, and when none has bit 0,
``L'_p = -7``.

In the first pass the demapper writes ``P_p = L'_p`` and ``L_p = L'_p`` for
every page. In a later pass it writes ``P_p = sat(P_p - L_p + L'_p, 63)`` and
``L_p = L'_p`` for every page that is not frozen. A frozen page's posterior and
LLR are read, used for the other pages' extrinsic information, and not
written.

3.4 Layered min-sum
-------------------

Each layer is processed in two passes over its 36 circulants. The check row
``i`` of layer ``l`` sees, through circulant ``k`` of the layer, the posterior
``P_k,i`` of its connected bit.

Pass 1 reads every ``P_k,i`` and forms ``Q_k,i = P_k,i - R_old_k,i``, an 8-bit
value that is not saturated. It updates the row's state from
``m = min(|Q_k,i|, 15)`` in processing order. When ``m < min1``, min2 takes
min1, min1 takes ``m`` and the index takes ``k``. Otherwise, when
``m < min2``, min2 takes ``m``. The sign parity is the exclusive OR of the
signs of all 36 ``Q_k,i``. The state starts each layer at min1 = min2 = 15,
index 0 and parity 0.

Pass 2 reads every ``P_k,i`` again and forms the same ``Q_k,i``. The new check
message has the magnitude ``max(min2 - 1, 0)`` when ``k`` is the index and
``max(min1 - 1, 0)`` otherwise, and the sign ``parity xor sign(Q_k,i)``. Pass
2 writes ``P'_k,i = sat(Q_k,i + R_new_k,i, 63)``, stores the row's final state
for the next iteration, and stores ``sign(Q_k,i)`` as the edge sign.

``R_old`` is the message that the same edge sent in the previous iteration.
It is rebuilt from the layer's stored state and the stored edge sign by the
pass-2 rule, and is 0 in the first iteration of a stripe. Ties in the minimum
search do not change any message, because a row with two equal smallest
magnitudes has min1 equal to min2.

3.5 Stop test and freeze
------------------------

During an iteration each page records two things: the parity of every check row
over the hard decisions of the posteriors read in pass 1, and whether any
pass-2 write changed a hard decision. At the end of the 16 layers a page has
converged when every check row of every layer had parity 0 and no pass-2 write
changed a hard decision. Its hard decisions were then constant through the
iteration, so they form a codeword.

A converged page is frozen for the rest of the stripe. Its engine skips its
operations in both passes, and the demapper does not write its posterior or
LLRs. The decode ends when every page has converged or the iteration count has
reached the limit, without a further demapper pass, and the words sent are
those checked.

When the iteration count reaches the limit, every page that has not converged
is checked once more before the result is sent. In this check pass its engine
goes through the 16 layers again and records the parity of every check row over
the hard decisions of the posteriors it reads, and no posterior or LLR changes.
The page is reported converged when every check row had parity 0, because the
word that is sent is then a codeword. Without the check pass a page corrected
in the last permitted iteration would be reported as failed. The check pass
runs the engines' usual two passes of every layer with every check message
forced to 0, so pass 2 writes back the posterior that it read. It takes one
engine iteration with its drain (2,313 cycles at 32 lanes) and has no demapper
pass.

A page's iteration count in its status beat is the iteration in which it
converged, counted from 1, or the limit when it converged in the check pass or
did not converge.

A decode that starts with ``CTRL.FULL_ITER`` set (interface,
section 5.5) takes no page as converged at the end of an iteration, so no
page is frozen and the decode ends only at the limit. Every page is then
checked in the check pass, and reports the limit as its iteration count. The
decode takes as long as one in which no page converges.

4 Data layouts
==============

4.1 Cells
---------

Cell ``n`` (0 to 4,607) is bit ``n`` of each page's codeword. Its block column
is ``n / 32`` and its lane ``n mod 32``.

4.2 Memory words
----------------

The word layouts are listed in the following table.

==============  ==========  ===========================================================
Memory          Word        Contents
==============  ==========  ===========================================================
Bin buffer      ``w``       cell ``24w + i`` (i = 0 to 23) in bits ``5i + 4 : 5i``;
                            bits 127 to 120 are 0; words 0 to 191
Posterior       ``c``       lane ``j`` of block column ``c`` in bits ``7j + 6 : 7j``,
                            in the order of the last layer that wrote it; bits 255 to
                            224 are 0; words 0 to 143
LLR             ``w``       LLR of page ``p`` for cell ``16w + i`` in bits
                            ``64p + 4i + 3 : 64p + 4i``; words 0 to 255 in
                            ``u_llr_main``, words 256 to 287 at addresses 0 to 31
                            of ``u_llr_tail``
Edge signs      ``9l + g``  signs of circulants ``4g`` to ``4g + 3`` of layer ``l``
                            for both pages and 32 rows; words 0 to 143
Edge states     ``144 +     check-node states of 16 rows (15 bits each) of layer
                4l + 2p     ``l``, page ``p`` of the engine and rows ``16h`` to
                + h``       ``16h + 15``; words 144 to 207
==============  ==========  ===========================================================

5 Units
=======

5.1 Unit list
-------------

The RTL is one module per file under ``rtl/``. The units are listed in the
following table. Their cells, registers and area at both lane counts are
listed in ``runs/lanes-32.rst``.

=====================  =============================================================
Module                 Function
=====================  =============================================================
``qlc_ldpc``           top: units, memory port selection, clock gates, resets
``bin_ingress``        AXI4-Stream input, two beats into one bin word, buffers
``metric_shadow``      one copy of the metric table for each bin buffer
``demapper``           8 cells a cycle, LLRs and posteriors
``minsum_engine``      ``LANES`` lanes, rotator, page alternation, edge memory
``engine_lane``        Q, R_old, R_new, check-node update and P' for two pages
``rotator``            224-bit cyclic rotation by 0 to 31 lanes
``code_table``         code entries in processing order
``decode_control``     stripes, passes, layers, iterations, scoreboard, freeze,
                       status
``result_egress``      hard decisions and status beats, AXI4-Stream output
``apb_regs``           APB4 registers, metric table, crossings to the core
``post_port``          selects the owner of one posterior macro's port
``reset_sync``         reset synchroniser and stretch
``sram_256x256``,      SRAM wrappers
``sram_256x128``,
``sram_64x256``
``clock_gate``         integrated clock gate wrapper
``sync_cell``          two-stage synchroniser wrapper
=====================  =============================================================

5.2 Conventions
---------------

Every register has a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Internal resets are active low and named
``rst_n``. Memory ports follow the macro: a read issued at edge ``t`` (chip
enable high, write enable low) gives its data after edge ``t + 1``, and a
write takes its data at its edge. A unit that owns a memory port drives chip
enable low whenever it does not access it.

5.3 Internal interfaces
-----------------------

The internal interfaces between units are these. Widths are in bits.

**bin_ingress to decode_control and metric_shadow**

=====================  =====  =================================================
Signal                 Dir    Meaning
=====================  =====  =================================================
``buf_full[1:0]``      out    buffer holds a closed stripe
``buf_empty[1:0]``     out    buffer is neither filling nor full
``buf_desc0/1[26:0]``  out    ``{missing_tlast, early_tlast, beats[8:0],
                              stripe[15:0]}``, valid while full
``buf_release[1:0]``   in     one-cycle pulse, the buffer is free again
``bank_valid[1:0]``    in     the buffer's table bank is loaded
``bin_wr_*``           out    write port: ``en``, ``buf``, ``addr[7:0]``,
                              ``data[127:0]``
=====================  =====  =================================================

A stripe starts in the buffer named by the fill pointer, which toggles after
every stripe. Its first beat is written only when that buffer is empty and its
bank is valid. decode_control takes full buffers in the same order.

**metric_shadow**

It loads the committed table, under the core side's synchronised request, into
the bank of every empty buffer in one cycle, and acknowledges once it has
loaded at least one bank. A bank whose buffer still holds a stripe keeps the
old table for that stripe and is marked stale. It copies the newest bank as
soon as its buffer is empty, so every stripe that starts after the commit
decodes with the new table. A stripe that starts in the cycle of a load or a
copy also gets the new table. A core reset clears both valid bits.
``need_table`` is high while no bank is valid. The table that it loads is the
committed copy held in ``apb_regs``, which is loaded from the ``METRIC`` words
at each commit and changes only at the next commit. A table sent again after a
core reset is therefore the last committed one, even while firmware is loading
the next. It gives the
demapper the bank of the buffer being decoded (576 bits, bin ``b`` at bits
``18b + 17 : 18b``, metric ``k`` at ``18b + 6k + 5 : 18b + 6k``) and its
generation.

**decode_control to demapper**

=====================  =====  ============================================
Signal                 Dir    Meaning
=====================  =====  ============================================
``dm_start``           out    one-cycle pulse, start a pass over all cells
``dm_first``           out    the pass is the stripe's first
``dm_frozen[3:0]``     out    pages that must not be written
``dm_done``            in     one-cycle pulse, the last write has been made
=====================  =====  ============================================

The demapper reads the bin buffer that decode_control names through the top,
reads and writes the four posterior macros through their ``post_port``, and
owns both LLR macros.

**decode_control to result_egress**

=======================  =====  ==========================================
Signal                   Dir    Meaning
=======================  =====  ==========================================
``eg_start``             out    one-cycle pulse, send one result packet
``eg_status[3:0]``       out    the four status beats' fields (section 4 of
                                the interface document), stable until done
``eg_decoded``           out    the stripe was decoded; when low, the data
                                beats are zero and no memory is read
``eg_done``              in     one-cycle pulse, the last beat was accepted
=======================  =====  ==========================================

**post_port**

Each posterior macro has one ``post_port`` with three requesters, the engine
that owns the page, the demapper and the result egress. ``owner[1:0]`` comes
from a register of decode_control (0 engine, 1 demapper, 2 egress) and changes
only while all three are idle. The read data goes to all three.

**decode_control and the engines**

decode_control sequences both engines in lockstep, holds the code table and the
scoreboard, and collects each page's layer parities and hard-decision changes.
Both engines run the same code entry in the same cycle.

**Clock gate enables**

decode_control drives the enables of the two engine gates, the demapper gate and
the egress gate from registers placed beside the gates. bin_ingress drives the
ingress gate enable. Every enable is forced high while the core reset is
asserted.

6 Memories
==========

Every memory is a single-port ASAP7 fakeram behind a wrapper. The ten macros
are listed in the following table.

===================  ==================  =====  ===============================
Instance             Macro               Count  Contents
===================  ==================  =====  ===============================
``u_post[0..3]``     fakeram7_256x256    4      posteriors of one page
``u_edge[0..1]``     fakeram7_256x256    2      one engine's edge signs and
                                                check-node states
``u_bins[0..1]``     fakeram_256x128     2      one stripe each, 192 words
``u_llr_main``       fakeram7_256x256    1      LLR words 0 to 255
``u_llr_tail``       fakeram7_64x256     1      LLR words 256 to 287
===================  ==================  =====  ===============================

The kit's behavioural models OR the write data into the old word and drive X
on the read port while the chip enable is low, and fakeram7_64x256 has none.
The project's own models (``tb/models/``) overwrite the word, and keep the
read data until the next read. The macros have no write mask, so every word is
written whole. Their Liberty is typical only, so timing carries a 10% derate on
them.

7 Schedule and throughput
=========================

7.1 Stripe sequence
-------------------

decode_control takes the oldest full buffer. A stripe of fewer than 384 beats
is not decoded, and its result packet is sent at once. A full stripe runs the
first demapper pass, then iterations of 16 layers on all pages, each followed
by a demapper pass unless the decode ends. The result packet is sent, the
buffer is released and the next full buffer is taken. The iteration limit,
and ``CTRL.FULL_ITER``, are sampled when a stripe's decode
starts.

7.2 Engine schedule
-------------------

An engine issues one operation a cycle. Its two pages run in lockstep, in the
same layer, pass and circulant, page A (the even page) on even cycles and page
B on odd cycles. At 32 lanes an operation handles one circulant of one page. A
pass-2 operation reads its page's posterior macro and writes it 7 cycles later,
on the cycle that the macro's own page does not use. A page's first pass-2 read
comes two cycles after its last pass-1 read. When one page is frozen the other
runs alone at its own issue slots.

At 16 lanes a circulant takes two operations, one for each half of the rows,
issued on consecutive cycles of the page (A0, A1, B0, B1). The word is read
once, rotated in one stage, and written 7 cycles after its read, on a slot
that the page does not use.

7.3 Scoreboard
--------------

A scoreboard on the block column stalls a read of a column whose write is still
in flight. The processing order (section 2.4) is chosen so that it never
stalls with the generated code. The generator checks this at both lane counts.

7.4 Iteration budget
--------------------

The iteration at 32 lanes is derived in the following table.

=============================================================  ======
Item                                                           Cycles
=============================================================  ======
Engine operations, 16 layers x 2 passes x 36 circulants x 2    2,304
Demapper pass, 4,608 cells / 8                                 576
Fill, engine drain, demapper latency and hand-over             20
Total (specification's limit 3,000)                            2,900
=============================================================  ======

The 20 cycles are 1 of fill from the demapper's done pulse to the first engine
command, 8 from the last command to the last posterior write, 4 from there to
the demapper's first posterior read (the stop test, its start pulse and the
demapper's first two steps), 6 from the last read slot to the last posterior
write of the demapper and 1 to hand back. They are counted in the sequencer's
unit bench (``tests/decode_control_tb.sv``), which checks that the parts add up
to the period. Its stand-in demapper gives its done pulse 3 cycles later than
the demapper, so the bench measures 2,903, and the top-level workload 2,900.
The bench's budget is 2,920. At 16 lanes the engine operations take 4,608
cycles, the drain one cycle less and the stop test one cycle more, so the total
is 5,204.

7.5 Lane count
--------------

``LANES`` is a parameter of the top and the engines, with the values 32 and 16.
The top is set to 32 lanes, because only there does an iteration meet the
specification's 3,000 cycles. Release 1.0 (commit ``1281d89``) ran 16 lanes,
with 5,204 cycles an iteration against the 5,400 that the specification
allows at that lane count. The 16-lane configuration can still be built
through the flow with ``LANES=16`` and the release 1.0 outline, and it is not
signed off.

Both lane counts were synthesised and placed at the first trial, with the
results in the following table (run ``trial-lanes`` in ``runs/``).

=====================  ==========  ==========
Figure                 32 lanes    16 lanes
=====================  ==========  ==========
Synthesised cells      75,117      70,009
Registers              19,825      18,386
Placed cells           80,168      74,215
Placed WNS at SS       +55.4 ps    +60.4 ps
Cycles an iteration    2,934       5,238
=====================  ==========  ==========

The iteration figures of this table are the packet period divided by 16,
which carries the per-stripe overhead. The bench measures an iteration as the
difference of the packet periods at the limits 16 and 1, divided by 15.

The release builds are compared in the following table. Release 1.0 is its
release sign-off (run ``signoff-release``), and release 2.0 the recorded
sign-off at 32 lanes (run ``signoff-32-record``).

=====================  ===============  ===============
Figure                 1.0, 16 lanes    2.0, 32 lanes
=====================  ===============  ===============
Synthesised cells      72,325           78,479
Registers              18,988           20,477
Synthesised cell area  10,717 um2       11,601 um2
Cells, final layout    82,494           88,539
Cell area              13,201 um2       14,227 um2
Setup slack at SS      +78.9 ps         +32.3 ps
Cycles an iteration    5,204            2,900
=====================  ===============  ===============

The synthesised cell area grows by 884 um2, about 8%. The lanes' arithmetic
doubles, but their check-node state does not, because a lane at 32 lanes
holds one row of each page instead of two. Most of the growth is in the
lanes (735 um2), the rotators (81 um2) and the engines' select copies
(67 um2), which is 441 um2 an engine (``runs/lanes-32.rst``). Both counts are
far above the 48,000 cells of the first estimate, because the check-node
state of 32 rows and two pages (old state, prefetched old state, running and
final state, 60 bits a row and page) is held in registers at either lane
count, and the engines keep about 6,500 registers each.

7.6 Fixed latencies
-------------------

An engine's posterior read to the write of the updated posterior takes 7
cycles. The demapper's read of a cell to the write of its LLRs and posterior
takes at most 12 cycles, including the wait for the rest of the cell's SRAM
word.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The clocks and modes are listed in the following table.

==============  ========  =======  ==========================================
Clock port      func      shift    Domain
==============  ========  =======  ==========================================
``clk_core``    833 ps    10 ns    everything but the APB registers
``clk_apb``     10 ns     10 ns    the APB side of ``apb_regs``
==============  ========  =======  ==========================================

The two clocks are asynchronous. In sign-off's shift mode ``scan_en`` and
``scan_mode`` are 1 by case analysis. The flow's own constraints leave both
free, so that the chain hops behind the clock gates are timed and get hold
repair. They bound ``scan_en`` into the ``clk_apb`` registers by the APB
period, as the shift mode does, because with the core period there no repair
could meet it and the misses drew the repair away from functional paths.

8.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are active low and asserted asynchronously.
Each enters its domain through a two-stage synchroniser, bypassed while
``scan_mode`` is 1. The core reset forces every root clock gate open and is
stretched to five cycles after its synchronised input ends. The gates open one
cycle after the internal reset is asserted, so gated registers see at least
four reset edges however short the pulse at the port. The APB reset is
stretched by four cycles, so that an acknowledge still in flight from the core
settles before the APB side can raise a new request.

The APB registers take the APB reset only at the fourth or fifth ``clk_apb``
edge after ``rst_apb_n`` falls, and until then they can hold their power-up
values. At power-up the core reset can end about seven core cycles after
``rst_core_n`` rises, before that edge, and a request among those values would
load a table or a configuration that was never written. The core therefore
takes ``rst_apb_n`` through a synchroniser of its own, and a core reset that
meets the port low starts a hold of both requests, which lasts while the port
is low and for 63 core cycles (52.5 ns) after it rises (interface, section
6.2). The registers are reset at most three ``clk_apb`` periods after the
port rises, so the hold covers a ``clk_apb`` period of up to 16 ns. The
hold's counter has no reset, because the core reset loads it, and it runs on
the free-running clock. An APB reset alone starts no hold, because its
requests then hold valid values throughout.

``apb_pready`` and the transfer strobe are taken from the APB reset
synchroniser's second stage as well as from the stretched reset, so the port
stops completing transfers one cycle before its registers are reset. A request
raised by a completed transfer therefore rises before the reset and stays up
for at least one ``clk_apb`` period, which the core's synchroniser always
samples. A ``DONE`` clear still waiting for a handshake keeps its flag through
the APB reset while the core's pending bit reads 1, and is sent with the
configuration after the reset. The core reset needs no such
hold, because it reaches the core registers within four core cycles, before
the APB side can leave its own reset.

8.3 Clock gates
---------------

Clock gates sit near the root of the core tree, one for each engine, the
demapper, the result egress and the bin ingress. The control, the stream
handshake registers, the synchronisers and the table shadow stay on the
free-running clock. Every register that drives or samples a ``clk_core`` port
is on the free-running clock.

The SRAM clock pins are taken off the register tree and driven ahead of it.
An SRAM root buffer stands beside the register tree's first cell, a trunk runs
east along the central band with a buffer at least every 100 um, and each
macro's chain leaves the trunk where it passes the macro's pin edge and ends
at the pin. Each chain's length and threshold voltage are chosen so that the
macro's clock leads the registers' mean early arrival at FF by the advance of
64 ps, 4 ps above the middle of the target range, because routing moves the
register tree about that much earlier against the chains than the tree stage
estimates. The farthest macros lie about 290 um from the clock port, and no
buffered path reaches them 60 ps ahead of a register tree that arrives after
150 ps at FF, so the register tree waits behind one buffer at its root (about
13 ps at FF and 24 ps at SS).

The clock tree targets are listed in the following table. They are measured
by the project's own check ``clock_tree`` on the routed layout, one corner at
a time, with extracted parasitics.

================================  ===================  =======================================
Item                              Target               Reason
================================  ===================  =======================================
Register spread, ``clk_core``     at most 41.7 ps      5% of the period bounds the skew of
                                                       every related pair
Register spread, ``clk_apb``      at most 500 ps       5% of the period
Insertion delay at SS             at most 350 ps       keeps 5% OCV on the clock paths under
                                                       about 18 ps
SRAM clock lead at FF             45 to 75 ps          covers the 50 ps input hold and 8 ps
                                                       uncertainty with the clock-to-output,
                                                       and caps what the write paths lose at SS
================================  ===================  =======================================

8.4 Crossings
-------------

Every crossing between the domains is one of these kinds.

* A level, or the request and acknowledge of a four-phase handshake, passes a
  two-stage synchroniser (``sync_cell``).
* A data word (the metric table with its generation, the configuration word) is
  held stable by the APB side from its request until the acknowledge returns,
  and is captured in the core under the synchronised request.
* A reset of one domain returns only that domain's request or acknowledge to 0.
  The other side then completes its four-phase cycle.
* The APB reset port passes a two-stage synchroniser into the core, for the
  hold of section 8.2.

The core's ``need_table`` and ``cfg_valid`` are levels that hold from a core
reset until the table and the configuration are restored, so the APB side sees
a core reset of any length, however short against the APB period. Both
restores take a few tens of core cycles, and a stripe takes at least 384 cycles
to arrive, so the first stripe after a core reset is decoded with the restored
``ITER_LIMIT``, ``IRQ_EN`` and ``FULL_ITER``. After an APB
reset the APB side accepts no transfer until its reset has ended and been
stretched by four cycles. By then the core has seen a pending table request
fall, so a table written after the reset can never reach a bank under that
request.

The crossings are listed in the following table.

=======================  ===========  ======================================
Signal                   Direction    Kind
=======================  ===========  ======================================
``cfg_req``              APB to core  request, with the configuration word
``table_req``            APB to core  request, with the table and generation
``cfg_ack``              core to APB  acknowledge
``table_ack``            core to APB  acknowledge
``cfg_valid``            core to APB  level: the core holds a configuration
``need_table``           core to APB  level: no bank is valid
``irq_pending``          core to APB  level
``rst_apb_n``            to core      hold of the APB side's requests
=======================  ===========  ======================================

9 Floorplan
===========

9.1 Outline
-----------

The outline is fixed, so that the footprint that chip integration places does
not move with each build. It was sized from the netlist frozen with the RTL
for a starting utilisation of 52%, counted as the cell and macro area of the
synthesised netlist over the core area, in a rectangle of 3:2. The derivation
is given in the following table, for the 32-lane netlist of commit
``f8ba425`` and for release 1.0 at 16 lanes, whose outline the 16-lane build
keeps.

==========================================  =====================  =====================
Quantity                                    32 lanes               16 lanes, release 1.0
==========================================  =====================  =====================
Standard cells of the frozen netlist        11,601 um2             10,717 um2
Ten macros                                  23,916 um2             23,916 um2
Core area at 52%                            68,302 um2             66,602 um2
Core height, sqrt(area / 1.5), to 0.270 um  213.300 um (790 rows)  210.600 um (780 rows)
Core width, area / height, to 0.054 um      320.220 um (5,930      316.224 um (5,856
                                            sites)                 sites)
Core margin on each side                    2.160 um               2.160 um
Die                                         324.540 x 217.620 um   320.544 x 214.920 um
Die area                                    70,626 um2             68,891 um2
==========================================  =====================  =====================

The core height also leaves a band of at least 20 um between the two macro
rows. A later netlist keeps this outline, and the outline check measures its
starting utilisation and aspect against 52% and 3:2. The footprint, the pin
positions and the scan chain lengths of release 2.0 therefore differ from
those of release 1.0.

9.2 Macros
----------

The data flow runs west to east, and the macros stand in two rows along the
north and south edges with the demapper in the band between them. The macro
placement is listed in the following table, west to east. A macro keeps R0 or
the mirrored MY orientation, never a 90-degree turn, because its pins lie on
M4 along one vertical edge, the west edge in R0.

==================  ======  ======  ===========  ====================================
Instance            Row     Orient  Pins face    Serves
==================  ======  ======  ===========  ====================================
``u_bins[0]``       north   MY      east         ingress and demapper
``u_bins[1]``       south   MY      east         ingress and demapper
``u_post[0]``       north   MY      east         engine 0 channel
``u_edge[0]``       south   MY      east         engine 0 channel
``u_post[1]``       north   R0      west         engine 0 channel
``u_llr_main``      south   R0      west         engine 0 channel and band
``u_post[2]``       north   MY      east         engine 1 channel
``u_llr_tail``      south   MY      east         engine 1 channel and band
``u_post[3]``       north   R0      west         engine 1 channel
``u_edge[1]``       south   R0      west         engine 1 channel
==================  ======  ======  ===========  ====================================

The widths of the columns between the macros are listed in the following
table. At 16 lanes they are those of release 1.0. At 32 lanes each engine
channel is widened by its own engine's growth in the synthesis by module,
441 um2 spread over the core height at 52%, the ingress column keeps its
width, and the column east of the last macros takes the rest.

===================================  ==========  ==========
Column                               32 lanes    16 lanes
===================================  ==========  ==========
Ingress, between the bin buffers     27.594 um   27.594 um
and engine 0
Engine 0 channel                     59.994 um   56.052 um
Engine 1 channel                     59.994 um   56.052 um
East of the last macros              18.922 um   22.810 um
Band between the macro rows, height  41.300 um   38.600 um
===================================  ==========  ==========

Each engine's two posterior macros face each other across the engine's
channel, which holds the rotator and lanes, and its edge macro faces the
channel from the south row. The posterior port selectors and the demapper's
word registers for each page sit at that macro's pin edge. The two macros in
the middle of the block stand back to back, one halo apart, so that no short
row is left between them. Macros are placed flush with the core edges,
because a row shorter than 14 um beside a macro gets no tap cell.

9.3 Pins
--------

The bins, APB, clock, reset and scan control pins are on the west edge,
centred on the band between the bin buffers. The results, the interrupt and
the scan outputs leave the middle of the east edge. All pins are on M4.

The pin placer orders the pins of a group by the netlist, so a new netlist
moves them along the edge. At 32 lanes every signal pin therefore keeps the
place and shape that it has in release 2.0: the floorplan reads them from
``flow/qlc_ldpc/pins_32.txt``, written by ``scripts/pin_table.py`` from
release 2.0's final layout, and ``make check_floorplan`` compares the
placement's pins with that table. The first 2.1 layouts (commits ``2544171``
to ``7fa7047``) were placed by the pin placer and have their pins in other
places along the same edges.

9.4 Keep-outs, taps and power
-----------------------------

Each macro has a halo of 4 um at its sides and 2 um at its top and bottom,
which keeps cells off the pin edges and leaves room for the pin escapes. Tap
cells stand at most 25 um apart in every row, within the kit's 30 um rule.

The power grid has M1 and M2 rails on the rows, M5 straps every 5.4 um that
feed the rails and cross the macros' M4 supply bars, M6 and M7 straps that
carry the current up, and a mesh on M8 and M9. With M5 straps every 10.8 um
the static drop was 2.23%, and with 5.4 um it is 1.42% (``runs/grid-m5.rst``). The block's supply pins are the M9 straps. Signals are
routed on M2 to M7 only. Static IR drop is at most 2% on each rail, counting
4 mW for each 256x256 macro and 2 mW for each other macro.

10 Timing budgets
=================

10.1 Port environment
---------------------

The port environment is listed in the following table. The same values are
given to sign-off.

=====================  ==================  ============================================
Item                   Value               Reason
=====================  ==================  ============================================
Data input driver      BUFx4_ASAP7_75t_L   a drive-4 repeater at the neighbouring
                                           block's edge
Clock input driver     BUFx8_ASAP7_75t_L   the last stage of a clock trunk
Output load            4 fF                a drive-4 repeater input and about 20 um
                                           of wire beyond the pin
=====================  ==================  ============================================

10.2 Port budgets
-----------------

The port budgets count from the mean clock arrival at the registers. They are
listed in the following table.

================================  ============  ============  ============================
Ports                             func          shift         Reason
================================  ============  ============  ============================
``bin_*`` in and out              330 ps        330 ps        channel fabric adjacent
``res_*``, ``irq``                420 ps        420 ps        buffer manager across the die
``apb_*``                         4 ns          4 ns          APB fabric
``scan_*``                        333 ps        4 ns          40% of the period, so the
                                                              scan ports keep short paths
================================  ============  ============  ============================

In shift mode every port keeps its delay, and ``scan_en`` and ``scan_mode`` are
held at 1.

10.3 Crossings and resets
-------------------------

Every path between the two clocks is bounded to one core period with
``set_max_delay -ignore_clock_latency`` and has no hold check. The bound keeps
a held data word settled a full cycle before the synchronised request captures
it. The reset ports are bounded the same way into the first synchroniser stage
and, under ``scan_mode``, into the bypassed registers.

10.4 Margins
------------

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks. Cells and
nets carry 5% derates early and late, and the typical-only SRAM macros 10%.

11 RTL freeze
=============

The RTL was frozen at commit ``3045e91``, with 16 lanes and the code table of
``rtl/qlc_code_pkg.sv``. After the freeze an RTL change needs a reason from a
report, a review or a failing test, which is written in its commit message and
in ``runs/``. One such change was made at commit ``2f9188c``: the check pass at
the iteration limit (section 3.5) and the committed table copy in
``apb_regs``, for the bench cases ``check_pass`` and ``reset_reload``, which
failed on the frozen RTL (``runs/review-cases.rst``).

For release 2.0 the top was set to 32 lanes at commit ``f8ba425``, because
only at 32 lanes does an iteration meet the specification's 3,000 cycles
(section 7.4). The same commit gives the update stage's first-circulant flag
one copy a lane at 32 lanes, because one copy for two lanes drove 37 to 38
sinks after placement, over the limit of 32. The 16-lane netlist is
unchanged by it. The first full pass at 32 lanes routed without an RTL change
for timing, and the RTL was frozen again at commit ``f8ba425``
(``runs/lanes-32.rst``).

For release 2.1 the version byte of ``ID`` (bits 7 to 0) comes from a module
of its own, ``version_id``, at commit ``259d718``. Each bit is a tie-high
and a tie-low cell side by side, one of them wired to the bit, so that a
change in the metal and via layers alone can set the version (section 12.3).
Without it a metal change could not be told apart from the base by
firmware. The value stays 1, and ``ID`` reads ``0x514C4401`` as before. The
first full pass with the spare-cell islands routed and passed sign-off timing
(+18.8 ps setup at SS, +9.0 ps hold at FF) without a further RTL change, and
the RTL was frozen again at commit ``259d718`` (``runs/spare-cells.rst``).
The later changes of release 2.1, the pins of release 2.0 and a wider
ingress zone, are in the layout scripts only.

For release 2.3 the RTL changed twice, at commits ``d16ef82`` and
``7d4799f``. The first takes ``CTRL.FULL_ITER`` into the RTL, which release
2.2 had as a metal change on release 2.1's base (section 12.4), with the
version byte set to 3. The second adds the core's hold of the APB side's
requests (section 8.2), for a power-up fault that the bench's power-up cases
show on the earlier RTL. Both need a new synthesis and layout, so release 2.3
has new masks in every layer. Its recorded run (commit ``e800540``) passed
sign-off with +57.3 ps setup at SS and +9.4 ps hold
(``runs/signoff-23-record.rst``).

For release 2.4 the RTL changed once more, for a ``DONE`` clear that the APB
port completed after ``rst_apb_n`` fell and that never reached the core, which
the bench case ``apb_reset_clear`` shows on release 2.3's RTL. ``apb_pready``
falls one cycle before the APB registers are reset, an APB reset alone starts
no hold of the requests, and a waiting clear is kept through the reset
(section 8.2). The version byte is set to 4. The change needs a new synthesis
and layout, and the first full pass routed without a further RTL change. Its
recorded run (commit ``149b88e``) passed sign-off with +58.8 ps setup at SS
and +9.0 ps hold (``runs/signoff-24-record.rst``), and the release run of
commit ``86bee2c`` passed with the release bars on the same layout
(``runs/signoff-24-release.rst``).

12 Spare cells and metal-only changes
=====================================

12.1 Islands
------------

Spare cells stand in islands of a fixed mix of 19 cells, chosen for the
changes that this block most likely needs late: a control bit from the APB
registers through the configuration handshake into ``decode_control``, a
status or interrupt term in ``result_egress``, or a fix to a select. The mix
is listed in the following table. All cells are LVT.

==========================  =====  ==================================================
Cell                        Count  Use
==========================  =====  ==================================================
``SDFHx1_ASAP7_75t_L``      2      registers, of the kind that the scan swap makes,
                                   so that a used one can join a scan chain; output
                                   ``QN`` only
``NAND2x1_ASAP7_75t_L``     3      gates around the flops, whose output is inverted
``NOR2x1_ASAP7_75t_L``      3      the same
``INVx1_ASAP7_75t_L``       2      polarity, and with the AO22 a 2:1 multiplexer
``AND2x2_ASAP7_75t_L``      2      enables and masks
``OR2x2_ASAP7_75t_L``       2      sets and read-data terms
``AO22x1_ASAP7_75t_L``      2      a multiplexer or a masked set
``XOR2x1_ASAP7_75t_L``      1      a compare or a toggle
``BUFx4_ASAP7_75t_L``       1      a long net
``TIELOx1_ASAP7_75t_L``     1      ties the island's inputs
==========================  =====  ==================================================

The data, scan-in and scan-enable inputs of the flops and every gate input
are tied to the island's tie-low cell, and the outputs are open. Each spare
flop's clock pin is a sink of the core clock tree, so that the tree builder
hangs it on the nearest leaf and every spare register is clocked and timed
like any other. A change may move it to another leaf, of either clock, in
the metal. The spares are not in the scan chains. The cells of an island
stand in one row, 8.4 um long, and are named ``spare_rRRR_cCCCC_`` after the
row and site of the island's first cell, followed by the cell's kind and
number (``spare_r431_c4201_nand2_0``); the tie-low net is
``spare_rRRR_cCCCC_lo``. The repair steps keep every spare but the flops
(``dont_touch``), and the flops have no path to repair.

12.2 Count and places
---------------------

The islands are placed and fixed at the floorplan, before global placement,
so that the design places around them and the layout still repeats exactly.
Measured along the wires (Manhattan, from a register's centre to the nearest
point of an island's outline), every register lies within 30 um of an
island, and every register of ``apb_regs``, ``decode_control``,
``result_egress`` and ``bin_ingress`` within 20 um. The islands lie on a
regular grid whose rows are offset by half a pitch against each other, which
covers a Manhattan reach with the fewest islands: the farthest point then
lies one row pitch from an island, and as far again along the row past the
island's end. The grid and the dense zones are listed in the following
table.

===============================  ===================  ==================================
Item                             Value                Reason
===============================  ===================  ==================================
Grid, rows and islands a row     27.6 um, 63.6 um     30 um reach less a 2.4 um margin
Dense grid                       17.6 um, 43.6 um     20 um reach less the same margin
Dense zones (um, die)            80-180 x 60-180,     the 20 um squares that held
                                 180-282 x 80-200,    registers of the four units in
                                 282-323 x 100-160,   release 2.0's final placement,
                                 2-32 x 100-140       the west channel up to 180 um
                                                      where the first 2.1 placement put
                                                      APB registers, and the band up to
                                                      32 um from the west edge where
                                                      the ingress put registers with
                                                      release 2.0's pins
Snap of a grid point             8 um at most         a point in a halo or at a macro
                                                      edge moves to the nearest room
===============================  ===================  ==================================

Where the grid leaves a point of the standard-cell area beyond the reach,
at the macros' edges and in the narrow ingress and east columns, an island
is added at the farthest point until no point is left: 60 islands stand on
the grid and 17 are added, 77 islands and 1,463 cells in all, 44 of them in
the dense zones (``flow/qlc_ldpc/floorplan.tcl`` holds these numbers). That
is more than the plan's estimate of about 50: the estimate assumed a square
grid of 30 um over the standard-cell area and small dense zones, while the
bound holds here for every point of the area, not only for the registers of
one placement. The spares are 1.6% of the cells, add 154 clock sinks and
take 175 um2, 0.26% of the core. ``make check_islands``
measures the islands on the final layout (``runs/island-check.rst``).

12.3 Version field
------------------

``version_id`` gives the version byte of ``ID`` from eight pairs of a
``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` cell. Synthesis and
the repair steps keep both cells of each pair, the one that drives nothing
too. After global placement each pair is put together beside the gate that
reads its bit, and legalisation leaves the two cells within 0.8 um of each
other (release 2.1's layout). For bits 0 to 5 that gate is in the APB read
multiplexer, near the APB registers. Bits 6 and 7 are read by no other
register, so their gate is an AND with the ``ID`` select at their output
pins on the west edge, and their pairs stand there. One metal change per bit
moves the bit's load to the other cell of its pair. The byte is 1 in release
2.1, 2 in release 2.2, whose metal change adds ``CTRL.FULL_ITER``, and 3 in
release 2.3, which has the bit in its RTL.

12.4 Metal-only change stage
----------------------------

A change keeps the released design's RTL and scripts as they are, so that
make rebuilds its routed database, and is a script on that database:

- ``eco/NAME/change.tcl`` connects and disconnects pins of existing and
  spare cells, and never creates, removes, moves or resizes a cell.
- An RTL, test or testbench change is ``eco/NAME/rtl.patch``, which make
  applies to a copy of ``rtl/``, ``tests/``, ``tb/`` and ``design.json`` in
  the change's build folder. The copy is synthesised, and its netlist is the
  reference of the equivalence check. The copied design file names the copy,
  so the bench runs that the patch gives it are the change's.
- ``make metal_change CHANGE=NAME`` first rebuilds the base and compares its
  digest with ``eco/base.digest``, and stops on any difference. It then runs
  ``flow/metal_change.tcl``, which checks that no cell changed, routes only
  the nets whose pins changed, extracts and checks the result, and writes the
  GDS and the views. Fill stays. Its report lists the spare cells used with
  their functions, the nets touched and rerouted with their wire before and
  after, and the spare cells left.
- ``make masks CHANGE=NAME`` compares the change's GDS with the base's layer
  by layer and fails where a base layer differs. ``make compare_views
  CHANGE=NAME`` lists where the change's LEF and SS and FF timing models
  differ from the base's.
- ``make signoff-change CHANGE=NAME`` runs every sign-off check on the
  change with ``signoff/qlc_ldpc-change.toml`` (or the change's own file that
  includes it): the same limits and checks as the base, on the patched copy
  and the change's layout, with a ``[frozen]`` table that holds the base
  layers, pins, pin order and outline against the rebuilt base, and goals of
  no cell added, removed, moved or resized. ``make change-own-checks
  CHANGE=NAME`` runs the project's own checks on the same copy and layout,
  and ``make signoff`` signs off the base and then every change in turn.

A change script finds each base net by the register, port or gate pin that
it serves, and each island as the nearest free one to the registers that its
gates copy, never by a name that placement's repair gave: repair renames and
rewires its buffers and inverter pairs from one layout to the next. It stops
where a rule finds no net or more than one, and the equivalence check proves
what it built.

A used spare flop keeps its island name, so the net that carries its value
(after the flop's inverter where the logic needs the true value) takes the
RTL name of the register that it holds, such as ``u_regs.full_iter``. The
comparison of the layout with the RTL pairs the spare flop by that net.

A used spare flop is spliced into a scan chain of its own clock, with its
scan enable on ``scan_en``, so that scan stays full. A new crossing is listed
in the change's configuration under the spare's name.

The digest of the routed base lists every instance's name, master, place and
orientation, in checksummed groups of 1,000 by name, and a checksum of each
base layer of the GDS, every layer below M1. It is written by
``scripts/base_digest.py`` (``make base_digest``) from the release build and
committed with the release.

A script may still find a cell by the name that synthesis gave it, where no
register, port or gate pin singles the cell out (the phase decode, the
converged gates and the version ties of ``CTRL.FULL_ITER``). Such a name is
fixed for a change on this base. The digest lists every instance's
name, master, place and orientation, and ``make metal_change`` stops unless
the rebuilt base equals it, so a name that the script reads cannot differ
from the released layout's. A new synthesis makes a new base and a new
digest. The script still checks each such cell's master and the register,
gate or port on every pin that it uses, and stops before its first edit
where one differs.
