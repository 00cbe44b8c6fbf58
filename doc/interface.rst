Sassolungo-SFB interface
========================

Sassolungo-SFB takes packetised symbol streams for up to 32 carriers on a
32-bit ingress and delivers one complex IF sample per core cycle to the DAC
interface. It is configured over a byte-serial register ring. This note
gives what is seen at the ports and registers, fully enough to verify the
block from outside.

Revisions
---------

Revision 0 is the block of release 1.1. Revision 1 adds the transmit
inhibit: the register ``TX_CTRL``, bit 4 of ``STATUS`` and the revision in
``ID``. It was made as an engineering change on the layout of release 1.1
(plan, Revision 1) and shipped in release 1.2. Revision 2 has revision 1's
function in its RTL, with ``ID[7:4]`` reading 2, and is synthesised and laid
out anew (plan, Revision 2); it is released as 2.0. Ports, pins, outline and
timing budgets are those of revision 0 in every revision. Where this note
gives a figure or behaviour without a revision, it holds for all three, and
what it gives for revision 1 holds for revision 2 too.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``samp_a``
     - in
     - 1
     - -
     - north
     - sample clock of mode A, 110.592 MHz
   * - ``samp_b``
     - in
     - 1
     - -
     - north
     - sample clock of mode B, 92.16 MHz
   * - ``pkt_clk``
     - in
     - 1
     - -
     - north
     - ingress clock, 62.5 MHz
   * - ``ring_clk``
     - in
     - 1
     - -
     - north
     - register ring clock, 25 MHz
   * - ``scan_clk``
     - in
     - 1
     - -
     - north
     - scan shift clock, 25 MHz
   * - ``ing_data``
     - in
     - 32
     - pkt_clk
     - west
     - packet word
   * - ``ing_valid``
     - in
     - 1
     - pkt_clk
     - west
     - word present
   * - ``ing_first``
     - in
     - 1
     - pkt_clk
     - west
     - first word of a packet (the header)
   * - ``ing_last``
     - in
     - 1
     - pkt_clk
     - west
     - last word of a packet
   * - ``ing_ready``
     - out
     - 1
     - pkt_clk
     - west
     - word accepted when high together with ``ing_valid``
   * - ``if_i``, ``if_q``
     - out
     - 16 each
     - core
     - east
     - IF sample, two's complement
   * - ``if_valid``
     - out
     - 1
     - core
     - east
     - sample present
   * - ``if_frame``
     - out
     - 1
     - core
     - east
     - sample 0 of a frame
   * - ``frame_strobe``
     - in
     - 1
     - core
     - south
     - frame start from the chip timebase
   * - ``ring_din``
     - in
     - 8
     - ring_clk
     - south
     - ring byte in
   * - ``ring_din_strobe``
     - in
     - 1
     - ring_clk
     - south
     - ring frame in progress
   * - ``ring_dout``
     - out
     - 8
     - ring_clk
     - south
     - ring byte out
   * - ``ring_dout_strobe``
     - out
     - 1
     - ring_clk
     - south
     - ring frame in progress
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pkt_rst_n``
     - in
     - 1
     - async
     - south
     - ingress reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - scan chain outputs, low until the chains are stitched

All inputs and outputs are sampled or launched by registers at the ports.
Input and output delays count from the mean clock arrival at those
registers.

Ingress
-------

A word is transferred on a rising edge of ``pkt_clk`` with ``ing_valid`` and
``ing_ready`` both high. ``ing_ready`` may fall at any time and the framer
must hold the word until it is taken. ``ing_ready`` is low while either the
ingress or the core side is in reset, and for a few cycles after both have
left it.

A packet is one header word followed by one or more payload words. The
header carries ``ing_first`` and the last payload word carries ``ing_last``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:27
     - ``carrier``
     - carrier number, 0 to 31
   * - 26:24
     - ``tag``
     - must be ``3'b101``
   * - 23:16
     - -
     - ignored
   * - 15:0
     - ``timestamp``
     - frame number (modulo 2\ :sup:`16`) at which the packet's first
       symbol is due

Each payload word holds a whole number of symbols, packed from bit 0
upwards, and the unused top bits are ignored. Symbol ``j`` of a word is
bits ``[b*j + b - 1 : b*j]``.

.. list-table:: Payload packing
   :header-rows: 1

   * - Modulation
     - Bits per symbol ``b``
     - Symbols per word
   * - QPSK
     - 2
     - 16
   * - 8PSK
     - 3
     - 10
   * - 16APSK
     - 4
     - 8
   * - 32APSK
     - 5
     - 6

A packet becomes visible to the carrier's symbol fetch only when its last
word has been written, so a packet is played whole or not at all. It is
played from its carrier's first slot that begins at least one ``pkt_clk``
period and six core periods after the ``pkt_clk`` edge that takes its last
word (seven where a core edge comes too close), and never from a slot that
begins within one ``pkt_clk`` period and five core periods of that edge.
Between the two the order is free.

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - header tag is not ``3'b101``
     - packet discarded
     - ``CNT_BAD``
   * - header with ``ing_last`` (no payload)
     - packet discarded
     - ``CNT_BAD``
   * - carrier not enabled when the header is parsed
     - packet discarded
     - ``CNT_DISABLED``
   * - carrier buffer full before the last word
     - whole packet discarded, earlier packets kept
     - ``CNT_FULL``
   * - new ``ing_first`` before ``ing_last``
     - unfinished packet discarded, the new packet is parsed
     - ``CNT_CUT``
   * - ``pkt_rst_n`` during a packet
     - unfinished packet discarded
     - ``CNT_CUT``
   * - words without ``ing_first`` outside a packet
     - discarded
     - none

A packet counts once. One dropped on a full buffer counts in ``CNT_FULL``
only, even when a new ``ing_first`` or ``pkt_rst_n`` comes before its last
word.

After any reset the parser discards words until the next word with
``ing_first``, which it parses as a header. A complete packet sent after
the resets is therefore never lost.

IF output
---------

While the data path runs, ``if_valid`` is high in every core cycle and
``if_i``, ``if_q`` carry sample ``n`` (0 to 31) of frame ``t``, in order.
``if_frame`` is high with sample 0. While ``if_valid`` is low both samples
are 0. The first sample after the data path starts is sample 0 of frame 0,
and it appears ``START_LATENCY`` core cycles after the cycle in which
``frame_strobe`` is registered (the value stands in the plan, in the
latency section).

Transmit inhibit
----------------

Revisions 1 and 2. While ``INHIBIT`` (``TX_CTRL[0]``) is applied, ``if_i`` and
``if_q`` are 0 in every sample, and ``if_valid`` and ``if_frame`` keep their
timing. Everything behind the output runs as before: symbols are fetched and
consumed, resampler loops, rotator phases and frame alignment go on, and
the counters count as before. When the inhibit is cleared the output goes
on with the samples that the data path computes at that time, without a
restart. The output figures (throughput and the latency from the history
read to the IF output) are those of revision 0.

A set or a clear is applied at the next sample 0, so a frame is either
blanked whole or not at all:

- A write of ``TX_CTRL`` takes effect in the register in the core cycle
  after the one in which the core executes it.
- A frame is blanked when ``INHIBIT`` is 1 in the core cycle before its
  sample 0 appears at the ports (the cycle before ``if_frame`` is high).
  A write executed two or more cycles before that sample 0 therefore applies
  to that frame; one executed in the cycle before it, or in its own cycle,
  applies from the next frame's sample 0.
- A set and a clear in consecutive frames blank exactly the frames whose
  sample 0 follows the set and precedes the clear.
- While the data path does not run (waiting for a strobe, or in a clock
  switch) the register still takes writes; the value in the register at
  the first sample 0 after the data path starts or resumes decides that
  frame.
- A core reset clears ``TX_CTRL`` and the blanking at once; the output starts
  again unblanked, as after any core reset.

The cycle in which the core executes a write follows from the register ring
(section Register ring). Count ``ring_clk`` edges from the edge that samples
the request's last byte (byte 6): the node decodes the frame at the first,
takes the request state at the second, and raises its request to the core at
the third. The core takes the request through a two-flop synchroniser and
executes the write in the cycle that begins with its fourth clock edge after
the request rises, or its fifth where the first edge comes too close to the
request to take it. So a write is executed 3 ``ring_clk`` periods and 4 to 5
core periods after its last byte is sampled, and one issued within a core
period or so of the boundary above may blank either that frame or the next,
always whole.

``STATUS[4]`` is 1 from the first blanked sample 0 until the first sample 0
that is not blanked, and keeps its value while the data path waits; a core
reset clears it. A read of ``TX_CTRL`` returns ``INHIBIT`` in bit 0 and 0
elsewhere; other bits ignore writes.

Frame strobe
------------

``frame_strobe`` is a one-cycle pulse every 32 core cycles. After a core
reset, and after a clock switch, the data path waits for the next strobe
and then starts (or resumes) with frame count 0 in the cycle after it. A
strobe while running is on time when the cycle after it has frame count
0. One that is not is counted in ``CNT_ALIGN`` and otherwise ignored.

Clock switch
------------

Writing ``CLK_SEL`` with the other source requests a switch, and writing
the source already in use requests nothing. The core finishes the frame in
progress, holds the whole data path (its state is kept), and then moves the
glitch-free mux to the other source. No pulse at the core root is shorter
than the half period of the faster source. Once the new source runs the
core, the data path resumes at the next ``frame_strobe``, so the output
continues with the next sample of the same stream.

The ring node writes ``CLK_SEL`` at the second ``ring_clk`` edge after the
edge that samples byte 6. Frame timing takes it through a two-flop
synchroniser, and the data path holds at the end of the first frame whose
slot 31 begins at or after the second core clock edge after that write (the
third where the first comes too close). The new source runs the core from
the sixth core clock edge after the edge that ends the held frame (the
seventh where an edge of the new source comes too close to the hand-over).
A strobe registered before that is ignored, and the first one registered
from then on resumes the data path.

Because the output trails the data path by ``START_LATENCY`` (three frames
and 16 cycles), ``if_valid`` is low from sample 18 of frame ``f - 3``, ``f``
being the last frame before the hold, and the output resumes with that
sample in the second cycle after the one in which the resuming strobe is
registered.

While the data path waits for its first strobe after a core reset, there is
no frame to finish, so a write of ``samp_b`` is applied at once. The hold
comes at the third core clock edge after the node's write (the fourth where
the first comes too close), and this edge counts as the one that ends the
held frame above. The first strobe registered once ``samp_b`` runs the core
starts the data path, and sample 0 of frame 0 appears ``START_LATENCY``
cycles after it. A write of ``CLK_SEL`` during a switch is taken once the switch has
finished and the data path has resumed, at the next frame end. ``STATUS``
shows the source in use.

Register ring
-------------

The ring is a daisy chain of nodes. A frame is seven bytes on consecutive
``ring_clk`` cycles with ``ring_din_strobe`` high, followed by at least one
cycle with the strobe low.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bits 6:0 hop count
     - ``8'h80``
   * - 1
     - bit 7 = 1 for a write, 0 for a read, bits 6:0 zero
     - bit 7 as the request, bit 0 = 1 for an error
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, most significant byte first
     - read data, or the write data for a write; 0 with the error bit

A node that receives a request with hop count 0 executes it and sends the
response downstream. A request with a nonzero hop count is forwarded with
the count decremented, and a response (bit 7 of byte 0 set) is forwarded
unchanged. A forwarded frame leaves the node two ``ring_clk`` cycles after
it entered. The ring master keeps one request outstanding and waits for its
response before it sends the next frame.

An access to a core register while the core is in reset, to an unmapped
address, or a write to a read-only register returns the error bit, with
bytes 3 to 6 at 0 for a write too, and changes nothing. ``ID`` is held in the
ring node and reads without error while the core is in reset. Every other
register, ``CLK_SEL`` included, is a core register in this sense.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x5FB0_00xx``
     - ``[3:0]`` overlap factor, ``[7:4]`` revision (0, 1 or 2), ``[31:8]``
       ``0x5FB000``; at overlap 6 revision 1 reads ``0x5FB0_0016`` and
       revision 2 ``0x5FB0_0026``
   * - ``0x01``
     - ``CLK_SEL``
     - RW
     - 0
     - ``[0]`` core source, 0 = ``samp_a``, 1 = ``samp_b``; reset by
       ``core_rst_n`` only
   * - ``0x02``
     - ``STATUS``
     - RO
     - ``0x8``
     - ``[0]`` source in use, ``[1]`` running, ``[2]`` switch in progress
       (from the hold until the new source runs the core), ``[3]`` waiting
       for a strobe (from then until the resuming strobe, and after a core
       reset until the first strobe), ``[4]`` output blanked (revisions 1
       and 2; reads 0 in revision 0)
   * - ``0x03``
     - ``LOOP``
     - RW
     - ``0x0000_0018``
     - ``[5:0]`` ``FILL_TARGET`` (words), ``[11:8]`` ``KP``, ``[15:12]``
       ``KI``, ``[19:16]`` ``KF``, ``[23:20]`` ``KT``, ``[24]``
       ``FILL_EN``, ``[25]`` ``TS_EN``
   * - ``0x04``
     - ``TX_CTRL``
     - RW
     - 0
     - ``[0]`` ``INHIBIT``; revisions 1 and 2 (an unmapped address in
       revision 0); reset by ``core_rst_n``
   * - ``0x08``
     - ``CNT_FULL``
     - RW
     - 0
     - ``[15:0]`` packets dropped on a full buffer
   * - ``0x09``
     - ``CNT_BAD``
     - RW
     - 0
     - ``[15:0]`` packets with a bad header
   * - ``0x0A``
     - ``CNT_DISABLED``
     - RW
     - 0
     - ``[15:0]`` packets for a disabled carrier
   * - ``0x0B``
     - ``CNT_CUT``
     - RW
     - 0
     - ``[15:0]`` packets cut short
   * - ``0x0C``
     - ``CNT_UNDERFLOW``
     - RW
     - 0
     - ``[15:0]`` symbol fetches from an empty buffer
   * - ``0x0D``
     - ``CNT_ALIGN``
     - RW
     - 0
     - ``[15:0]`` strobes off frame count 0
   * - ``0x40 + c``
     - ``CARRIER_CFG``
     - RW
     - 0
     - ``[0]`` ``ENABLE``, ``[2:1]`` ``MOD`` (0 QPSK, 1 8PSK, 2 16APSK,
       3 32APSK), ``[13:8]`` ``BIN``
   * - ``0x60 + c``
     - ``CARRIER_RATE``
     - RW
     - 0
     - ``[23:0]`` nominal rate, symbols per frame times 2\ :sup:`24`, at
       most 2\ :sup:`23`
   * - ``0x80 + c``
     - ``CARRIER_FINE``
     - RW
     - 0
     - ``[15:0]`` phase step per frame, 2\ :sup:`16` = one turn
   * - ``0xA0 + c``
     - ``CARRIER_STATE``
     - RO
     - 0
     - ``[6:0]`` buffer fill (words), ``[31:16]`` last timestamp error
       (frames, signed), kept while the carrier is disabled and cleared by
       a core reset

Counters saturate at ``0xFFFF``. A write of any value to a counter clears
it. Unused bits read 0 and ignore writes.

Where requests meet
-------------------

- Slot ``n`` is the cycle with frame count ``n``. A write to a carrier's
  registers or to ``LOOP`` applies from that carrier's first slot after the
  cycle in which the core executes it (section Transmit inhibit gives that
  cycle). Changing ``MOD`` or ``BIN`` while ``ENABLE`` is set gives undefined
  samples on that carrier alone; the others are unaffected.
- Changing ``MOD`` while ``ENABLE`` is clear and the data path waits, with a
  word of the carrier partly played, gives undefined samples on that carrier
  for the rest of that word. The next word plays normally.
- Clearing ``ENABLE`` empties the carrier's buffer and resets its resampler
  and rotator phase in the carrier's next slot while the data path runs.
  While the data path waits for a strobe, the buffer keeps its words, and a
  carrier enabled again before the start plays them. Packets for a disabled
  carrier are discarded.
- Two enabled carriers with the same ``BIN``: the higher carrier number
  wins, and the other is not transmitted.
- A packet word and a symbol fetch never address the same playout word in
  one cycle: the fetch reads only words of completed packets, and the parser
  writes only free words.
- A ring write of a counter in the cycle in which the counter counts: the
  write wins.
- A ``CLK_SEL`` write during a switch: see the clock switch section.
- A packet takes its carrier's timestamp record (plan, Fill-level and
  timestamp loops) if the slot whose fetch frees the record begins before,
  or less than one ``pkt_clk`` period and three core periods after, the
  ``pkt_clk`` edge that takes the packet's last word. It gets none if that
  slot begins one ``pkt_clk`` period and five core periods or more after
  that edge. Between the two the outcome is free.
