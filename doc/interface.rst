Interface specification
=======================

The uplink section generator (``ulsg``) receives frequency-domain IQ for four
eAxC streams from the FFT block, holds one OFDM symbol at a time, and answers
C-plane section descriptors with O-RAN U-plane sections in 9-bit block
floating point. This document states what is seen at the ports and registers,
in enough detail to verify the block from. Internal structure is in the plan
(*Block plan*).

All multi-byte fields on the U-plane and C-plane are big-endian. Byte ``k`` of
an AXI4-Stream beat is ``tdata[8k+7:8k]``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_fr2``
     - in
     - 1
     - Band PLL clock, 1.0 GHz. Core clock while ``clk_sel`` is 0.
   * - ``clk_fr1``
     - in
     - 1
     - Radio reference PLL clock, 491.52 MHz. Core clock while ``clk_sel`` is 1.
   * - ``clk_sel``
     - in
     - 1
     - Core clock select, asynchronous to both PLL clocks. Both PLLs must run
       while it changes.
   * - ``fh_clk``
     - in
     - 1
     - Fronthaul framer clock, 390.625 MHz, asynchronous to the core.
   * - ``scan_clk``
     - in
     - 1
     - Test clock, 100 MHz. Clocks every register while ``test_mode`` is 1.
   * - ``cfg_clk_out``
     - out
     - 1
     - The register clock, the core clock divided by two on the block. The
       AXI4-Lite port is timed to it.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``cfg_rst_n``
     - in
     - 1
     - Register file reset, active low, asserted asynchronously.
   * - ``fh_rst_n``
     - in
     - 1
     - Fronthaul reset, active low, asserted asynchronously.
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register and turns the functional
       clocks off. Static in mission mode.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Low in the RTL, where no chain is stitched yet.

FFT ingress (core clock, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``fft_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``fft_tready``
     - out
     - 1
     - Beat accepted when high together with ``fft_tvalid``.
   * - ``fft_tdata``
     - in
     - 128
     - Four consecutive REs of one stream. RE ``k`` (``k`` = 0 to 3, lowest
       subcarrier first) is ``tdata[32k+31:32k]``, with I in the upper and Q
       in the lower 16 bits, both two's complement.
   * - ``fft_tuser``
     - in
     - 26
     - ``[1:0]`` stream, ``[25:2]`` symbol tag (see *Symbol tags*).
   * - ``fft_tlast``
     - in
     - 1
     - Last beat of the symbol over all four streams.

C-plane descriptors (``fh_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``cp_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``cp_tready``
     - out
     - 1
     - Beat accepted when high together with ``cp_tvalid``.
   * - ``cp_tdata``
     - in
     - 64
     - Descriptor beat (see *Section descriptors*).
   * - ``cp_tkeep``
     - in
     - 8
     - Must be ``0xFF`` on every beat.
   * - ``cp_tlast``
     - in
     - 1
     - Last beat of a descriptor.

U-plane sections (``fh_clk``, east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``up_tvalid``
     - out
     - 1
     - Beat valid.
   * - ``up_tready``
     - in
     - 1
     - Beat taken when high together with ``up_tvalid``.
   * - ``up_tdata``
     - out
     - 512
     - 64 bytes of a U-plane message.
   * - ``up_tkeep``
     - out
     - 64
     - Bytes present. All ones except on the last beat of a message, where
       the bytes present are the lowest ones.
   * - ``up_tlast``
     - out
     - 1
     - Last beat of a message.
   * - ``up_tuser``
     - out
     - 1
     - Abort. With ``up_tlast``, 1 means the message was cut by a reset and
       must be discarded. 0 on every other beat.

Registers (``cfg_clk``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with 12-bit addresses and 32-bit data: ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_awaddr[11:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``,
``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``,
``s_axil_rresp[1:0]``, and the level interrupt ``irq``. There is no
``prot`` signal. Address bits ``[1:0]`` are ignored.

Symbol tags
-----------

A symbol tag is 24 bits: frame ``[23:16]``, subframe ``[15:12]``, slot
``[11:6]`` and symbol ``[5:0]``. Tags are compared with wrap-around: tag ``a``
is newer than tag ``b`` when ``(a - b) mod 2^24`` lies between 1 and
``2^23 - 1``, and older when ``(b - a) mod 2^24`` does. Because the fields are
packed in time order, this is the order of the symbols for any two tags less
than 128 frames apart. Two tags exactly ``2^23`` apart are neither, and a
descriptor with such a tag is treated as late.

FFT ingress
-----------

A symbol is delivered as ``3 * N`` beats for each of the four streams, where
``N`` is ``CARRIER.num_prb`` (264 for FR2, 273 for FR1). Beats of one stream
come in subcarrier order, beat ``b`` carrying REs ``4b`` to ``4b+3``. Beats of
different streams may interleave in any way. Every beat of a symbol carries
the same tag, and ``fft_tlast`` marks the last beat of the symbol.

A symbol is *valid* when, at ``fft_tlast``, each stream has delivered exactly
``3 * N`` beats and every beat carried the tag of the first. Otherwise the
symbol is *short*: it is counted in ``CNT_SHORT``, sets ``IRQ_STATUS.SHORT``
and is never served. A short symbol's tag is that of its first beat, and for
the symbol discarded after a core reset, that of the first beat taken after
the reset. Beats of a stream beyond ``3 * N`` are discarded.

``fft_tready`` is low while the core is in reset, for up to six cycles after
``fft_tlast`` while the symbol's last words are written, and while the next
symbol's buffer is still being read (see *Symbol hand-over*). Otherwise one
beat is accepted every core cycle. After a core reset the block discards
every beat up to and including the next ``fft_tlast``, because the FFT block
may resume in the middle of a symbol. That symbol counts as short.

Changing ``CARRIER.num_prb`` while a symbol is arriving makes it short.

Section descriptors
-------------------

A descriptor is one C-plane section for one symbol of one stream, sent as
exactly three beats with ``cp_tlast`` on the third. Reserved bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - ``[1:0]``
     - stream
     - eAxC stream, 0 to 3
   * - 0
     - ``[31:8]``
     - tag
     - Symbol tag
   * - 0
     - ``[43:32]``
     - sectionId
     - Copied into the U-plane section header
   * - 0
     - ``[57:48]``
     - startPrb
     - First PRB of the section
   * - 1
     - ``[7:0]``
     - numPrb
     - PRBs in the section, 0 meaning every PRB from startPrb to the end of
       the carrier
   * - 1
     - ``[8]``
     - rb
     - 1 selects every other PRB
   * - 1
     - ``[11:9]``
     - rbgSize
     - 0: no mask. 1 to 7: groups of 1, 2, 3, 4, 6, 8 or 16 PRBs
   * - 1
     - ``[43:16]``
     - rbgMask
     - Bit ``g`` includes group ``g``
   * - 2
     - ``[7:0]``
     - udCompHdr
     - Must be ``0x91`` (9-bit mantissa, block floating point)

The section lists ``n`` PRBs, where ``n`` is numPrb, or for numPrb = 0 the
number of PRBs from startPrb to ``N - 1`` at the step of the section. ``N`` is
the PRB count of the symbol that the descriptor is served from, whatever
``CARRIER`` holds when the core takes it. A descriptor that is late when the
core takes it is checked against the held symbol's count, or against
``CARRIER`` when no symbol is held. An early descriptor is checked only once
its symbol is held, so one that becomes late while it waits is counted late. PRB
``i`` (``i`` = 0 to ``n - 1``) is PRB number ``startPrb + i * (1 + rb)``. It
is *included* when rbgSize is 0, or when bit ``floor(i / size)`` of rbgMask
is 1, ``size`` being the group size. Groups beyond bit 27 are excluded.

A descriptor is *malformed*, and is dropped and counted in ``CNT_BAD``, when
``cp_tlast`` is not on its third beat, when a beat has ``cp_tkeep`` other
than ``0xFF``, when udCompHdr is not ``0x91``, when its last listed PRB is
``N`` or more, or when numPrb is 0 and startPrb is ``N`` or more. After a missing ``cp_tlast`` the beats up to and including the
next ``cp_tlast`` belong to the malformed descriptor. After an early
``cp_tlast`` the next beat starts a new descriptor. A malformed descriptor
enters the crossing FIFO when its third beat or an early ``cp_tlast`` is
taken, and is counted when the core takes it from there, or for an early
descriptor's PRB range, when its symbol is held. A fronthaul reset drops,
uncounted, one that has not reached the core, even while its extra beats are
still arriving. A section whose PRBs are
all excluded is classified like any other, but when matched it sends
nothing and is not counted in ``CNT_SECTIONS``.

Descriptor service
~~~~~~~~~~~~~~~~~~

The block holds at most one symbol for reading, the *held* symbol. A
descriptor is compared with the tag of the last symbol that ended when the
core takes it into a queue. A descriptor that waits at the head of the
crossing FIFO is compared again when it is taken:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Descriptor tag
     - Outcome
   * - equal to the held symbol
     - Matched. It joins the held queue (8 entries) and is served in full.
       It leaves the queue when its section begins, and the section being
       read and one staged behind it are kept besides, so up to ten matched
       descriptors can wait on a stalled U-plane port.
   * - newer than the held symbol
     - Early. It joins the waiting queue (32 entries). When the waiting
       queue is full it is dropped and counted in ``CNT_EARLY``.
   * - the held symbol or older, after the held symbol's service has ended,
       or older than the held symbol
     - Late. Dropped and counted in ``CNT_LATE``.

Matched descriptors are served in the order in which they were matched.
Waiting descriptors are examined in arrival order, the oldest first, and the
head of the waiting queue is compared with the held symbol in every cycle,
so a descriptor that entered the waiting queue just before its symbol became
held is still matched. When a
symbol becomes held, waiting descriptors for it are matched, and those that
have become late are dropped, until the first waiting descriptor for a newer
symbol, which keeps the rest waiting. A matched descriptor therefore passes
every waiting one. Early descriptors should be sent in symbol order, because
one for a later symbol keeps those behind it waiting. A waiting descriptor
for the held symbol whose PRB range is bad for that symbol is dropped and
counted in ``CNT_BAD`` as soon as it is at the head of the waiting queue,
whether or not the held queue is full. One in range that cannot be matched
because the held queue is full, counting the descriptors still being sized,
stays waiting, and is dropped as late if the next symbol ends first.
Waiting descriptors for a newly held symbol are matched ahead of any that
arrive after the symbol became held.

The C-plane holds ``cp_tready`` low only while the core is in reset or the
fronthaul domain is in reset, and while the crossing FIFO is full. The FIFO
fills only while the descriptor at its head waits: because it is matched and
the held queue is full, or for up to 36 cycles while waiting descriptors are
matched after a symbol becomes held. Waiting descriptors are sized with the
held symbol's PRB count as they are matched, one a cycle, and reach the held
queue four cycles later. An early descriptor never
stalls the port, so a late descriptor for the held symbol is never kept out
by early ones. Up to 32 descriptors may be sent ahead of their symbol.
``cp_tready`` rises within five ``fh_clk`` cycles once the core and fronthaul
resets have both ended.

Before the first symbol after a core reset has ended, no symbol is held and
every descriptor waits. Power-up counts as a core reset, so the first symbol
after power-up is discarded and counted as short.

Symbol hand-over
~~~~~~~~~~~~~~~~

The buffer has two sets of seven banks. One takes the arriving symbol and the
other keeps the held symbol. When the last write of a symbol has landed:

- a valid symbol becomes the held symbol, and service of the previous held
  symbol ends;
- a short symbol ends service of the previous held symbol too, and nothing is
  held until the next valid symbol. Descriptors for the short symbol's tag or
  older are late. Waiting ones are dropped from its end, as when a symbol
  becomes held.

In both cases the next symbol goes to the other set. Its first beat is
accepted only when no matched descriptor for that set has PRBs left to read,
so a section slowed by U-plane backpressure is always read from the symbol it
was matched to. A PRB counts as left to read until its last word has been
read from the macro, wherever it waits in the core. A held symbol ``n`` is therefore served until symbol ``n + 1``
has ended, and descriptors matched before that are served in full.

Block floating point
--------------------

Each included PRB is compressed on its own. Its 24 values (I and Q of 12 REs)
are 16-bit two's complement. Let ``w(x)`` be the least number of bits that
holds ``x`` in two's complement (``w(0) = w(-1) = 1``, ``w(255) = 9``,
``w(-256) = 9``, ``w(256) = 10``). The exponent is

``e = max(0, max over the 24 values of w(x) - 9)``, from 0 to 7.

Each mantissa is ``x`` shifted right by ``e`` with rounding half up,
``floor((x + 2^(e-1)) / 2^e)`` for ``e > 0``, and then saturated to
``[-256, 255]``. For example, with ``e = 2`` the value 1021 gives 255 after
saturation, and -1022 gives -255.

U-plane messages
----------------

A message carries one or more whole sections of one stream and one symbol, in
service order. Its bytes are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Content
   * - 0
     - ``0x10``: eCPRI revision 1, C = 0
   * - 1
     - ``0x00``: IQ data
   * - 2 to 3
     - eCPRI payload size, the message length in bytes minus 4
   * - 4 to 5
     - ecpriPcid: ``0x00``, then the stream number
   * - 6
     - Sequence number, counting messages of the stream modulo 256 from 0
       after a core reset. Aborted messages count too, and so do messages
       that a fronthaul reset drops before their first beat leaves
   * - 7
     - ``0x80``: E bit set, subsequence 0
   * - 8
     - ``0x10``: uplink, payload version 1, filter index 0
   * - 9
     - frameId (tag ``[23:16]``)
   * - 10 to 11
     - subframeId, slotId and symbolId as the 16 bits tag ``[15:0]``
   * - then, per section
     - 4 bytes of section header, then 28 bytes per included PRB

The section header is the 32-bit value ``{sectionId[11:0], rb, 1'b0,
startPrb[9:0], numPrb[7:0]}``, with the fields as the descriptor gave them.
An included PRB is one byte ``{4'b0, e}`` followed by 27 bytes holding its 24
mantissas in the order I0, Q0, I1, ..., Q11, nine bits each, most significant
bit first. PRBs follow in the order of ``i``.

Which sections share a message is chosen by the block. It packs sections of
the same stream and symbol that are queued together, so a full symbol cut
into many sections leaves in about the time of one section a stream. A
receiver must accept any grouping within the rules above.

Only the grouping is left to the block, not the order. Sections leave the
port in service order over all four streams together (the order of matching,
see *Descriptor service*), and a message holds only sections that are next
to each other in that order. A matched section that sends nothing takes no
place in the service order. For example, a section of stream 2 matched
before one of stream 0 leaves first, even when both wait in the held queue
at the same time. A symbol's descriptors are matched only once it is held, so
every section of the held symbol leaves before any section of the next one.
Messages do not interleave: every beat from a message's first beat to its
``up_tlast`` belongs to it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Between
     - Order
   * - PRBs of one section
     - Fixed: the order of ``i``, whichever lane compressed them
   * - Sections of one stream
     - Fixed: service order
   * - Sections of different streams, or of different symbols
     - Fixed: service order
   * - Beats of different messages
     - Fixed: one message at a time
   * - Sections sharing a message
     - Chosen by the block, among sections next to each other in service order
   * - FFT beats of different streams
     - Free for the FFT block (see *FFT ingress*)
   * - Descriptors of different streams
     - Free for the sender. Their arrival order, with the rules of
       *Descriptor service*, sets the service order

Bytes are packed densely: each message starts at byte 0 of a beat, and the
last beat is partly filled. A message is open at the port from the transfer
of its first beat until the transfer of its ``up_tlast`` beat. A message cut
by a reset ends with one beat in
which ``up_tlast`` and ``up_tuser`` are 1 and ``up_tkeep`` is 0.

Throughput and latency
----------------------

In FR2 with ``up_tready`` high, the block keeps the U-plane port busy for a
whole symbol: four descriptors of 264 PRBs, queued before their symbol ends,
leave as 464 beats within 1,200 core cycles of the first. In FR1 with
``up_tready`` high, four descriptors of 273 PRBs queued before their symbol
ends leave within 1,100 core cycles of the first beat. Sections of three PRBs
or more keep this rate. Sections of one PRB leave at one every two core
cycles, and sections of two PRBs at 0.8 PRB a core cycle.

The first PRB of a descriptor enters the egress FIFO within 18 core cycles
(FR2) of the descriptor's last beat at ``cp_tdata``, when nothing is queued
ahead of it and its symbol is held. The 18 cycles run from the ``fh_clk``
edge that takes the descriptor's last beat to the egress FIFO write of the
beat that holds the PRB's last byte. ``CNT_PRBS`` counts the PRB one core
cycle after that write, and a register read returns the value at the
``cfg_clk`` edge after its address handshake.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Content
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x554C5347``
   * - ``0x004``
     - ``CONFIG``
     - RO
     - ``[3:0]`` lanes, ``[7:4]`` streams (4)
   * - ``0x008``
     - ``CARRIER``
     - RW
     - ``[8:0]`` num_prb, reset 264. A write that leaves ``[8:0]``, after the
       byte strobes, at 0 or above 273 is ignored.
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - ``[4:0]``, one bit for each bit of ``IRQ_STATUS``, reset 0
   * - ``0x010``
     - ``IRQ_STATUS``
     - RW1C
     - ``[0]`` LATE, ``[1]`` EARLY, ``[2]`` BAD, ``[3]`` SHORT, ``[4]`` ABORT.
       Each is set by the event of the counter of the same name
   * - ``0x014``
     - ``COMMAND``
     - WO
     - ``[0]`` clear every counter. Reads as 0
   * - ``0x018``
     - ``HELD``
     - RO
     - ``[23:0]`` tag of the held symbol, ``[24]`` a symbol is held
   * - ``0x020``
     - ``CNT_SYMBOLS``
     - RO
     - Valid symbols that became held
   * - ``0x024``
     - ``CNT_SECTIONS``
     - RO
     - Sections whose last PRB entered the egress FIFO
   * - ``0x028``
     - ``CNT_PRBS``
     - RO
     - PRBs that entered the egress FIFO
   * - ``0x02C``
     - ``CNT_LATE``
     - RO
     - Late descriptors dropped
   * - ``0x030``
     - ``CNT_EARLY``
     - RO
     - Early descriptors dropped on a full waiting queue
   * - ``0x034``
     - ``CNT_BAD``
     - RO
     - Malformed descriptors
   * - ``0x038``
     - ``CNT_SHORT``
     - RO
     - Short symbols, including the one discarded after a core reset
   * - ``0x03C``
     - ``CNT_ABORTS``
     - RO
     - Messages closed with an abort beat after a fronthaul reset

Bits not listed read as 0, and writes to them are ignored.

Counters are 32 bits, wrap, and count in the core clock, so every event is
counted exactly once. They and ``IRQ_STATUS`` reset with the core, and
``CARRIER`` and ``IRQ_ENABLE`` with the register file. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered on ``cfg_clk``.

Access rules
~~~~~~~~~~~~

The slave accepts the write address and the write data independently, and
takes one write at a time: after both are accepted it writes the register and
raises ``s_axil_bvalid``, and accepts the next write from the cycle after the
response has been taken. Reads are also taken one at a time, with ``s_axil_rvalid`` one or
more cycles after ``s_axil_arready``. ``s_axil_wstrb`` selects the bytes
written. An access to an unmapped offset returns SLVERR (``2'b10``) and, for a
read, zero data. A write to a read-only register is ignored and returns OKAY.

Where two requests meet on one register, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A write and a read of one register accepted in the same cycle
     - The read returns the value before the write.
   * - A write of 1 to an ``IRQ_STATUS`` bit in the cycle its event occurs
     - The bit stays set.
   * - ``COMMAND`` clear in the cycle a counter's event occurs
     - The counter reads 1 afterwards: the clear acts first.
   * - Two lanes reading one bank in one cycle
     - One word is read. Both lanes take it when they need the same word,
       and otherwise the lane holding the later PRB waits a cycle. Nothing is
       seen at the ports but the rate.
   * - A descriptor matched while its set's next symbol waits to be written
     - The descriptor is served in full before the first write (see
       *Symbol hand-over*).
   * - A full held queue
     - The descriptor at the head of the crossing FIFO waits, and ``cp_tready``
       falls once the FIFO is full.
   * - A full waiting queue
     - The early descriptor is dropped and counted.

Resets
------

Each domain has its own reset. A reset is asserted asynchronously and released
in its clock domain after two edges. A FIFO between two domains is emptied on
both sides when either side is reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - The core returns to its reset state: nothing is held, both queues and
       the crossing FIFOs are empty, counters and ``IRQ_STATUS`` are zero and
       sequence numbers restart at 0. ``fft_tready`` falls at once, and
       ``cp_tready`` within two ``fh_clk`` cycles. A message open at the
       U-plane port is closed with an abort beat within four ``fh_clk``
       cycles of the reset, not counting cycles in which a beat already
       offered waits with ``up_tready`` low, and that beat is not counted.
       Beats up to the next ``fft_tlast`` are discarded.
       Every clock keeps running.
   * - ``cfg_rst_n``
     - The registers return to their reset values and ``irq`` falls. The
       AXI4-Lite ready and valid outputs fall at once. The core keeps
       running, and changes of ``CARRIER`` take effect as stated above.
   * - ``fh_rst_n``
     - The C-plane parser drops a descriptor in progress, both crossing FIFOs
       are emptied, and ``cp_tready`` falls at once. The core drops the section in
       progress, that is every section it has begun to read, and the message
       it belongs to. A message open at the port is closed
       with an abort beat after the reset ends and counted in
       ``CNT_ABORTS``. Matched and waiting descriptors stay queued, and the
       next of them starts a new message. While the fronthaul domain is in
       reset the core reads nothing.
   * - ``core_rst_n`` and ``cfg_rst_n`` together
     - Power-on. Both functional clocks are switched off at the core clock
       mux and ``cfg_clk_out`` stops low. ``fft_tready`` and the AXI4-Lite ready
       and valid outputs are cleared without a clock. After release the clock
       selected by ``clk_sel`` starts within four of its falling edges.

An access in the first cycle after a reset ends is served normally: the first
FFT beat with ``fft_tready`` high, the first C-plane beat with ``cp_tready``
high, and the first AXI4-Lite request.

Clock switching
---------------

``clk_sel`` may change only while both PLL clocks run. The mux stops the old
clock after two of its falling edges and starts the new one after two of the
new clock's falling edges, so no core clock phase is shorter than half an FR2
period. The FFT block switches on the same select with its own mux, a few
edges apart from this one. The FFT port must therefore be idle
(``fft_tvalid`` low) from 20 ns before a change of ``clk_sel`` until 60 ns
after it, and the AXI4-Lite port must have no access open in that window. The
C-plane and U-plane ports are unaffected.

``CARRIER`` must be written to match the new carrier before the first symbol
of it arrives.

Scan
----

In ``test_mode`` every register except the clock mux synchronisers, the
first stages of the reset and crossing synchronisers, and the registers that
clear asynchronously is clocked by ``scan_clk`` and shifts from ``scan_in[c]`` to ``scan_out[c]`` on chain ``c``
while ``scan_en`` is high. The chains are inserted after synthesis.

In shift every input and output is timed against ``scan_clk``, with half the
period for the tester on each side (5,000 ps of input and output delay).
In fr2 and fr1 ``scan_in`` has a zero input delay on ``scan_clk`` and a bound
of one core period, and ``scan_en`` low keeps it from every register.
