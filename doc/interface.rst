======================
Kourou-RSD interface
======================

Kourou-RSD has two clock domains. The core runs on ``clk`` (115 MHz) and carries the input
stream, the output stream and the decoder. The register port runs on ``reg_clk`` (50 MHz,
asynchronous) and carries configuration, status and counters. Wherever two requests can meet
on one address or resource, the outcome is given under Requests that meet. The decoding rules,
the effects of each reset and the clocking are given in *Kourou-RSD specification*.

This document describes the function of release 1.1 with the configuration crossing of
release 1.4 and the counter read of release 1.5, which every build handed off from release 1.5
on has: release 1.1 at 115 MHz, the 130 MHz grade and the low-power build. Release 1.1 adds one
register, FAILED_BLOCKS at 0x2C, read through the same counter crossing as the other counters.
Release 1.4 loads the configuration word a cycle later at each end of its crossing, so that a
register-port reset cannot leave the core with a word that was never sent (Configuration
transfer). Release 1.5 loads the counter read's holding register a cycle later, so that a core
reset cannot change it while the register port returns it (Requests that meet). Ports, other
addresses and stream behaviour are those of release 1.0, in which 0x2C is an unused address
that reads 0 and is acknowledged as a local access.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 11 8 46

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 115 MHz from the chip PLL.
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low.
   * - ``s_axis_tdata``
     - in
     - 8
     - ``clk``
     - west
     - Input byte, one codeblock symbol.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Input byte valid.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - Last byte of a codeblock.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - The block accepts the input byte.
   * - ``m_axis_tdata``
     - out
     - 8
     - ``clk``
     - east
     - Output byte, corrected codeblock symbol.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Output byte valid.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - Last byte of a codeblock.
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - east
     - Failure flags of the codeblock on the TLAST beat (bit c for codeword c), 0 on other
       beats.
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - The receiver accepts the output byte.
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - Register port clock, 50 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - Register port reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - Transfer request, held until acknowledged.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - south
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - Transfer acknowledge, high for one cycle.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - Read data, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, also the test enable of the clock gates. 0 in ``func``.
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Scan mode, bypasses the reset synchronizers. 0 in ``func``.
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - Scan chain inputs, one for each chain.
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - Scan chain outputs, one for each chain. Tied low in the RTL.

The scan ports are clocked by ``clk`` except on the chain that begins with the ``reg_clk``
flops, whose ``scan_in`` is clocked by ``reg_clk``. ``s_axis_tready``, ``m_axis_tvalid`` and
``reg_ack`` are driven from flops.


Input stream
============

The input is an 8-bit AXI4-Stream from the frame synchronizer. ``s_axis_tready`` does not
depend on ``s_axis_tvalid``.

The depth I is taken from the core's configuration when the first byte of a block is
transferred. A block closes after 255·I bytes or at the byte that carries TLAST, whichever
comes first.

.. list-table:: Block lengths
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - normal
     - TLAST on byte 255·I. The block is decoded.
   * - short
     - TLAST on byte n < 255·I. The block is not decoded. It is sent as received, with zero
       bytes in place of the 255·I − n missing ones, and all codeword flags (bits 0 to I−1
       of TUSER) are set. LENGTH_ERRORS counts it when it closes.
   * - long
     - No TLAST on byte 255·I. The block closes there and is decoded normally. The bytes after
       it, up to and including the next TLAST, are accepted and dropped, however many there
       are. LENGTH_ERRORS counts the block once, when that TLAST is transferred.

``s_axis_tready`` is low

* while the core is in reset
* after a core reset, until the core has loaded a configuration word sent by the register port
  after that reset
* while the block being started has no free buffer

A buffer is free once the block that last used it has been sent: ``s_axis_tready`` is high
again at the second ``clk`` edge after the edge that transfers that block's last output byte.
While a buffer is free, ``s_axis_tready`` stays high across a block boundary, and back-to-back
blocks take 255·I cycles each. During the dropped tail of a long block ``s_axis_tready`` is high whether or not
a buffer is free, because the tail needs none. The time a short block takes to
pass to the output is not specified.

After a core reset the first byte transferred starts a new block, even if the frame
synchronizer was in the middle of one. You should restart the input at a codeblock boundary.


Output stream
=============

The output is an 8-bit AXI4-Stream to the receiver. Blocks leave in the order in which they
arrived. Each block is sent as 255·I bytes in transmission order, with ``m_axis_tlast`` on the
last byte. On that beat ``m_axis_tuser`` bit c is 1 when codeword c failed, and bits I to 7
are 0. On all other beats ``m_axis_tuser`` is 0.

The output reader offers a released block's first byte a fixed number of cycles after the
release, so that a block released at its fixed wait (*Kourou-RSD specification*, Output pace)
can first be transferred at the (255·I − 251)th ``clk`` edge after the edge that transfers its
last input byte. Once started, a block is sent at one byte a cycle while ``m_axis_tready`` is
high.

Once ``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` stay stable until the byte is transferred, except at a core reset.

When you hold ``m_axis_tready`` low, the block waits and nothing is lost. The buffer being sent
is not freed. A long stall therefore stops the decoder and then the input (``s_axis_tready``
low). The throughput figures assume that ``m_axis_tready`` stays high.


Register port
=============

Protocol
--------

The master holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady until it sees
``reg_ack``. ``reg_ack`` is high for one ``reg_clk`` cycle per transfer, and for a read
``reg_rdata`` is valid in that cycle. A transfer completes in the cycle in which
``reg_req`` and ``reg_ack`` are both high. If ``reg_req`` is still high in the next cycle, that
is a new transfer.

ID, CONFIG, STATUS and unused addresses are local to the register port. For them ``reg_ack``
is high in the cycle after the first edge that samples ``reg_req`` high, and a write takes
effect at the edge that raises ``reg_ack``. Back-to-back local transfers therefore complete
at one every second cycle.

Counters and LANE_LATENCY are core state. A read of them crosses to the core by a
request/acknowledge toggle pair with a holding register. With the core out of reset,
``reg_ack`` is high in the cycle after the seventh edge that samples ``reg_req`` high, at any
phase of the two clocks, with ``clk`` at 115 or 130 MHz (before release 1.5, the sixth or
seventh, depending on the phase). While the core is in reset, as seen through the
register port's synchronizer, such a read is held with ``reg_ack`` low, and it completes once
the core is out of reset.

All accesses are acknowledged. Other addresses read 0, and writes to them and to read-only
registers are ignored. Only the exact addresses in the register map are registers (0x11 reads
0, for example). A write to a core-state address is handled like a local access. It is
acknowledged one cycle after it is seen, also while the core is in reset, and ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4B525344
   * - 0x04
     - CONFIG
     - RW
     - Depth, span, erasure cap and round limit (below). Reset value 0x00004818.
   * - 0x08
     - STATUS
     - RO
     - [0] core in reset, as seen through the synchronizer. After a register-port reset, bit 0
       reads 1 for the first two ``reg_clk`` cycles after the synchronized reset releases, also
       when the core is not in reset. [1] configuration transfer pending. Bit 1 is also 1 from
       when the register port sees a core reset until the core has loaded the CONFIG value sent
       again after it, with or without a write. Bits 31:2 read 0.
   * - 0x10
     - BLOCKS
     - RO
     - Blocks that left DECODE, short blocks included.
   * - 0x14
     - FAILED_CODEWORDS
     - RO
     - Codewords flagged failed in those blocks (I for a short block).
   * - 0x18
     - CORRECTED_CODEWORDS
     - RO
     - Successful decodes that changed at least one byte.
   * - 0x1C
     - CORRECTED_SYMBOLS
     - RO
     - Bytes changed by successful decodes.
   * - 0x20
     - RETRIES
     - RO
     - Decode attempts in rounds 2 and later.
   * - 0x24
     - LENGTH_ERRORS
     - RO
     - Short and long blocks.
   * - 0x28
     - LANE_LATENCY
     - RO
     - Bits [8l+7:8l], the largest correction latency of lane l.
   * - 0x2C
     - FAILED_BLOCKS
     - RO
     - Blocks that left DECODE with at least one codeword flagged failed, short blocks
       included. Added in release 1.1. In release 1.0 this address is unused and reads 0.

.. list-table:: CONFIG fields
   :header-rows: 1
   :widths: 12 20 30 12 26

   * - Bits
     - Field
     - Legal values
     - Reset
     - Sampled
   * - [3:0]
     - depth
     - 1, 2, 3, 4, 5, 8
     - 8
     - at the first byte of a block
   * - [5:4]
     - span
     - 1 to 3
     - 1
     - when the block closes
   * - [11:6]
     - erasure cap
     - 0 to 32
     - 32
     - when the block closes
   * - [15:12]
     - round limit
     - 1 to 15
     - 4
     - when the block closes
   * - [31:16]
     - none
     - ignored on write
     - 0
     -

A write with any field outside its legal values is ignored as a whole and still acknowledged.
It does not start a configuration transfer. A read of CONFIG returns the value held by the
register port, which is the last accepted write or the reset value. With a cap of 0 all
later erasure sets are empty, and only round 1 decodes.

Counters
--------

The seven counters are 32 bits wide, wrap at 2\ :sup:`32`, live in the core domain and are
cleared by the core reset. All counts of one block are added in the same ``clk`` cycle, when
the block leaves DECODE. Blocks leave DECODE in the order in which they closed, short blocks
included. LENGTH_ERRORS is the exception. It counts a short block when it closes and a long
block when its tail's TLAST is transferred.

FAILED_BLOCKS counts a block once however many of its codewords failed, so it gives the
number of delivered blocks whose TUSER flags are not all 0. A short block counts, because all
its flags are set. FAILED_CODEWORDS counts each failed codeword instead.

A codeword that fails round 1 and succeeds later counts once in CORRECTED_CODEWORDS when it
changed a byte. RETRIES counts attempts only. A codeword settled by the skip rule or the
set-equal rule adds nothing.

A counter read returns the value that the counter holds in the ``clk`` cycle in which the core
captures the request. A count added at the edge that ends that cycle is not included.

LANE_LATENCY byte l holds the largest number of ``clk`` cycles seen since the core reset from
the edge that registers one of lane l's root flags to the edge at which the frame buffer
latches the corrected word. It is 0 until lane l has written a changed byte, in a correction
or a restore pass, whether or not the decode succeeds. At ``LANES = 3`` byte 3 is 0. The
expected value of a lane that has corrected a byte is 8, against the specification's limit of
10.

Configuration transfer
----------------------

The register port loads the configuration word and toggles a request at one edge, a cycle
after it decides to send. The core loads the word a cycle after the synchronized edge of the
request arrives, if the register port is still seen out of reset, and toggles an acknowledge
back.

* An accepted CONFIG write sets STATUS bit 1. If no transfer is pending, a transfer of the
  new value starts at once.
* A CONFIG write while a transfer is pending is sent after that transfer's acknowledge. The
  value sent is the one CONFIG holds at that moment. Of several writes during one transfer,
  only the last reaches the core.
* STATUS bit 1 returns to 0 once the core has loaded the value that CONFIG holds. With the core
  out of reset and no other transfer pending, bit 1 reads 0 from the sixth ``reg_clk`` edge
  after the edge that acknowledges the write (before release 1.4, from the fourth or fifth).
* When the register port sees the core leave reset, it sends CONFIG again. When the register
  port itself leaves reset, it sends its reset value.

A loaded depth applies to each block whose first byte is transferred after the load, and a
loaded span, cap and round limit to each block that closes after it. A block that starts
before the load and closes after it therefore uses the old depth with the new span, cap and
round limit. To make a change exact, write CONFIG and read STATUS until bit 1 is 0. Each
block whose first byte is transferred after that read uses the new configuration.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - CONFIG write while a block is in flight
     - The block keeps the depth it sampled at its first byte. It takes span, cap and round
       limit from the configuration loaded when it closes. Blocks that have closed keep their
       configuration.
   * - CONFIG write while a transfer is pending
     - Acknowledged at once. The value is sent after the pending transfer's acknowledge, and
       only the last of several such writes reaches the core.
   * - CONFIG write while the core is in reset
     - Acknowledged at once, STATUS bit 1 is set, and the value is sent when the core leaves
       reset. ``s_axis_tready`` stays low until the core has loaded it.
   * - CONFIG write in the first cycle after the register port's reset ends
     - Acknowledged once the synchronized reset has released. It is sent after the transfer of
       the reset value, and the core ends with the written value.
   * - Counter read as the counter counts
     - Returns the value in the capture cycle, before the count added at its end. Two counters
       read one after the other can fall on either side of a block's update.
   * - FAILED_BLOCKS read as a block with failed codewords leaves DECODE (release 1.1)
     - As for every counter: the value in the capture cycle. FAILED_BLOCKS, BLOCKS and
       FAILED_CODEWORDS of one block are added at the same edge.
   * - Counter read while the core is in reset
     - Held with ``reg_ack`` low until the register port sees the core out of reset. It then
       completes and returns the value after the reset, which is 0 unless a block has been
       counted since.
   * - Core reset while a counter read is crossing
     - A read that the core captured before the assertion can still complete with its captured
       value, with ``reg_ack`` at one of the first two ``reg_clk`` edges after the assertion.
       Any other read is held and sent again after the core leaves reset, and returns the value
       after the reset. No stale acknowledge arrives. The holding register keeps the captured
       value also when the reset asserts just before a ``clk`` edge as the register port takes
       it. Before release 1.5 such a reset can make the read return a mixture of the captured
       value, the counter and 0, a value that no counter held.
   * - Core reset while a configuration transfer is crossing
     - The core loses its configuration. The register port sends CONFIG again after the core
       leaves reset, and STATUS bit 1 stays 1 until it is loaded.
   * - Register-port reset during a register transfer
     - The transfer is abandoned and ``reg_ack`` stays low. If ``reg_req`` is still high when the
       synchronized reset releases, it is taken as a new transfer and completed once.
   * - Register-port reset while a configuration transfer is crossing
     - The core's end of the handshake clears. The core keeps the configuration it loaded last,
       which may be the old word or the one in transfer, until it loads the reset value sent
       after the release. It loads no other word, also when the reset meets the edge that sends
       the word. Before release 1.4 such a reset can leave the core with a mixture of the old
       word, the word in transfer and the reset value until it loads the reset value.
   * - Register-port reset while a counter read is crossing
     - The read is abandoned and the core's end clears. No stale value reaches a later read.
   * - Core reset during stream transfers
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. A byte offered in the cycle of the
       assertion is not transferred. All blocks in flight are lost, and a block being sent
       stops without TLAST. The receiver should drop such a partial block.
   * - Register-port reset during stream transfers
     - The streams are not disturbed and the counters are kept.
   * - Both resets together
     - The outcome of the core reset plus the register-port reset. CONFIG returns to its reset
       value, and ``s_axis_tready`` rises once the core has loaded it, in whatever order the
       resets are released.
   * - Byte offered in the first cycle after the core reset ends
     - Not transferred until ``s_axis_tready`` rises, which is after the core has loaded the
       resent configuration. Then it is transferred once, as the first byte of a new block.
   * - Access in the first cycle after a reset ends
     - A local access is acknowledged once the register port's synchronized reset has
       released. A core-state read completes once the register port sees the core out of
       reset. Nothing is acknowledged early and nothing is acknowledged twice.
   * - Back-to-back requests
     - Each transfer completes in the cycle in which ``reg_req`` and ``reg_ack`` are both high,
       and ``reg_req`` high in the next cycle starts the next one. Local transfers complete
       at one every second cycle.
   * - Input while no buffer is free
     - ``s_axis_tready`` is low before the next block's first byte, and the byte waits. Nothing
       is dropped.
   * - Output backpressure
     - The output byte and its TLAST and TUSER stay stable until transferred. The decoder and
       then the input stall, and nothing is lost.
   * - Write to a read-only or unused address
     - Ignored and acknowledged.
