Clock tree of the top
=====================

``clk_tx`` enters at the south edge in the channel between slices 3 and 4
and reaches the divider ``u_clkdiv`` just north of the slice row, where one
buffer (``clk_tx_root_buffer``) drives every load of the pin. There it
passes a copy of the divided clocks' output stage (``u_tx_buf``,
``u_tx_mux``, ``u_tx_out``), while ``div2`` and ``div4`` leave the divider
registers through the same three cells. From the three outputs, three alike
trunks run along a spine just north of the slices to a tap above every
slice. The tree builder then works only on the ``clk_tx`` taps and on
``clk_ring``, and the ``clk_tx`` taps are padded so that ``div2`` inside each
slice lands a little after ``clk_tx`` at the slot registers above it.

The trunks and the padding are built by hooks of the flow:

======================================  =========================================
script                                  step
======================================  =========================================
``flow/scripts/clock_root_keep.tcl``    before the floorplan: keeps the
                                        divider's output stages whole
``flow/scripts/clock_trunks.tcl``       before the tree: divider outputs,
                                        trunks, taps, sinks moved to their taps
``flow/scripts/clock_padding.tcl``      after the tree: padding of the
                                        ``clk_tx`` taps, then the flow's repair
``scripts/report_clocks.tcl``           clock report of a saved stage
======================================  =========================================

Trunks
------

The three trunks are alike, each one row apart on the spine. Every cell is a
``BUFx12f`` of the low threshold flavour. The trunk wires take the default
width, because the router writes wider clock wires on this kit at the least
width anyway.

=================  =====================================  ==================
cell               stands at                              wire that feeds it
=================  =====================================  ==================
root               centre of the slice taps               13 um from the
                                                          divider
port repeater      halfway from the centre to each port   75 um
pair branch        each port's centre                     75 um
slice branch       each slice pair's centre               75 um
slice tap          above each slice                       38 um
=================  =====================================  ==================

Each slice tap stands halfway between the slice's ``clk_div2`` and
``clk_div4`` pins, which lie 33.4 um apart, so both pins hang on equal
wires from their taps. Each divider register is an ``SDFHx4`` with a clock
inverter of its own and its logic loads behind one buffer, so only the
register's clock-to-output and that inverter are left between ``clk_tx`` and
the divided clocks (about 80 ps at the slow corner).

``clk_tx`` registers by tap
---------------------------

======================================  ============  =============================
registers                               tap           padded to
======================================  ============  =============================
``slot_data``, ``slot_kind``,           slice tap     ``div2`` inside the slice,
``slot_valid``, ``lane_state`` of the                 middle of the model's
lane                                                  insertion, less 57.5 ps
rest of each port, SRAMs,               port tap      mean of the slot targets
credit and marker samplers
reset sequencer, phase count            trunk root    mean of the slot targets
``div_stop``, ``div_clear``             trunk root    50 ps ahead of the mean of
                                                      the slot targets
divider registers                       ``clk_tx``    not padded
                                        pin
======================================  ============  =============================

The padding inserts ``BUFx2`` ahead of each tap's buffer, one at a time, and
times the tap's registers after each. The slice's insertion is read from the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of its slow
timing model at the slew on its pin. Each SRAM takes its clock from a clock
gate of its own (spec, "Clock gating"), whose clock pin is taken off before
the tree builder. Afterwards the gate joins the tree at the leaf of the
nearest register of its port: it is driven from the net that feeds the
leaf's parent buffer, beside that buffer, and it drives a buffer of its own
beside the SRAM pin, alike to the leaf buffer. The SRAM's clock so passes as
many stages as the leaf's registers and lands with them, and the gate drives
nothing else. Hung on the leaf itself, an SRAM pin slowed the leaf's clock
edges past the slew limit of sign-off.

The two registers that start and stop the divider (``div_stop`` and
``div_clear``) are ordinary ``clk_tx`` registers, but their paths end at the
divider registers, which take ``clk_tx`` from the pin about 480 ps before the
band. They get a tree of their own, padded to 50 ps ahead of the band, and a
strong flop each. That keeps them within the 120 ps skew limit of the rest of
``clk_tx`` and leaves their paths into the divider about 18 ps of setup slack
at the slow corner.

The divider's own two registers stand 414 to 479 ps ahead of the rest of
``clk_tx`` at the slow corner, because the divider takes ``clk_tx`` from the
pin. The next section shows why no tree can bring them into the band. Their
paths from ``div_stop`` and ``div_clear`` are timed as usual and meet setup
and hold, and their outputs are the source of the divided clocks, so every
path that they launch is timed as a ``div2`` or ``div4`` path. Since release
1.3 the scan chain's lockup latch that follows them (``scan_lockup_leaf_0``,
floorplan document, "Scan chains") hangs on their clock net as well; the
clock reports list it with them and check that it lands within 10 ps of
them (``divider_latch``).

Divider registers and the skew band
-----------------------------------

Let the divider registers be clocked at *t*, and let *D* be the delay from
their clock pin to a divided-clock register: clock-to-output, the output
stage with the test bypass, the trunk and the slice's own tree. Let
*T*\ :sub:`max` be the latest ``clk_tx`` register or SRAM pin, and
*T*\ :sub:`cross` the earliest ``clk_tx`` register of a crossing pair. The
divider registers stand within the 120 ps band of ``clk_tx`` only if
*t* >= *T*\ :sub:`max` - 120 ps. A divided-clock register may land at most
120 ps after its ``clk_tx`` partner, so *t* + *D*\ :sub:`max` <=
*T*\ :sub:`cross` + 120 ps. Together these give

    *D*\ :sub:`max` <= 240 ps - (*T*\ :sub:`max` - *T*\ :sub:`cross`)

with *T*\ :sub:`max` <= 650 ps and *t* + *D*\ :sub:`max` <= 765 ps as
well. The bound holds for every crossing pair of the design:

=========================================  ====================  =====================  =================================
pair                                       launch                capture                condition
=========================================  ====================  =====================  =================================
slot registers into each slice             ``clk_tx`` slot       ``div2`` input         *t* + *D* - *T*\ :sub:`slot`
                                           register              register in the slice  <= 120 ps
``in_credit``, ``in_marker``               ``div2`` register in  ``clk_tx`` sampler     *t* + *D* - *T*\ :sub:`sampler`
                                           the slice                                    <= 120 ps
``div_released`` into ``rst_div``          ``clk_tx`` register   ``div4`` register      *t* + *D* - *T* <= 120 ps
``div_stop``, ``div_clear``                ``clk_tx`` register   divider register       met inside the band
``div2`` into ``div4`` in each slice       ``div2`` register     ``div4`` register      does not depend on *t*
=========================================  ====================  =====================  =================================

The first three rows give the bound. The lower side of each pair, where the
capture may land at most 120 ps before the launch, holds for any positive
*D* once *t* is in the band. On the layout of run 036, *T*\ :sub:`max` is
547.1 ps (an SRAM pin) and *T*\ :sub:`cross` is 507.0 ps (a credit
sampler), so *D*\ :sub:`max` may be at most 200 ps. A band with no spread
at all would still allow only 240 ps.

The fastest *D* that the floorplan allows was measured by trial trees at the
slow corner after the tree was built (``runs/038_divider_skew_trials.rst``,
``make trial-divider-band`` and ``make trial-slice-tree``):

=======================================  ===================  ===================
part of *D* to ``div2`` (slow corner)    as built             fastest trial
=======================================  ===================  ===================
clock-to-output and output stage         192 ps               117 ps
trunk to the slice pins                  173 ps               142 to 152 ps
the slice's own ``div2`` tree            195 to 202 ps        149 to 156 ps
=======================================  ===================  ===================

The output stage and the slice's tree alone take 266 ps, more than the
bound with no trunk at all. The fastest complete trial put the divider
registers in the band and gave *D* of 338 ps to ``div4`` and 446 ps to
``div2``, with the divided clocks at up to 859 ps against the 765 ps limit.
The miss therefore stays listed in ``signoff/pending`` as
``clocks_divider_skew``.

Building and checking
---------------------

===================================  ================================================
target                               result
===================================  ================================================
``make cts-top``                     tree and repair, stage and clock reports of
                                     ``4_cts``
``make grt-top``                     global routing, judged before detailed routing
``make route-top``                   detailed routing and filler cells (``5_route``)
``make gds-top``                     final report and the GDS with the slices merged
``make report-clocks``               clock report of the latest stage at both corners
``make report-clocks-fails``         the same with a 100 ps limit, which must fail
``make report-clocks-flat``          flat clock report of the routed block in both
                                     modes at both corners
``make report-clocks-flat-fails``    the flat report on slice constraints with no pin
                                     window, and in shift on top constraints that
                                     hold ``test_mode`` at 0 or time the PHY words
                                     on ``clk_tx``, each of which must fail
===================================  ================================================

A change to a clock hook drops the tree and every later stage, and a change
to the router's settings drops global routing and what follows. The clock
report times one corner a session with extracted parasitics, without the
derates, and fails on any of these checks:

=========================  =====================================================
check                      limit
=========================  =====================================================
``tx_insertion``           latest full-rate register or SRAM pin, 650 ps
``divided_insertion``      latest divided-clock register inside a slice, 765 ps
``skew_*``                 spread of each clock's registers, 120 ps
``beats``                  ``div2`` 0 to 115 ps after ``clk_tx`` at each slot
                           register pair
``credits``                ``clk_tx`` at the samplers within 120 ps of ``div2``
``rst_div``                ``div4`` within 120 ps of ``clk_tx`` at
                           ``div_released``
``pin_window``             ``div4`` within 40 ps of ``div2`` at every slice's
                           pins
=========================  =====================================================

You can set the limits with ``TX_INSERTION_LIMIT``,
``DIVIDED_INSERTION_LIMIT``, ``SKEW_LIMIT``, ``PIN_WINDOW_LIMIT`` and
``BEAT_WINDOW``.

The flat clock report times the routed block as one design. It reads the
top's and the slice's final netlists with the slice under every ``u_slice*``
instance, each level with its own parasitics from the sign-off command
(``SS.spef`` or ``FF.spef``), and the top's constraints of the mode. It
runs in the router's timer, one mode and corner a session, and judges the
late clock arrivals without the derates. OpenROAD's own timer is not used,
because with the hierarchy kept it left 690 nets that cross a slice boundary
without parasitics, and so put no wire delay between a slice tap and the
slice's first clock buffer. The report fails on a file that it cannot read,
a loaded driver without parasitics, a register without a clock, and in the
functional mode on any of these checks:

=================================  ==================================================
check                              limit
=================================  ==================================================
``tx_insertion``                   latest full-rate register or SRAM pin, 650 ps
``divided_insertion``              latest ``div2`` or ``div4`` register, 765 ps
``skew_*``                         spread of each clock's registers, 120 ps
``skew_clk_tx_divider``            ``clk_tx`` with the divider's two registers and
                                   the lockup latch on their net, 120 ps, unless
                                   ``tb/pending`` lists ``clocks_divider_skew``
``divider_latch``                  a scan lockup latch on the divider's clock net
                                   within 10 ps of the divider's registers
``pairs *``                        every register pair on a timing path between two
                                   of ``clk_tx``, ``div2`` and ``div4``, capture
                                   less launch arrival within 120 ps either way
``slices *``                       pairs of each crossing of the clocking plan in
                                   every slice
``pin_window``                     ``div4`` less ``div2`` at every slice's pins,
                                   within the slice's own window
=================================  ==================================================

A divider miss that the pending list holds is printed as ``MISS ... LISTED``
and does not fail the report. The crossings of the clocking plan are the
``clk_tx`` slot registers into the slice's ``div2`` input registers,
``in_credit`` and ``in_marker`` from ``div2`` into the top's ``clk_tx``
samplers, and ``div2`` into ``div4`` at the gearbox and the PHY word register.
Pairs are taken from the timing paths between each two clocks, up to 64
paths an endpoint. An endpoint that reaches 64 gets its starts from its
fanin over the enabled timing arcs instead.

The window is read from the slice's own constraints. Each crossing between
``div2`` and ``div4`` carries 40 ps of uncertainty beyond that of its
capturing clock (122 over 82 ps and 81 over 41 ps for setup, 48 over 8 ps
for hold), and the slice's views SDC creates both clocks on their pins
without latency. The slice thus assumes ``div4`` within 40 ps of ``div2``
either way. The report fails when the four widths differ. A slice pin has
no arrival of its own, so the report takes the arrival at the loads of the
pin's net inside the slice.

Results
-------

From the routed top of run 028 (``make eco-top`` runs the report on the
final layout), with the layout tool's extraction. The figures inside the
slices rest on the slices' timing models, and those at the SRAMs on the
SRAM's typical-only view, so they are estimates.

===========================================  ==================  ==================
figure                                       slow corner         fast corner
===========================================  ==================  ==================
``clk_tx``, registers and SRAMs              482 to 547 ps       244 to 305 ps
``div2`` inside the slices                   557 to 593 ps       302 to 324 ps
``div4`` inside the slices                   491 to 506 ps       268 to 280 ps
``clk_ring``, top and slices                 411 to 429 ps       226 to 243 ps
beats, ``div2`` after ``clk_tx``             +30 to +84 ps       +13 to +41 ps
credits, ``clk_tx`` after ``div2``           -86 to -27 ps       -42 to -12 ps
``rst_div``, ``div4`` after ``clk_tx``       -36 to -20 ps       -13 to -1 ps
``div4`` less ``div2`` at the slice pins     -5 to +3 ps         -3 to +3 ps
divider registers                            68 ps, 414 to 479   34 ps, 210 to 271
                                             ps ahead of the     ps ahead of the
                                             rest of ``clk_tx``  rest of ``clk_tx``
===========================================  ==================  ==================

The flat clock report (run 041, ``runs/041_flat_clock_report.rst``) on the
layout of runs 028 to 037 passes every check with these figures. A pair's figure is the
capturing clock's arrival less the launching clock's.

=================================================  ===================  ===================
figure of the flat clock report, run 041           slow corner          fast corner
=================================================  ===================  ===================
``clk_tx``, registers and SRAMs                    478.8 to 546.3 ps    243.1 to 306.6 ps
``div2`` inside the slices                         573.7 to 594.0 ps    311.2 to 327.5 ps
``div4`` inside the slices                         495.3 to 505.9 ps    272.0 to 281.8 ps
``clk_ring``, top and slices                       413.5 to 434.2 ps    227.2 to 248.3 ps
skew of ``clk_tx``, ``div2``, ``div4``,            67.5, 20.3, 10.6,    63.5, 16.3, 9.8,
``clk_ring``                                       20.8 ps              21.1 ps
slot registers into ``div2``, 552 pairs            +49.0 to +75.5 ps    +23.8 to +36.4 ps
credits and markers into ``clk_tx``, 16 pairs      -73.5 to -48.3 ps    -35.3 to -24.9 ps
``div2`` into ``div4`` in the slices, 2256 pairs   -95.3 to -76.5 ps    -51.3 to -36.9 ps
``div4`` into ``div2`` in the slices, 3672 pairs   +76.5 to +96.1 ps    +36.8 to +52.4 ps
``div_released`` into ``div4``, 944 pairs          -36.4 to -25.7 ps    -14.4 to -4.6 ps
``div4`` less ``div2`` at the slice pins           -6.4 to +1.1 ps      -4.6 to +1.3 ps
divider registers                                  67.8 ps, 411.0 to    34.3 ps, 208.9 to
                                                   478.5 ps ahead of    272.4 ps ahead of
                                                   the rest of          the rest of
                                                   ``clk_tx``, listed   ``clk_tx``, listed
=================================================  ===================  ===================

The flat figures differ from those of the report with the slice models as
follows, as the flat arrival less the model's in ps on the same layout:

=========================================  ===========  ===========
registers                                  slow corner  fast corner
=========================================  ===========  ===========
earliest and latest ``clk_tx``             -3.0, -0.8   -1.0, +1.2
earliest and latest ``div2``               +16.7, +1.1  +9.4, +3.9
earliest and latest ``div4``               +4.5, -0.2   +3.8, +2.2
earliest and latest ``clk_ring``           +3.0, +5.4   +1.6, +5.6
=========================================  ===========  ===========

The models' ``min_clock_tree_path`` tables put the earliest ``div2``
register too early, so the model report gives ``div2`` a spread of 35.9 ps
where the flat report finds 20.3 ps at the slow corner. Its crossings are
also wider, because it pairs the slot registers of a lane with the earliest
and latest register of the slice, while the flat report takes only the
registers on a path. The flat beats lie at +49.0 to +75.5 ps instead of
+29.7 to +83.5 ps, and the credits at -73.5 to -48.3 ps instead of -85.5 to
-27.4 ps, at the slow corner. Note that the top's figures of the two reports
also rest on different extractions, the layout tool's for the model report
and the sign-off command's for the flat one.

At the slow corner, OpenSTA alone (``CLOCKS_FLAT_EXE="sta -no_init"``) gave the
same ``div2`` and ``div4`` figures within 0.1 ps, but every ``clk_tx`` register
3.4 ps earlier (475.4 to 542.9 ps). The difference lies in the delay of the
``clk_tx`` copy of the output multiplexer (``u_clkdiv.u_tx_mux``), whose two
inputs share one net, and it moves the beats and credits by the same
amount.

Flat clock report in scan shift
-------------------------------

In scan shift, ``test_mode`` holds the bypass multiplexers
``u_clkdiv.u_div2_mux`` and ``u_div4_mux`` on ``clk_tx``, so both divided
nets carry the 10 ns test clock and every register of the top and of the
slices is clocked by ``clk_tx``. The flat clock report then reads the top's
and the slice's shift constraints as it reads the functional ones: the
top's for the clocks and budgets, the slice's for the pin window alone,
which is 40 ps each way in shift as well (340 over 300 ps for setup, 48 over
8 ps for hold). The bypass leaves out the divider register and its output
stage, so the slices are clocked about 118 ps earlier at the slow corner and
57 ps earlier at the fast corner than in the functional mode, while the
top's registers keep their arrivals. The clock report of the top does not
check the shift mode.

Besides the checks of reading, the report fails in shift on any of these:

=================================  ==================================================
check                              limit
=================================  ==================================================
``bypass``                         ``clk_tx`` at the output of both bypass
                                   multiplexers
``skew_clk_tx``                    spread of ``clk_tx`` over every register and
                                   SRAM clock pin of the top and of the eight
                                   slices together, the divider's two registers
                                   and their lockup latch aside, 120 ps
``skew_clk_ring``                  spread of ``clk_ring``, 120 ps
``skew_clk_tx_divider``            as in the functional mode
``phy_budget``                     the shift budget of the PHY words read from the
                                   top's limits (``signoff/usb4_tx.limits.toml``)
``phy{s}_clk``                     hold and setup margin of ``phy{s}_word`` and
                                   ``phy{s}_active`` against ``phy{s}_clk`` at
                                   the pins, at least 0, for every slice
``pin_window``                     as in the functional mode
``capture_beats``,                 the earliest arrival of the top's data at each
``capture_rst_div``                slice's input buffers of the beats and of
                                   ``rst_div``, less the mean arrival of the slice's
                                   registers behind ``clk_div2`` and ``clk_div4``, at
                                   least the slice's minimum input delay in shift
                                   (constraints guide, "Slice port budgets")
=================================  ==================================================

The SRAM clock pins are counted in ``skew_clk_tx``, because their clock
gates are open in test mode and capture times the paths into and out of the
SRAMs. They lie inside the top's range at both corners, so the spread is the
same without them. A miss of ``skew_clk_tx`` or ``skew_clk_ring`` passes as
``MISS ... LISTED`` while ``tb/pending`` lists ``clocks_shift_skew``, and a
miss of a ``phy{s}_clk`` margin while it lists ``clocks_shift_phy``.

The report takes the margins from the arrivals and the budget of the
limits, with the output delay *O*\ :sub:`min` to *O*\ :sub:`max` against the
clock at its pin, the hold and setup uncertainty *U*\ :sub:`hold` and
*U*\ :sub:`setup` and the period *T*:

    hold = *W*\ :sub:`early` - *C*\ :sub:`late` - *U*\ :sub:`hold` + *O*\ :sub:`min`

    setup = *T* + *C*\ :sub:`early` - *U*\ :sub:`setup` - *O*\ :sub:`max` - *W*\ :sub:`late`

Here *W*\ :sub:`early` is the earliest arrival of any word pin,
*W*\ :sub:`late` the latest, and *C* the arrival of ``phy{s}_clk`` at its
pin. These margins give no credit for the clock path that the words and the
clock share up to the slice's tree. The timer's slack through the top's
shift constraints does, so it must lie between the margin and the margin
plus the clock's early-to-late difference at the pin. A slack outside that
band, or a word timed against another clock, means that the constraints
budget the words otherwise than the limits, and the check fails.

These are the figures of release 1.1's layout (commit e68ed8d) with the
present shift constraints, which time the PHY words against
``phy{s}_clk`` at the pin. Release 1.1 itself timed them against the mean
``clk_tx`` arrival at the top's registers.

=================================================  ===================  ===================
figure, release 1.1                                slow corner          fast corner
=================================================  ===================  ===================
``clk_tx``, registers and SRAMs                    379.5 to 562.6 ps    218.6 to 319.4 ps
spread of ``clk_tx`` (``skew_clk_tx``)             183.1 ps, fails      100.8 ps
top's registers                                    476.2 to 562.6 ps    240.3 to 319.4 ps
SRAMs                                              512.6 to 554.8 ps    280.0 to 308.1 ps
slices, registers behind ``clk_div2``              462.7 to 483.5 ps    260.6 to 276.6 ps
slices, registers behind ``clk_div4``              379.5 to 389.5 ps    218.6 to 227.0 ps
slices ahead of the top's mean, ``clk_div2``       55.2 ps              24.8 ps
slices ahead of the top's mean, ``clk_div4``       143.6 ps             70.4 ps
``clk_ring``                                       448.3 to 485.1 ps    258.1 to 280.8 ps
divider registers                                  65.2 ps, 314.3 to    33.0 ps, 185.6 to
                                                   497.5 ps ahead of    286.4 ps ahead of
                                                   the rest, listed     the rest, listed
``phy{s}_clk`` at its pin                          424.2 to 429.4 ps    245.1 to 249.4 ps
PHY words at their pins                            703.9 to 868.9 ps    375.6 to 447.7 ps
hold margin, worst slice (timer's slack)           +271.4 ps (+288.3)   +122.1 ps (+131.1)
setup margin, worst slice (timer's slack)          +8241.8 ps           +8491.7 ps
                                                   (+8255.2)            (+8499.2)
``div4`` less ``div2`` at the slice pins           -9.5 to -5.1 ps      -6.5 to -2.0 ps
=================================================  ===================  ===================

At both corners the earliest pin is ``u_slice3/rst_skew_q`` and the latest
``u_port0.u_ingress.input_data[69]``. At the slow corner the spread misses
the 120 ps limit by 63 ps. The slices' ``div4`` registers (gearbox, PHY
word and reset registers) stand 143.6 ps ahead of the top's mean, because
the bypass takes out the divider stage while the top's ``clk_tx`` taps stay
padded to the functional ``div2`` inside the slices. The slices alone span
104.0 ps, since their own ``div2`` tree is about 80 ps deeper than their
``div4`` tree. Hold and setup in shift are timed across the hierarchy by
``make flat-timing``. Release 1.2 closes the miss with a delay in the bypass
leg, as the next section derives.

Bypass delay
------------

A delay *d* in the bypass leg, ahead of both multiplexers, moves every
slice register by *d* in shift, and leaves the top's registers and the SRAMs
where they are. The divided trunks reach the slices only. With the release 1.1 figures above, the spread of the test clock is

    max(562.6, 483.5 + *d*) - min(476.2, 379.5 + *d*)

at the slow corner, and the same with 319.4, 276.6, 240.3 and 218.6 ps at
the fast corner. It stays within 120 ps for 63 <= *d* <= 113 ps at SS and for
0 <= *d* <= 84 ps at FF. It can never fall below the slices' own span of
104.0 ps at SS. A copy of the divider stage (about 118 ps at SS and 57 ps at
FF) misses at SS, with a spread of 125 ps.

``clk_delay`` is two ``BUFx2`` and a ``BUFx4`` of the regular threshold
voltage. With the two multiplexer inputs and a few microns of wire as load,
the Liberty gives 88 to 94 ps at SS and 44 to 46 ps at FF for the rising
edge, which clocks the registers, near the middle of both windows. With the
release 1.1 figures the spread becomes 104.0 ps at SS and 80.3 ps at FF. The cells are kept
whole by the flow (``flow/scripts/clock_root_keep.tcl``) and stand in the
divider's region.

The delay moves every shift path between the top and the slices by *d*, so
that each stays short of its functional relation by the stage less *d*
(24 to 30 ps at SS and 11 to 13 ps at FF):

==========================================  ==================================================
path in shift                               effect of the delay
==========================================  ==================================================
``in_credit``, ``in_marker``, ``scan_out``  launched later in the slice, so their hold at the
from the slices                             top gains *d*
beats into the slices                       captured later, yet earlier than in the
                                            functional mode, where ``div2`` lands 0 to 115 ps
                                            after the slot registers; the slice pads the
                                            beats for 85 ps in test mode
``rst_div`` into the slices                 captured later, yet earlier than in the
                                            functional mode, where ``div4`` lands within a
                                            few picoseconds of ``div_released``; the slice
                                            pads ``rst_div`` for 125 ps in test mode
``scan_in[7:0]`` and ``scan_en`` into the   captured up to about 45 ps after the top's mean
slices                                      at SS and 28 ps at FF; the chain inputs cross
                                            about 20 hold buffers each on the way, and
                                            ``scan_en`` its buffer tree
==========================================  ==================================================

In functional mode ``test_mode`` = 0 deselects the bypass leg of both
multiplexers, so no register is clocked through the delay, and the flow's
constraints stop ``clk_tx`` at the multiplexers' bypass inputs as before. The
three cells still hang on the ``clk_tx`` root net and switch with it, which
costs about 8 uW at TT.
