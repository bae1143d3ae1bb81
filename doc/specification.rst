=========================
Kourou-RSD specification
=========================

Kourou-RSD decodes the interleaved RS(255,223) telemetry of one downlink channel of the
CCSDS ground receiver. It sits behind the Viterbi decoder and the frame synchronizer, takes
one byte per cycle, stores each codeblock in a frame buffer, decodes its codewords in place,
retries failed codewords with erasures inferred from the corrections of their neighbours, and
sends the corrected codeblock on at one byte per cycle with a failure flag for each codeword.
The receiver has two of these blocks, one for each downlink channel.

The block is hardened as one flat IHP SG13G2 macro, ``kourou_rsd``, at 115 MHz with five kit
SRAMs. The requirements allow 3 or 4 Chien/Forney lanes, set by the parameter ``LANES``. The
block is built with ``LANES = 4``, because 3 lanes miss the cycle budget at depth 8 in the
worst case (see Cycle budget). The RTL stops at elaboration for any other value. Figures in
this document are for ``LANES = 4`` unless a table gives both.

The ports and registers are specified in *Kourou-RSD interface*. The Python reference model fixes
the decoding and retry rules bit for bit, and the rules it implements are all stated here.


Data flow
=========

A codeblock passes through four stages, each tied to one frame buffer role. The input writer
fills the buffer in the WRITE role. When the block closes, its buffer takes the DECODE role,
the syndrome unit reads it, and the solver and the Chien/Forney lanes correct it in place,
round after round. The output reader then sends the buffer in the READ role, and the buffer
becomes FREE. The three buffers rotate through the roles in the order WRITE, DECODE, READ,
FREE.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - input writer
     - Writes one byte a cycle into the WRITE buffer with a byte mask, samples the depth at the
       first byte of each block and closes the block after 255·I bytes or at TLAST.
   * - frame buffers
     - Three 512 x 32 single-port SRAMs, one block each, with a descriptor per buffer (depth,
       span, cap, round limit, length status, failure flags).
   * - syndrome unit
     - Reads the DECODE buffer one word (four symbols) a cycle and computes the 32 syndromes
       of each codeword.
   * - syndrome store
     - One 64 x 64 SRAM that keeps the original syndromes of two blocks, one half each.
   * - key-equation solver
     - Reformulated inversionless Berlekamp-Massey (RiBM) with erasures, one iteration a cycle.
   * - Chien/Forney lanes
     - ``LANES`` lanes that test ``LANES`` positions a cycle, form the error values and correct
       the buffer word by read-modify-write.
   * - retry controller
     - Decides success, runs the rounds, keeps the success mask, scans the error map for
       erasures and sweeps the map clear.
   * - error map
     - One 256 x 16 SRAM with a corrected flag and an erased flag per codeword and position.
   * - output reader
     - Reads the READ buffer in transmission order and drives the output stream.
   * - register port
     - Request/acknowledge slave on ``reg_clk`` for configuration, status and counters.


Codeblocks and codewords
========================

A codeblock of depth I (1, 2, 3, 4, 5 or 8) contains 255·I bytes in transmission order.
Byte k of the block (k = 0 to 255·I − 1) belongs to codeword c = k mod I at position
p = k div I.

Position 0 of a codeword is sent first and is the highest-degree coefficient of the received
word

.. math::

   r(x) = \sum_{p=0}^{254} r_p \, x^{254-p}

Positions 0 to 222 carry data and positions 223 to 254 carry parity (systematic code). The
symbols arrive derandomized and in the conventional basis, and there is no virtual fill.


Arithmetic
==========

Field and code
--------------

Symbols are elements of GF(2\ :sup:`8`) with the field polynomial
x\ :sup:`8` + x\ :sup:`7` + x\ :sup:`2` + x + 1 (0x187). The primitive element is
α = x = 0x02, and bit i of a byte is the coefficient of α\ :sup:`i`. The code uses
β = α\ :sup:`11`, which is primitive because gcd(11, 255) = 1.

The generator polynomial is

.. math::

   g(x) = \prod_{j=112}^{143} \left(x + \beta^{j}\right)

Syndromes and locators
----------------------

The 32 syndromes of a codeword are

.. math::

   S_i = r\left(\beta^{112+i}\right), \qquad i = 0, \dots, 31,
   \qquad S(x) = \sum_{i=0}^{31} S_i x^i

An error at position p has the locator X\ :sub:`p` = β\ :sup:`254−p`, and its Chien point
is X\ :sub:`p`\ :sup:`−1` = β\ :sup:`p+1`. The erasure locator of a set E of erased positions
is

.. math::

   \Gamma(x) = \prod_{p \in E} \left(1 + X_p x\right)

The degree of a polynomial is the index of its highest nonzero coefficient.


Storage layout
==============

.. list-table:: Memories
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - Macro
     - Use
     - Size (um)
     - Words x bits
     - Clock to DOUT, slow corner
   * - RM_IHPSG13_1P_512x32_c2_bm_bist (3)
     - frame buffers
     - 416.64 x 191.34
     - 512 x 32
     - 6.4 ns
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - syndrome store
     - 784.48 x 64.36
     - 64 x 64
     - 5.2 ns
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - error map
     - 236.80 x 118.78
     - 256 x 16
     - 5.0 ns

Each macro sits behind a wrapper. A request presented in cycle t is registered by the
wrapper's input register at edge t+1, the macro acts at edge t+2, and the read data is loaded
into the wrapper's capture register at edge t+3 and can be used in cycle t+3. All macro
inputs come straight from a wrapper register and DOUT goes straight into the capture
register. The BIST inputs are tied off and A_DLY is tied to 1.

Frame buffer
------------

Each codeword has a region of 64 words. Position p of codeword c is held at

* word address 64·c + (p div 4)
* byte lane p mod 4, where lane l occupies bits [8l+7:8l]

Word 63 of a region holds positions 252 to 254 in lanes 0 to 2. Lane 3 of word 63 is unused.
It never enters a syndrome, a correction or the output, and its content is undefined.

Syndrome store
--------------

Row 32·h + 4·c + q holds S\ :sub:`8q` to S\ :sub:`8q+7` of codeword c, with S\ :sub:`8q+i`
in bits [8i+7:8i] (q = 0 to 3). The half h is the parity of the block's sequence number,
counted over all blocks since the core reset, short blocks included. Half 0 belongs to the
first block after the reset.

Error map
---------

Row p (0 to 254) holds two flags for each codeword c of the block in DECODE:

* bit c, corrected[c], set where a successful decode of c changed the byte at position p
* bit 8+c, erased[c], set where position p is in the erasure set of c's latest scan

No decode writes row 255, and the sweep clears it with the others.


Decoding one codeword
=====================

Syndromes
---------

The syndrome unit reads the 64 words of a codeword in ascending address and runs 32
accumulators, one for each x\ :sub:`i` = β\ :sup:`112+i`, all starting at 0. Words 0 to 62
take a 4-symbol Horner step with constant multipliers:

.. math::

   S_i \leftarrow S_i x_i^4 + r_{4w} x_i^3 + r_{4w+1} x_i^2 + r_{4w+2} x_i + r_{4w+3}

Word 63 takes a 3-symbol step, which keeps the unused lane out of the syndromes:

.. math::

   S_i \leftarrow S_i x_i^3 + r_{252} x_i^2 + r_{253} x_i + r_{254}

The hardware reaches the same sums with one step shape. It feeds a zero symbol ahead of
position 0 and takes each word's last three lanes together with the previous word's lane 3,
so every step is a 4-symbol step and lane 3 of word 63 is never read. The leading zero adds
nothing to a Horner sum.

The four rows of the codeword are then written to the syndrome store. The original syndromes
stay there until the block's last round, and each attempt of a codeword starts from them.

Key-equation solver
-------------------

The solver loads the four syndrome rows, then takes the erasure positions in ascending order,
one a cycle, and then runs the BM iterations, one a cycle. Together the erasure steps and the
iterations make 32 steps. The loop of one iteration is one GF(2\ :sup:`8`) multiply,
add and select.

The solver is a 65-element RiBM array (δ and θ, indices 0 to 64). It is loaded with
δ = θ = S(x) + x\ :sup:`64`, γ = 1 and k = 0. Each erasure at position p multiplies δ by
(1 + X\ :sub:`p` x), drops the lowest coefficient and copies δ into θ. Each iteration
computes

.. math::

   \delta_i \leftarrow \gamma\,\delta_{i+1} + \delta_0\,\theta_i

and, when δ\ :sub:`0` ≠ 0 and k ≥ 0, loads θ\ :sub:`i` with the old δ\ :sub:`i+1`, sets
γ = δ\ :sub:`0` and k = −k − 1. Otherwise θ is kept and k is incremented. After the 32 steps
the solver reports:

* the locator Λ, coefficients δ\ :sub:`32` to δ\ :sub:`64` (33 coefficients, erasures included)
* the evaluator Ω\ :sub:`h`, coefficients δ\ :sub:`0` to δ\ :sub:`31`
* the degree of Λ
* the length L = (32 + e − k) / 2, which counts the erasures
* the erasure count e

The evaluator is the high part of the key-equation product,

.. math::

   \Lambda(x) S(x) = \Omega(x) + x^{32}\,\Omega_h(x)

The reference model also implements plain Berlekamp-Massey with erasures. It starts from
Λ = B = Γ and L = e and runs r = e to 31 with the discrepancy
Δ = Σ\ :sub:`j` Λ\ :sub:`j` S\ :sub:`r−j`. When Δ ≠ 0 and 2L ≤ r + e, L becomes
r + 1 + e − L. Both forms must give the same locator up to a nonzero factor, the same L and
the same error values. The model's tests check that they agree, and the RTL solver is checked
against the model.

Chien search
------------

A correction pass tests all positions of one codeword. At step m, lane l tests position
p = LANES·m + l by evaluating Λ, its odd part Λ\ :sub:`odd` (the terms of odd degree) and
Ω\ :sub:`h` at the Chien point P = β\ :sup:`p+1`. Position p is a root when Λ(P) = 0.

At ``LANES = 4`` a pass has 64 steps and step m covers word 64·c + m alone. Lane 3 at step 63
would test position 255, whose point β\ :sup:`256` = β\ :sup:`1` is an alias of position 0.
That lane is masked there for the root flag, the write and the map flag. At ``LANES = 3`` a
pass has 85 steps.

Forney error values
-------------------

The error value at a root p with Chien point P is

.. math::

   Y_p = P^{144}\,\frac{\Omega_h(P)}{\Lambda_{odd}(P)}

The position factor P\ :sup:`144` = X\ :sub:`p`\ :sup:`−(112+32)` follows from the evaluator.
The key-equation product expands to

.. math::

   \Lambda(x) S(x) = \sum_{k} Y_k X_k^{112} \left(1 + (X_k x)^{32}\right)
   \prod_{j \ne k} (1 + X_j x)

over the errata positions k. Hence Ω\ :sub:`h`\ (X\ :sub:`k`\ :sup:`−1`) carries the
factor X\ :sub:`k`\ :sup:`112+32`, and Λ\ :sub:`odd`\ (X\ :sub:`k`\ :sup:`−1`) equals
Π\ :sub:`j≠k` (1 + X\ :sub:`j` X\ :sub:`k`\ :sup:`−1`). The array shifts δ once for each
erasure step and once for each iteration, 32 times in all. Its evaluator is therefore the same
high part with or without erasures, and the factor holds for erasures as well as for errors.
Λ and Ω\ :sub:`h` carry the same scale factor, which cancels. With the low evaluator Ω of the
plain BM form the factor is P\ :sup:`112`.

The plain form's values equal the RiBM form's at every root of Λ, also for results that
fail, because Ω(P) = P\ :sup:`32` Ω\ :sub:`h`\ (P) there. At ``LANES = 4`` the factor of lane
l at step m is β\ :sup:`144(4m+l+1)`, which advances by β\ :sup:`576` = α\ :sup:`216` a step.

A root whose odd-part value is 0 gets the error value 0. An erased position whose error value
is 0 is a root but its byte is not changed.

Decode success
--------------

A decode succeeds when all three of these hold:

* the number of roots in positions 0 to 254 equals the degree of Λ
* the degree of Λ equals L
* 2L − e ≤ 32, that is 2·(errors) + (erasures) ≤ 32

A result with L = 0 (all syndromes zero) succeeds without changing a byte.

Note that the test can only reject what the syndromes left after the erasures can show. With
e erasures, 32 − e syndromes remain for finding errors, and with 32 erasures none remain: the
decode then always succeeds and fills the erased bytes so that the word is a codeword, even
when other bytes are in error. An erasure cap below 32 keeps some detection in every retry.

Correction and restore passes
-----------------------------

The lanes write corrections during the Chien pass, before success is known. In a correction
pass each root with a nonzero error value has that value XORed into its byte, and at depth
greater than 1 the lanes set corrected[c] in that position's map row. The corrections of one
step are merged into one read-modify-write of the word.

When the decode then fails, a restore pass runs at once. It uses the same locator and evaluator,
which the lanes keep in their coefficient bank, applies the same XOR at the same roots and
clears the corrected[c] flags that the correction pass set. The buffer and the map are then as
they were before the attempt. A failed codeword thus leaves the block as received, and the map
holds only the corrections of successful decodes. The erased flags are not touched by either
pass.

Map flag writes pass through a queue of ``LANES`` entries. When the queue cannot take a step's
flags, the Chien pass is held before it registers that step's root flags. A step whose read
would meet an earlier step's write on the buffer port is held in the same place. Neither hold
falls inside the correction latency.


Rounds and retries
==================

The reference model fixes these rules bit for bit. They decide which codewords are attempted,
with which erasures, and so which bytes the block carries out and which failure flags it
raises.

Round 1
-------

Round 1 decodes all codewords errors-only, in ascending c. The success mask then holds the
codewords that succeeded.

Later rounds
------------

Round r > 1 uses the mask M of codewords that had succeeded when the round started. Successes
within the round join the mask only for the next round. The neighbours of codeword c are

.. math::

   N(c) = \{ (c + d) \,\mathrm{mod}\, I \; : \; 1 \le |d| \le \text{span} \} \setminus \{c\}

Each codeword c that has not succeeded is handled as follows. The rules are stated in
ascending c, which is the model's order. Because every step of the round reads only the mask
from the round's start and each codeword's own map bits, the order in which the hardware
takes the codewords of one round is free and does not change the data, the flags or the
counters. The decode control takes each codeword as soon as it and its neighbours have been
decided in the previous round.

1. Skip rule. saved[c] is the mask from which c's current erasure set was computed (empty after
   round 1). When M ∩ N(c) is a subset of saved[c], no neighbour can have changed the set, and
   c is neither scanned nor attempted in this round.
2. Scan. Otherwise position p (0 to 254) is erased when some codeword c' in M has corrected[c']
   set at a position p' with \|k' − k\| ≤ span, where k = p·I + c and k' = p'·I + c'. An index
   k' outside 0 to 255·I − 1 has no byte. Of the erased positions, the lowest ``cap`` are kept
   and the rest are dropped. saved[c] becomes M.
3. Set-equal rule. When the new set equals c's previous set (the set in erased[c], empty after
   round 1), c is not attempted, because it would fail the same way.
4. Attempt. Otherwise c is decoded with the new set as erasures, and erased[c] is rewritten
   where its bits change.

Rounds stop after a round that adds no success, after a round that leaves no codeword failed,
or after round r when r equals the round limit. The round limit counts round 1, and a limit
of 1 gives errors-only decoding. A codeword that has not succeeded when the rounds stop is
flagged failed in TUSER.

Depth 1
-------

At depth 1 the neighbour set is empty and only round 1 can run. No map flag is written and no
sweep runs at depth 1.

Map sweep
---------

The error map is swept clear after a core reset and after the last round of each block of
depth greater than 1. The sweep clears one row a cycle. After a core reset it clears all 256
rows. After a block it may skip a group of 8 rows that no write has touched since the last
sweep, so it takes at most 256 cycles. No Chien pass of the next block starts before the sweep
ends.

Two blocks in DECODE
--------------------

A syndrome half is busy from its block's first syndrome write until the block's last round ends.
The sweep does not use the syndrome store. A closed block starts its syndrome reads only when a
half is free, which keeps at most two blocks in DECODE. The solver and the lanes take work only
from the older of the two. The newer block's syndromes can be computed into the other half
meanwhile, but its solver work starts only after the older block's last round and sweep. The
frame buffer ports are not shared between the two, because each block has a buffer of its own.

Buffer port use
---------------

Each frame buffer has one port, used by the unit that owns its role. In DECODE, corrections
have priority, and the syndrome unit is held for any cycle in which the lanes use the port of
the same buffer. The error map port serves the lanes' flag writes first, then the scan, then
the sweep.


Correction latency
==================

The correction latency runs from the clock edge that registers a lane's root flag (edge 0) to
the edge at which the frame buffer latches the corrected word. It is 8 cycles against the
specification's limit of 10, and it is the same for all lanes and codewords.

.. list-table:: Correction pipeline
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - root flag registered
   * - 1
     - inverse of the odd-part value
   * - 2
     - evaluator product
   * - 3
     - position factor, read request registered
   * - 4
     - wrapper input register
   * - 5
     - SRAM read
   * - 6
     - capture register
   * - 7
     - XOR merge into the wrapper input register
   * - 8
     - SRAM write

At ``LANES = 4`` step m reads at edge 5+m and writes at edge 8+m, and a step three steps later
would read in the cycle of that write. Such a step is held before its root flags are
registered. Port contention thus delays the pass but not the latency. The lanes time each
correction and report the largest value of each lane in the LANE_LATENCY register.

At ``LANES = 3`` a step can touch two words and two steps can touch one word. Equal latency
then needs a second read-modify-write slot and forwarding from a pending write to a read of
the same word. ``LANES = 4`` needs neither, which is one reason it is built.


Cycle budget
============

At depth 8 a block arrives every 2,040 cycles. The requirement is one byte a cycle at that
depth with two codeword retries in each block. A block leaves DECODE when its last round
ends, and its map sweep then runs while it is sent. With three buffers the pace holds when
two conditions are met:

* each block leaves DECODE within 2,040 cycles of entering it, to free its buffer in time for
  the block after next
* each block's sweep ends within 2,112 cycles of its entering DECODE, because the next block
  enters 2,040 cycles later and its first codeword's syndromes are ready 72 cycles after that

The budget below is derived, not measured. It rests on these unit timings, counted from the
block entering DECODE:

* syndromes of codeword c are stored at 64·(c+1) + 8, plus one cycle for each buffer cycle
  that corrections of the same block take before then
* the solver takes about 40 cycles from its first row read to its result (4 row reads,
  3 cycles of read latency, 32 steps and the hand-over)
* a pass takes its steps (64, or 85 at ``LANES = 3``) plus about 12 cycles for the evaluation
  stages, the 8-cycle correction pipeline and the end of the pass, and a restore pass takes
  as long
* a failed pass is followed at once by its restore pass, because the lanes keep one
  coefficient bank
* a scan takes 256 map cycles, plus up to 64 erased-bit writes
* the sweep takes 256 map cycles
* the solver works one codeword ahead of the lanes
* the scans of a round start when the previous round has ended

In the case budgeted, codewords 0 and 4 fail round 1, which gives two retries. In the normal
case both succeed in round 2. In the worst case only codeword 0 does, codeword 4 is
restored, and round 3 settles codeword 4 by the skip rule without a scan. Each range runs from
no erased-bit writes to 64 of them in each scan.

.. list-table:: Derived cycle budget, depth 8, two codewords failing round 1
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - LANES = 4
     - LANES = 3
   * - syndromes of codeword 7 stored
     - 520 to 744
     - 520 to 744
   * - round 1 ends (8 passes and 2 restores from cycle 112)
     - 872
     - 1,082
   * - normal case: round 2 ends (2 scans, 2 attempts), block leaves DECODE
     - 1,500 to 1,628
     - 1,731 to 1,859
   * - normal case: sweep ends
     - 1,756 to 1,884
     - 1,987 to 2,115
   * - worst case: round 3 ends, block leaves DECODE
     - 1,576 to 1,704
     - 1,828 to 1,956
   * - worst case: sweep ends
     - 1,832 to 1,960
     - 2,084 to 2,212

Port holds add at most one cycle for each word a pass touches, that is at most 16 for a
round-1 pass of a decodable codeword and 32 for a pass with erasures. The lanes are the
bottleneck at both lane counts, and the syndrome stalls are hidden behind them.

The decode control in fact starts a codeword's scan as soon as that codeword and its
neighbours are decided, and the sweep skips untouched rows. Both only shorten the schedule, so
the figures are upper bounds for this case.

The sweep condition binds at both lane counts, and it decides the lane count. At
``LANES = 3`` the worst-case sweep ends at 2,084 to 2,212 cycles against the 2,112 allowed,
a miss of up to 100 cycles when the scans write erased bits, before any port hold is counted.
Its normal case ends at 1,987 to 2,115, which leaves 125 cycles for holds without erased-bit
writes and misses by 3 with 64 of them. At ``LANES = 4`` the worst-case sweep ends at 1,832 to
1,960 and leaves 152 to 280 cycles for holds (228 to 356 in the normal case). ``LANES = 4``
is therefore the chosen value within the requirements' 3 or 4 lanes, not a miss of them.
Three lanes were not synthesized. They would save about a quarter of the lanes' 10,363 cells
(*Trial synthesis of the full-size RTL*), which does not weigh against a missed pace. The
workload run measures cycles and retries per codeblock, and the review run covers the worst
case.

Output pace
-----------

Decode times differ from block to block, because the number of failed codewords, restores and
rounds differs. If the output reader started each block as soon as its decode ended, that
spread would reach the output as gaps between blocks, although the average pace still held.
The buffer manager therefore releases a block to the output reader no earlier than a fixed
wait after the block closed: 255·I − 256 cycles (1,784 at depth 8, 764 at depth 4, none at
depth 1). A block whose decode ends later is released when its decode ends. The output reader
offers a released block's first byte a fixed number of cycles after the release, so that a
block released at its fixed wait can first be transferred at the (255·I − 251)th ``clk`` edge
after the edge that transfers its last input byte. Once started, a block is sent at one byte a
cycle while ``m_axis_tready`` is high. At sustained
input every block at depth 8 that decodes within 1,784 cycles of closing is sent exactly 2,040
cycles after the one before, and its buffer is free again 250 cycles before it is needed.

At depth 1 a block arrives every 255 cycles and no sweep runs. A codeword that succeeds leaves
DECODE at about 188 cycles plus its holds. A codeword that fails takes a correction pass and a
restore pass and leaves at about 264. A stream in which each depth-1 block fails is thus
slowed by about 9 cycles a block. The requirement sets the pace at depth 8 only. Depths 2 to 5
leave ample room.


Resets
======

Each domain has a reset of its own, ``rst_n`` for the core (``clk``) and ``reg_rst_n`` for the
register port (``reg_clk``). Both are active low, asserted asynchronously and released through
a two-stage synchronizer in their domain. ``scan_mode`` = 1 bypasses the synchronizers.
Each domain sees the other's reset state through a synchronizer, and either reset clears both
ends of all handshakes between the domains. A handshake signal that a reset clears passes
through a different synchronizer from the reset itself and can arrive one cycle earlier. The
register port therefore confirms a read acknowledge one cycle later, while the core is still
seen out of reset, and a cleared toggle is never taken for an acknowledge. In the same way the
core loads the configuration word a cycle after a request edge arrives, only if the request
has held and the register port is still seen out of reset, so a cleared request is never
taken for a new one. The register port loads that word only at the edge that toggles the
request, from a load enable held in a flop of its own, which its reset can only clear. A reset
asserted at any other time leaves the word as it is, and one that meets that edge clears the
request in step with the reset that the core sees, so the core never loads a word that the
register port did not send.

The counter read's holding register crosses the other way and is guarded in the same way. A
core reset clears the synchronized read request, the read acknowledge and ``register_active``
in no set order, so a comparison of them can rise as the reset asserts. The core therefore
loads the holding register a cycle after a request edge arrives, from a load enable held in a
flop of its own, which the core reset can only clear, and the edge that loads it also toggles
the acknowledge. The holding register has no reset and changes at no other edge, so a read
that the register port returns after the assertion returns the value that the core captured.
Release 1.0 has none of these guards (*Kourou-RSD interface*, Requests that meet).

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` come from flops cleared by the
synchronized reset of their domain. No port therefore accepts a transfer while the logic
behind it is in reset.

Minimum length
--------------

Either reset must be held asserted for at least 4 ``reg_clk`` cycles (80 ns). That covers at
least three edges of the 20 ns ``reg_clk`` and about nine of ``clk``. The register port's
synchronizer is then sure to see a core reset, and the core to see a register-port reset.
Assertion clears the control state, pipelines and handshake ends of its domain at once. The two
resets can be asserted and released in any order.

Core reset alone
----------------

* All blocks in flight are lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, and a
  block being sent stops without TLAST.
* The counters and LANE_LATENCY clear, the block sequence restarts at half 0 and the error map
  is swept.
* The register port keeps CONFIG and sends it to the core again when it sees the core leave
  reset. ``s_axis_tready`` stays low until the core has loaded that word.
* Core-state reads are held with ``reg_ack`` low while the core is in reset, and STATUS bit 0
  is 1.

Register-port reset alone
-------------------------

* CONFIG returns to its reset value, and the register port sends it to the core after the
  release. Until the core loads it, the core keeps its previous configuration: the word it
  loaded last, or the word in transfer if the reset came after the core took it.
* Blocks already sampled keep their configuration, and the streams are not disturbed.
* The counters are kept.

Both resets
-----------

All blocks are lost, the counters clear, CONFIG returns to its reset value, and the map is
swept. ``s_axis_tready`` rises once the core has loaded the reset configuration, whichever
reset is released first.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``func``
     - 8.695 ns (115 MHz)
     - 0.261 ns (3%)
     - 0.05 ns
   * - ``reg_clk``
     - ``func``
     - 20 ns (50 MHz)
     - 0.6 ns (3%)
     - 0.05 ns
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 40 ns (25 MHz)
     - 1.2 ns (3%)
     - 0.05 ns

``clk`` comes from the chip PLL and is met at the slow corner (1.08 V, 125 C). ``reg_clk`` is
asynchronous to it. Timing is signed off in both modes at the slow and fast corners with 5%
OCV.

In ``func`` the two clocks are asynchronous. Only synchronizer inputs and held words cross
between them. The configuration word is held before its request toggles, and the counter
holding register is loaded before its acknowledge toggles. Paths between the clocks are
therefore bounded by a maximum delay of one ``clk`` period (8.695 ns) in both directions, with
no hold check, rather than cut. A held word has then settled before the synchronized toggle can
select it. The reset pins are bounded in the same way, because they are asserted
asynchronously and released through synchronizers. In ``shift`` the tester drives both clock
pins from one source, so the two clocks are timed as related clocks and a chain may pass from
one to the other.

Clock tree
----------

The ``clk`` tree is built from its sinks, which fall into the branches of the table. The 19
clock gates of the RTL each reach registers over much of the core, so each gate is copied for
every region of at most 300 um of its registers, on the same enable and test enable, and each
copy is placed at the centroid of its registers. The tree builder then balances the 74 gate
copies against the ungated registers as one tree, with subtrees of the same depth below each.

.. list-table:: Branches of the clk tree
   :header-rows: 1
   :widths: 46 18 36

   * - Branch
     - Sinks
     - Copies of the gate
   * - ungated registers
     - 2,044
     -
   * - lane front gate (``lanes.front_clk``)
     - 622
     - 14
   * - lane back gate (``lanes.back_clk``)
     - 497
     - 10
   * - solver control gate (``solver.control_clk``)
     - 259
     - 16
   * - 16 solver group gates (delta and theta of groups 0 to 7)
     - 64 or 72 each
     - 2 or 3 each
   * - SRAM clock pins
     - 5
     - SRAM clock branch

The builder balances the branches only coarsely, so the leaves are then trimmed. The target is
the 98th percentile of the latest register arrival of every leaf at the slow corner. A leaf
buffer that drives only registers and arrives early is first weakened from sg13g2_buf_8 to
sg13g2_buf_4, and then gets one sg13g2_buf_2 in front of it per round while its latest register
stays at or below the target. Registers that the builder left on a branch net get a leaf buffer
of their own. The builder's dummy loads are not used, because trimming evens out the arrivals
directly. The registers' arrivals of ``clk`` must then lie within 0.35 ns of each other at the
slow corner, which ``make clock-tree`` checks on the routed block.

The ``reg_clk`` tree is small, and a chain of sg13g2_buf_8 at its root brings its registers level
with the ``clk`` registers. The chain is needed in ``shift``. The kit's scan flop times D against
its clock whatever SE holds, so timing sign-off times the functional crossings for hold in that
mode, from the ``reg_clk`` request toggles and the held configuration word into the ``clk``
synchronizers and ``config_cap``, and from the ``clk`` acknowledge toggles into the ``reg_clk``
synchronizers. Without the chain, ``reg_clk`` would arrive about 1.65 ns early and those paths
would miss hold by up to 1.55 ns at the fast corner. The lockup latch covers the scan chain
alone.

SRAM clock branch
-----------------

The SRAM inputs need much hold and little setup (the kit views give setup times below zero), so
the macro clock pins are driven from a branch of the clock tree that arrives before the
register leaves. The lead L is the registers' mean arrival of ``clk`` minus the arrival at an
SRAM clock pin. A larger L helps hold at the macro inputs and the read setup from A_DOUT, and it
costs setup at the macro inputs and hold at the capture registers.

Each bound below is the worst pin of the five macros. The Liberty figure is the kit's table at
the clock and data slews of the final layout (clock pins 45 to 58 ps at the slow corner and 20
to 24 ps at the fast corner, data pins 40 to 370 ps). The data figure is the measured path with
extracted wires and the 5% derate, from the clock pin of the launching register or macro. It
counts the wire and any buffer that repair left on the path. The clock figure is the derated
clock skew of the two pins less the reconvergence credit, taken apart from L. Both clock
uncertainties of the Clocks table are added.

.. list-table:: Lead bounds
   :header-rows: 1
   :widths: 30 10 30 15 15

   * - Check
     - Corner
     - Worst pin, Liberty / data / clock (ns)
     - Bound
     - At the slow lead
   * - hold at the macro inputs
     - slow
     - syndrome store A_DIN[1], 0.941 / 0.333 / −0.177
     - L ≥ 0.48 ns
     - L ≥ 0.48 ns
   * - hold at the macro inputs
     - fast
     - frame buffer 2 A_ADDR[2], 0.269 / 0.166 / 0.095
     - L ≥ 0.25 ns
     - L ≥ 0.63 ns
   * - hold at the capture registers
     - fast
     - syndrome store A_DOUT[51], −0.094 / 1.767 / 0.217
     - L ≤ 1.59 ns
     - L ≤ 3.58 ns
   * - hold at the capture registers
     - slow
     - error map A_DOUT[8], −0.229 / 4.678 / 0.426
     - L ≤ 4.43 ns
     - L ≤ 4.43 ns
   * - setup at the macro inputs
     - slow
     - frame buffer 0 A_MEN, 0.508 / 0.986 / 0.524
     - L ≤ 6.42 ns
     - L ≤ 6.42 ns
   * - setup at the capture registers
     - slow
     - frame buffer 2 A_DOUT[0], 0.355 / 7.212 / −0.112
     - L ≥ −0.98 ns
     - L ≥ −0.98 ns

The hold bound at the macro inputs takes no hold buffer. Both binding pins are driven straight
from their wrapper register (sg13g2_sdfrbpq_1) with no cell between, so the bound holds with
the register's clock-to-Q and its wire alone. Hold buffers on other pins only add margin. The
read path passes at most two repair buffers between A_DOUT and its capture register, and these
are counted in the data figure.

The clock tree check judges L at the slow corner only, so each fast bound is carried to the
slow lead by the macro's own ratio of fast to slow lead in the final layout (0.40 to 0.45). The
window of the slow lead is therefore 0.63 to 3.58 ns. Its low end is set by hold at the frame
buffer inputs at the fast corner and its high end by hold at the syndrome store's capture
registers at the fast corner. At the fast corner alone the window is 0.25 to 1.59 ns.

The clock tree stage should aim each SRAM clock pin at a lead of 1.0 ns at the slow corner.
That is 0.37 ns over the low end, which covers the spread that repair and routing give the
routed lead (0.2 ns in the final layout) and the rise of the macro hold times as the clock pin
slew grows toward its 150 ps limit (0.11 ns more hold on the frame buffer address at the fast
corner if that pin saw 150 ps there). The far larger room above the target is left unused,
because a longer lead needs an earlier tap of the tree and gains nothing that timing needs.

The clock tree check holds the routed lead of every SRAM clock pin to 0.63 to 3.58 ns at the
slow corner. Timing sign-off still judges every path to and from the macros.

Port budgets and limits
-----------------------

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``m_axis_tready``
     - ``clk``
     - 3.5 ns (40%)
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``s_axis_tready``
     - ``clk``
     -
     - 3.9 ns (45%)
   * - ``reg_*``
     - ``reg_clk``
     - 10 ns (50%)
     - 10 ns (50%)
   * - all ports in ``shift``
     - both
     - 16 ns
     - 18 ns

Each budget has a minimum of 0. Inputs are driven by sg13g2_buf_2 (sg13g2_buf_8 on ``clk``
and ``reg_clk``), and each output drives 10 fF. Signal nets have a fanout of at most 20 and a
transition of at most 1.2 ns. The Liberty limit of a fanout of 8 binds the clock tree and the
netlist.

Scan
----

In ``shift`` both clock pins run at 25 MHz from the tester, ``scan_mode`` is 1 and ``scan_en``
is 1. The block has full scan in eight chains whose lengths differ by at most ten flops, 568 or
569 flops each for the 4,545 flops of the signed-off netlist. The ``reg_clk`` flops sit at the head
of one chain, with a lockup latch (sg13g2_dllrq_1) where that chain passes to ``clk``. No chain
ends on the first stage of a synchronizer. The clock gates (sg13g2_slgcp_1) of the lanes and the
solver take ``scan_en`` on their test enable. The chains are stitched after placement. The RTL
therefore ties ``scan_out`` low and leaves ``scan_in`` unread.


Floorplan
=========

Area and outline
----------------

Utilization is (standard cells + macros) over (core − keep-out), and the target is 54%. The
die is 1.4 times as wide as it is high. The keep-out is a quarter of the die's width by a third
of its height, so it grows with the outline. The core keeps 32 sites (15.36 um) to the die edge
on the east and west and 4 rows (15.12 um) on the north and south. The die is grown until the
utilization is 54%, and the core is then rounded to whole sites and rows. The outline is set
from the first synthesis and is not changed afterwards.

The planned size of the standard cells is that of the first full-size synthesis at
``LANES = 4`` (*Trial synthesis of the full-size RTL*), 46,318 cells with 4,512 flops in
0.677 mm². It replaces the early estimate, made before design, of about 32,000 cells and 3,600
flops in 0.49 mm². Most of the difference is the solver, whose 65-element RiBM array takes
about 22,300 cells with its 129 general multipliers. Erasures need that many elements, because
the locator can then reach degree 32. No logic was added or removed when the plan was
corrected. The synthesis of the signed-off netlist gives 46,523 cells, because every
flop now keeps its RTL name (*Sign-off of the frozen RTL*, Register names and the rtl check).
The table derives the outline from both areas, and the block is built to the planned size. The
synthesis area is taken before placement adds buffers. The outline is held at 1.4:1 to whole
sites and rows, so the utilization of the built outline lands at 54.1% rather than exactly on
the target.

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Early estimate
     - First synthesis
     - Derivation
   * - standard cells
     - 0.490 mm²
     - 0.677 mm²
     -
   * - macros
     - 0.318 mm²
     - 0.318 mm²
     - 3 x 416.64 x 191.34 + 784.48 x 64.36 + 236.80 x 118.78 um
   * - core less keep-out
     - 1.496 mm²
     - 1.839 mm²
     - (cells + macros) / 0.54, to whole sites and rows
   * - die
     - 1,546.08 x 1,103.76 um
     - 1,711.20 x 1,220.94 um (2.089 mm²)
     - 1.40:1
   * - core
     - 1,515.36 x 1,073.52 um
     - 1,680.48 x 1,190.70 um (2.001 mm²)
     - 3,501 sites by 315 rows
   * - keep-out, die corner
     - 386.40 x 366.66 um
     - 427.68 x 408.24 um
     - quarter width, third height
   * - keep-out inside the core
     - 0.130 mm²
     - 0.162 mm²
     - 412.32 x 393.12 um
   * - utilization
     - 54.0%
     - 54.1%
     -
   * - cell density outside macros and keep-out
     - 41.6%
     - 44.5%
     -

The die's lower-left corner is the origin. The core starts at (15.36, 15.12) um, and the keep-out
covers x from 1,283.52 um and y from 812.70 um up to the die's corner.

Keep-out
--------

The north-east corner of the die is kept for the chip PLL and its guard ring. It runs to the
die edge and is a placement, routing and power-grid blockage on every layer, and nothing of
the block enters it.

Macros
------

The macros' signal pins lie on one long edge on Metal2, at the south edge in the LEF's own
orientation. The three frame buffers stand in a row on the south edge of the core, from its
west corner, with 60 um channels between them and their pins facing north (orientation MX).
The row is 3 x 416.64 + 2 x 60 = 1,369.92 um long. The logic that all three roles share
(wrapper registers, role multiplexers, capture registers) sits directly above each pin edge.

The syndrome store lies on the north edge of the core from its west corner, and the error map
lies on the north edge 60 um east of it. Both have their pins facing south (orientation R0).
The error map must end at least 20 um west of the keep-out.

Each macro has a hard halo of 5 um. A strip of 20 um in front of each pin edge is held at half
density, to leave room for the hold buffers that the SRAM inputs need.

.. list-table:: Macro placement (die coordinates of the lower-left corner, first synthesis)
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - Macro
     - x, y (um)
     - Orientation
     - Pins face
     - Height (um)
   * - frame buffer 0
     - 15.36, 15.12
     - MX
     - north
     - 191.34
   * - frame buffer 1
     - 492.00, 15.12
     - MX
     - north
     - 191.34
   * - frame buffer 2
     - 968.64, 15.12
     - MX
     - north
     - 191.34
   * - syndrome store
     - 15.36, 1,141.46
     - R0
     - south
     - 64.36
   * - error map
     - 859.68, 1,087.04
     - R0
     - south
     - 118.78

With this outline the error map ends 183.7 um west of the keep-out (63.2 um with the early
estimate), and 306.2 um of the core's south edge lie east of the third frame buffer. There are
about 935 um of rows between the frame buffers and the syndrome store and 881 um under the
error map. The keep-out reaches down to 812.70 um.

Units
-----

The syndrome unit sits above the middle frame buffer and the solver under the syndrome store.
The lanes sit between the solver and the frame buffers, with the locator and evaluator
registers at their centre, at equal distance from all lanes. The retry controller sits
under the error map. The input writer is on the west side at the input pins, the output
reader on the east side below the keep-out at the output pins, and the register port in the
south-east corner east of the third frame buffer.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 20 60 20

   * - Edge
     - Ports
     - Pins
   * - west
     - input stream, at the middle of the edge
     - 11
   * - east
     - output stream, at the middle of the part below the keep-out
     - 19
   * - south
     - register port with ``reg_clk`` and ``reg_rst_n``, east of the third frame buffer
     - 77
   * - south
     - ``rst_n``, ``scan_en``, ``scan_mode`` and ``scan_in`` in the first channel between the
       frame buffers, ``scan_out`` in the second
     - 19
   * - north
     - ``clk``, just west of the keep-out
     - 1

``clk`` enters on the north edge next to the keep-out, because the PLL that drives it sits
there. Pins on the east and west edges are on Metal3 and pins on the north and south edges on
Metal2. The 77 register-port pins have about 290 um of the south edge east of the third
frame buffer, a pitch of about 3.8 um.

Power grid
----------

The kit's preferred directions are horizontal for Metal1, Metal3, Metal5 and TopMetal2 and
vertical for Metal2, Metal4 and TopMetal1. The grid follows them:

* the standard-cell rows use the Metal1 rails (0.44 um)
* vertical TopMetal1 straps (4 um wide, a VDD and VSS pair every 60 um), joined to the rails
  by via stacks, carry the block's supply pins and cross the chip's horizontal TopMetal2
* each SRAM has a macro grid of horizontal Metal5 stripes (2 um wide, 12 um pitch) across its
  upright Metal4 supply pins, tied to the TopMetal1 straps, with a stripe in every VDD and
  VDDARRAY band, and VDDARRAY joins VDD
* TopMetal2 is left to the chip grid, and no part of the grid enters the keep-out

The 12 um pitch is below the 18 um that the syndrome store's narrowest band allows. The flow
checks that each Metal4 supply pin of each SRAM meets a Metal5 stripe of its net.

The static IR drop of the block must stay within 3% of the supply on each rail, from its
TopMetal1 pins to the cells, with the LEF's DC current limits met.

Routing
-------

Signals and clocks route on Metal2 to Metal5. TopMetal1 carries only the supply straps, and
the block does not use TopMetal2.


130 MHz grade
=============

The 130 MHz grade carries a 1 Gbit/s coded downlink, which needs 125 MHz at one byte a cycle.
It has the function of release 1.1, taken from the same patched sources, and is built afresh
from synthesis by the same stage scripts and constraint files with its own period and stream
budgets. It takes the place of the 115 MHz block on the chip, so the outline, pin shapes and
order, keep-out and supply straps are those of 1.0, and the module and the LEF macro keep the
name ``kourou_rsd``. Its sign-off configuration is ``signoff/kourou_rsd_130.toml``.

.. list-table:: Budgets of the two grades
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 115 MHz (1.0, 1.1)
     - 130 MHz grade
   * - ``clk`` period, setup uncertainty (3%)
     - 8.695 ns, 0.261 ns
     - 7.692 ns, 0.231 ns
   * - hold uncertainty, OCV
     - 0.05 ns, 5%
     - 0.05 ns, 5%
   * - stream inputs and ``m_axis_tready`` (40%)
     - 3.5 ns
     - 3.077 ns
   * - stream outputs and ``s_axis_tready`` (45%)
     - 3.9 ns
     - 3.462 ns
   * - register port, ``reg_clk`` at 50 MHz
     - 10 ns each way
     - 10 ns each way
   * - ``shift`` at 25 MHz, every port
     - 16 ns in, 18 ns out
     - 16 ns in, 18 ns out
   * - bound on the resets and the crossings between the clocks
     - 8.695 ns
     - 7.692 ns
   * - ``clk`` register spread at the slow corner
     - at most 0.35 ns
     - at most 0.30 ns (4% of the period)
   * - cycles per codeblock, retries, correction latency
     - 2,040, 2, at most 10 cycles
     - the same, in cycles

Make passes the period, the setup uncertainty and the stream budgets to every stage and check
through the environment (``CLK_PERIOD_NS``, ``CLK_SETUP_NS``, ``STREAM_INPUT_NS`` and
``STREAM_OUTPUT_NS``), and the sign-off configuration gives them to the constraint files as
mode variables. Without them the constraints hold the 115 MHz values, so the 1.0 build is not
changed.

Margins
-------

A register-to-register path of the 1.0 layout loses 1.003 ns of period and gains 0.030 ns of
uncertainty, so any path under +0.97 ns in 1.0 would fail as it stands. The stream budgets
scale with the period, and an input path keeps 60% of the period less the uncertainty for its
logic. The grade is therefore synthesized, placed, clocked and repaired for 7.692 ns, and
nothing of the 1.0 layout is reused but its floorplan script and its pins. The expected limits
were the solver loop and the coefficient and enable fanout to the lanes. On the grade's layout
the worst setup path at the slow corner is the stream input ``s_axis_tvalid`` into the block
buffer's control registers, as the plan expected for the input budget, and no RTL change was
needed.

Each data input of the grade drives one buffer beside its pin. On the grade's first layout,
placement repair had put the only load of ``s_axis_tvalid`` and of ``s_axis_tlast``, a wire
repeater, about 750 um from the pins, so the pins carried 0.15 and 0.09 pF of wire (1.0:
0.006 pF on ``s_axis_tvalid``), and the slow model's setup arc of ``s_axis_tvalid`` read 21 ps
below flat timing. The stitch stage therefore buffers, for the grade only (``PIN_BUFFERS=1``), every data
input whose loads lie more than 50 um from its pin. The 115 MHz releases are built without this
step, so their layouts are not changed. The buffers take the driver's share out of the model's
error on ``s_axis_tvalid``. The rest came from the delay file from which the models are written,
which held the non-unate select arc of a mux on that path with one input edge's delay for both.
The grade's views therefore write each non-unate arc by input edge (``MODEL_EDGE_ARCS=1``),
which the released views do not (*Kourou-RSD integration notes*, 130 MHz grade views).

The grade keeps the 1.0 outline, which 54% sized for 1.0's synthesis. Its own starting
utilization is reported against 54% but not held to the one-point band, and the final
utilization stays at most 70%. The cell count at synthesis is held to at most 64,000 and
reported beside 1.0's 46,523.

SRAM leads of the grade
-----------------------

The lead window is set by hold, which the period does not move. The setup bounds move with
the period. The frame buffer read needs a lead of at least 0.0 ns instead of −0.98 ns, and the
macro inputs allow about 5.3 ns. The lead aim stays at 1.0 ns at the slow corner, with the lead
defined as in SRAM clock branch. ``make grade-window`` derives the window again on the grade's
routed layout and holds the routed leads to it.

.. list-table:: Lead window on the grade's layout, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Bound
     - Binding pin
     - Lead
   * - hold at the macro inputs, slow corner
     - syndrome store A_DIN[18]
     - L ≥ 0.78 ns
   * - hold at the macro inputs, fast corner, carried to the slow lead
     - syndrome store A_DIN[18]
     - L ≥ 0.82 ns
   * - hold at the capture registers, fast corner, carried to the slow lead
     - error map A_DOUT[8]
     - L ≤ 4.01 ns
   * - read setup at the capture registers, slow corner
     - frame buffer 2 A_DOUT[31]
     - L ≥ 0.01 ns
   * - setup at the macro inputs, slow corner
     - frame buffer 0 A_MEN
     - L ≤ 5.28 ns

The window of the slow lead is 0.82 to 4.01 ns, against 0.83 to 3.99 ns derived on the 1.0
layout.

Testbench at 7.692 ns
---------------------

The bench counts cycles, so its goals are the same for both grades. Its registers run waits,
for each of eight windows of an eighth of the ``clk`` period, up to 40 ``reg_clk`` cycles for a
``reg_clk`` edge inside the window. At 7.692 ns five ``reg_clk`` periods equal thirteen ``clk``
periods to within 4 ps, so over those 40 cycles the edges take only five phases 1.54 ns apart,
and a window that falls between two of them stays empty. In the chip the two clocks come from
different sources and drift. The grade's configuration therefore runs registers at 7.70 ns,
within the 1% of the period that sign-off allows, where the phases drift by 0.1 ns every
100 ns. Every other run is at 7.692 ns. ``make grade-phase-sweep`` runs registers at exactly
7.692 ns, and it fails.


Low-power build
===============

Each receiver carries two decoders, and the low-power build is the 115 MHz block that draws at
most 28.0 mW on the workload run, 14% below release 1.1's 32.64 mW. It has the function of 1.1,
taken from the same patched sources with the patches in ``lp/`` applied after them, and it is
built afresh from synthesis by the same stage scripts and constraint files, in the 1.0 outline
and pins. The module and the LEF macro keep the name ``kourou_rsd``. Its sign-off configuration
is ``signoff/kourou_rsd_lp.toml``, with the 1.0 clocks, uncertainties, port budgets and modes.

The patches change no port, register, latency or cycle count. They reduce the frame buffer
accesses of the two stream units and put the register banks that hold their value in most cycles
behind clock gates. The clock tree is built for the 0.35 ns spread limit rather than for the
smallest spread, and cells with setup slack to spare are downsized after routing. Every such
setting is a variable of the stage scripts whose default is the released value, so the 1.0, 1.1
and 130 MHz builds are not changed. Before placement, a channels stage of the low-power build
alone keeps the two channels between the frame buffers free of cells, from the core's south
edge to the top of the strip in front of the pin edges, so that they carry the stream pins'
wires and the frame buffers' pin escapes. After the ECO stage, a mend stage of the low-power
build alone extracts the routed wires again and routes again each net that extracts open, sizes
up each driver over the slow slew limit and each late leaf buffer of ``clk``, and repairs
hold.

Stream buffer accesses by whole words
-------------------------------------

In 1.1 the input writer writes one byte lane of a frame buffer word for every byte, and the
output reader reads a whole word for every byte it sends, because consecutive stream bytes
belong to different codewords. The low-power build gathers each codeword's bytes into a word
before one write and reads each word once, so each stream buffer takes one access for every
four bytes.

The input writer holds lanes 0 to 2 of one word for each codeword slot (8 × 24 flops). The
register of the lane that the writer's pointer names loads the stream byte in every cycle in
which no write is due. The pointer moves only on a stored byte, so the last load before it moves
is that byte, and no stream input reaches the registers' enables. The word is written once, in
the cycle of its last byte: at lane 3, at position 254 or at the byte that carries TLAST. Its
lower lanes come from the gather registers and its mask covers lanes 0 to l of the last byte's
lane l. A full or long block therefore leaves nothing behind at its close, and every write falls
in the cycle in which 1.1 wrote that byte, so the close and everything after it keep their
cycle.

A short block closes on its TLAST byte at codeword ct and position pt. Every other codeword of
the block may still hold a partial word. Codeword c has bytes waiting when its last position
(pt for c ≤ ct, pt − 1 for c > ct) exists, is not lane 3 and is not position 254, because in those
cases its last byte wrote the word itself. Each frame buffer has a flush sequencer of its own,
which starts in the cycle after its buffer leaves the WRITE role and takes codeword c in cycle
c + 1, reading the block's depth and end from the buffer's descriptor. It writes the waiting
lanes of that codeword into its own buffer, ahead of the reader and the decode side. Neither
names a flushing buffer, because short blocks are never decoded and the reader waits at least
254 cycles after the close at depth 2 and up (depth 1 has no codeword to flush). The next block's
byte for codeword c arrives no earlier than cycle c + 1 after the close, so each slot is read by
the flush no later than the cycle in which a new byte may replace it. Up to three short blocks
can close in consecutive cycles, one in each buffer, and their sequencers run side by side.

The output reader issues a read only for lane 0 of each word. The beat carries its codeword
through the three read-latency stages, and when a lane-0 beat arrives, lanes 1 to 3 of the word
are kept in a hold register of that codeword (8 × 24 flops). Lanes 1 to 3 are taken from there.
Beats arrive in issue order and lane 0 of a word is issued before its later lanes, so a word is
held no later than the cycle before its lane 1 arrives. When lane 0 of a word is zero fill, so
are its later lanes, and the hold register is not read for it.

Each gather slot and each hold slot is a bank behind a clock gate of its own, whose enable comes
from registered state: the writer's pointer at that slot below lane 3, and a lane-0 beat of that
slot at the reader's arrival stage.

Clock gates of the low-power build
----------------------------------

A bank moves behind a gate when it keeps its value in most workload cycles, has at least about
8 flops, and is updated only from registered state. One gate serves each bank at its root, and
its enable is true in every cycle in which any register of the bank can change. Each gate passes
the clock in ``shift`` through its test enable (``scan_en``), so the chains are unchanged in kind.
The banks that the stream inputs update, the buffer manager's descriptors and roles, stay
ungated, because a gate there would move the released worst path (``s_axis_tvalid`` into those
registers) to a gate's enable pin, which is clocked one gate and several tree levels earlier.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 30 12 36 22

   * - Bank
     - Flops
     - Enable
     - Enable on (1.1 workload)
   * - block counters and LENGTH_ERRORS
     - 224
     - ``done_valid`` or ``length_error``
     - 0.04%
   * - counter read holding register
     - 32
     - ``capture``
     - 5.0%
   * - syndrome accumulators
     - 264
     - ``arrival``
     - 18.8%
   * - erasure list and its queue
     - 292
     - ``erase`` or ``push``
     - 1.9%
   * - erasure scan window and codeword state
     - 83
     - ``start`` or ``arrival``
     - 18.9%
   * - retry queue pointers
     - 33
     - ``accept``, ``finish`` or ``short_done``
     - 0.07%
   * - retry saved state
     - 64
     - ``scan_start`` or ``block_start``
     - 0.11%
   * - retry statistics and done report
     - 62
     - ``scan_job``, ``decide``, ``block_start``, ``finish`` or ``short_done``
     - 0.51%
   * - error map dirty flags
     - 32
     - ``marked`` or core reset
     - 12.7%
   * - syndrome store wrapper inputs and capture
     - 70, 64
     - ``request``, and the read one cycle later
     - 2.6%, 1.5%
   * - error map wrapper inputs and capture
     - 25, 16
     - ``request``, and the read one cycle later
     - 31.4%, 18.7%
   * - input gather slots
     - 8 × 24
     - pointer at the slot, below lane 3
     - new bank
   * - output hold slots
     - 8 × 24
     - lane-0 beat of the slot arriving
     - new bank

The enable's share of the 1.1 workload's cycles was measured on the RTL run of the locked
bench, and ``make bank-activity`` gives the fraction of cycles in which each bank changes. The error map's dirty flags take the core reset into their enable,
because their reset sets them to ones, and a simulator that starts with the reset already
asserted never sees its edge. The SRAM wrappers' input registers load on every edge in 1.1 and
only on a request here. Their content differs outside the access cycles, which the macro does
not read.

For each gate, ``make lp-gate-proofs`` proves on the 1.1 RTL (for the stream slots, on the
low-power RTL with the gate taken as a pass-through) that the bank's next state equals its
present state in every cycle in which the enable is low, by k-induction at depth 4, and covers a
closed gate and a change of the bank. For the wrappers' input registers, which follow their
inputs in 1.1, it proves that a copy that loads only on a request equals them in every cycle in
which the macro is enabled. The counter gate's enable without the length error pulse fails its
proof (``make lp-gate-proofs-test``).

Workload power
--------------

Power is judged by the sign-off's power check on the locked bench's workload, at the typical
corner and the 8.695 ns period, with the 1.0 configuration's ``[power]`` table. The whole run
also holds reset, configuration, the first two blocks' fill and the final drain, in which much
of the block idles. The configurations ``signoff/kourou_rsd_eco_steady.toml`` and
``signoff/kourou_rsd_lp_steady.toml`` differ from their levels' only in a ``[power]`` window from
36,071.0 ns to 104,830.3 ns of the workload run. The bench's log gives both times: the third
block's first byte is transferred on the clock edge after the line ``block 2 sent`` at
36,071.0 ns, and the line ``block 4 out`` at 104,830.3 ns is the last output TLAST before the
input stops with ``block 6 sent`` at 107,030.4 ns. The window holds 7,907 ``clk`` cycles, in
which all three buffers are busy.

Testbench runs
==============

The self-checking testbench compares the output stream, the failure flags and the counters
with the reference model.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - sustained depth-8 traffic with bursts like the Viterbi decoder's, cycles per codeblock
       and retries per codeblock, activity for power
   * - latency
     - corrections on each lane, the correction latency of each lane
   * - depths
     - all depths, including sustained depth 1, with random stream stalls
   * - lengths
     - short and long blocks
   * - review
     - the failing cases of the design review, then two depth-8 blocks that retry into round 4
       under continuous input while the block after next closes at depth 1 and waits for their
       syndrome half, with BLOCKS polled to show each older block still in DECODE after that
       close
   * - registers
     - register values, field checks, unused addresses, status and back-to-back transfers, and
       STATUS polled after CONFIG writes at set phases of ``reg_clk`` against ``clk``
   * - stress
     - long retries under continuous input at depth 8, where decode takes more than a block
       time and ``s_axis_tready`` must drop, and a newer block arriving at depth 4 while the
       older one is still in round 3
   * - resets
     - each reset alone and both together in mid-traffic, at the minimum length, in each
       cycle of a transfer between the clocks, and an access in the first cycle after each
       reset ends (runs resets_core, resets_register, resets_both, resets_transfer and
       resets_read)

Two checks need timing that the seed does not move. In the registers run, each of the 16
CONFIG writes that STATUS is polled after waits for a ``reg_clk`` rising edge that falls in one
window of an eighth of the ``clk`` period after a ``clk`` rising edge. The writes take the
eight windows in turn, each once with the request held into the polls and once dropped, so
the polls meet a short toggle back from the core at every phase. In the review run the
syndrome half case streams its blocks with the source always valid and the sink always ready,
after the output of the review cases has drained, and the run fails when fewer blocks than
designed are still in DECODE as the block after next closes.

You run the bench with ``scripts/run_bench.sh``, which builds it once and then runs every run,
or only those you name. ``SEEDS="1 2 3"`` repeats each run with those seeds, and
``--patch FILE`` runs the bench on a copy of the RTL with a patch applied. Each patch below
must make its run fail.

.. list-table:: Bad RTL for the bench
   :header-rows: 1
   :widths: 40 40 20

   * - Patch
     - Fault
     - Run that fails
   * - ``tests/cases/halves_bad/retry_controller.patch``
     - a closed block computes its syndromes as soon as the syndrome unit is idle, into a half
       that is still busy
     - review
   * - ``tests/cases/config_request_bad/register_port.patch``
     - the CONFIG request returns to 1 one ``reg_clk`` cycle after each toggle to 0
     - registers

Register-port reset at a CONFIG send
------------------------------------

A simulation resolves a reset that meets a clock edge one way, so no bench run that drives the
ports alone can show what the configuration crossing does when a register-port reset meets the
edge that sends a word. ``tests/bench/config_reset_tb.sv`` gives that meeting its two worst
outcomes by force. With the request at 1 and CONFIG 0x4625 loaded in the core, it writes
0x5194 and asserts ``reg_rst_n`` at the ``reg_clk`` edge that toggles the request. At that
instant it sets the register port's held word to 0x5F8D, a mixture of the old word, the word
in transfer and the reset value 0x4818 (depth 13, span 0, cap 62), and it holds
``register_active`` high for one ``clk`` cycle after the cleared request reaches the core's
synchronizer output. At every ``clk`` edge it checks that the core holds a word that passes the
field check and that the register port sent. While the reset lasts the core must hold 0x4625
or 0x5194, and after the release the reset value. Before the case it times 24 CONFIG writes at
drifting phases of the two clocks and prints the ``reg_clk`` edges, counted from the one that
acknowledges the write, from which STATUS bit 1 reads 0.

The bench reaches inside the design by the RTL's names, so it runs on RTL alone and is not a
bench of the sign-off configurations. ``make config-reset-bench`` runs it, at two phases of
``reg_clk``, on the 1.1 sources (which the 130 MHz grade shares) and on the low-power build's.
``make config-reset-bench-test`` runs it on the 1.1 RTL with the crossing's mend taken back
(``scripts/run_bench.sh --revert eco/crossing.patch``), where both runs must fail with the
mixture held by the core. The bench covers the core's end of the crossing. That the register
port changes the word only at the edge that toggles the request follows from its enable being a
flop that the reset can only clear, which a zero-delay simulation cannot show failing.

The core's confirmation cycle also shows at the ports, and the sign-off's mutants see only the
benches of the configurations, so the reset and CONFIG handshake bench checks it there. With
``+status_edge=6``, which the 1.1, grade and low-power configurations give it, it writes CONFIG
16 times at drifting phases of the two clocks and reads STATUS with the request first sampled
at the fifth ``reg_clk`` edge after the acknowledging edge, where bit 1 must read 1, and 16
times more at the sixth, where it must read 0. ``make status-edge-bench`` runs it so on the 1.1
and low-power sources, and ``make status-edge-bench-test`` on the 1.1 RTL with the core loading a
request edge in the cycle in which it arrives (``tests/cases/config_load_unconfirmed``), where
every run must fail at the fifth edge.

Core reset at a counter read
----------------------------

The same bench then takes a counter read across a core reset, the case that a zero-delay
simulation of the ports alone resolves one way. It closes three short blocks of 10 bytes, so
that BLOCKS is 3, times 24 reads of BLOCKS at drifting phases of the two clocks and prints the
``reg_clk`` edge, counted from the first that samples ``reg_req`` high, after which ``reg_ack``
is high. It then reads BLOCKS with the read request toggling to 1. When the register port
enters its return state, it asserts ``rst_n`` 20 ps before the next ``clk`` edge, which comes
before the ``reg_clk`` edge that returns the read. The reset clears the read acknowledge at
once, and the bench holds the synchronized request and ``register_active`` at 1 until 20 ps
after that ``clk`` edge, the order that the reset tree does not prevent. The read must be
acknowledged at the first ``reg_clk`` edge after the assertion with the captured value, 3, and
a read after the core's reset must return 0.

``make config-reset-bench`` runs the case with the rest of the bench. ``make
counter-read-bench-test`` runs the bench on the 1.1 RTL and on the low-power RTL with the
counter read's mend taken back (``scripts/run_bench.sh --revert eco/counter_read.patch``),
where both runs of each must fail with the read returning 0, the counter that the reset
cleared.


Layout checks
=============

Besides sign-off, the project checks the routed block with its own scripts. Each has a case
under ``tests/cases`` on which it must fail.

.. list-table:: Layout checks
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - scan shift
     - every chain traced from the final netlist returns its ``scan_in`` pattern at
       ``scan_out`` after exactly its length, in Verilator and in Icarus
   * - four-state reset
     - no control output is unknown after both resets, in Icarus, on the RTL and on the final
       netlist with the kit's cell and SRAM models (``scan_out`` is reported apart on the
       netlist, since five chains end on flops without a reset)
   * - four-state resolve
     - on the 130 MHz grade's final netlist, the four-state bench simulated again from the
       Icarus run's inputs, with each unknown next state decided over every value of its fan-in
       cone's unknown inputs, leaves no control output unknown, and every output bit that Icarus
       knows agrees
   * - floorplan
     - the keep-out holds no cell, wire, pin or grid, pins are on their sides, macros face
       their logic, the supply straps lie where *Kourou-RSD integration notes*, Power, puts
       them, and the chains pass from ``reg_clk`` to ``clk`` through the lockup latch. For the
       130 MHz grade the die, core and macros must also equal those of the 1.0 floorplan.
   * - clock tree
     - both clocks reach their registers at both corners, the registers' arrivals of each clock
       lie within 0.35 ns of each other at both corners (0.30 ns for the 130 MHz grade), and
       each SRAM clock pin leads the register mean by 0.63 to 3.58 ns at the slow corner (SRAM
       clock branch), or for the grade by the window derived on its own layout
   * - utilization
     - (standard cells + macros) over (core − keep-out) is at most 70% in the final layout
   * - current density
     - every supply wire and via carries at most the technology LEF's DC current limit, from
       the current tables of the IR check
   * - SRAM window
     - the lead window derived from the kit's Liberty tables and the measured paths (SRAM
       clock branch) is not empty, and every table it needs is found
   * - register fanout
     - every register with more than 20 loads in the synthesized netlist is found in the
       placed design with all its loads, and is listed with its slack and copies
   * - timing models
     - each corner's Liberty model, timed with the hand-off constraints, agrees with flat
       timing of the routed block within 20 ps for every port group and port that it serves
       (*Kourou-RSD integration notes*, Timing with the models)
   * - pin antennas
     - every signal pin of the abstract carries the gate and diffusion areas of the cells
       that its net reaches, read back from the written LEF
