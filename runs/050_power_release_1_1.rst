Power of release 1.1: clock gates, slice pin plan and closure
=============================================================

Release 1.1 gates the clocks of the stripe buffer's banks and of the skew
line (spec, "Clock gating"), and fixes every slice pin at a place derived
from the data flow (``flow/scripts/slice_pins.tcl``). The figures below are
the sign-off command's, at TT on the ``workload`` run with the ``[power]``
settings of release 1.0, from its recorded runs of commit 24cd7bb, whose
layout commit e68ed8d rebuilds unchanged (the flow reports of the rebuild
equal those of the recorded layout). Release 1.0's figures are those of
run 047.

==============================  ==============  ==============  ==========
figure                          release 1.0     release 1.1     limit
==============================  ==============  ==============  ==========
slice ``power_mw``              5.90            3.30            4.5
top ``power_mw``                105.6           57.7            80
top's own share                 25.7            24.5            recorded
slice setup / hold (ps)         +133.9 / +5.6   +149.6 / +4.1   >= 0
top setup / hold (ps)           +16.1 / +4.7    +13.1 / +10.6   >= 0
top IR drop, VDD                1.67%           0.79%           2%
top hold buffers                4,820           2,070           none
slice utilization               70.1%           73.0%           70%
==============================  ==============  ==============  ==========

Slice
-----

The first layout with the gates and the new pins met timing (+138 ps, hold
+3 ps at FF) and took 3.21 mW. Its sign-off failed the RTL check, because
the line's entries, written by one process for each gate group, read as a
memory (``$mem_v2``); each entry is now a register of its own generate
block, and the check passes. The skew line went from 2.19 mW to 0.11 mW and
the ``div2`` clock network from 0.93 mW to 0.43 mW.

``make compare-release-views`` held the new slice against release 1.0's
views: 20 of 103 figures within 5 ps or 2% at SS and 48 at FF. The pins had
moved by plan, and the PHY outputs later took padding, so the interface was
judged at the top instead, below.

Top: the slice's new interface at the top's placement
-----------------------------------------------------

The top was placed and globally routed with each new slice before routing.
With the final slice, global placement ended at an overflow of 0.094, the
repair after the tree added 1,678 hold buffers (4,135 in run 042 with the
pins left to the placer), and global routing ended at 3 tracks over on 3
gcell edges with none short, after which the router reported 0 violations.
The flow's reports then read +9.3 ps of setup at SS and +9.2 ps of hold at
FF for ``clk_tx``.

Top: where the hold buffers go
------------------------------

``make report-hold-buffers`` lists each chain of hold buffers by the unit
that drives it and the unit or port that it feeds.

==========================================  ==========  ============  ===============
layout                                      all         to PHY        largest other
==========================================  ==========  ============  ===============
release 1.0 (run 047)                       4,820       about 1,950   ring and ports
1.1, first top (slice pins by plan)         6,465       4,150         136, ring
1.1, PHY padding in the slice (final)       2,070       0             63, ring
==========================================  ==========  ============  ===============

The PHY buffers serve the shift mode's hold budget of the PHY outputs, which
counts from the mean ``clk_test`` arrival at the top's registers. In shift
the divider is bypassed, so the slices' clock leads those registers, and at
FF a word left the slice 129 ps after ``clk_div4`` where the top needed
about 124 ps plus its repair margin. The clock plan could mend this, with a
delay on the bypass inputs of the divided clocks' multiplexers, but that
also moves every crossing between the top and the slices in shift, and it
was not tried. Release 1.1 pads the PHY outputs inside the slice instead, on
its own grid, with a flow bound of 105 ps from ``phy_clk`` to the words
(``constraints/usb4_tx_slice.flow.sdc``).

Top: IR drop in the strip under the slices
------------------------------------------

With the PHY buffers in the one-row strip under the slices, the top's first
sign-off failed its IR drop::

  fail drop/VDD: 4.3987 % (at most 2), 30.8 mV at hold12991 (191.781, 1.35)

The strip's rails were fed from the channels only. At the M6 offset of
0.513 um the VSS strap lay whole in the strip, but the VDD strap fell within
the slices' grid halo, and VDD kept a 32 nm sliver there. The offset was
tried at 0.803 um (wrong way: VDD 5.42%, VSS 2.37%), 0.313 um (VDD still in
the halo) and 0.213 um, where both straps lie whole in the strip
(``flow/scripts/pdn_top.tcl``). With that and the padding, the drop is 0.79%
of VDD and 0.78% of VSS.

Top: hold ECO on the routed top
-------------------------------

The new placement left the transport input ``tp0_valid`` 21 ps short of hold
at FF at ``u_port0.u_ingress.sender_credits[0]``, whose cells were all at
the slowest threshold voltage, and its setup path through the same end had
14 ps. The short path leaves the long one at a branch, so the ECO now adds
two rounds of buffer chains before a branch pin of each short end, with the
setup of that pin checked at SS, and routes them incrementally
(``flow/scripts/hold_eco_insert.tcl``, ``hold_eco_route.tcl``)::

  hold_eco_insert: u_port0.u_ingress.sender_credits[0]$_DFF_P_/D hold -21.05 ps at FF: 3 buffers before _32798_/A, setup through it about 56.3 ps at SS after
  hold_eco: 11 buffers inserted and routed
  hold_eco: 4 buffers inserted and routed
  [INFO DRT-0199]   Number of violations = 0.

The flow's hold at FF went from -21.1 ps to +9.2 ps, and sign-off gave
+10.6 ps. The top's worst setup, +13.1 ps, is on the same input path, 3 ps
below release 1.0's.

Attempts that were not kept
---------------------------

=========================================  ===========================================
attempt                                    result
=========================================  ===========================================
top tree of ``BUFx4`` to ``BUFx8`` only    clock network 6.72 mW against 6.50 mW in the
(``CTS_ARGS -buf_list``)                   flow's own extraction, setup +4.6 ps against
                                           +19.2 ps; the network's power is its wires
                                           and pins, not its buffers
PHY padding bound of 75 ps                 slice 71.7% full, 3.29 mW, hold +6.2 ps;
                                           the top then kept about 1,700 PHY buffers
                                           and failed port skew at SS (47.5 ps over
                                           34.2 ps, 55 of 273 port registers)
PHY padding bound of 95 ps                 slice 72.8% full
=========================================  ===========================================

The slice's utilization of 73.0% is listed in ``tb/pending``
(``floorplan:usb4_tx_slice:utilization``).

Not run here
------------

The divider skew row was measured again by ``make report-clocks-flat`` in
the release run (run 051). The directed tests, the bench and the reset
sweep ran on the RTL of commit 93ad701 and later: ``make directed`` and
``make directed-fails`` pass, ``make sim`` passes 12 of 12 and ``make
reset-sweep`` 120 of 120. On the RTL of commit f703aef, which has the
acknowledge fix alone, ``make sim`` passes 12 of 12 and ``make
reset-sweep`` 120 of 120.
