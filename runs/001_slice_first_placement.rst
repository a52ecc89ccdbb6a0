Slice, first placement
======================

The slice was synthesized from ``designs/usb4_tx_slice.json`` with
``constraints/usb4_tx_slice.func.sdc`` and placed in the outline of the plan
(76.032 x 74.25 um, core 74.304 x 72.09 um). The scan flops were swapped
after the floorplan and both chains stitched after the first placement.

Synthesis
---------

============================  ==========
Figure                        Value
============================  ==========
Cells                         10,202
Registers                     3,082
Area                          1,622.9 um2
SLVT cells                    11 (0.1%)
Estimated div2 slack          +30 ps
============================  ==========

Cause and fix
-------------

The first placement showed setup misses on the crossings between clk_ring
and div2, timed as if the two clocks were synchronous::

  Startpoint: u_marker_gen.state_q[1]$_SDFFE_PP0P_ (clocked by div2)
  Endpoint: u_regs.u_state_sync.stage1_q[1]$_DFF_P_ (clocked by clk_ring)
  -428.6   slack (VIOLATED)

The scan swap replaces each flop by a new instance of the same name, and the
timer dropped every exception whose objects were the old instances::

  [WARNING STA-3158] write_sdc: 4 exception(s) are left out: all objects of
  one of their lists are gone.

The swap now reads the constraints again once the flops are replaced, and the
placed SDC holds the two ``set_max_delay`` and two ``set_false_path -hold``
lines again.

Results
-------

Slack at the slow corner after placement, with ideal clocks. The first two
columns come from the same netlist (10,202 cells); the last two from a clean
rebuild after a later RTL change (10,050 cells, 3,014 registers, 1,584.7 um2,
15 SLVT cells).

==========  =============  =============  =============  =============
Clock       Setup before   Setup after    Setup, clean   Hold, clean
==========  =============  =============  =============  =============
clk_ring    -0.429 ns      +3.873 ns      +3.829 ns      +0.026 ns
div2        -0.190 ns      +0.320 ns      +0.319 ns      -0.062 ns
div4        +0.256 ns      +0.255 ns      +0.244 ns      -0.115 ns
phy_clk     +1.399 ns      +1.405 ns      +1.398 ns      +0.084 ns
==========  =============  =============  =============  =============

Hold is not repaired before the clock tree, so the hold figures only show
where repair will act. In the clean rebuild both chains are stitched: 2,940
flops from ``scan_in`` to ``scan_out`` and 74 from ``scan_ring_in`` to
``scan_ring_out``, and the placed design has 11,558 instances (cells, taps
and repair buffers) on 1,886 um2.

Open
----

The placed cells, taps and repair buffers fill 35% of the core, against the
70% of the specification. The RTL gives about 10,000 cells, a third of the
estimate of 30,000, so either the outline shrinks to about 53 x 52 um or the
size grows, and the top's 4:1 outline depends on that choice. The floorplan
check fails on utilization until then.

With ``scan_en`` left free in the flow's copy of the SDC, the port has no
input delay, and the timer reports one unconstrained endpoint and one input
without a delay. Clock tree, routing and the fast corner were not run.
