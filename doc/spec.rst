USB4 v2 transmit block specification
=====================================

The block is the transmit side of the two USB4 v2 ports of a display-source
router. Each port takes 128-bit transport words on ``clk_tx`` (1.463 GHz),
spreads their bytes over two or three logical lanes, maps the logical lanes
onto four physical slots and hands each slot to a lane-slice partition. A
slice scrambles its lane, adds Reed-Solomon parity, frames it with markers,
delays it by a programmable number of beats and gears it down to one 110-bit
PHY word per ``div4`` cycle. Port 0 drives slices 0 to 3, port 1 slices 4
to 7. Slice *s* serves slot *s* mod 4 of port *s* / 4.

This page is the plan of the block: its function, the numbers that
verification needs, and its floorplan and clocking. The signals and registers
seen from outside are tabulated in :doc:`interface`. The design review of the
plan is kept in :doc:`design_review`, and the model check of the lane-change
protocol in :doc:`protocol_model`.

.. contents::
   :local:
   :depth: 1

Levels and units
----------------

========================  =====================  ==========================================
level or unit             module                 instances
========================  =====================  ==========================================
top                       ``usb4_tx``            one
port                      ``tx_port``            ``u_port0``, ``u_port1``
lane-slice partition      ``usb4_tx_slice``      ``u_slice0`` to ``u_slice7`` (hardened once)
========================  =====================  ==========================================

A port contains the ingress FIFO (``tx_ingress_fifo``), the stripe buffer
(``tx_stripe_buffer``, four ``sram_256x128`` wrappers around
``fakeram_256x128``), the byte striper (``tx_striper``), the lane map
(``tx_lane_map``) with the four slot registers, the port controller
(``tx_port_ctrl``) and one register-ring node (``ring_node``). The top also
contains the clock divider with its test bypass (``tx_clock_div``), the reset
sequencer (``tx_reset_seq``) and the reset synchronizers.

A slice contains the input FIFO (``slice_in_fifo``) with the scrambler
(``slice_scrambler``) in its read stage, the Reed-Solomon encoder
(``slice_rs_encoder``), the marker and training-sequence generator
(``slice_marker_gen``), the skew-compensation line (``slice_skew_line``), the
gearbox (``slice_gearbox``), the PHY output register and one ring node.

SRAMs, clock gates, clock buffers, clock multiplexers and synchronizers stand
behind the wrappers ``sram_256x128``, ``clk_gate``, ``clk_buf``, ``clk_mux``
and ``sync_2ff``.

The sizing parameter is ``SKEW_DEPTH`` of ``usb4_tx_slice``, the number of
entries of the skew line, which may lie between 8 and 31. It is set to 31,
the value that brings the slice nearest its planned size (see Size below). It
is a module default and is never overridden at instantiation.

Byte and bit order
------------------

A transport word is 16 bytes. Byte *i* of a word is bits ``[8i+7:8i]``, and
byte 0 is the first byte of the stream. A beat is 8 bytes with the same
numbering. Within the PHY bit stream of a slot, bit *k* of a beat goes out
before bit *k*\ +1, and bit 0 of a PHY word is the earliest bit of the word.

Normal operation
----------------

Transport interface and ingress FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sender presents a word with ``tp{p}_valid`` high for one ``clk_tx`` cycle
and may send only while it holds a credit. The ingress FIFO has
``INGRESS_DEPTH`` = 8 entries. It returns one credit, a one-cycle pulse on
``tp{p}_credit``, for each entry that it frees. The sender's credit count is
zero at reset. When the port is enabled after ``rst_tx_n`` (see Resets), the
block returns the 8 initial credits as pulses in 8 consecutive cycles. A word
that arrives while the sender holds no credit is a protocol error of the
sender; the FIFO drops it and sets no flag.

The transport input register samples ``tp{p}_valid`` and ``tp{p}_data``. The
FIFO falls through when empty, so a word can leave the FIFO in the cycle after
it was sampled.

Stripe buffer
~~~~~~~~~~~~~

The stripe buffer holds up to 1,024 words in four banks of 256 words. Word
address *a* lies in bank *a* mod 4 at row *a* / 4, so sequential words use
the banks in turn. While the buffer is empty and no lane change is pending, a
word from the ingress FIFO bypasses the macros and goes straight to the
striper. Otherwise words are written at the tail of the buffer and read from
its head, in order. The buffer takes a word from the ingress FIFO only while
it has room, so the ingress FIFO, and then the credits, throttle the sender.

Each macro has one port. When a word is stored into the bank that the next
read would address, the write is performed and the read is issued one cycle
later, which the four-entry output queue absorbs. The buffer therefore takes
a word in every cycle until it holds 1,024 words. Read data are captured only
in the cycle after a read.

Byte striper
~~~~~~~~~~~~

The striper deals the stream's bytes round-robin over the N active logical
lanes (N = 2 or 3). A *group* is N beats, one for each lane, and holds up to
8N bytes. Byte *j* of the beat of logical lane *l* carries byte *Nj* + *l* of
the group. A two-lane group is exactly one word. A three-lane group is 24
bytes, one and a half words.

A group is issued only when every active slot holds a credit, so all lanes
stay in lockstep. When the striper holds part of a three-lane group (8 or 16
bytes) and no next word is at hand in the following cycle, it closes the
group: the missing bytes are filler bytes of value 0x00, and the next word
starts a new group. Each beat carries a kind code that tells the receiver how
many stream bytes its group holds:

====  ============================================================
kind  meaning
====  ============================================================
00    idle beat, inserted by the slice; carries no stream byte
01    beat of a full group (8N stream bytes)
10    beat of a closed group holding 8 stream bytes
11    beat of a closed group holding 16 stream bytes
====  ============================================================

Within a closed group of *L* stream bytes, byte *j* of lane *l* is filler
when *Nj* + *l* >= *L*. The kind code travels beside the beat on ``in_kind``
and reaches the receiver in the FEC block's type beat.

Lane map
~~~~~~~~

The map places the logical lanes on the port's four slots. Slots 0 and 1 are
the fixed transmit pairs, slots 2 and 3 the two turnable pairs.

========  ======  ======  ======================
map       lane 0  lane 1  lane 2 (three lanes)
========  ======  ======  ======================
normal    slot 0  slot 1  slot 2
reversed  slot 1  slot 0  slot 3
========  ======  ======  ======================

A slot that carries no logical lane is off. The crossbar from the beat
registers to the slot registers is one ``clk_tx`` cycle. The slot register
holds each beat for one ``div2`` cycle, and the slice's input register
samples it on the next ``div2`` edge.

Slice pipeline and frame
~~~~~~~~~~~~~~~~~~~~~~~~

A slice takes at most one beat per ``div2`` cycle and emits one 110-bit PHY
word per ``div4`` cycle. 55 beats carry the bits of 32 PHY words, so the
gearbox accepts a beat in 55 of every 64 ``div2`` cycles, in a pattern that
repeats every 64 cycles and is the same in every slice. Each accepted beat
fills one *slot* of the frame below; the stages ahead of the gearbox advance
only when it accepts.

An FEC block is 32 slots:

=========  =============  ===============================================
slots      content        source
=========  =============  ===============================================
0 to 27    payload        data beat from the input FIFO, or an idle beat
28         type beat      kind codes of slots 0 to 27
29 to 31   parity         Reed-Solomon parity of slots 0 to 28
=========  =============  ===============================================

Every eighth FEC block (block index 0 of a marker interval) carries one more
slot, the marker, between payload slots 13 and 14. A marker interval is
therefore 8 FEC blocks or 257 slots. The marker never stands next to the type
and parity beats, so a beat waits for at most one of the two runs.

After ``rst_div`` is released, a slice starts with block 0, slot 0 of a
marker interval, on the same ``div2`` edge as every other slice.

*Payload.* In the data state the slice reads one beat from its input FIFO for
each payload slot. If the FIFO is empty, the slot carries an idle beat, whose
64 bits are zero before scrambling and whose kind is 00. The input FIFO holds
8 beats and returns one credit, a one-cycle pulse on ``in_credit``, for each
beat that it reads.

*Type beat.* Bits ``[2i+1:2i]`` hold the kind of payload slot *i* (0 to 27),
bits ``[58:56]`` the block index within the marker interval, and bits
``[63:59]`` are zero.

*Scrambler.* Payload and type beats are scrambled by an additive scrambler
with the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Its sequence
*b* starts from *b*\ :sub:`0` to *b*\ :sub:`22` all ones and continues by
*b*\ :sub:`n` = *b*\ :sub:`n-2` xor *b*\ :sub:`n-7` xor *b*\ :sub:`n-15` xor
*b*\ :sub:`n-18` xor *b*\ :sub:`n-21` xor *b*\ :sub:`n-23`. It restarts at
slot 0 of every marker interval. The *m*-th scrambled beat of an interval
(from 0) has bit *k* inverted by *b*\ :sub:`64m+k`. Marker, parity and
training beats are not scrambled and do not advance the sequence.

*Reed-Solomon code.* The field is GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. The generator is
g(x) = (x + alpha^0)(x + alpha^1)...(x + alpha^11). Each FEC block carries two
interleaved codewords RS(128, 116): codeword A takes the even bytes (0, 2, 4,
6) and codeword B the odd bytes of each beat of slots 0 to 28, after
scrambling, in slot order and byte order. The first symbol is the coefficient
of the highest power. The parity is the remainder of m(x) x^12 divided by
g(x), sent from the highest power down. Parity beat *t* (slot 29 + *t*)
carries parity symbol 4\ *t* + *u* of codeword A in byte 2\ *u* and that of
codeword B in byte 2\ *u* + 1, for *u* = 0 to 3.

*Marker beat.* Bytes 0 to 5 are 0xF0, 0x4B, 0x1E, 0xD2, 0x87, 0x2D. Byte 6 is
the marker count, which is 0 at the first marker after ``rst_div`` and adds
one (mod 256) at each marker. Byte 7 is the inverse of byte 6. Every slice
sends the same count at the same time.

*Training beat.* In the training state every slot except the marker carries
the training beat 0xB54A4A4A4A4A4A4A (byte 0 is 0x4A). The input FIFO is not
read.

*Off state.* The slot's PHY words are zero and ``phy_active`` is low. The
frame keeps running, so the slot keeps its phase with the others.

*Skew line.* The slice delays its frame by *d* slots, where *d* is the value
of its SKEW register (0 to ``SKEW_DEPTH`` - 1), held in ``SKEW_DEPTH`` - 1
beat registers. At *d* = 0 the line is bypassed and adds no stage. A new delay
takes effect about 40 ns after the write, through the ring's handshake, and
changes the beats still in the line; SKEW is therefore written only while the
slot is off, at least 100 ns after it turned off.

*Gearbox.* The frame is a bit stream in slot order. PHY word *w* after the
start of the frame carries stream bits 110\ *w* to 110\ *w* + 109.
``phy_active`` is high with a word when the slot was in the training or data
state for the slot that supplies the word's bit 0.

Slot states
~~~~~~~~~~~

``lane_state`` from the port controller gives each slot one of three states.
A slice applies a new state only at a marker, and the slots after the marker
follow the new state. A ``lane_state`` value that is stable on the three
``div2`` edges before the edge that raises ``in_marker`` is applied at that
marker; a value that changes later is applied at that marker or the next.

=====  ========  =========================================
code   state     slot carries
=====  ========  =========================================
00     off       nothing (zero words, ``phy_active`` low)
01     training  training beats and markers
10     data      payload, type, parity and marker beats
11     reserved  treated as off
=====  ========  =========================================

The marker slot itself already follows the new state. In the FEC block of
the marker, the slots before it keep the old state: training beats there are
sent unscrambled, count as kind 00 in the type beat, and are covered by the
block's parity like any other beat. The marker count advances at every
marker, also while the slot is off.

*Marker report.* A slice pulses ``in_marker`` for one ``div2`` cycle when its
read stage passes the marker slot. Every beat that the slice read before the
pulse is sent before the marker, and every beat read after it follows the
marker. The pulse leaves in the same cycle in all slices.

Lane changes
~~~~~~~~~~~~

A port changes its lane count or its map only at a marker, so that the
receiver applies the new configuration from a marker onward. The port
controller takes a new target from the LANE_CFG register, computes the target
slot states, and proceeds as follows.

1. Every slot that is off now and carries a lane in the target is set to
   training at the next marker report, and trains for two full marker
   intervals while traffic continues on the old lanes.
2. The striper stops at a group boundary (it closes a partial group as in
   normal operation), and no further groups are issued.
3. The controller waits until every active slot has all 8 credits back, so
   every old beat has been read by its slice.
4. At the next marker report (M1) it drives the target states on
   ``lane_state``. The slices apply them at the following marker.
5. At the next marker report (M2) it switches the striper to the new lane
   count and the crossbar to the new map, and issues groups again.

Every old-map beat was read before M1, so it leaves ahead of marker M2, from
which the receiver applies the new map. The port counts the marker reports
from ``rst_div`` on, which gives the same count as the markers' byte 6, and
records the count of M2 in its SWITCH register. The router's link
management reads it and tells the link partner, outside this block, at which
marker the new configuration applies.

The port pauses for the drain of step 3 and then up to two marker intervals
(about 0.8 us in all). The stripe buffer absorbs the sender's words meanwhile;
at one word per cycle it fills in about 0.7 us, after which the credits hold
the sender back and nothing is lost. A change that is written while another
is in progress is taken up when the first completes, from the register's
value at that time.

The protocol model (:doc:`protocol_model`) fixed the following details of
the sequence, which the RTL keeps:

* A change starts when the controller is idle and the LANE_CFG value that
  reached the port differs from the active configuration. A value written
  during a change is compared again when the change ends.
* Joining slots are set to training at the first marker report after the
  change starts. The striper stops at the fourth report, after two full
  intervals of training, or at once when no slot joins.
* Once stopped, the striper takes no further word and closes its partial
  group in the first ``div2`` cycle in which every active slot holds a
  credit.
* M1 is the first marker report sampled after the cycle in which every
  active slot's counter is full. A report in that same cycle does not count.
* The striper decides once a ``div2`` cycle from the counters as they stand
  before the edge that loads the lane beat registers, and the slices of one
  group read its beats in the same ``div2`` cycle.
* ``in_credit`` and ``in_marker`` are sampled once per ``div2`` pulse, at the
  ``clk_tx`` edge after the ``div2`` edge; the counters and the controller
  use the sample at the next edge.

A change that trains a slot ends at the sixth marker report after the
LANE_CFG value reaches the port, and one that trains none at the second, or
at the third when the drain of step 3 spans a marker report. The
value reaches the port about 50 ns after the ring write (or after the port is
enabled, for the value that the ring sends after a reset), and a marker seen
at the PHY trails its report by a few slots, so at the PHY a change that
trains ends at most seven markers after its write.

A port leaves reset with no active lane and every slot off, and issues no
group until its first change reaches M2. The change to the LANE_CFG value
that the ring sends after the reset trains the slots first, like any lane
join.

Register ring
~~~~~~~~~~~~~

The configuration registers sit on a ring on ``clk_ring`` through ten nodes,
in this order from ``ring_in`` (west) to ``ring_out`` (east):

========  ==================  ========
position  node                 instance
========  ==================  ========
0         port 0              ``u_port0``
1 to 4    slices 0 to 3        ``u_slice0`` to ``u_slice3``
5         port 1              ``u_port1``
6 to 9    slices 4 to 7        ``u_slice4`` to ``u_slice7``
========  ==================  ========

A flit is 32 bits with a valid bit. A node registers every flit for one
cycle, so the ring's latency is ten ``clk_ring`` cycles.

==========  ==============================================================
bits        field
==========  ==============================================================
[31:30]     op: 00 read request, 01 write request, 10 read response,
            11 write response
[29:26]     hops: position of the addressed node, counted down by each
            node that passes a request on
[25:24]     zero
[23:16]     register address
[15:0]      data
==========  ==============================================================

A node that receives a request with hops = 0 carries it out and sends on, in
its place, a response with the same address, hops 0 and bits [25:24] zero: a
read response carries the register's value, and a write response the
register's value after the write (zero for an address that is not listed).
A request with hops > 0 goes on with hops decreased by one. Responses and
invalid flits pass unchanged. A request that leaves ``ring_out`` still a
request found no node. The register map is in :doc:`interface`.

Configuration crosses from ``clk_ring`` into the datapath by a four-phase
request and acknowledge handshake through ``sync_2ff`` synchronizers, with
the data held stable from request to acknowledge. The ring side starts a
transfer after every write to a datapath register. A port that has left
reset and holds no LANE_CFG value yet asks for one on a status bit, and the
ring side then sends the register's value, so that a port that leaves reset
takes up the latest value written. A slice's SKEW is sent again whenever the
slice's datapath leaves reset. The slice's acknowledge leaves reset high, so
the datapath takes a request only after it has seen it low, and a request
left over from power-up or cut by a reset is never taken. Status bits cross to ``clk_ring``
through ``sync_2ff`` one bit each; a multi-bit status field reads coherently
when the port reports no change in progress.

Clocks
------

==============  ==============================  ==========  ==========  =====================
clock           source                          func (ns)   shift (ns)  drives
==============  ==============================  ==========  ==========  =====================
``clk_tx``      port, south edge centre         0.6835      10          top logic and SRAMs
``div2``        divider, divide by 2            1.367       clk_tx      slice datapath
``div4``        divider, divide by 4            2.734       clk_tx      PHY words
``clk_ring``    port, west edge                 10          10          ring and registers
``phy{s}_clk``  forwarded ``div4``, port pin    2.734       clk_tx      PHY interface
==============  ==============================  ==========  ==========  =====================

One divider in the top (``u_clkdiv``) makes ``div2`` and ``div4`` for all
eight slices. Each divided clock leaves its register through a clock buffer
(``clk_buf``), the test bypass multiplexer (``clk_mux``, select
``test_mode``) and a second clock buffer. The generated clocks are defined on
the output of the buffer after each divider register. The ``clk_tx`` trunk
starts from a copy of this output stage, a buffer, a multiplexer with both
inputs on ``clk_tx`` and a buffer, so that only the divider register's
clock-to-output is left unmatched between the trunks.

In the bypass leg, ``clk_tx`` passes a delay (``clk_delay``, two ``BUFx2``
and a ``BUFx4``, about 90 ps at SS and 46 ps at FF) before it reaches the two
multiplexers. The bypass leaves out the divider register and its buffer,
which take about 118 ps at SS and 57 ps at FF, so that without the delay the
slices' registers stood up to 183 ps apart from the top's in scan shift. The
delay is sized in the clock tree document ("Clock tree of the top", section
"Bypass delay") to keep every register of the test clock within the 120 ps
skew limit at both corners. ``test_mode`` = 0
deselects the leg, so no register is clocked through the delay in the
functional mode.

The divider leaves reset in a fixed phase: the first ``clk_tx`` edge after
the divider starts raises both ``div2`` and ``div4``. The top keeps a
``clk_tx`` phase count (0 to 3) that is 0 in the cycle that starts with a
rising ``div4`` edge, and names the cycle of every divided edge from it.

``clk_tx``, ``div2`` and ``div4`` are related and are timed against each
other. A beat crosses from a ``clk_tx`` slot register, loaded in phase 1 or
3, to the slice's input register at the next ``div2`` edge, one ``clk_tx``
cycle later. ``in_credit`` and ``in_marker`` leave ``div2`` registers in the
slice and are sampled by ``clk_tx`` registers one ``clk_tx`` cycle after each
``div2`` edge. The gearbox crosses from ``div2`` to ``div4`` inside the slice.
``clk_ring`` is asynchronous to all others, and the ring's handshake is the
only asynchronous crossing.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_tx`` runs north from its pin through the centre channel to the divider.
``clk_tx``, ``div2`` and ``div4`` leave the divider as three matched trunks
along a spine just north of the slice row, as a binary tree from the centre
to each port's centre, each slice pair and each slice, with equal wire and
buffers on every branch. Each slice tap drives the slice's ``clk_div2`` and
``clk_div4`` pins and the ``clk_tx`` slot registers above it. The slot
registers' leaf is padded toward the slice's own ``div2`` insertion, taken
from the slice's timing model, so that ``div2`` lands 0 to 115 ps after
``clk_tx`` at every crossing pair. The other ``clk_tx`` flops and the SRAMs
hang on trees from the port-centre taps. ``clk_ring`` has a tree of its own.

========================================================  =========
target                                                    limit
========================================================  =========
insertion, ``clk_tx`` pin to full-rate flops              650 ps
insertion, ``clk_tx`` pin to divided-clock flops          765 ps
skew within each domain                                   120 ps
skew at every crossing register pair of related clocks    120 ps
========================================================  =========

The slice is hardened with ``div2`` and ``div4`` arriving at its pins within
a window of plus or minus 40 ps of each other, which covers the mismatch and
the 5% variation of the two trunks up to the farthest slice. The top's trunks
are checked against that window.

Clock gating
~~~~~~~~~~~~

Two units gate their clocks, each through ``clk_gate`` (an ICG cell whose
test enable is ``test_mode``). In ``shift`` every gate is open, so scan
shift and capture see a free-running clock and every chain still passes
through every register. No other clock is gated.

.. list-table::
   :header-rows: 1
   :widths: 30 8 38 24

   * - gate
     - clock
     - enable
     - registers behind it
   * - ``u_port{p}.u_buffer.g_bank[b].u_clock_gate``
     - clk_tx
     - ``read_bank`` or ``write_bank`` of bank *b*, both registers of the
       stripe buffer
     - SRAM bank *b*
   * - ``u_skew_line.g_group[g].u_gate``
     - div2
     - reset, or ``advance`` with an inactive beat at the line's input, or
       ``advance`` with group *g* in use
     - entries 4\ *g* to 4\ *g* + 3
   * - ``u_skew_line.u_output_gate``
     - div2
     - the same, with the output stage in use (*d* > 0)
     - output register

*Stripe buffer banks.* A bank's gate opens in exactly the cycles in which
its chip enable is high, so the bank is clocked for each read and write and
at no other edge. Its enable comes from the two bank registers, which also
drive the chip enable, so the first access after the gate opens is clocked
like any other. While the gate is closed the bank keeps its read output,
which is only used in the cycle after a read. Words that bypass an empty
buffer clock no bank. The bank's clock leaves the register tree at the
nearest register leaf: the gate is driven from the net that feeds the
leaf's parent buffer, beside that buffer, and drives only the bank's own
clock buffer, which is alike to the leaf buffer. The bank's clock so passes
as many stages as the registers around it and arrives with them, and no
register shares the gated net. A gate placed between the leaf's parent
net and the bank's buffer would add a stage, about 40 ps at SS on the
latest ``clk_tx`` sink.

*Skew line.* Entry *k* of the line is used from a delay of *k* + 2 on, and
the output register from a delay of 1 on. Every group of four entries and
the output register has a gate, and each gate takes ``div2`` directly, in
the place of the single gate that the line had before, so that no register
of the line sits behind two gates. A gate opens at a frame advance when its
group is in use, at every frame advance whose beat entering the line is
inactive, and in every cycle of reset. An inactive beat comes from an off
slot, so the whole line is clocked while the slot is off and shifts
inactive beats through the entries that the delay does not use. SKEW is
written only at least 100 ns after the slot turned off, which is over 70
``div2`` cycles and more than twice the line's length, so the entries that a
longer delay takes up hold only inactive beats. Reset clocks every entry,
so that each active flag is cleared whatever the power-up contents and
whether or not the frame advances in that cycle. The use flags of the
groups are registers that follow a change of the delay one cycle late, like
the taps, and clear in reset, as the delay does. With the delay at zero and the slot on, no register of the line is
clocked.

Modes
~~~~~

``func`` times everything at the periods above with ``test_mode`` = 0 and
``scan_en`` = 0. ``shift`` is the 100 MHz test mode: ``test_mode`` = 1 holds
the bypass multiplexers on ``clk_tx``, so both divided-clock nets carry the
test clock, and ``scan_en`` is left free, so that the capture paths are timed
and repaired for hold together with the shift paths. ``clk_ring`` stays at
100 MHz. At the slice level the clocks on its ports keep the names ``div2``
and ``div4`` in both modes.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized once in
the top by a two-stage ``sync_2ff`` and distributed as a synchronous,
active-high reset, because the kit has no scan flip-flop with an asynchronous
reset.

``rst_tx_n``
~~~~~~~~~~~~

The reset sequencer (``tx_reset_seq``) on ``clk_tx`` orders the reset of the
divided domains.

*Assertion.* In the cycle after the synchronized reset rises, both ports are
disabled and every ``clk_tx`` register of the datapath is held in reset.
``rst_div`` rises on the next phase-0 cycle, with the divider still running.
The sequencer keeps the divider running for four more ``div4`` cycles (16
``clk_tx`` cycles), so that every slice samples ``rst_div`` on at least three
``div4`` edges, and then stops it. ``div2``, ``div4`` and the ``phy{s}_clk``
clocks then stay low.

*Release.* The release is counted in rising edges of ``clk_tx`` from edge 0,
the first edge at which the synchronizer samples ``rst_tx_n`` high. The
synchronized reset falls on edge 1. After a reset that was sampled low on at
least 28 edges, which every reset of the minimum length is, the divider starts
in its fixed phase on edge 4. The table gives the edge that launches each
event, so a ``clk_tx`` register at the ports samples it on the edge after.

================================================================  ====
event                                                             edge
================================================================  ====
first rising edge of ``div2``, ``div4`` and every ``phy{s}_clk``     4
``rst_div`` falls                                                   21
both ports enabled, first ``tp{p}_credit``                          38
================================================================  ====

``rst_div`` falls in phase 0 of the fifth ``div4`` cycle. Each slice
registers it once more on ``div4`` (edge 24), so all slices leave reset on the
same ``div4`` edge. The ports return their eight initial credits on
consecutive cycles from edge 38. When the pin rises half a cycle before
edge 0, the sender sees the first credit on edge 39, which is 39.5 cycles
(27.0 ns) after the pin rises.

A pulse sampled low on fewer than 28 edges does not clear the divider. The
divider then restarts on edge 3 or 5 cycles after the last ``div4`` rise of
the assertion sequence, whichever is later. ``rst_div`` falls 17 edges and the
ports are enabled 34 edges after that restart, as in the table.

The minimum low time of ``rst_tx_n`` is 32 ``clk_tx`` cycles (21.9 ns). A
shorter pulse that the synchronizer catches still runs the whole sequence. The
port is out of service from the first synchronized cycle of the reset until
it is enabled again on edge 38 of the release.

A reset of ``rst_tx_n`` alone:

* empties the ingress FIFO, the stripe buffer, the striper and every slice
  pipeline; data in flight are lost;
* stops the credits. ``tp{p}_credit`` can still pulse on the second
  ``clk_tx`` edge after the synchronizer first samples ``rst_tx_n`` low, and
  is low from the third. Credits in flight to the sender are lost, and the
  sender must clear its credit count with the same reset;
* ignores ``tp{p}_valid`` until the port is enabled;
* sets every slot to off with no active lane, and the slot credit counters
  to 8; ``phy_active`` is low and ``phy_word`` zero from the word that the
  first ``div4`` edge sampling ``rst_div`` presents;
* leaves the ring and its registers working; after the port is enabled the
  ring side sends the LANE_CFG and SKEW values again, and the port moves to
  them by the lane-change sequence.

The first reset after power-up can differ. The sequencer leaves an unknown
power-up state by stopping the divider once the synchronized reset has been
high for 28 cycles, and the divider may not have run before that. The slices
then see ``rst_div`` only when the divider starts on the release. Until then
their registers, ``phy_word`` and ``phy_active`` included, hold unknown values
while ``phy{s}_clk`` stays low. STATUS can show any slot state, and
a SKEW write can be refused, so you must release ``rst_tx_n`` once before you
write SKEW. The first PHY word after that release is already zero.

``rst_ring_n``
~~~~~~~~~~~~~~

``rst_ring_n`` resets the ring nodes and the configuration registers. The
top sends the synchronized reset to each slice on ``ring_rst``, which the
slice registers once on ``clk_ring``. The minimum low time is 8
``clk_ring`` cycles (80 ns). A reset of ``rst_ring_n`` alone:

* drops flits in flight on the ring; ``ring_out_valid`` is low, and
  ``ring_in_valid`` is ignored, until the synchronized reset has fallen;
* returns every register except STATUS and SWITCH, which report the
  datapath, to its default, but sends no transfer into the datapath, which
  keeps its lane count, map and skew and keeps running;
* ends a handshake in flight: a transfer that the datapath had already taken
  stays applied, and one that it had not taken is lost.

Both resets together give the union of the two. The first access after a
reset, a transport word in the first cycle after the port is enabled or a
ring flit in the first cycle after the ring's reset falls, is accepted.

Latency and throughput
----------------------

*Latency* is the time from the ``clk_tx`` edge that samples a transport word
to the ``div4`` edge that launches the PHY word onto ``phy{s}_word``, taking
the PHY word that carries the first bit of the lane's first byte of that word,
the longest over the port's active lanes, with every skew line at zero and
no other traffic. The limit is 23 ns. *Lane alignment* is the largest
difference, between a port's active lanes, in the index of the PHY word that
carries the first bit of the lane's first byte of one transport word; the
limit is one PHY word.

================================================================  =========  ======  ======
stage                                                             clock      cycles  ns
================================================================  =========  ======  ======
transport input register, ingress FIFO falling through            clk_tx     1       0.68
stripe buffer bypass while empty                                  clk_tx     1       0.68
striper and lane beat registers, with the close of a group        clk_tx     3       2.05
lane map to slot register, slot register to slice input           clk_tx     2       1.37
input FIFO falling through, with the scrambler                    div2       1       1.37
Reed-Solomon encoder, data path                                   div2       1       1.37
marker generator                                                  div2       1       1.37
skew line at zero, bypassed                                       div2       0       0
gearbox and PHY register                                          div2/div4  2 + 1   5.47
wait for a payload slot: type and parity beats, one gearbox gap   div2       5       6.84
total                                                                                21.2
================================================================  =========  ======  ======

*Throughput* of a port is the line rate of its active slots that carries data,
type, parity and marker beats, that is every beat but the idle beats. Three
lanes give 3 x 110 bits x 365.7 MHz = 120.7 Gb/s at most. The goal is at
least 120 Gb/s in three-lane mode under sustained traffic.

Power
-----

Power is measured by the sign-off command at TT on the bench's ``workload``
run, in which both ports carry sustained three-lane traffic and then lone
words and bursts. Its ``[power]`` settings are those of release 1.0. The
limits since release 1.1 are 4.5 mW for a slice and 80 mW for the block,
slices and SRAMs included.

*Stripe-buffer SRAMs.* The SRAM's Liberty view gives 1.345 pJ for each edge
of its clock pin, with or without an access, so a free-running bank takes
2 x 1.345 pJ x 1.463 GHz = 3.94 mW of its 4.09 mW. In the workload's
sustained phase three lanes drain about 0.56 words a ``clk_tx`` cycle, the
buffer stays full, and each bank is read or written in about 28% of cycles.
While the buffer is empty, words bypass the banks altogether. A gated bank
(see "Clock gating") so takes its clock pin's power in about a quarter of
the cycles or fewer.

*Skew line.* At *d* = 0 the line is bypassed, yet its 29 entries and output
register (1,980 flops) were clocked at every frame advance, 55 of 64
``div2`` edges, which took 2.19 of a slice's 5.90 mW. With the gates, no line
register is clocked in an on slot at *d* = 0. An off slot still clocks the
whole line at every advance.

``make report-power`` gives each level by unit and by class: the clock
network of each clock (buffers, gates and their nets), the internal power of
the registers and of the SRAMs, which is mostly that of their clock pins,
the data (every other cell and every net that a register or SRAM drives)
and leakage. The slices appear at the top level as one figure each, from
their own report. The figures of each release are in :doc:`release`.

These are the figures of release 1.0 (run 047), release 1.1 (run 051),
release 1.2 (run 053), release 1.3 (run 057), release 1.4 (run 061) and
release 1.5 (run 064), in mW at TT. The slice of release 1.5 is release
1.4's.

=====================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
class                                  slice  slice  slice  slice  slice  top    top    top    top    top    top
                                       1.0    1.1    1.2    1.3    1.4    1.0    1.1    1.2    1.3    1.4    1.5
=====================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
clock network, ``clk_tx``              -      -      -      -      -      6.70   6.73   6.56   6.88   6.82   6.57
clock network, ``div2``                0.93   0.43   0.43   0.43   0.43   0.19   0.20   0.20   0.20   0.21   0.20
clock network, ``div4``                0.03   0.03   0.03   0.03   0.03   0.09   0.09   0.09   0.09   0.09   0.09
clock network, ``clk_ring``            0.00   0.00   0.00   0.00   0.00   0.05   0.05   0.06   0.05   0.05   0.07
register internal (clock pins)         2.97   1.15   1.15   1.15   1.15   10.22  10.21  10.20  10.20  10.20  10.21
SRAM internal (clock pins, accesses)   -      -      -      -      -      31.54  5.62   5.62   5.62   5.62   5.62
data                                   1.96   1.69   1.60   1.54   1.53   8.57   7.30   7.24   7.13   7.00   7.07
leakage                                0.00   0.00   0.00   0.00   0.00   1.06   1.05   1.05   1.05   1.05   1.05
eight slices                           -      -      -      -      -      47.17  26.43  25.69  25.14  25.12  25.12
total                                  5.90   3.30   3.21   3.14   3.14   105.6  57.7   56.7   56.4   56.2   56.0
=====================================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

In release 1.3 the data power fell by 0.06 mW in each slice and by
0.11 mW at the top, while the scan hop buffers left. The top's ``clk_tx``
network rose by 0.32 mW. Its tree was built again over a placement that
moved with the slice's new views, and the rise was not taken apart. The
spares of release 1.4 add only their leakage, below the tables' last digit
at TT. The top's data power fell by another 0.13 mW with its new placement.
In release 1.5 the stripe buffer's write register loads in every cycle, and
the top's ``clk_tx`` network fell by 0.25 mW with its new tree.

The skew line's registers went from 1.93 to 0.11 mW of internal power in a
slice, and each stripe-buffer bank from 3.94 to 0.70 mW.

Test
----

There are 11 scan chains. Chain *s* (0 to 7) holds slice *s*'s ``div2`` and
``div4`` flops, chains 8 and 9 the top flops of port 0 and port 1, and chain
10 every ``clk_ring`` flop, from the west edge through the top and all slices
to the east edge. Flops become SDFH scan flops after the floorplan and are
stitched by placement after global placement. Since release 1.3 each chain
of the slice and chains 8 and 9 are stitched again once the clock tree is
final: by clock leaf, so that consecutive flops share the net that drives
their clock pins (floorplan document, "Scan chains"). The chains invert,
because SDFH has only an inverted output. A DLLx1 lockup latch stands where
a chain passes between the top's tree and a slice's, and after the
divider's two registers, which take ``clk_tx`` at the pin. No chain or
segment ends on a synchronizer's flop. In the RTL the scan ports are declared and the scan outputs are
tied low until stitching.

Size
----

The plan estimated 30,000 cells for each slice and 30,000 for the top's own
logic. Trial synthesis at the slow corner gave far less (run record
``runs/005_skew_depth.rst``):

================  ===========  =========  ================================
SKEW_DEPTH        slice cells  registers  slice area (um2, synthesis)
================  ===========  =========  ================================
8                 7,511        2,002      1,188
24                10,076       3,058      1,612
31                11,208       3,520      1,797
================  ===========  =========  ================================

``SKEW_DEPTH`` is therefore set to 31, the top of its range, and the slice is
still about 18,800 cells below its estimate. The top's own logic synthesized
to 18,964 cells with the slices as black boxes. Neither level is padded to
reach its estimate, and no function was cut. The outline below is sized from
these figures. Since release 1.4 each slice also holds 154 spare cells in 11
clusters and the top 742 in 53, for later fixes in the metal layers alone
(floorplan document, "Spare cells"). They take no part in the function, and
the cell counts against the estimate leave them out.

Floorplan
---------

The die is a 4:1 rectangle of 609.12 um by 152.28 um, fixed at RTL freeze
from the first placements (the plan gave about 660 um by 170 um). The eight
slices sit in lane order along the south (PHY) edge at an even pitch, with
channels of 6 um (10 um at most). A slice is 69.12 um by 50.76 um, sized for
70% utilization. Port 0 owns the
west half and port 1 the east half.

In each half of the north band the transport pins sit on the north edge over
the port's centre, with the ingress FIFO just below them. The four SRAMs of a
port (16.72 um by 84 um, upright) stand in a cluster at the port's centre, two
facing east (MY) and two facing west (R0), with the buffer control and the
striper between them. The lane-map crossbar and the slot registers sit at the
south of the band above their slices. The divider and the clock roots sit at
the die centre, above the channel between slices 3 and 4, where ``clk_tx``
enters from the south.

Slices use M1 to M6 and have their supply pins on M6. The top uses M1 to M7
for signals; M8 and M9 carry a power mesh over the whole die that reaches each
slice's M6 pins and each SRAM's M4 supply pins. The supply comes from C4 bumps
on a 50 um pitch for each rail. The static IR-drop limit of 3% is shared as 2%
for the top and 1% for the slice, counting 4 mW for each SRAM.
