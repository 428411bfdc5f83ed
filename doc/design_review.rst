.. ===========================================================================
.. design_review.rst : review findings and where they are covered
.. ===========================================================================

=====================
Design review record
=====================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was fixed in the plan, and the specification follows the
fixed plan. The following table gives each finding, its severity, the fix and
the test or run that covers it. Bench runs are named by their plusargs
(``test=workload`` is the run of ``tb/qlc_ldpc_tb.sv`` with ``+test=workload``).

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R1     Pages half a layer apart leave   high      Pages of an engine in lockstep, A    ``test=workload`` (FIGURE
       a 36-cycle ramp, 3,020 cycles              on even and B on odd cycles, odd     iteration_cycles), and the layer
       per iteration                              7-cycle latency puts each write on   trace of ``tests/engine_tb.sv``
                                                  the free cycle
R2     The early stop checked a vector  high      Stop test at the end of the 16       ``test=staggered`` and the model's
       that is not the one sent                   layers from pass-1 parities and      syndrome check of every converged
                                                  pass-2 changes, freeze, no           word in every run
                                                  demapper pass after the last
                                                  iteration
R3     The kit's SRAM models OR writes  high      Own model of each macro type with    ``tests/sram_tb.sv`` (complement
       and drive X                                overwrite and a defined read port    overwrite and read-back)
R4     An 8-cell stage at the           medium    224-bit read-hold and                ``test=random`` bit-exact comparison
       posterior macros destroys the              write-assembly registers per page    after demapper passes, and
       other 24 cells                                                                  ``tests/demapper_tb.sv``
R5     A commit could wait forever and  high      One shadow bank per bin buffer,      ``test=commit`` and
       stripes were not bound to a                writes refused during a copy,        ``test=apb_reset``
       table                                      table words without reset,
                                                  generation in the status beat
R6     Shift mode with scan_en at 1     high      The flow's constraints leave         sign-off timing in mode ``shift``
       gives no hold repair and no                scan_en and scan_mode free, every    at FF, and the scan shift
       port delays                                port keeps a delay in shift          simulation
R7     Synchronous resets did not       high      Reset forces the root gates open     ``test=core_reset``,
       reach gated registers                      and is stretched, ready signals      ``test=pulse``, ``test=apb_reset``
                                                  masked by the internal reset,        and the four-state simulation
                                                  table sent again
R8     A missing or late tlast          medium    A stripe closes at 384 beats or      ``test=malformed``
       misaligned every later result              at tlast, flags, one packet of
                                                  the same shape for every stripe
R9     The 16-lane option broke the     medium    Halves on consecutive cycles, a      ``tests/engine_tb.sv`` at
       7-cycle latency                            one-stage rotator                    ``LANES`` = 16 and 32
R10    32 lanes will not place near     medium    Both lane counts synthesised and     the trial synthesis and placement
       48,000 cells                               placed, the nearer one chosen        records in ``runs/``
R11    Port registers on gated          medium    Every register on a clk_core port    sign-off check ``clocks``
       branches fail the port skew                path on the free-running clock
       check
R12    The SRAM clock advance was set   low       Advance set at the fast corner,      sign-off hold at FF
       at the wrong corner                        odd LLR read-to-write latency
=====  ===============================  ========  ===================================  ======================================

2 Later findings
================

The following table lists faults found in the plan after the review, during
design work.

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R13    A full-rank 512 x 512 parity     medium    The generator requires rank 511      ``scripts/gen_code.py`` checks,
       part cannot be built from                  and that every data syndrome lies    and ``--plant rank`` fails;
       weight-4 circulant permutation             in the parity part's column space.   the model's encoder sets
       matrices: every scalar column              The encoder sets one named parity    ``FREE_PARITY_BIT`` to 0 and checks
       has four ones, so the 512 rows             bit to 0                             every syndrome
       sum to zero and the rank is at
       most 511
=====  ===============================  ========  ===================================  ======================================

3 Second plan review
====================

A second reading of the plan against the requirements gave six cases, each
worked through step by step without a run. The case on the rank of the parity
part is R13 above. The others are listed in the following table, with the
directed bench case that was added for each. The five cases run in two bench
runs, ``+test=commit_banks,apb_reset_wait,short_reset`` and
``+test=check_pass,reset_reload``, because the sign-off command takes at most
twelve runs. On the frozen RTL of commit ``3045e91`` the cases of R15 and R16
failed and the other three passed. R15 and R16 were then fixed in the RTL, and
all five pass (``runs/review-cases.rst``).

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R14    A commit reaches only the bank   high      A commit loads the bank of every     ``test=commit_banks``
       of the next buffer, so every               empty buffer, and a bank whose
       second stripe decodes with the             buffer is busy is marked stale and
       old table                                  copies the newest bank once free.
                                                  Already so in the frozen RTL
R15    A page corrected in the last     high      Check pass at the limit: the         ``test=check_pass``, and the model's
       permitted iteration is reported            unconverged pages are read once      check that converged is set exactly
       as failed, because the stop                more through the 16 layers, and a    when the sent word's syndrome is 0
       test also needs an iteration               page whose rows all have parity 0
       without a hard-decision change             is reported converged (``2f9188c``)
R16    After a core reset the table     high      ``apb_regs`` keeps a committed copy  ``test=reset_reload``
       words are sent again while                 of the table, loaded at each
       firmware is half-way through               commit, and only that copy goes to
       loading the next table, so a               the core (``2f9188c``)
       mixture is decoded as valid
R17    An APB reset during a waiting    medium    The core loads only under the        ``test=apb_reset_wait``
       commit lets later table writes             synchronised request, which falls
       reach the bank                             before the APB side accepts any
                                                  transfer after its reset, and the
                                                  load takes the committed copy.
                                                  Already so in the frozen RTL
R18    A core reset shorter than an     high      ``need_table`` and ``cfg_valid``     ``test=short_reset``
       APB period is never seen by the            are levels held from the reset
       APB side, so the table and the             until the table and configuration
       configuration are not restored             are restored. Already so in the
                                                  frozen RTL
=====  ===============================  ========  ===================================  ======================================

4 Release 2.0 review
====================

The change to 32 lanes per engine (specification section 7.5) was reviewed
against the requirements and the whole plan by a reviewer who had no part in
it. Nothing showable was found in the engine schedule at 32 lanes, the
demapper's port sharing, the iteration limits 1 and 16, frozen pages, scan
shift, result back-pressure, the select fan-out, the SRAM read path, the scan
chain lengths or the routing layers. The four findings are listed in the
following table.

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R19    The engine channels were         medium    Each channel is widened by its own   Synthesis by module at both lane
       widened for a doubled lane                 engine's growth in the synthesis by  counts, the channel widths in
       area that the die does not                 module (441 um2, 3.9 um of width),   ``flow/qlc_ldpc/floorplan.tcl``,
       hold, robbing the band and the             the ingress column keeps its width   ``make check_floorplan`` and the
       ingress column or pushing the              and the band grows with the core     placed congestion picture
       die outside its goal                                                            (``runs/lanes-32.rst``)
R20    The trial's 2,934 cycles an      low       The iteration is measured as the     ``test=workload`` (FIGURE
       iteration was read as over                 bench does, with its parts           iteration_cycles 2,900), and the
       budget                                     counted                              parts counted in
                                                                                       ``tests/decode_control_tb.sv``
                                                                                       (2,304 + 576 + 20)
R21    A stripe offered in the first    medium    None needed: ``bin_tready`` stays    ``test=core_reset`` offers a beat
       cycle after a core reset could             low while the bank of the buffer to  at every core reset's end, and
       decode before the table is                 be filled is not valid               ``make first_beat`` shows it held
       resent                                                                          off until the bank is valid, 12 to
                                                                                       29 cycles after the internal reset
                                                                                       ends
R22    The 16-lane build kept beside    low       Only 32 lanes is signed off. The     README and ``runs/lanes-32.rst``
       the design cannot meet the 2.0             16-lane build (``LANES=16``) keeps
       limits                                     the 1.0 outline and is not signed
                                                  off
=====  ===============================  ========  ===================================  ======================================

For R21 the top-level bench alone is not enough. With a copy of the RTL in
which ``bin_tready`` ignores the bank valid bit, the bench reports errors only
at start-up, before any table is committed, and none after the core resets,
where the probe counts 384 to 768 beats taken into a bank that is not valid.
The probe of ``make first_beat`` is therefore part of the project's own checks.
The bench is locked for this release, so the gap stays listed.

5 Release 2.1 review
====================

The spare cells, the version field and the metal-only change stage
(specification section 12) were reviewed against the requirements, the whole
plan and the sign-off command's documentation by a reviewer who had no part
in them. The five findings are listed in the following table.

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R23    Spare flops with tied clocks     high      Only D, SI and SE are tied. Each     The placement stage's endpoint check
       are unclocked registers, about             spare flop's clock pin is a sink of  (CI target ``place``), the clock item
       300 unconstrained endpoints                the core clock tree, and a change    of ``make check_islands`` (154 flops
       that fail the timer's checks               may move it in the metal             on 65 leaf nets), sign-off's
                                                                                       ``constrained`` and ``slack`` checks,
                                                                                       and ``make idle_power`` with the
                                                                                       added sinks
R24    The frozen check compared a      high      A digest of the routed base is       ``make check_base``, which stopped on
       change with a rebuild, not with            committed at the release, and the    a planted one-site move and on a
       the released base                          change stage stops when a rebuild    missing digest
                                                  differs from it                      (``runs/metal-change.rst``), and the
                                                                                       digests of the recorded and release
                                                                                       builds (``runs/spare-cells.rst``)
R25    A trial of the version byte      medium    The trial is the planned change      The trial of ``CTRL.FULL_ITER``
       alone does not show that the               (``CTRL.FULL_ITER``) through the     through ``make metal_change`` with
       islands serve a real change                stage, and the mix has three NAND2,  sign-off's ``frozen``, ``equiv``,
                                                  three NOR2, two AND2 and two OR2     ``crossings`` and ``slack`` checks
                                                                                       (``runs/trial-full-iter.rst``)
R26    Spare flops used by a change     medium    A change splices each used spare     The scan shift simulation on the
       would be outside the scan                  flop into a chain of its own clock,  trial's netlist with the longer
       chains                                     with its enable on ``scan_en``       chains (``runs/trial-full-iter.rst``)
R27    The island figures did not add   low       19 cells an island; 20 um reach      ``make check_islands``: largest
       up: the mix was 15 cells, and a            over the four control units and      distance for each unit
       30 um grid cannot keep the                 distances along the wires; a grid    (``runs/island-check.rst``)
       control units within 20 um                 offset by half a pitch
=====  ===============================  ========  ===================================  ======================================

6 Release 2.3 review
====================

The repair of the power-up fault (specification, section 8.2) was reviewed
twice against the requirements and the plan by reviewers who had no part in
it: first in a form that asserted the APB reset asynchronously and gated the
requests with it, then in the form that was kept, the core's hold of the APB
side's requests. The findings that bear on the kept form are listed in the
following table. The first form drew three more, an ``apb_pready`` that fell
without a clock edge, an untimed path from ``rst_apb_n`` through the cleared
flops into the core's synchronisers, and two flops off the scan chains. That
form was withdrawn for them and for a failure of sign-off's crossing check,
which took the raw reset through the clear arcs to every APB register.

=====  ===============================  ========  ===================================  ======================================
#      Failing case                     Severity  Fix                                  Covered by
=====  ===============================  ========  ===================================  ======================================
R28    A ``DONE`` clear that completes  medium    From release 2.4 ``apb_pready``      The bench case ``apb_reset_clear``:
       just before ``rst_apb_n``                  falls one cycle before the APB       clears at the first, second and
       falls, or before ``apb_pready``            registers are reset, an APB reset    third edge after the fall, one
       falls, never reaches the core              alone starts no hold, and a waiting  period before it, and behind a
                                                  clear is kept through the reset      ``CTRL`` write, at two phases, and
                                                  (specification 8.2)                  ``apb_reset_clear_probe``: eight
                                                                                       phases, packet ends and both resets
                                                                                       (``runs/apb-reset-clear.rst``)
R29    ``rst_apb_n`` asserted after     medium    Integration 4.2 makes both rules     The bench's power-up cases, which
       ``rst_core_n`` rises, or a                 (``rst_apb_n`` low before            keep to them
       ``clk_apb`` slower than 16 ns,             ``rst_core_n`` rises, ``clk_apb``
       defeats the hold                           at most 16 ns)
R30    The documents did not name the   medium    Specification 11 records the RTL     README, integration notes section
       release that carries the hold,             changes of release 2.3, and the      11 and the hand-off tables of 2.3's
       and its chain lengths                      README names the releases            release run
R31    After a core reset and an APB    medium    Interface 6.1 gives the core's       The bench's core and APB reset cases
       reset before the configuration             configuration until it arrives
       arrives, the core's values were            (``CTRL``'s reset values)
       not given
R32    "Ignores" read as if a legal     low       Interface 6.2: a request still       The bench's APB reset cases
       request raised during the hold             raised when the hold ends is taken
       were dropped
R33    A pulse on ``rst_apb_n``         low       Integration 4.2 forbids pulses       Rule for the parent; no bench case
       shorter than two periods can               shorter than two periods
       drop a configuration transfer
R34    The hold was stated three        low       Stated once, in interface 6.2, with  Documents
       times with different figures               its bounds in core cycles
=====  ===============================  ========  ===================================  ======================================
