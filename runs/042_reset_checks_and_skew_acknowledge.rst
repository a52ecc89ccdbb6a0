Reset checks of the model, and a power-up fault of the SKEW transfer
====================================================================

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

``reset_both`` then failed on the RTL in its first epoch, in Verilator::

  ERROR 5988.31 ns: slice 0 frame starts at bit 14 of a PHY word, so its skew line does not run at SKEW 0
  92253.80 ns: reset_both done, 1 errors
  BENCH FAIL

The slices can leave reset before the ring side of each slice has cleared a
SKEW request left high from power-up. The datapath's acknowledge
(``acknowledge_q`` in ``slice_config_sync``) leaves reset low, so it takes
that request as a transfer of the unknown value in ``held_skew_q``. The ring
side leaves its reset with ``running_seen_q`` set and sends nothing, so the
skew line keeps that delay while SKEW reads zero. Seeds 7 and 13 of the
power-up contents failed it, seed 12 passed. The four-state simulator does
not show it, and neither do the sign-off command's bench and gate-level
runs: on the netlists of runs 036 and 037 they passed 17 and 24 items with
this bench.

Fix tried
---------

With ``acknowledge_q`` leaving reset high, the datapath takes a request only
once it has seen it low, and the ring side still sends SKEW again when the
datapath leaves reset. In simulation that fixed it:

=====================================  ==========  ==========
run                                    RTL         RTL with the fix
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

The layout did not follow. Rebuilt from the changed RTL, the slice routed
clean with 158.1 ps of ``div2`` setup at SS, but its placement moved:

* with its pins left to the placer, 146 pin shapes moved along the slice's
  edges, the top's repair after the tree inserted 4,135 hold buffers against
  2,942, and its detailed route still held 7 to 50 violations after 20
  minutes at the PHY pins of slices 2 and 4; that run was stopped, and a
  repeat left to finish (``make signoff-build`` on 6 cores from a clean
  clone, 18:53 to 19:15) ended with 4 violations, shorts at slice 4's PHY
  pins, which the final extraction refused (``RCX-0577: 8 faults of the
  layout``);
* with every pin fixed where run 036 has it, 15 PHY outputs of the slice
  came out 155 to 181 ps slower at SS and 2 more than 100 ps faster, the
  top's repair after the tree left ``scan_out[3]`` 31 ps short of setup,
  and its global route overflowed by 66% at slice 5's PHY pins
  (``GRT-0116``).

The RTL therefore stays as it was, the bench keeps the failing run, and the
miss is listed in ``signoff/pending`` as ``reset_both_power_up``. The fix is
to be made as an ECO on the routed slice, which changes the one gate in
front of ``acknowledge_q`` and keeps the layout of both levels. Until then,
software that writes SKEW after the first release of ``rst_tx_n``, as the
specification asks before any SKEW write, overwrites the stale delay.
