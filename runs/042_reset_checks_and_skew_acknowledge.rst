Reset checks of the model, and the SKEW acknowledge at power-up
===============================================================

The README listed four weaknesses of the reference model at resets. Each
now has a check (``doc/verification.rst``), and each check was seen failing
on a fault that the bench puts into its own view (``make
reset-checks-fails``)::

  cut_payload      ERROR port 0: the groups that the reset cut do not continue the stream: frame slots 2185 to 2185, none fits at frame slot 2185 (lanes 111 held, kind -1)
  past_slowest     ERROR port 0: the groups that the reset cut do not continue the stream: frame slots 1767 to 1819, none fits at frame slot 1767 (lanes 111 held, kind 1)
  never_on_marker  ERROR port 1 slot 2: slot never on but word 1279 is 1292bd824b61f48792fc00000000
  added_skew       ERROR port 0 slot 2: off slot sends 0000000000000400 at frame slot 9521

The reset runs were held to the specification's rules. ``reset_tx`` now
starts from random register contents, holds ``rst_ring_n`` low alone for
exactly 80 ns and ``rst_tx_n`` alone for 32 cycles, and puts its four phase
resets in mid-traffic. ``reset_both`` lets both pins fall together from the
power-up contents at their minimum lengths. ``reset_ring`` held its pin for
76 ns, below the minimum, and now holds it for 80 ns. ``skew`` turns a slot
on again at a larger skew within one reset epoch. The test plan is in
``doc/verification.rst``.

Fault found
-----------

``reset_both`` then failed on the RTL of RTL freeze in its first epoch::

  ERROR 5988.31 ns: slice 0 frame starts at bit 14 of a PHY word, so its skew line does not run at SKEW 0
  92253.80 ns: reset_both done, 1 errors
  BENCH FAIL

The slices leave reset about 48 ns after the pins fall, while
``rst_ring_n`` still holds the ring. Until the divider first runs, the
slice's SKEW request synchronizer holds its power-up contents, and its
acknowledge left reset low, so a request left there was taken as a transfer
of the unknown value in ``held_skew_q``. The ring side leaves its reset with
``running_seen_q`` set and sends nothing, so the skew line kept that delay
while SKEW read zero. Seeds 7 and 13 of the power-up contents failed it.
The four-state simulator did not show it, because there the stale request
is unknown and not taken.

Fix
---

``acknowledge_q`` of ``slice_config_sync`` now leaves reset high, so the
datapath takes a request only once it has seen it low. A request that a
datapath reset cuts is dropped, and the ring side sends SKEW again when the
datapath leaves reset, as the specification's reset section asks. This is
the one RTL change since RTL freeze. It changes one register's reset value
in each slice, and the outline of RTL freeze stays.

=====================================  ==========  ==========
run                                    before      after
=====================================  ==========  ==========
``make sim``, 12 runs                  11 pass     12 pass
``make sim-four-state``, 12 runs       12 pass     12 pass
``reset_both``, seeds 7, 12, 13, 21,   7, 13 fail  all pass
34
``reset_tx``, seeds 3, 5, 9            --          all pass
``make model-selftest``                --          pass, 1124 checks
``make reset-checks-fails``            --          4 of 4 faults fail
``make xcheck``                        pass        pass
=====================================  ==========  ==========

The figures of the bench did not move: ``port_gbps`` 120.70,
``latency_ns`` 20.50, ``lane_align_words`` 1. The Verilator runs take 0.4 to
2.4 s each.

Not changed: ``tx_cfg_receive``, the port's LANE_CFG receiver, has the same
form, with its acknowledge leaving reset low. Its clock runs through the
reset, so its synchronizer holds no power-up contents when the port leaves
reset, and the ring clears its request before a port of minimum reset
length is enabled. No seed showed a fault there. The gaps that stay are
listed in ``doc/verification.rst``.
