.. ===========================================================================
.. interface.rst : qlc_ldpc ports, streams and registers
.. ===========================================================================

=======================
qlc_ldpc interface
=======================

1 Ports
=======

The block has two asynchronous clocks, one AXI4-Stream input, one AXI4-Stream
output, an APB4 slave, an interrupt and the scan ports. The ports are listed in
the following table.

=====================  =====  =====  ===========  ==================================
Port                   Dir    Width  Clock        Function
=====================  =====  =====  ===========  ==================================
``clk_core``           in     1                   core clock, 1.2 GHz
``clk_apb``            in     1                   APB clock, 100 MHz
``rst_core_n``         in     1      async        core reset, active low
``rst_apb_n``          in     1      async        APB reset, active low
``bin_tvalid``         in     1      clk_core     bin beat valid
``bin_tready``         out    1      clk_core     bin beat accepted
``bin_tdata``          in     64     clk_core     twelve 5-bit read bins
``bin_tlast``          in     1      clk_core     last beat of a stripe
``res_tvalid``         out    1      clk_core     result beat valid
``res_tready``         in     1      clk_core     result beat accepted
``res_tdata``          out    128    clk_core     hard decisions or status
``res_tlast``          out    1      clk_core     last beat of a result packet
``res_tuser``          out    1      clk_core     the beat is a status beat
``irq``                out    1      clk_core     interrupt, active high level
``apb_psel``           in     1      clk_apb      APB select
``apb_penable``        in     1      clk_apb      APB enable
``apb_pwrite``         in     1      clk_apb      APB write
``apb_paddr``          in     12     clk_apb      byte address
``apb_pwdata``         in     32     clk_apb      write data
``apb_pstrb``          in     4      clk_apb      byte strobes
``apb_pprot``          in     3      clk_apb      protection, ignored
``apb_prdata``         out    32     clk_apb      read data
``apb_pready``         out    1      clk_apb      transfer complete
``apb_pslverr``        out    1      clk_apb      transfer error
``scan_en``            in     1                   scan shift enable
``scan_mode``          in     1                   scan mode, bypasses reset
                                                  synchronisers
``scan_in``            in     16                  scan chain inputs
``scan_out``           out    16                  scan chain outputs
=====================  =====  =====  ===========  ==================================

In the RTL the scan outputs are tied low and the scan inputs are unused. The
chains are stitched after placement.

2 Bin input
===========

2.1 Beats and stripes
---------------------

A stripe is 384 beats of twelve cells. Beat ``k`` carries the read bins of cells
``12k`` to ``12k + 11``, cell ``12k + j`` in bits ``5j + 4 : 5j``. Bits 63 to
60 are ignored. A bin holds the hard level in bits 4 to 1 and the soft bit in
bit 0.

A stripe closes at its 384th beat or at an earlier beat with ``bin_tlast``
high. A stripe that closes at its 384th beat is decoded. When that beat has
``bin_tlast`` low, the missing-tlast flag is set in its status, and the next
beat starts a new stripe. A stripe closed early by ``bin_tlast`` is not
decoded, and its early-tlast flag is set. Every stripe, decoded or not, gives
one result packet, in the order in which the stripes arrived.

2.2 Ready
---------

``bin_tready`` is low while the core is in reset, while the buffer that the
next stripe will fill still holds a stripe, and while that buffer's metric
table bank is not valid. It is decided a cycle ahead, so it falls in the cycle
after the beat that closes a stripe when the next buffer is not free. It can be
low between two beats of one stripe only while the core is in reset. ``bin_tvalid`` may rise at
any time, and the beat is held by the sender until accepted, as AXI4-Stream
requires.

3 Result output
===============

3.1 Packets
-----------

A result packet has 132 beats: for pages 0 to 3 in turn, 32 data beats and one
status beat. Data beat ``b`` of a page carries the hard decisions of cells
``128b`` to ``128b + 127``, cell ``128b + i`` in bit ``i``, so the 32 data beats
are the page's 4,096 data bits. ``res_tuser`` is high on status beats and
``res_tlast`` on the last status beat. The data beats of a stripe that was not
decoded are zero.

``res_tvalid`` stays high until the beat is accepted, and the data does not
change while it waits. ``res_tready`` may be low for any number of cycles.

3.2 Status beat
---------------

The status beat's fields are listed in the following table. Bits not listed
are 0.

=========  =================  ==============================================
Bits       Field              Meaning
=========  =================  ==============================================
15:0       ``stripe``         stripe number, counted from 0 after a core
                              reset, modulo 65,536
24:16      ``beats``          beats received for the stripe, 1 to 384
25         ``early_tlast``    the stripe closed on ``bin_tlast`` before 384
26         ``missing_tlast``  beat 384 had ``bin_tlast`` low
27         ``decoded``        the stripe had 384 beats and was decoded
28         ``converged``      the page's word that is sent is a codeword
                              (specification, section 3.5), 0 when not
                              decoded
33:29      ``iterations``     iterations run for the page (1 to 16), 0 when
                              not decoded
35:34      ``page``           page number
43:36      ``generation``     generation of the metric table bound to the
                              stripe (section 5.4), also when it was not
                              decoded
=========  =================  ==============================================

4 Interrupt
===========

The core sets its interrupt-pending bit when the last beat of a result packet is
accepted. ``irq`` is high while the pending bit and ``IRQ_EN`` are both set.
Writing 1 to ``IRQ_STATUS.DONE`` clears the pending bit. A packet that ends in
the same cycle as the clear reaches the core sets the bit again, so no packet
is lost.

5 Registers
===========

5.1 Map
-------

The registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` and
``apb_pstrb`` are ignored, and every write writes the whole register. The register map is listed in the
following table.

======  ===============  ======  ==========  ===================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  ===================================
0x000   ``ID``           RO      0x514C4404  block identifier [31:8], version
                                             [7:0], set in the metal
0x004   ``CTRL``         RW      0x00000010  ``ITER_LIMIT`` [4:0], ``IRQ_EN`` [8],
                                             ``FULL_ITER`` [9]
0x008   ``STATUS``       RO      0           ``CFG_BUSY`` [0], ``COMMIT_BUSY``
                                             [1], ``CORE_READY`` [2],
                                             ``TABLE_LOADED`` [3],
                                             ``GENERATION`` [15:8]
0x00C   ``IRQ_STATUS``   RW1C    0           ``DONE`` [0], the core's pending bit
0x010   ``COMMIT``       WO      0           write 1 to bit 0 to commit the table
0x080   ``METRIC[b]``    RW      none        ``M(b,0)`` [5:0], ``M(b,1)`` [13:8],
+ 4b                                         ``M(b,2)`` [21:16], for bin b = 0
                                             to 31
======  ===============  ======  ==========  ===================================

``ID`` reads ``0x514C4404`` in release 2.4, ``0x514C4403`` in release 2.3,
``0x514C4402`` in release 2.2 and ``0x514C4401`` in release 2.1.
The fields of ``CTRL`` are listed in the following table. Its other bits read
0.

====  ==============  ======  =====  ==========================================
Bits  Field           Access  Reset  Function
====  ==============  ======  =====  ==========================================
4:0   ``ITER_LIMIT``  RW      16     iteration limit of a decode, 1 to 16
8     ``IRQ_EN``      RW      0      enables ``irq`` (section 4)
9     ``FULL_ITER``   RW      0      every page runs to the iteration limit
                                     (section 5.5), from release 2.2
====  ==============  ======  =====  ==========================================

``ITER_LIMIT`` takes values 1 to 16. A write of 0 stores 1 and a write above 16
stores 16. ``CORE_READY`` is high while the core holds a configuration and
``CFG_BUSY`` is low. ``TABLE_LOADED`` is high once a table has been committed since
the APB reset. ``GENERATION`` counts commits since the APB reset, modulo 256,
and is carried by the committed table. Reads of ``COMMIT`` and of unused fields
return 0.

5.2 Transfers
-------------

Every transfer completes with ``apb_pready`` high in its access phase, with no
wait state, except while the APB domain is in reset, when ``apb_pready`` is
low. ``apb_pslverr`` is high for a write to an address outside the map, and
for a write to ``METRIC`` or ``COMMIT`` while ``COMMIT_BUSY`` is high. Such a
write changes nothing. A read of an address outside the map returns 0 with
``apb_pslverr`` high. Writes to ``ID`` and ``STATUS`` are ignored without
error.

5.3 Configuration
-----------------

A write to ``CTRL``, and a write of 1 to ``IRQ_STATUS.DONE``, are sent to the
core by the configuration handshake. ``CFG_BUSY`` is high while a transfer is
in flight. Writes that come during a transfer are merged and sent in the next
one, so the core receives the last value of ``CTRL``. The core samples
``ITER_LIMIT`` and ``FULL_ITER`` when a stripe's decode starts, so a change
applies from the next stripe whose decode starts after the transfer.

5.4 Table commit
----------------

A write of 1 to ``COMMIT`` copies the 32 ``METRIC`` words into the committed
table, increments ``GENERATION`` and sends the committed table to the core.
``METRIC`` words written after a commit affect only the next commit, and reads
of ``METRIC`` return the words as written. ``COMMIT_BUSY`` is high from the
write until the handshake has completed. The core loads the table into the bank
of every buffer that holds no
stripe and is not being filled, and acknowledges once one bank is loaded. A
commit lands within one decode. A commit applies to every stripe that starts
after ``COMMIT_BUSY`` has fallen. A stripe that starts while it is high may
get either table, and its status beat names the one used. A stripe already
started, or waiting in a buffer, keeps the table it was bound to.

The table must be committed before the first stripe: until then no bank is
valid and ``bin_tready`` stays low.

5.5 Full iterations
-------------------

``CTRL.FULL_ITER`` exists from release 2.2. In release 2.1 bit 9 of
``CTRL`` reads 0 and writes to it are ignored, and ``ID`` tells the
releases apart.

The core samples the bit with ``ITER_LIMIT`` when a stripe's decode starts,
and the decode keeps that value to its end. While it is set, no page
converges before the check pass at the iteration limit (specification,
section 3.5). Every page then runs to the limit, reports the limit as its
iteration count, and takes its converged flag from that check pass, which
sets it when the word sent is a codeword. The decode then takes as long as
one in which no page converges. A write during a decode leaves that decode
as it started and applies from the next one. With the bit clear the decode
is that of release 2.1.

An APB reset clears the bit in ``CTRL``. The core keeps the value it holds,
for the decode in progress and for any decode that starts before the APB
side has sent its configuration again, which then clears the bit in the core
(section 6.2). A core reset clears the core's copy, and the APB side sends
``CTRL`` again, so the first stripe after the core reset is decoded with the
bit as written (section 6.1).

6 Resets
========

6.1 Core reset
--------------

A core reset ends every stripe in progress. Beats held in the buffers are
dropped, the result packet in progress stops, the interrupt-pending bit is
cleared and the stripe number restarts at 0. Both table banks become invalid.
``bin_tready`` and ``res_tvalid`` are low while the core is in reset, and
``irq`` is low. After the reset the APB side sends the configuration and,
if ``TABLE_LOADED`` is set, the committed table again, without any register
access. This holds for a core reset of any length, and ``METRIC`` words written
since the last commit are not sent. ``COMMIT_BUSY`` is high while the table is
sent again, so ``METRIC`` writes in that time are refused as in section 5.2.
Until the configuration arrives the core holds ``ITER_LIMIT`` 16, ``IRQ_EN`` 0
and ``FULL_ITER`` 0, the reset values of ``CTRL``. The first stripe after the
reset is decoded with the restored ``ITER_LIMIT`` and ``IRQ_EN``, and from
release 2.2 with the restored ``FULL_ITER``.
A stripe can then start as soon as the table is loaded. The first beat of a
result packet can be accepted in the first cycle after it is offered.

6.2 APB reset
-------------

An APB reset returns ``CTRL`` and ``GENERATION`` to their reset values and
clears ``TABLE_LOADED``. ``IRQ_STATUS.DONE`` shows the core's pending bit,
which an APB reset does not change. The ``METRIC`` words and the committed
table have no reset and keep their values. ``apb_pready`` falls one
``clk_apb`` cycle before the APB registers are reset and stays low until the
reset ends (integration notes, section 4.2, gives the cycles). A transfer
that has not completed by then waits and completes after the reset.

Every transfer that completes before ``apb_pready`` falls takes effect. Its
request to the core rises before the registers are reset and stays up for at
least one ``clk_apb`` period, and the core takes it. A ``DONE`` clear that
waits behind a configuration transfer in flight when the registers are reset
is kept, and is sent with the configuration after the reset unless the
core's pending bit is 0 by then. No ``DONE`` clear that completes is
therefore lost, however close to the fall of ``rst_apb_n``. A ``CTRL`` value
that waits in the same way is replaced by the reset values without reaching
the core. This can happen to a ``CTRL`` write that completes while
``CFG_BUSY`` reads 1, up to three ``clk_apb`` periods before ``rst_apb_n``
falls. A commit that completes before ``apb_pready`` falls is a commit in
flight. The core completes it if it loads a bank while the request is up,
and otherwise drops it. In both cases no bank receives ``METRIC`` words
written after the reset.

The core keeps decoding with the configuration it holds, and its banks keep
the tables they hold. After the reset the APB side sends its configuration
again, which sets ``ITER_LIMIT`` to 16, ``IRQ_EN`` to 0 and ``FULL_ITER`` to
0 in the core.

At power-up, where a core reset meets ``rst_apb_n`` low, the core takes
neither request from the APB side from then until 64 to 66 core cycles after
``rst_apb_n`` rises (a two-stage synchroniser and a hold of 63 cycles). A
request still raised when the hold ends is then taken. An APB reset alone
starts no hold.

6.3 First access after a reset
------------------------------

The first APB transfer in the first cycle after the APB reset ends completes
normally. The first beat offered on ``bin_*`` after a core reset is accepted
once the table is loaded, and the first result beat is offered only after the
first stripe is decoded.

7 Ordering
==========

The cases in which requests meet on one resource are these.

* A commit while a stripe is being received applies to the next stripe that
  starts, not to the one in progress.
* A commit while both buffers hold stripes waits until one is released.
* ``METRIC`` writes during a commit are refused with ``apb_pslverr`` and leave
  the table unchanged.
* A write to ``CTRL`` during a decode takes effect at the next decode start.
* Two ``CTRL`` writes during one configuration transfer: the last value wins.
* An interrupt clear and a packet end in one core cycle: the packet sets the
  bit.
* A core reset during a commit: the commit is acknowledged or dropped as in
  6.2, and the table is sent again after the reset.
