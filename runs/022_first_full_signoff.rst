First full sign-off runs of the slice and the top
=================================================

The sign-off command was run in full on the routed slice (4 cores) and then
on the routed top of run 016 with the plan's clock trunks (6 cores,
``--record``). Neither passed. The top's layout groups are judged on the
layout of commit d72790f; its function group read a bench that was being
extended at the time, so its bench, coverage, mutant, power and IR verdicts
are not figures of the design and were run again later.

Slice
-----

Every check passed except ``gatesim``: the bench fails on the slice's
netlists from some random starts (seed 2 and all ones), while every RTL run
passes. Power (5.81 mW), IR drop, coverage, DRC, LVS, routing, crossings and
slack passed::

  PASS  slack        30 of 30 items passed
  PASS  ir           2 of 2 items passed
  FAIL  gatesim      10 of 22 items passed
          fail final/test=workload...: ERROR port 1 slot 3: slot never on but word 0 is 1aad5458...
          fail synth/test=skew...: ERROR 494.11 ns: ring request 4c00001e answered with data 0000, expected 001e
  SIGNOFF FAIL usb4_tx_slice (not signed off): 25 passed; failed: gatesim, record

Top
---

==============  =========  ======================================================
check           verdict    cause
==============  =========  ======================================================
placement       pass       after the slot-band regions were dropped (d72790f)
structure       pass
drc             pass       196 of 976 windows, 1,770 s; stock-block markers only
lvs, routing    pass
crossings       fail       the ring chain handed over from three synchronizer
                           first stages to lockup latches
slack           fail       shift mode: output hold on the ``phy{s}_clk`` pins
                           (-85 ps SS), timed as data; hold -1.7 ps FF from
                           ``u_slice1/in_marker`` with the divider bypassed
clocks          fail       the divider registers hung on the ``clk_tx`` pin
                           with no tree; clock slew 98.9 ps at TT (limit 60) on
                           the leaves that the SRAM clock pins had joined
equiv, rtl      fail       the slices' ``scan_ring_in`` pins, rewired by the
                           ring chain, were compared with the RTL's tie-off
==============  =========  ======================================================

Fixes
-----

* The ring chain's stitching moves a synchronizer flop away from every
  hand-over to a lockup latch or to the chain's output
  (``flow/scripts/scan_stitch_top.tcl``).
* The shift mode forwards the test clock on ``phy{s}_clk`` as a generated
  clock, as the functional mode does with ``div4``.
* The flow's SDC leaves ``test_mode`` free after the tree and adds a test
  clock on the ``clk_tx`` pin that reaches the slices through the bypass
  multiplexers, so that hold repair covers capture in test mode. ``clk_tx``
  itself is kept off the bypass inputs.
* One buffer stands behind the ``clk_tx`` pin for all of its loads, so no
  register hangs on the pin's net and every clock path keeps the same start.
  A buffer for the divider registers alone, tried first, moved the divided
  clocks 40 ps later than the bypass; hold repair in test mode then put 11
  buffers on the ``in_marker`` return and cost 7 ps of functional setup.
* Each SRAM clock pin gets its own buffer beside it, driven from the net
  above the leaf it joins, in place of a place on that leaf.
* The sign-off configuration holds ``u_slice*/scan_ring_in`` at 0 for the
  equivalence, with its reason under ``[[inserted]]``.
