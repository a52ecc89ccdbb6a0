Scan chains by clock leaf, release 1.3
======================================

Release 1.2 (commit dfe7a47, run 053) held 19,267 hold and padding buffers
in the block. The largest class was the scan chain hops of the slices,
1,399 buffers in each. The chains were stitched after global placement,
before the clock tree existed, so consecutive flops often sat on different
leaves, trunks or sides of a clock gate. This run record covers the second
stitch after the tree, the trials that set its details, the test-mode
capture bounds, and the layouts of both levels. Every figure below comes
from the live build of this session, unless a column names a release.
Release 1.2's classes were read again from a rebuild of its commit in this
session (``build/release_1.2``, made by ``make release-views RELEASE=1.2``
and ``eco-top`` in that worktree). Its layout reproduced run 053's counts.

Stitching after the tree
------------------------

``post_cts.tcl`` now sources ``scan_restitch_slice.tcl`` or
``scan_restitch_top.tcl`` once the tree is final and the constraints are
read again, before hold repair (floorplan document, "Scan chains"). Each
chain is read back from its input port to its output port, through any
buffers and inverter pairs of the repairs. It keeps its ports and
population: the script stops if the new order changes the population. The
flops are then ordered by clock leaf. On the final slice the main chain's
leaf changes fell from 2,549 to 133, and chains 8 and 9 at the top from
1,155 and 1,043 to 121 and 112::

  Scan order: chain scan_in to scan_out, 3455 flops, leaf changes 2549 before and 133 after, 3 buffers of the old order removed
  Scan order: chain 8, lockup latch scan_lockup_leaf_0 after u_clkdiv.div2_q$_DFFE_PP_, whose clock arrives 494.0 ps before the next
  Scan order: chain 8, 2896 flops on 122 leaves, leaf changes 1155 before and 121 after, widest rise without a latch 66.8 ps, 46 buffers of the old order removed

The divider's registers were kept whole by the flow (``dont_touch``). The
script lifts the mark for the moment that their scan pins move, and sets it
again.

Trials
------

*Segment order (review S2).* ``make trial-slice-cts`` ran the slice's tree
stage from one placed slice with each order of the ``div2`` and ``div4``
segments, at ``NUM_CORES=2``:

=========================  ===================  ===========================
order                      hold buffers at the  of them on scan hops and
                           tree stage           ``scan_out``
=========================  ===================  ===========================
``div4`` then ``div2``     636                  13
``div2`` then ``div4``     645                  15 (10 hops, 5 ``scan_out``)
=========================  ===================  ===========================

``div4`` comes first. The counts of the second column come from the
repair's log; those of the third from reading each hold buffer's loads in
the saved tree-stage databases, with a script that was not kept.

*End at the output pin.* The first top layout of this session, with the
``div2`` segment first and the chain ending wherever the serpentine ended,
missed setup at SS in the flow's own extraction by 63.5 ps on
``scan_out[4]``. The last flop stood across the slice from the pin, and the
top budgets ``scan_out`` against its own ``div2`` mean, earlier than the
slice's clock. The last segment is now ordered from ``scan_out`` and walked
backwards.

*Test-mode capture bounds.* The beats' and ``rst_div``'s minima in shift
(-85 and -125 ps) were derived again from the test clock's window of
release 1.2, and -70 ps for both was tried (constraints guide, "Slice port
budgets"). On that layout the slice's capture class took 495 buffers
against 508. The sign-off command failed the slice only on its SDC budget,
which its configuration then still set at -85 and -125 ps, and on the
record, and the top only on the slice's verdict and the record; the top's
setup and hold came to +7.2 and +8.9 ps. The flat clock report found the worst ``div4`` to ``div2`` pair in a
slice at 119.9 ps and the test clock's spread in shift at SS at 120.3 ps::

  PASS pairs slice div4 to div2: 3208 pairs, 96.1 to 119.9 ps, worst +119.9 ps at u_slice5/rst_skew_q$_DFF_P_/CLK -> u_slice5/u_skew_line.g_entry[28].active_q$_DFF_P_/CLK
  FAIL skew_clk_tx: 120.3 ps over 33395 register and SRAM clock pins, the divider's two registers aside, ...

The changed constraints had moved the slice's placement and so its tree
(143 leaves against 129). The minima stand at -85 and -125 ps. The final
slice's placed DEF equals release 1.2's byte for byte, so its tree is
release 1.2's too. On the trial
layout the top's data reached the slices no earlier than +19.2 ps (beats)
and +86.2 ps (``rst_div``) from the slices' mean at FF, far above either
minimum.

Hold buffers by class
---------------------

``make report-hold-buffers`` on the final layouts, with the release classes
that the summary now prints. The rule of each class is in
``scripts/hold_buffer_summary.py``. On release 1.2's rebuild it gives run
053's counts, except one buffer on ``scan_en`` (183 and 641 against 184 and
640 in the top's shift rows).

=============================================  ============  ============
slice, per copy                                release 1.2   release 1.3
=============================================  ============  ============
PHY padding                                    0             0
PHY outputs, functional bound                  79            102
beats and ``rst_div``, test-mode capture       508           507
scan chain hops and scan ports                 1,399         53
ring inputs                                    27            31
other functional                               101           203
total                                          2,114         896
=============================================  ============  ============

=============================================  ============  ============
top                                            release 1.2   release 1.3
=============================================  ============  ============
transport inputs                               1,383         1,389
ring inputs                                    140           140
shift, between the top and the slices          183           152
shift, inside the top                          641           235
other functional                               8             43
total                                          2,355         1,959
=============================================  ============  ============

The block (top plus eight slices) holds 9,127 hold buffers, against 19,267.
The report classes each buffer by the worst hold path through it. In
release 1.2 a buffer ahead of both a flop's functional load and the next
flop's scan input served both paths, and it counted as a scan buffer when
the hop had the smaller slack. With the hops gone, the functional paths take
buffers of their own: the skew line's entry-to-entry paths went from 7 to 65
buffers, and the slice's functional classes rose by 129 in all. That
reading was not checked buffer by buffer.

In chain 8 the hop out of the lockup latch takes 9 buffers, worst at SS,
against 22 out of the divider's registers in release 1.2. The sign-off
timer leaves them 174.7 ps of hold at SS; the repair, which saw the latch
at the tree stage, padded more than the final timing asks.

Slice utilization
-----------------

The slice fills 68.8% of its core (``make check-floorplan``), inside the
plan's window of 68% to 72%, so it keeps its outline (review S1). The
trial layout with -70 ps fell to 68.4%.

Results
-------

Both levels passed the sign-off command with ``--record``::

  SIGNOFF PASS usb4_tx_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS usb4_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================================  ======================  ======================
figure                                          release 1.2 (run 053)   release 1.3 (this run)
==============================================  ======================  ======================
hold buffers, top + 8 slices                    19,267                  9,127
scan hop class, each slice / inside the top     1,399 / 641             53 / 235
slice utilization (68% to 72%)                  71.6%                   68.8%
slice cell area                                 2,330.3 um2             2,238.0 um2
top cell area                                   4,924.0 um2             4,867.0 um2
slice power at TT                               3.21 mW                 3.14 mW
top power at TT / own share                     56.7 / 24.3 mW          56.4 / 24.5 mW
slice setup / hold                              +148.6 / +5.2 ps        +147.8 / +5.3 ps
top setup / hold                                +28.4 / +11.7 ps        +27.8 / +11.9 ps
top hold at SS                                  +23.6 ps                +20.5 ps
flat timing, worst setup / hold                 +24.5 / +8.7 ps         +23.3 / +11.5 ps
insertion, full-rate / divided, SS, func        551.1 / 604.4 ps        549.0 / 603.7 ps
skew in ``clk_tx``, func, SS / FF               76.2 / 67.4 ps          80.8 / 69.2 ps
crossing pairs, worst, SS                       102.3 ps                98.8 ps
test clock spread, shift, SS / FF               109.5 / 79.0 ps         103.9 / 80.8 ps
PHY hold margin in shift, SS / FF               +125.7 / +49.0 ps       +123.5 / +47.5 ps
earliest beat / ``rst_div`` at the slices, FF   not measured            +17.7 / +71.2 ps
divider registers ahead of ``clk_tx``, SS       410.3 to 486.6 ps       406.9 to 487.8 ps
SLVT share, slice / top                         0.1% / 4.2%             0.1% / 3.7%
==============================================  ======================  ======================

The flat clock report passed 25 checks in each functional run and 24 in
each shift run, the divider's miss listed. ``make report-clocks-flat-fails``
saw each of its four cases fail on its own check, the new capture case
included. ``make flat-timing`` passed 47, 47, 43 and 43 checks. ``make
scan-sim`` shifted 2 slice chains and 11 top chains without a mismatch, and
``make check-floorplan`` followed every chain from port to port.

Slacks below release 1.2's:

- The slice's setup, +147.8 against +148.6 ps, is on ``in_data[5]`` into
  ``u_in_fifo.input_data_q[5]`` at SS in the functional mode, the beats'
  test-mode capture chain against the functional budget, as in release 1.2.
  The slice's placement and tree are release 1.2's; its hold repair, which
  follows the new scan order, differs.
- The top's setup, +27.8 against +28.4 ps, is on ``tp1_data[38]`` into
  ``u_port1.u_ingress.input_data[38]`` at SS, a transport input with its hold
  chain, the class that set the top's setup in release 1.2 too. The next
  path, +28.6 ps, is the scan hop from ``u_port0.u_lane_map.slot_data[252]``
  into the divider's ``div4`` register in the functional mode, which the new
  order brings in, since the divider's registers take ``clk_tx`` at the pin.
- The top's hold at SS, +20.5 against +23.6 ps, is on ``tp1_valid`` into
  ``u_port1.u_ingress.sender_credits[2]``. It is not the worst hold of
  either mode, which stays at FF (+11.9 ps).
- The flat setup, +23.3 against +24.5 ps, is the same transport path as
  the top's.
- The skew in ``clk_tx`` rose from 76.2 to 80.8 ps at SS and the test
  clock's spread at FF from 79.0 to 80.8 ps, within 120 ps. The top's tree
  was built again over a placement that moved with the slice's new views.

Not run or not mended
---------------------

The slice's capture class (507 buffers) and its PHY functional class stay.
The top's transport-input class, the largest, was not attacked. The nine
buffers out of the lockup latch, which the final timing does not need, were
left. The functional classes' rise was read from the report's attribution
rule and not checked buffer by buffer. No second placement of the top was
tried.
