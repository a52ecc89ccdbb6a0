Area recovery of release 1.2
============================

Release 1.1 padded each slice's PHY outputs inside the slice for a
scan-shift hold budget that the top counted from the mean ``clk_tx`` arrival
at its own registers. That reference was wrong for these ports, since the
words and ``phy{s}_clk`` leave through the same bypass multiplexer, trunk and
slice clock pin. The locked limits of the top now budget the PHY ports
against ``phy{s}_clk`` at the pin in both modes and give ``phy*_clk`` a
shift-mode clock entry. This run record covers the constraint change, the
attribution of every hold buffer, the shift mode of the flat clock report,
the bypass delay that the report called for, and the layouts of both
levels. Every figure below comes from the live build of this session unless
a column names a release.

Constraints
-----------

The top's shift constraints time ``phy{s}_word`` and ``phy{s}_active``
against ``phy{s}_clk`` with output delays of 0 and 1.0 ns. The top's flow
constraints no longer give the PHY words the shift budget against the test
clock, and the slice's flow constraints drop the ``-min -105`` bound on its
PHY outputs. The slice keeps its functional bound of ``-min -30`` against
``phy_clk``, which holds the words at least 38 ps after the clock at FF.

The slice was routed again on these constraints alone. Its hold buffers fell
from 2,669 to 2,114 and its placed cells from 14,648 to 14,093::

  PASS utilization: 71.6% of 3275 um2, target 70% within 2 points

The row ``floorplan:usb4_tx_slice:utilization`` left ``tb/pending``.
``make compare-release-views`` against release 1.1's slice views (commit
e68ed8d) passed 75 of 103 figures at SS and 87 at FF. The PHY outputs come
100 to 216 ps earlier, as planned, and the ring and scan ports moved by 5 to
14 ps. The beats, credits, markers and ``rst_div`` did not move.

Hold buffers by class
---------------------

``make report-hold-buffers`` now times the worst hold path through every
hold buffer of both levels, one corner a session, and classes it by mode,
corner, clocks and the unit or port that it serves. A buffer on a PHY output
counts as padding when its path is a shift path or answers a bound other
than the functional one. Release 1.0 and 1.1 were read from their own builds
with their own constraints. Every buffer of every level was worst at FF. In
release 1.1 the padding bound replaced the functional one on the PHY outputs,
so its 759 buffers include those that the functional bound alone would have
needed (105 in release 1.0, 79 in release 1.2).

=============================================  ======  ======  =============  ======
slice, per copy                                1.0     1.1     1.2, no delay  1.2
=============================================  ======  ======  =============  ======
PHY padding                                    0       759     0              0
PHY outputs, functional bound                  105     -       79             79
beats and ``rst_div``, test-mode capture       540     508     508            508
scan chain hops and scan ports (shift)         818     1,279   1,399          1,399
ring inputs                                    23      27      27             27
other functional                               106     96      101            101
total                                          1,592   2,669   2,114          2,114
=============================================  ======  ======  =============  ======

=============================================  ======  ======  =============  ======
top                                            1.0     1.1     1.2, no delay  1.2
=============================================  ======  ======  =============  ======
PHY padding                                    2,253   0       0              0
transport inputs                               1,504   1,343   1,530          1,383
ring inputs                                    106     145     220            140
shift, between the top and the slices          142     179     194            184
shift, inside the top                          810     398     452            640
other functional                               5       5       10             8
total                                          4,820   2,070   2,406          2,355
=============================================  ======  ======  =============  ======

The block (top plus eight slices) held 17,556 hold buffers in release 1.0,
23,422 in release 1.1 and 19,267 in release 1.2. The top's own classes move
by up to 250 buffers between layouts of the same constraints, so only the
slices' and the PHY classes are read as the effect of the change. The 178
buffers on ``scan_in[7:0]`` keep about 100 ps of hold at FF once routed;
they are put in at the tree stage and were not investigated further.

Shift mode in the flat clock report
-----------------------------------

``make report-clocks-flat`` now checks the shift mode at SS and FF. On the
first layout of release 1.2, without a bypass delay, the test clock missed
the 120 ps skew limit at SS::

  FAIL skew_clk_tx: 179.8 ps over 33395 register and SRAM clock pins, the divider's two registers aside,
  from 382.8 ps at u_slice1/rst_skew_q$_DFF_P_/CLK to 562.6 ps at u_port1.u_ingress.entries[1][69]$_DFFE_PP_/CLK

Release 1.1's layout gave 183.1 ps. The bypass leaves out the divider
register and its buffer (about 118 ps at SS), so the slices' ``div4``
registers stood 147.4 ps ahead of the top's mean. The fast corner passed at
89.7 ps.

Bypass delay
------------

The delay ``clk_delay`` (two ``BUFx2`` and a ``BUFx4``) now feeds both
bypass inputs, sized to the window that keeps the band within 120 ps at both
corners (clock tree document, section "Bypass delay"). It was reviewed before
layout (design review, D1 to D6), and its review found faults in the plan's
text only. The attributed count shows a small gain on the classes that it
can reach: the shift buffers between the top and the slices fell from 194 to
184, those on paths launched in a slice from 26 to 5, and the ``scan_out``
ends that needed threshold swaps at FF no longer do. The delay is kept for
the skew limit, which it meets::

  PASS skew_clk_tx: 109.5 ps over 33395 register and SRAM clock pins ... (SS, shift)
  PASS skew_clk_tx: 79.0 ps over 33395 register and SRAM clock pins ... (FF, shift)

The functional mode is unchanged: ``make equiv-top-release`` proved the
top's final netlist equal to release 1.1's RTL with ``test_mode`` and
``scan_en`` held low (``Verdict: EQUIVALENT``). The functional clock report
passes, with figures close to those of the layout without the delay (at SS,
insertion 551.1 against 562.6 ps and ``clk_tx`` skew 76.2 against 85.5 ps).

Hold ECO
--------

With the ECO's margin at 6 ps in the flow's extraction, the top signed off
at +7.5 ps of hold at FF on ``tp1_valid`` into
``u_port1.u_ingress.sender_credits[2]``, below release 1.1's +10.6 ps. At
11 ps the ECO swapped four cells in each of its two rounds and put five
buffers into two chains, and the top signed off at +11.7 ps.

Results
-------

Both levels passed the sign-off command with ``--record``::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================================  ======================  ======================
figure                                          release 1.1 (run 051)   release 1.2 (this run)
==============================================  ======================  ======================
slice utilization (at most 72%)                 73.0%                   71.6%
slice placed cells / cell area                  14,648 / 2,375.1 um2    14,093 / 2,330.3 um2
top placed cells / cell area                    31,518 / 4,893.9 um2    31,840 / 4,924.0 um2
top synthesized cells                           18,971                  19,036
all levels, synthesized                         108,186                 108,248
hold buffers, top + 8 slices                    23,422                  19,267
slice power at TT                               3.30 mW                 3.21 mW
top power at TT / own share                     57.7 / 24.5 mW          56.7 / 24.3 mW
slice setup / hold, func SS / shift FF          +149.6 / +4.1 ps        +148.6 / +5.2 ps
top setup, func SS                              +13.1 ps                +28.4 ps
top hold, FF                                    +10.6 ps                +11.7 ps
top hold, func SS / shift SS                    +30.4 / +30.4 ps        +23.6 / +23.6 ps
flat timing, worst setup / hold                 +8.6 / +0.9 ps          +24.5 / +8.7 ps
IR drop, top / slice                            0.79% / 0.20%           0.78% / 0.20%
IR drop at 4 mW per SRAM, both levels           1.04% / 1.04%           1.06% / 1.02%
latency, routed, SS                             21.06 ns                21.00 ns
insertion, full-rate / divided, SS, func        562.6 / 601.5 ps        551.1 / 604.4 ps
skew in ``clk_tx``, func, SS / FF               86.5 / 79.1 ps          76.2 / 67.4 ps
crossing pairs, worst, SS                       98.3 ps                 102.3 ps
test clock spread, shift, SS / FF               183.1 / 100.8 ps        109.5 / 79.0 ps
PHY hold margin in shift, SS / FF               +271.4 / +122.1 ps      +125.7 / +49.0 ps
divider registers ahead of ``clk_tx``, SS       411.0 to 497.5 ps       410.3 to 486.6 ps
==============================================  ======================  ======================

Release 1.1's test clock spread and PHY margins in shift are those of the
flat clock report on its layout with the present shift constraints, since
release 1.1 had no shift report. The top's hold at SS (+23.6 ps, ``scan_in[9]`` into
``u_port1.u_ctrl.switch_marker[3]``) is lower than release 1.1's +30.4 ps;
it is not the worst hold of either mode, which stays at FF. The PHY hold
margin in shift fell by the padding that left the slices, and keeps 49 ps at
FF. The worst crossing pair rose from 98.3 to 102.3 ps (``div4`` into
``div2`` in slice 4), inside the 120 ps limit. The slice's worst shift hold
at FF is the ``phy_clk`` output against the slice's own ``div4`` budget
(+5.2 ps), which the top does not use.

Not run or not mended
---------------------

The 79 functional PHY hold buffers of each slice stay, because the slice
keeps its functional bound. The top's transport-input class is the largest
and was not attacked. The hold buffers on ``scan_in[7:0]`` were not
investigated. The gain of the bypass delay in buffers is within the
layout-to-layout spread of the top.
