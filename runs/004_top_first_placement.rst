Top, first placement
====================

The top was placed from the netlist of run 002 in the outline of the plan
(660.096 x 170.1 um), with the abstract of the placed slice of run 001 as the
slice's view. The slice has no Liberty yet, so every path into or out of a
slice is untimed, and the divided clocks and the forwarded PHY clocks have no
timed endpoint at the top.

Floorplan
---------

The slices stand in lane order 2.16 um above the core's lower edge, at a
pitch of 82.08 um with 6.048 um channels. Each port's four SRAMs stand at the
top of the core, two mirrored (MY) with their pins facing east, then a
43.2 um gap for the buffer control and striper, then two (R0) facing west.
The 18 cells of ``u_clkdiv`` are held in a region above the channel between
slices 3 and 4, where ``clk_tx`` enters. The floorplan check passes all 44 of
its checks on this placement, and fails on the copy with ``u_slice3`` moved
5 um east (channels 11.048 and 1.048 um).

Scan
----

All 5,832 flops became SDFH. Chains 8 and 9 hold 2,807 and 2,851 flops,
chains 0 to 7 run straight through their slice, and chain 10 passes 174
clk_ring flops and all eight slices with 12 lockup latches.

Timing
------

Slack at the slow corner after placement, with ideal clocks::

  clock            wns_ns     tns_ns    hold_ns endpoints
  clk_ring          3.971      0.000      0.019      325
  clk_tx           -0.027     -0.116      0.021    12422

The worst path starts at the reset sequencer's ``datapath_reset`` register
and spends 290 ps in the buffer tree that carries it to both ports before
the logic of ``u_port0.u_ctrl.change[1]``::

  57.7   57.7 ^ u_reset_seq.datapath_reset$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
  ...
  72.5  286.9 ^ rebuffer2712/Y (BUFx3_ASAP7_75t_L)
  ...
  -26.6   slack (VIOLATED)

One register feeds the whole die from its centre. A copy of the register for
each port, placed with that port, is the likely fix and needs an RTL change
or register copies in synthesis; it was not tried.

=====================  ==============
Figure                 Value
=====================  ==============
Instances placed       38,060
Cell and macro area    60,728 um2
Utilization            55%
Placement overflow     0.098
=====================  ==============

Not checked: the fast corner, paths through the slices, and the eight
``phy*_clk`` outputs, which have no output delay in the placed SDC. The timer
lists 6,777 unconstrained endpoints, most of them the scan enable pins, since
the flow's copy of the SDC leaves ``scan_en`` free without an input delay.
