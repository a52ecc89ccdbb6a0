Verification
============

The block is verified by one self-checking testbench, ``usb4_tx_tb``
(``tb/usb4_tx_tb.sv``), written from :doc:`spec` and :doc:`interface`. It
drives both transport ports and the register ring, and it decodes every PHY
word of the eight slices with the reference model
(``model/usb4_tx_model_pkg.sv``). The model turns the words of each slot back
into frame slots, checks every marker, type, parity and idle beat, and
rebuilds the byte stream of each port from its lanes. A scoreboard compares
that stream, byte by byte, with the words that were sent. From release 1.1
on, the bench and the model are held fixed: a bench failure that a design
change causes is mended in the RTL, and a case that needs a test of its own
gets a directed test beside the bench ("Clock gates" below).

Testbench
---------

The bench contains these parts:

* a sender for each port, which holds the credit count that the
  specification gives the sender and sends sustained traffic, bursts or
  lone words;
* a ring master, which keeps its own copy of every register and checks each
  response;
* a monitor for each PHY slot, which passes every word to the model and
  requires zero words while ``rst_tx_n`` holds the slices;
* monitors of the release after ``rst_tx_n``, the credits and the divided
  clocks, which time every event against the specification's release table.

Each reset of ``rst_tx_n`` closes an *epoch*. At the end of an epoch the
model decodes what the slots sent up to the reset, the bench checks the
lane changes that the ports reported on SWITCH, and the model and the
scoreboard start again with every slot off and no active lane.

Running it
~~~~~~~~~~

==================================  ============================================================
command                             what it does
==================================  ============================================================
``make sim``                        every run in Verilator, a summary in ``build/tb/verilator``
``make sim-four-state``             every run in the four-state simulator
``make model-selftest``             the model's own test, without the RTL
``make reset-checks-fails``         the faults of the model's reset checks, each of which must
                                    fail its run
``make latency-sweep``              the latency run at every arrival phase
``make reset-sweep``                the three reset runs from 40 random power-up contents
                                    each
``make xcheck``                     the short four-state reset run, no control output unknown
==================================  ============================================================

You can run one case by hand with
``build/tb/verilator/usb4_tx_tb +test=reset_tx +period_ns=0.6835``, and add
the run's own arguments from ``tb/tb.mk``. A run ends with ``BENCH PASS`` or
``BENCH FAIL``, and prints its progress and every reset as it goes. The
sign-off command runs the same runs, with the arguments listed in
``design.json``, on the RTL and on the netlists.

Runs
----

=================  ==========================================================================
run                what it covers
=================  ==========================================================================
``workload``       sustained three-lane traffic on both ports (``port_gbps``), then bursts
                   and lone words that close partial groups; port 1 mirrors port 0
``two_lane``       two lanes, normal on port 0 with gaps and reversed on port 1 sustained
``latency``        lone words at a sample of arrival phases and bursts (``latency_ns``,
                   ``lane_align_words``)
``lane_change``    lane joins, reversal, leave, illegal LANE_CFG values and a change
                   written during a change
``reset_tx``       ``rst_tx_n`` alone, from power-up contents and in traffic, see below
``reset_ring``     ``rst_ring_n`` alone in traffic, with writes cut by the reset
``reset_both``     both resets together, from power-up contents and in traffic, and slots
                   that come on at seventeen places of the gearbox pattern
``ring``           every register of every node, access types, back-to-back flits
``stripe_buffer``  fill, drain and wrap of the stripe buffer with ones and zeros
``skew``           the skew line at zero and at its deepest, a slot that comes on again
                   behind a longer line, and delays that differ between lanes in traffic
``skew_range``     every slice through every delay, to its first marker
``protocol``       the counterexamples of the lane-change model (:doc:`protocol_model`)
=================  ==========================================================================

Resets
------

Test plan
~~~~~~~~~

The specification's reset section and the requirement to test each reset
alone, in traffic, at its minimum length, from a random start state and in
every cycle of a transfer between clocks are covered as follows. The
minimum lengths are 32 ``clk_tx`` cycles (21.9 ns) for ``rst_tx_n`` and 80
ns for ``rst_ring_n``. The Verilator flow starts ``reset_tx`` and
``reset_both`` from random register contents
(``+verilator+rand+reset+2``). In the four-state simulator the same runs
start from unknown contents.

=================================================  ===========  =====================================================
case                                               run          how
=================================================  ===========  =====================================================
``rst_tx_n`` alone at its minimum, power-up state  reset_tx     the ring is reset alone first, then ``rst_tx_n`` is
                                                                low for 32 cycles with the datapath running from its
                                                                power-up contents
``rst_ring_n`` alone at its minimum, power-up      reset_tx     ``rst_ring_n`` low for exactly 80 ns from power-up,
state                                                           while ``rst_tx_n`` stays high and the datapath runs
                                                                from its power-up contents
both together at their minimum, power-up state     reset_both   both pins fall together from power-up, ``rst_tx_n``
                                                                for 32 cycles and ``rst_ring_n`` for 80 ns
``rst_tx_n`` alone in traffic, minimum length      reset_tx     32 cycles with every lane in data and both senders
                                                                at full rate
``rst_tx_n`` in each ``clk_tx`` cycle of a         reset_tx     four resets that start 0, 1, 2 and 3 cycles after a
transfer into ``div2`` and ``div4``                             rising ``div4`` edge, each with every lane in data
``rst_tx_n`` pulses shorter than the minimum       reset_tx     2, 9 and 20 cycles, which must still run the whole
                                                                sequence
``rst_tx_n`` in each part of the release           reset_tx     a second reset 1 to 37 cycles after the first ends
``rst_tx_n`` during ring transfers                 reset_tx     in every ``clk_ring`` cycle of the LANE_CFG transfer
                                                                that follows an enable, and of a LANE_CFG write
``rst_ring_n`` alone in traffic, minimum length    reset_ring   80 ns in traffic, with a flit sent during the reset
                                                                that must be dropped
``rst_ring_n`` during a SKEW or LANE_CFG write     reset_ring   in every ``clk_ring`` cycle of the write's way round
                                                                the ring and of its transfer
both together in traffic                           reset_both   two rounds at random times, then seventeen rounds
                                                                that hold ``rst_ring_n`` one interval longer each
transport word in the first cycle after enable     reset_tx,    the senders offer a word in the cycle after the
                                                   reset_both   first credit, and the run fails unless such a word
                                                                reached the PHY in at least one epoch
ring flit in the first cycle after ``rst_ring_n``  reset_ring,  four flits from the first cycle after the synchronized
                                                   reset_both   reset falls, read back with their expected values
=================================================  ===========  =====================================================

Every reset is checked by the release monitor (divider restart, fall of
``rst_div`` and first credit on the edges of the specification's table),
by the credit monitor (no credit while the port is held, eight initial
credits in consecutive cycles), and by the PHY monitors (zero words and
``phy_active`` low from the first ``div4`` edge that samples ``rst_div``,
and the clocks stopped low).

Checks of the model at a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of an epoch the model decodes every whole frame slot that each
slot sent. It then checks what the reset cut, as follows.

* *Whole groups.* Groups of whole FEC blocks are compared with the stream up
  to the last whole block of the slowest lane, as during traffic.
* *Groups past the slowest lane.* The rest of each lane is gathered by frame
  slot. A lane whose block was sent to its type beat gives beats with their
  kinds, and a lane whose block was cut before its type beat gives every
  payload beat in data, idle ones too. A lane that the reset had already
  cut holds nothing. The port matches these groups to the next bytes that
  were sent. A group with no type beat is read as idle, full, closed at 16
  and closed at 8 bytes in turn, and the first readings that fit every later
  group are taken.
* *Parity and type of a cut block.* The parity beats that a cut block sent,
  and the held bits of a parity beat that the reset cut, are compared with
  the parity of the sent beats. The held bits of a cut type beat must carry
  zero top bits and the block index.
* *Slots that never came on.* Every word must be zero. The last word may
  start a marker, because the reset can fall between the start of the
  marker that turns a slot on and the word that raises ``phy_active``. The
  bench gives the model the bit at which the slot's frame starts, from the
  slots that did come on and the slot's own skew, and the marker must then
  stand in its place and carry that interval's count.
* *A slot that comes on again behind a longer skew line.* Its frame moves
  later by the added slots. Decoding goes back to the first slot of the new
  frame after the bits that the old frame had decoded, so the added slots
  are decoded as off slots and the marker that turns the slot on is decoded
  in its own place.

The held bits of the marker, training and off slots that a reset cuts are
checked as before.

Fault cases
~~~~~~~~~~~

Each of these checks was seen failing on a fault. ``make
reset-checks-fails`` puts each fault into the bench's own view of the PHY
words or of the sent stream (``+fault=NAME``) and requires its run to fail
with the message of the check. The RTL is not changed.

=====================  ==========  ==================================================  ==================================================
fault                  run         what the bench changes                              check that fails
=====================  ==========  ==================================================  ==================================================
``cut_payload``        reset_tx    one payload bit of phy0 in the block that the       groups that the reset cut do not continue the
                                   first reset in traffic cuts before its type beat    stream
``past_slowest``       skew        the bench's copy of 24 sent bytes that follow the   groups that the reset cut do not continue the
                                   whole groups, where a lane holds a whole block      stream
                                   past the slowest lane's last one
``never_on_marker``    reset_tx    the last frame word of phy6, a slot that never      slot never on but word ... is ...
                                   came on, starts marker 9 at bit 30
``added_skew``         skew        one bit just past the old frame's last decoded      off slot sends ... at frame slot ...
                                   slot, when slice 2 comes on again behind the
                                   deepest line
=====================  ==========  ==================================================  ==================================================

``past_slowest`` changes the bench's copy and not the PHY word, because a
wrong word in a whole block fails its parity check. A slice that encodes a
wrong byte with good parity looks the same as this fault. The model's
self-test holds the same faults in the model alone, and one more that
encodes a wrong byte ahead of the Reed-Solomon encoder. It also cuts a port
by a reset at every seventh frame slot of twelve intervals, with the lanes at
different skews, and each cut must decode without an error.

Power-up SKEW fault
-------------------

When both reset pins fall together from the power-up contents at their
minimum lengths, the slices can leave reset before the ring side of each
slice has cleared a SKEW request left high from power-up. In the RTL of
release 1.0's freeze the datapath's acknowledge left reset low, so it took
that request as a transfer of the unknown value in ``held_skew_q``, and the
bench reported a frame that starts inside a PHY word::

  ERROR 5988.31 ns: slice 0 frame starts at bit 14 of a PHY word, so its skew line does not run at SKEW 0

Release 1.0 mended it by an ECO on the routed slice (commit 1a96671,
``runs/046_skew_acknowledge_eco.rst``). Since release 1.1 the fix is in
``rtl/``: the acknowledge leaves reset high, so the datapath takes a request
only after it has seen it low. ``make sim`` passes all 12 runs, and ``make
reset-sweep`` passes all 120 runs from random power-up contents (run 050).

Clock gates
-----------

The gates of the stripe buffer's banks and of the skew line (:doc:`spec`,
"Clock gating") change no value at the block's ports, so the locked bench
cannot see a gate that opens too often. Two directed unit tests of their
own check them beside it, each with a reference model of its unit and a
count of every gate's edges against the specification's gating table.

==========================  =====================================================
command                     what it does
==========================  =====================================================
``make skew-line``          the skew line from random power-up contents at a
                            nonzero delay, resets in mid-traffic with and without
                            a frame advance, SKEW lowered and raised again while
                            the slot is off, delay 0 with no gate edge, test mode
                            with every gate open, and frame gaps at ten delays
``make stripe-buffer``      words through an empty buffer with no bank clocked,
                            an access in the first cycle after each gate opens,
                            the last word leaving as a new one arrives, reads
                            that wait for a write of their bank, a fill from
                            empty at the two- and three-lane group rates (0.46
                            and 0.56 words a cycle), random traffic with
                            backpressure and lane changes, six resets in
                            mid-traffic, test mode; each bank clock pin rises
                            in exactly the cycles whose chip enable is high,
                            every stored word is written at the next edge and
                            read in order, and ``in_ready`` is high in every
                            cycle in which the banks hold fewer than 1,024 words
``make credit-rate``        the whole block with a sender on ``tp0`` that sends
                            in every cycle in which it holds a credit, from an
                            idle port at LANE_CFG 0x0002, 0x0006, 0x0003 and
                            0x0007; the sender must never wait for a credit
                            while fewer than 1,024 words are inside the port,
                            and the striper must close no group but the last
                            of each run
``make shift-clock``        the whole block in test mode at 10 ns, through
                            resets, capture and shift with random scan inputs;
                            ``div2``, ``div4`` and every ``phy{s}_clk`` must have
                            the level of ``clk_tx`` a quarter period after each
                            of its edges
``make directed``           the four tests
``make directed-fails``     the tests on faulty copies in ``tests/cases``, each
                            of which must fail on its checks: a line without the
                            reset or the inactive-beat term, a line with one
                            enable for every gate, a line whose output register
                            is always in use, six copies of the stripe
                            buffer (a bank gate a cycle late, a bank gate on
                            reads only, full four words early, a read that waits
                            two cycles for a write, a bank read and written at
                            one edge, and release 1.4's buffer, whose bank
                            conflicts refuse the ingress word); the credit-rate
                            test runs on the block with release 1.4's buffer
                            and with one whose reads wait for every stored
                            word, and the shift-clock test on the block with a
                            bypass delay that inverts ``clk_tx``
==========================  =====================================================

The tests run in the simulator in seconds and are part of ``make ci``. The
credit-rate test counts a word as inside until the reference model's
receiver has decoded it at the PHY, which decodes a whole block at a time,
so the count can read up to 28 words high with two lanes and 42 with three.
On release 1.4's buffer it found the sender waiting in 138 and 139 of the
first 600 cycles with two lanes and in 31 and 40 with three, the first wait
with 30 to 66 words inside; on the current buffer it waits in none. The
skew-line test found that a delay held through a reset loses the first beat
after it, since the use flags clear in reset. The slice cannot reach this,
because the delay clears in the same reset, and the specification states it.

The shift-clock test and the skew line's ``output_used`` copy answer
mutants of the sign-off command's draw that the bench, which runs in the
functional mode and sees no gate, cannot catch. The draw still lists them,
because it runs the bench alone (``runs/064_stripe_buffer_ingress_release_1_5.rst``).

Gaps
----

These are not checked, and the reason is given for each.

* The held bits of a payload beat that the reset cuts in a data window. The
  beat's kind is in a type beat that was never sent, and its scrambled bits
  can't be told from an idle beat's by themselves.
* The bytes of a group that a lane with more skew had not sent when the
  reset fell. These bytes never reach the PHY, and the specification lets
  the reset drop them. The model counts them for each port.
* A group whose type beat was cut and whose bytes fit two readings, such as
  zero bytes that can be idle or data. The model takes the first reading
  that fits every later group, so a slice that sent such a group as the
  other reading is not caught.
* Right after a marker, a cut can't tell a wrong training beat from data in
  a slot that may already start data.
* A slot that never came on, in an epoch whose skew the bench does not know.
  In ``reset_ring`` a ring reset can cut a SKEW write, so slot 3 of port 0
  runs at one of several delays. Its last word may then start any marker.
  The model counts these judgements for each run.
