Lane-change protocol model
==========================

A port moves its lanes while traffic runs: it trains a joining slot, stops
the striper, waits for its slot credits, changes ``lane_state`` at marker M1
and switches the striper and the crossbar at marker M2 (see the Lane changes
section of :doc:`spec`). Two Murphi models in ``model/murphi`` check that
sequence for ``tx_port_ctrl``, ``tx_striper``, ``tx_lane_map`` and the input
side of ``usb4_tx_slice``. The message model checks the order of the steps
whatever the delays, and the pipeline model checks the same steps cycle by
cycle with the clocks, registers and frame schedule of the specification.
Both pass with the specified sequence. Weakened sequences fail, and so does
the reset state as the specification now words it.

Running the models
------------------

You need the Debian package ``rumur``. The make include
``model/murphi/model.mk`` has two targets, ``model`` and ``model-weak``.
When the top-level Makefile includes it, you run ``make model`` and ``make
model-weak`` from the repository root. You can also call the include
directly from the root:

.. code-block:: sh

   make -f model/murphi/model.mk model
   make -f model/murphi/model.mk model-weak

``model`` builds and runs the verifiers
of the specified sequence and fails if any finds an error, misses a cover
point or fails a liveness property. ``model-weak`` runs the weakened
variants and fails unless each one fails with its expected assertion, so
you can see that the checks catch a bad sequence. Verifiers, their C source
and their logs are placed in ``build/murphi``. Each variant is made from the
model by setting one of its constants (``SEQUENCE``, ``RESET_AS_WRITTEN``,
``DEPTH``, ``CHANGE_REPORTS_MAX``), and the make include stops if the
constant is not found. The specified runs use 4 threads. The weakened runs
use one thread, so they print the shortest counterexample and the same one
every time. Neither target is part of CI.

Message model
-------------

``lane_msgs.m`` treats the port controller with its striper, the four slices
of a port and the link partner's receiver as processes that exchange
messages. Every message travels in its own channel with any delay:

=================  ===============  ==================================================
message            direction        contents
=================  ===============  ==================================================
beat               port to slice    map epoch, group number, logical lane
credit             slice to port    one per beat read
marker report      slices to port   one per marker, from all slices at once
``lane_state``     port to slice    slot state, with the epoch and map it belongs to
LANE_CFG value     ring to port     lane count and map, at any time
=================  ===============  ==================================================

A message that the receiving state does not expect is an error: a beat at a
slot that is not in the data state, a credit at a full counter, a beat at a
full input FIFO. A marker happens on every slice at once. It waits until the
previous marker report and every ``lane_state`` update have arrived, because
a marker interval (257 slots) is far longer than either crossing. Beats,
credits and reads are not tied to markers at all, and credits may overtake
marker reports, which the hardware does not allow. The striper issues whole
groups, so stopping at a group boundary is left to the pipeline model.

The model has four slots, up to three lanes, every configuration (two or three
lanes, normal or reversed), 2 credits a slot, group numbers modulo 4 and
epochs modulo 4. The port starts from the state after ``rst_tx_n`` with the
port enabled, and LANE_CFG can be written at any time.

Pipeline model
--------------

``port_pipeline.m`` takes one ``clk_tx`` edge a step and alternates the two
edges of a ``div2`` cycle. The edge into phase 0 is also the ``div2`` edge.

===========================  ====================================================================
edge                         what is updated
===========================  ====================================================================
into phase 0 (``div2``)      slice read stage, marker and ``lane_state`` application, input
                             register into the FIFO, slot register into the input register,
                             credit counters, controller, group issue into the lane beat registers
into phase 1                 crossbar into the slot registers, ``in_credit`` and ``in_marker``
                             sampled by ``clk_tx``
===========================  ====================================================================

This gives the crossing latencies of the specification: one ``clk_tx``
cycle from the slot register to the slice input register, one cycle from the
slice's ``in_credit`` and ``in_marker`` registers to their ``clk_tx``
samples, and one more to the counters and the controller. The credit loop is
6 ``clk_tx`` cycles plus the wait for a payload slot.

The model holds the tables of the specification: the lane map, the slot
states, the frame kinds, and the controller states idle, train, pause, drain,
wait M1 and wait M2. The frame is cut down to a marker interval of 9 slots
with the same rules (the marker between two payload slots, never beside the
type or parity beats):

=====  =====  =====  =====  =====  =====  =====  =====  =====
0      1      2      3      4      5      6      7      8
=====  =====  =====  =====  =====  =====  =====  =====  =====
P      M      P      T      Q      P      P      T      Q
=====  =====  =====  =====  =====  =====  =====  =====  =====

P is a payload slot, M the marker, T the type beat and Q a parity beat. The
gearbox accepts in 3 of every 4 ``div2`` cycles in place of 55 of 64, and
the read stage advances only when it accepts. The only stalls are the
gearbox gap, a payload slot with an empty FIFO, and a group held back for
want of a credit. The only bypass is the fall-through of an empty input
FIFO. The sender and the stripe buffer are replaced by a choice, in every
``div2`` cycle, of whether a word is at hand.

The model runs at 3 credits a slot, where the FIFO and its input register
fill, and again at the full 8 credits.

Properties
----------

==========  ==========================================================================  ========
property    check                                                                       models
==========  ==========================================================================  ========
ownership   every beat read is of the slot's applied epoch and of the lane that the     both
            applied map puts on that slot. Every slot in data carries a lane of the
            applied map, and every lane of the applied map has its slot in data.
data        credits at the port, credits in flight, beats in flight and FIFO entries    both
            add up to the credit count of every slot. Group numbers are read in
            order. A credit never reaches a full counter, a beat never a full FIFO.
lockstep    every slot in data reads in the same ``div2`` cycle, the same group         pipeline
order       no beat of the old epoch is left anywhere on a slot's path when a marker    both
            applies a new epoch, so no old-map beat leaves after the marker that
            starts the new map. No beat reaches a slot that is off or training.
boundary    the map never switches while the striper holds part of a group              pipeline
deadlock    from every state the port can finish the change in progress and reach       both
            the configuration in LANE_CFG, with its lanes able to take a group
            (liveness). A change ends by the sixth marker report after it
            starts (the eighth at 8 credits, see below).
==========  ==========================================================================  ========

Cover points make sure that the runs reach two and three lanes in both maps
with traffic, a slot out of credits, a full FIFO, a partial three-lane
group, a marker with beats queued, a lane leave, and a LANE_CFG write during
a change. A cover point that is never reached fails the run.

Results
-------

The runs below are those of ``make model`` and ``make model-weak``. Both
targets together take under three minutes.

==========================================  ============  ===========  ======  =================================================
run                                         credits       states       time    result
==========================================  ============  ===========  ======  =================================================
``lane_msgs``                               2             3,550,632    81 s    no error, every cover point and liveness property
``port_pipeline``                           3             227,506      11 s    no error, every cover point and liveness property
``port_pipeline_depth8``                    8             755,698      49 s    no error, every cover point and liveness property
``lane_msgs_switch_at_m1``                  2             319          0 s     beat to a slot that carries no lane
``lane_msgs_no_credit_wait``                2             20,317       1 s     old-map beat after the marker that starts the new map
``lane_msgs_reset_as_written``              2             16           0 s     beat to a slot that carries no lane
``port_pipeline_switch_at_m1``              3             506          0 s     beat to a slot that carries no lane
``port_pipeline_depth8_no_credit_wait``     8             38,954       2 s     old-map beat after the marker that starts the new map
==========================================  ============  ===========  ======  =================================================

At 3 credits a change that trains a slot ends on the sixth marker report
after it starts. A bound of five fails, so six is exact. At 8 credits the
drain after the stop can span two of the model's short intervals, and the
bound is eight. At full size the drain of 8 beats takes about a dozen
``div2`` cycles of a 257-slot interval, so the testbench can expect six.

With the credit wait left out, the pipeline model still passes at 3
credits, because the reduced interval has four payload slots and the queued
beats are read before M2. It fails at 8 credits. At full size the queued
beats are read long before M2 either way, and the wait costs one interval
only when the drain spans a marker. It is the wait that keeps the sequence
right whatever the interval and the FIFO depth.

Decisions
---------

The specification leaves the following open. The models decide them as
listed, and the RTL should do the same.

#. After ``rst_tx_n`` the port has no active lanes, and the striper issues
   nothing until the first lane change, started by the LANE_CFG transfer
   after enable, reaches M2 (see the findings below).
#. A change starts when the controller is idle and the transferred LANE_CFG
   value differs from the active configuration. A value written during a
   change is compared again when the change ends. If it equals the new
   configuration, no change follows.
#. The joining slots are set to training at the first marker report after
   the change starts, and apply it at the next marker. The controller stops
   the striper at the fourth report, after two full intervals of training.
   A change without a joining slot stops the striper at once.
#. Once stopped, the striper takes no further word and closes its partial
   group at the first ``div2`` cycle in which every active slot holds a
   credit, even if a word is at hand.
#. M1 is the first marker report sampled after the cycle in which every
   active slot's counter is full. A report in that same cycle does not count.
#. At M1 every slot gets its target state. A pure reversal changes no slot
   state, yet the receiver must still apply the new map from M2. The models
   assume that the receiver learns, by means that the specification does not
   state, that the new map starts at the marker after M1.
#. The striper decides once a ``div2`` cycle, from the counters as they
   stand before the edge that loads the lane beat registers. The slot
   registers load in phases 1 and 3.
#. ``in_credit`` and ``in_marker`` are sampled once per ``div2`` pulse, in
   the ``clk_tx`` edge after the ``div2`` edge. The counters and the
   controller use the sample at the next edge.
#. The slice input register is the FIFO's write stage. The read stage can
   take a beat from it in the ``div2`` cycle after it was loaded, when the
   FIFO is empty. Because that beat holds a credit, 8 entries are enough
   (the model reaches 7 stored beats with the eighth in the input register).
#. Slots of one group are read in the same ``div2`` cycle, so a slot in data
   never sends an idle beat while another slot of the port sends a beat of
   the group.

Findings for the specification
------------------------------

The specification now states the reset state and the pause length as below,
and the port records the count of M2 in its SWITCH register for the router's
link management, which tells the link partner.

*Reset state.* The Resets section sets every slot to off, two lanes and the
normal map, and then moves the port to LANE_CFG by the lane-change sequence.
With the default LANE_CFG (two lanes, normal) the port already has that
configuration and starts no change, so the first words go to slots 0 and 1
while they are off. Even if a change ran, traffic would continue on the old
lanes, which are the off slots, and their credits would never return. The
run ``lane_msgs_reset_as_written`` shows the first case. The specification
should state that a reset leaves the port with no active lanes (STATUS
active lanes 0), and that the striper issues nothing until the first lane
change reaches M2.

*Pause length.* The specification says the port pauses for up to two marker
intervals. The pipeline model stops the striper across three marker reports
when the drain spans a marker, so the pause is up to two intervals plus the
drain time.

*Receiver.* The map that the receiver uses after a reversal must change at
M2 (decision 6). The specification should say how the link partner learns
which marker that is.

Counterexamples
---------------

Each table lists the steps of the shortest trace, with the reset state as
step 0. In the pipeline traces an edge is a ``clk_tx`` edge counted from the
port enable.

Switch at M1 (``lane_msgs_switch_at_m1``). The controller drives the target
states and switches the map at the same report.

=====  ==================================================================
step   event
=====  ==================================================================
0-1    reset, LANE_CFG two lanes normal, change starts with slots 0 and 1
       joining
2-12   slots 0 and 1 train for two intervals, striper stopped, credits full
13-14  marker and its report (M1), at which the controller drives data
       on slots 0 and 1 and switches the striper to two lanes at once
15     group 0 issued to slots 0 and 1
16     the beat reaches slot 0, which is still training until the next
       marker: error
=====  ==================================================================

``port_pipeline_switch_at_m1`` gives the same case in cycles: the marker
slot passes at edge 100, the controller switches at edge 102, the group
enters the lane beat registers at edge 104 and reaches slice 0 at edge 106,
while the slices apply data only at the marker of edge 124. With the slice
input check removed, the variant also fails in a reversal of two lanes in
traffic, where no slot state changes: the first group of the reversed map
is read 8 edges after the controller takes M1, under the old map.

No credit wait (``lane_msgs_no_credit_wait``). The controller goes from the
stop straight to waiting for M1.

=====  ==================================================================
step   event
=====  ==================================================================
1-21   reset, first change to two lanes normal completes, LANE_CFG two
       lanes reversed written at step 2
22     group 0 issued under the normal map, still in flight to slots 0, 1
23-24  LANE_CFG value taken up, no joining slot, no wait
25-26  marker and its report (M1), ``lane_state`` carries the reversed map
27-30  ``lane_state`` reaches the four slices
31     marker M2 while group 0 of the normal map is still in flight:
       error
=====  ==================================================================

No credit wait at 8 credits (``port_pipeline_depth8_no_credit_wait``).

=====  ==================================================================
edge   event
=====  ==================================================================
126    first change to two lanes normal completes
136    sender sends a word every ``div2`` cycle, a group each time
144    LANE_CFG two lanes reversed
146    change starts, striper stops with 6 groups out
148    marker passes (M1), 5 beats queued in each of slices 0 and 1
150    controller takes M1 and drives ``lane_state`` of the reversed map
170    slices 0 and 1 have read 4 beats each since M1, one in every payload
       slot of the interval
172    marker M2 with one normal-map beat left in each FIFO: error
=====  ==================================================================

Reset as written (``lane_msgs_reset_as_written``). After enable the port
has two lanes normal with every slot off, and the first group goes to slot 0,
which is off.

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench, run against
the specified sequence. The case passes when every transport word appears on
the PHY exactly once, in order, under the map that the receiver applies from
the marker after M1, and when no ``in_valid`` reaches a slice whose applied
state is not data.

=====================================  ==============================================================
case                                   ports and registers
=====================================  ==============================================================
first lanes after reset                release ``rst_tx_n`` with LANE_CFG at its default. The sender
                                       sends from the first credit. Check that no word reaches a slice
                                       before slots 0 and 1 are in data, that STATUS reports a change
                                       in progress until then, and that ``phy0_active`` and
                                       ``phy1_active`` rise at a marker.
lane join in traffic                   two lanes normal under sustained traffic, write LANE_CFG three
                                       lanes normal. Check that slice 2 trains for two intervals, that
                                       no beat reaches slice 2 before it is in data, and that the
                                       change ends within six marker intervals.
reversal with full FIFOs               two lanes normal, sender at full rate so that every slot has its
                                       8 credits out, write LANE_CFG two lanes reversed just before a
                                       marker.
                                       Check that 8 ``in_credit`` pulses per slot return before
                                       ``lane_state`` changes, and that no normal-map beat follows M2.
reversal of three lanes                three lanes normal in traffic, write three lanes reversed. Slot 3
                                       trains, and slot 2 turns off at M2 with its FIFO empty.
lane leave                             three lanes normal in traffic, write two lanes normal. Slot 2 is
                                       off from M2, and ``phy2_active`` falls there.
LANE_CFG written during a change       write three lanes normal, then two lanes reversed during the
                                       training. The first change completes, then the second.
=====================================  ==============================================================

What the models leave out
-------------------------

The ingress FIFO, the stripe buffer and its bank conflicts are replaced by
the choice of whether a word is at hand. Kind codes and filler bytes are not
carried, and the slice stages after the read stage are not modelled, because
the frame fixes their order. The marker interval is 9 slots in place of 257
and the gearbox pattern 3 of 4 in place of 55 of 64. Resets in the middle of
a change, the ring and its handshake latency, SKEW writes, ``div4`` and the
second port are not modelled. Epochs and group numbers are kept modulo a
small number, which is safe because a beat that outlives its epoch fails the
order check at the first marker.
