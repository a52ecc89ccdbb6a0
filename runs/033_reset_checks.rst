Reference model checks every word at a reset
============================================

The reference model's slot receiver searched for a marker whenever a slot
was active and its decoded state was off. The decoded state trails the
newest word by about three words, so on the word after the first marker was
found the receiver started a second search past that marker and held every
word until the next marker, 150 PHY words (about 409 ns) later. Neither the
word checks nor the slot decoding ran during that hold. A probe in the
bench found it at 15 of 30 turn-ons in ``reset_tx``, 9 of 21 in
``reset_ring`` and 84 of 100 in ``reset_both``::

  port 0 slot 0: aligned on marker 1 at bit 18224 (word 165), 167 words held, next_slot 0
  port 0 slot 0: hold at word 167 (aligned 1, next_slot 270, last_state 0), search from bit 18260
  port 0 slot 0: aligned on marker 2 at bit 34672 (word 315), 316 words held, next_slot 270

No reset fell inside such a hold in the bench, only because ``late_lanes``
waited two intervals for the first decoded window. Every reset did drop
other words unchecked, though: the last two or three whole frame slots of
each aligned slot, which the decoder had not reached, and the two frame
words that each active slice presents between the fall of ``rst_tx_n`` and
the first ``div4`` edge that samples ``rst_div``, because the bench stopped
passing words to the receivers at the pin's fall. Zero words were checked
only from 20 cycles after the fall.

Fix
---

* The marker search starts on a rise of ``phy_active``, not on the decoded
  state. A window is now decoded two or three words after its marker.
* At the end of an epoch the receiver decodes every whole frame slot that
  it holds and checks the held bits of the slot that the reset cut (off
  slots zero, markers and training beats as far as they go). A FEC block cut
  by the reset keeps its type and idle checks; its parity is not checked
  and its beats are dropped.
* The bench passes words that rise up to 6 ``clk_tx`` cycles after the fall
  of ``rst_tx_n`` to the receivers and requires every later word during the
  reset to be zero (``RESET_ZERO_CYCLES``), as the specification's reset
  section gives.
* The model's self-test (``make model-selftest``) cuts a port by a reset at
  eight places in data and once in the first training interval, which must
  decode clean, and flips a training bit just before a reset, which must be
  reported.

Faults seen caught
------------------

One bit of a PHY word was flipped in the bench's view of ``phy0`` around
the fourth fall of ``rst_tx_n`` in ``reset_both`` (a scratch copy of the
bench, not committed):

=====================  ===============  =====================================================================
word rises, from fall  model before     model after
=====================  ===============  =====================================================================
-8.71, -5.98 ns        caught           caught
-3.24 ns               BENCH PASS       ``training slot sends b54a4a4a4a0a4a4a at frame slot 572``
-0.51 ns               BENCH PASS       ``training slot sends b54a4a4a4a4a4a5a at frame slot 574``
+2.22 ns               BENCH PASS       ``training slot sends b54e4a4a4a4a4a4a at frame slot 575``
+4.96 ns               BENCH PASS       ``phy0 sends 0000000000000000000000000001 active 0 during rst_tx_n``
=====================  ===============  =====================================================================

The self-test's flipped training bit before a reset gives ``SELFTEST FAIL``
with the old model (0 receiver errors) and is reported by the new one. A
sweep of the self-test's reset over every frame slot from 8 to 3083 (a
scratch test, not committed) decoded clean at all 3076 places. With one bit
flipped in slot 1's last word before the reset, the old model caught 3 of
514 cuts in training, 263 of 263 in off windows and 2 of 2299 in data; the
new one caught 514, 262 and 76. The misses in data are the cut FEC blocks,
whose payload and parity can't be checked. The one miss in an off window
was a single 1 in bit 109, which equals the first bits of a marker that
turns the slot on, and is accepted as such.

``reset_both`` now ends at 89,993.8 ns of simulated time against 95,953.8
ns, because the wait in ``late_lanes`` ends at its first step.

Still unchecked
---------------

* The payload and parity of a FEC block cut by a reset, and the bytes of
  whole blocks past the slowest slot's last whole block.
* Right after a marker, a cut can't tell a wrong training beat from data in
  a slot that may already start data.
* A wrong last word of a never-on slot that looks like the start of a
  marker.
* A slot that turns on again within an epoch with a larger skew skips the
  added off slots without checking them.

Runs
----

With the change, every bench run passed in Verilator (``make sim``) and in
the four-state simulator (``make sim-four-state``), with the figures of
before (``port_gbps`` 120.70, ``latency_ns`` 20.50, ``lane_align_words``
1), and ``make model-selftest`` passed 676 checks. The sign-off command's
function checks on the new bench are in run 034.
