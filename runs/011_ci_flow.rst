CI flow from a clean build
==========================

``make ci-flow`` removed both levels' build folders and ran, one level at a
time on 8 threads: synthesis and the flow of the slice to the final stage,
its views, its flow check and equivalence, then synthesis and placement of
the top, its flow check and equivalence.

==================  =========  ========
Step                Verdict    Time
==================  =========  ========
synth-slice         passed     2 s
route-slice         passed     51 s
views-slice         passed     11 s
check-flow-slice    failed     1 s
equiv-slice         passed     3 s
synth-top           passed     4 s
place-top           passed     42 s
check-flow-top      failed     2 s
equiv-top           passed     4 s
total                          120 s
==================  =========  ========

The job used the RTL of the last landing and the constraints as they stood in
the work tree. Both levels meet setup and hold at both corners, the slice
after routing with extracted parasitics and the top after placement with
ideal clocks:

=============  =================  =================  =================
Clock          Slice, setup SS    Slice, hold FF     Top, setup SS
=============  =================  =================  =================
clk_tx                                               +40 ps
div2           +132 ps            +8 ps              +35 ps
div4           +715 ps            +13 ps             +986 ps
clk_ring       +3,884 ps          +8 ps              +3,845 ps
=============  =================  =================  =================

The routed slice holds 13,579 cells (1,567 of them hold buffers) and 542
taps on 2,296 um2, 70.1% of its core, with no router violation. The top has
40,596 instances on 44,218 um2.

The flow checks fail on one item at each level::

  FAIL unconstrained: 3521 open: phy_clk (6_final, slow corner); ring_rst_q$_DFF_P_/SE ...
  FAIL unconstrained: 5967 open: phy0_clk (3_place, fast corner); phy1_clk ...

These are every scan enable pin of both levels and each slice's ``scan_en``
pin, because the flow SDCs leave ``scan_en`` free without an input delay, and
the forwarded clock outputs ``phy_clk`` and ``phy{s}_clk``, which have no
output delay. Neither gap is closed in the constraints, and no row of the
pending list covers them. No constraint matches nothing, no macro is illegal,
both supplies are whole at both levels, and the routed slice has no unrouted
net.

``make check-flow-fails`` shows the check failing on
``tests/cases/flow_report_bad.txt``, which holds a setup miss, an unmatched
port and an unconstrained endpoint. With a trial copy of the pending list,
the slice's check took the hold miss and both kinds of unconstrained
endpoints as pending, and failed on a row that covered nothing.

The top's equivalence compares the slices and SRAMs at their pins, with each
slice's ``scan_ring_in`` tied low in both designs. The top's clock tree and
routing were not run, since its clock trunks are the next step.
