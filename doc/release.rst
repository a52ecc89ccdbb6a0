Releases
========

Each release is named by its commit, and the repository carries no tags. To
build a release, clone the repository, check out its commit and run ``make
signoff`` with an empty ``build/``.

=========  ========  ==================================================
release    commit    run of ``make signoff`` from a clean clone
=========  ========  ==================================================
1.5        5150847   run 065 (``runs/065_release_1_5.rst``)
1.4        e9f9b21   run 062 (``runs/062_release_1_4.rst``)
1.3        768e01b   run 058 (``runs/058_release_1_3.rst``)
1.2        dfe7a47   run 054 (``runs/054_release_1_2.rst``)
1.1        e68ed8d   run 051 (``runs/051_release_1_1.rst``), repeated as
                     run 056
1.0        1a96671   run 047 (``runs/047_release.rst``), repeated as
                     run 060
=========  ========  ==================================================

Release 1.5
-----------

Release 1.5 mends the stripe buffer, which refused the ingress word in
every cycle in which the pending write and a read met on one bank, so that
a sender at full rate waited for credits long before the buffer was full.
A word stored into the bank of the next read now takes the bank, and the
read follows a cycle later (:doc:`spec`, "Stripe buffer"). The pins,
outline, locked limits, bench, reference model, ``[power]`` settings,
constraints, flow and spare rule are those of release 1.4. The slice's
layout is release 1.4's byte for byte. The top was synthesized and laid out
again, with 53 spare clusters as before. The stripe buffer's directed test
and the block-level credit-rate test fail on release 1.4's buffer and pass
on release 1.5's, and the mutant survivors that the RTL change brought to
the top's draw are answered by a test or an argument. The work is in
``runs/064_stripe_buffer_ingress_release_1_5.rst``.

Release 1.5 is commit 5150847. Its run, ``make signoff`` from a clean clone
of that commit with an empty ``build/`` (run 065,
``runs/065_release_1_5.rst``), gave SIGNOFF PASS with the release bars at
both levels, and all 12 steps passed. Its rebuilt layouts equal those of
run 064 byte for byte, and its record check passed against run 064's
figures. CI passed 4 of 4 steps on the same commit (run 066).

=============================================  ===============  ===============
figure                                         release 1.4      release 1.5
=============================================  ===============  ===============
waits in 600 cycles at full rate, 2 / 3 lanes  138 / 31         0 / 0
top synthesis cells                            19,036           18,871
top cell area with / without spares            4,915.7 /        4,894.2 /
                                               4,835.3 um2      4,813.8 um2
spare clusters, top / worst reach              53 / 28.52 um    53 / 28.79 um
hold and padding buffers, top + 8 slices       9,070            8,978
scan hop class, each slice / inside the top    53 / 204         53 / 178
top power at TT, slices and SRAMs (80 mW)      56.2 mW          56.0 mW
top's own share                                24.3 mW          24.1 mW
top setup / hold, worst                        +21.3 / +11.0    +18.2 / +10.8
flat timing, worst setup / hold (ps)           +15.1 / +10.7    +13.6 / +10.5
insertion, full-rate / divided, SS             558.4 / 604.7    554.5 / 600.0
skew in clk_tx / at crossings, SS              85.4 / 97.5 ps   81.8 / 90.6 ps
test clock spread in shift, SS / FF            106.7 / 77.8     95.0 / 73.3
top IR drop at the SRAM model, VDD / VSS       0.90 / 0.69%     0.70 / 0.73%
top mutants caught, full / control draw        26 of 30 /       28 of 30 /
                                               14 of 20         15 of 20
=============================================  ===============  ===============

What changed: ``rtl/tx_stripe_buffer.sv``, the specification's "Stripe
buffer" paragraph and the interface's "Where requests meet" row, the stripe
buffer's directed test with four new faulty copies, the credit-rate and
shift-clock tests (``make credit-rate``, ``make shift-clock``), and
``make compare-release-views``, which now compares with release 1.4 by
default. ``make compare-release-cts-top`` and ``make equiv-top-release``
compare the top with releases whose RTL differs from release 1.5's in the
stripe buffer. They run at commit e9f9b21 and stay outside the build and
CI.

The row ``clocks_divider_skew`` stays in ``tb/pending``.

Weaknesses: the top's setup, hold at FF and flat timing ended 3.1, 0.2,
1.5 and 0.2 ps below release 1.4's; its ring-input hold class rose from 77
to 175 buffers and its SLVT share from 3.1% to 4.1%; the output queue's
slack after a delayed read is tested in the credit-rate runs, not bounded
for every burst. The weaknesses of
release 1.4 stand, except the top's IR drop on VDD, which fell back to
0.70%.

Release 1.4
-----------

Release 1.4 adds spare cells to both levels, so that a later functional
fix can be made in the metal and via layers alone, with the sign-off
command's ``[frozen]`` check against release 1.4's routed databases. Each
slice holds 11 clusters and the top 53, each of two INVx1, two NAND2x1,
two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XNOR2x1, a BUFx2, an
SDFHx1 and the TIEHIx1 and TIELOx1 that tie every input
(:doc:`floorplan`, "Spare cells"). They go in at the end of the clock-tree
stage, after hold repair, with every design cell locked. The pins, outline,
RTL, locked limits, bench, reference model and ``[power]`` settings are
those of release 1.3. The slice's clock-tree stage equals release 1.3's
cell for cell. The top is placed against the slice's views, which the
spares moved by a few picoseconds, so its layout was closed again; on
release 1.3's slice views its stage equals release 1.3's. The review rows
E1 to E5 are in :doc:`design_review`, and the work is in
``runs/061_spare_cells_release_1_4.rst``.

Release 1.4 is commit e9f9b21. Its run, ``make signoff`` from a clean clone
of that commit with an empty ``build/`` (run 062,
``runs/062_release_1_4.rst``), gave SIGNOFF PASS with the release bars at
both levels, and all 12 steps passed. Its rebuilt layouts equal those of
run 061 byte for byte, and its record check passed against run 061's
figures. CI passed 4 of 4 steps on the same commit (run 063).

=============================================  ===============  ===============
figure                                         release 1.3      release 1.4
=============================================  ===============  ===============
spare clusters / cells, slice                  0 / 0            11 / 154
spare clusters / cells, top                    0 / 0            53 / 742
slice cell area with / without spares          2,238.0 um2      2,254.7 / 2,238.0
top cell area with / without spares            4,867.0 um2      4,915.7 / 4,835.3
slice utilization (68% to 72%)                 68.8%            69.3%
hold and padding buffers, top + 8 slices       9,127            9,070
scan hop class, each slice / inside the top    53 / 235         53 / 204
slice power at TT (limit 4.5 mW)               3.14 mW          3.14 mW
top power at TT, slices and SRAMs (80 mW)      56.4 mW          56.2 mW
top's own share                                24.5 mW          24.3 mW
top setup / hold, worst                        +27.8 / +11.9    +21.3 / +11.0
slice setup / hold, worst                      +147.8 / +5.3    +149.4 / +5.3
flat timing, worst setup / hold (ps)           +23.3 / +11.5    +15.1 / +10.7
insertion, full-rate / divided, SS             549.0 / 603.7    558.4 / 604.7
skew in clk_tx / at crossings, SS              80.8 / 98.8 ps   85.4 / 97.5 ps
test clock spread in shift, SS / FF            103.9 / 80.8     106.7 / 77.8
top IR drop at the SRAM model, VDD / VSS       0.72 / 0.76%     0.90 / 0.69%
=============================================  ===============  ===============

What changed: the spare insertion (``flow/scripts/spare_insert.tcl`` with
the table in ``spare_cells.tcl``), the spare checks of the floorplan check,
the scan trace, the flat clock report and flat timing, each with its failing
case, the spare maps among the hand-off views, the comparison of the
clock-tree stage with release 1.3's (``make compare-release-cts``), the
placement pictures with the clusters (``make picture-spares``) and the trial
of the off-slot skew-line change (``make trial-g10``), whose RTL stays out of
``rtl/``.

The row ``clocks_divider_skew`` stays in ``tb/pending``.

Weaknesses: the top's stage up to its spares is not release 1.3's; the top
needs 53 clusters against the plan's 24 to 32; the top's setup, hold at FF
and flat timing ended 6.5, 0.9, 8.2 and 0.8 ps below release 1.3's, and
its IR drop on VDD rose to 0.90%; the G10 change in its smallest form needs
a reset after test mode. The weaknesses of release 1.3 stand.

Release 1.3
-----------

Release 1.3 recovers the hold buffers that the scan chains' hops took. Each
slice chain and the top's chains 8 and 9 are stitched again once the clock
tree is final, by clock leaf, so that consecutive flops share the net that
drives their clock pins (:doc:`floorplan`, "Scan chains"). In the slice the
``div4`` flops come first and the ``div2`` flops end beside ``scan_out``. In
chain 8 a lockup latch follows the divider's two registers. The pins, RTL,
locked limits, bench, reference model and ``[power]`` settings are those of
release 1.2. The slice keeps release 1.2's placement and tree and its
outline. The review rows S1 to S3 are in :doc:`design_review`.

Its run, ``make signoff`` from a clean clone of commit 768e01b with an
empty ``build/`` (run 058, ``runs/058_release_1_3.rst``), gave SIGNOFF PASS
with the release bars at both levels, and all 12 steps passed. Its rebuilt
layouts equal those of run 057 byte for byte. CI passed 4 of 4 steps on
the same commit (run 059). Release 1.2's commit was
built again in this session (slice views and the top with its hold ECO, in
a worktree under ``build/release_1.2``), and its hold-buffer classes equal
run 053's.

=============================================  ===============  ===============
figure                                         release 1.2      release 1.3
=============================================  ===============  ===============
hold and padding buffers, top + 8 slices       19,267           9,127
scan hop class, each slice / inside the top    1,399 / 641      53 / 235
slice utilization (68% to 72%)                 71.6%            68.8%
slice power at TT (limit 4.5 mW)               3.21 mW          3.14 mW
top power at TT, slices and SRAMs (80 mW)      56.7 mW          56.4 mW
top's own share                                24.3 mW          24.5 mW
top setup / hold, worst                        +28.4 / +11.7    +27.8 / +11.9
slice setup / hold, worst                      +148.6 / +5.2    +147.8 / +5.3
flat timing, worst setup / hold                +24.5 / +8.7 ps  +23.3 / +11.5 ps
insertion, full-rate / divided, SS             551.1 / 604.4    549.0 / 603.7
skew in clk_tx / at crossings, SS              76.2 / 102.3 ps  80.8 / 98.8 ps
test clock spread in shift, SS / FF            109.5 / 79.0     103.9 / 80.8
=============================================  ===============  ===============

What changed: the second stitch of the chains after the tree
(``flow/scripts/scan_restitch_slice.tcl``, ``scan_restitch_top.tcl``), the
trial target of the slice's tree stage (``make trial-slice-cts``), the
release classes of ``make report-hold-buffers``, the clock reports' place for
the lockup latch, and the flat clock report's check of the top's data
against the slices' test-mode capture minima. Those minima were derived
again from the test clock's window and tried at -70 ps; they stand at -85
and -125 ps (:doc:`constraints`). The work, the trials and every class
before and after are in ``runs/057_scan_order_release_1_3.rst``.

The row ``clocks_divider_skew`` stays in ``tb/pending``.

Weaknesses: the slice's functional classes rose by 129 buffers as the hops
left, the nine buffers out of chain 8's lockup latch are more than the final
timing needs, the top's setup, hold at SS and flat setup ended 0.6, 3.1
and 1.2 ps below release 1.2's, and the test-mode capture class stays at 507
buffers in each slice. The weaknesses of release 1.2 that concern the PHY
functional buffers, the skew line's off slots, the model, the mutants and
the LANE_CFG receiver stand.

Release 1.2
-----------

Release 1.2 recovers the slice area that release 1.1 spent on padding its
PHY outputs. The top's locked limits now time the PHY words against
``phy{s}_clk`` at the pin in both modes, because the words and that clock
leave through the same bypass multiplexer, trunk and slice clock pin. The
shift padding is gone from the slices, and each slice fills 71.6% of its
core. The flat clock report now checks the scan shift mode, and a delay in
the bypass leg of the divided clocks (``clk_delay``, reviewed as D1 to D6 in
:doc:`design_review`) keeps the test clock within the 120 ps skew limit
there. The bench, the reference model and the ``[power]`` settings are those
of release 1.1.

Its run, ``make signoff`` from a clean clone of commit dfe7a47 with an
empty ``build/`` (run 054, ``runs/054_release_1_2.rst``), gave SIGNOFF PASS
with the release bars at both levels, and all 12 steps passed. Its rebuilt
layouts equal those of run 053 byte for byte. CI passed 4 of 4 steps on the
same commit (run 055).

=============================================  ===============  ===============
figure                                         release 1.1      release 1.2
=============================================  ===============  ===============
slice utilization (at most 72%)                73.0%            71.6%
hold and padding buffers, top + 8 slices       23,422           19,267
PHY padding buffers, each slice / top          759 / 0          0 / 0
slice power at TT (limit 4.5 mW)               3.30 mW          3.21 mW
top power at TT, slices and SRAMs (80 mW)      57.7 mW          56.7 mW
top's own share                                24.5 mW          24.3 mW
top setup / hold, worst                        +13.1 / +10.6    +28.4 / +11.7
slice setup / hold, worst                      +149.6 / +4.1    +148.6 / +5.2
flat timing, worst setup / hold                +8.6 / +0.9 ps   +24.5 / +8.7 ps
insertion, full-rate / divided, SS             562.6 / 601.5    551.1 / 604.4
skew in clk_tx / at crossings, SS              86.5 / 98.3 ps   76.2 / 102.3 ps
test clock spread in shift, SS / FF            183.1 / 100.8    109.5 / 79.0
IR drop, top / slice                           0.79% / 0.20%    0.78% / 0.20%
=============================================  ===============  ===============

What changed: the PHY budget in shift at the top and the slice's flow
constraints, the bypass delay, the hold ECO's margin (11 ps in the flow's
extraction, :doc:`eco`), the attribution of every hold buffer by class
(``make report-hold-buffers``) and the shift mode of the flat clock report.
The work, the classes of every release and the attempts are in
``runs/053_area_release_1_2.rst``.

The row ``clocks_divider_skew`` stays in ``tb/pending``: the divider's two
registers stand 410.3 to 486.6 ps ahead of the rest of ``clk_tx`` at SS.

Weaknesses: each slice keeps 79 hold buffers on its PHY outputs for the
functional bound, the slice's shift chain hops take more hold buffers than
in release 1.1 (1,399 against 1,279), the worst crossing pair rose to
102.3 ps, and the top's hold at SS fell to +23.6 ps while its worst hold, at
FF, rose. The weaknesses of release 1.1 that concern the skew line's off
slots, the model, the mutants and the LANE_CFG receiver stand.

Release 1.1
-----------

Run 056 repeated ``make signoff`` from a clean clone of e68ed8d after
release 1.2 was cut: SIGNOFF PASS with the release bars at both levels, all
12 steps passed, and the rebuilt DEFs equal those of run 051 byte for byte.

Release 1.1 gates the clocks of the stripe buffer's SRAM banks and of the
slices' skew lines (:doc:`spec`, "Clock gating" and "Power"), holds the SKEW
acknowledge fix of release 1.0's ECO in its RTL, and fixes every slice pin
at a place derived from the data flow. The bench and the reference model are
those of release 1.0, and so are the ``[power]`` settings, so the power
figures compare like with like.

Its run, ``make signoff`` from a clean clone of commit e68ed8d with an
empty ``build/`` (run 051, ``runs/051_release_1_1.rst``), gave SIGNOFF PASS
with the release bars at both levels, and all 12 steps passed. CI passed 4
of 4 steps on the same commit (run 052).

=============================================  ===============  ===============
figure                                         release 1.0      release 1.1
=============================================  ===============  ===============
slice power at TT (limit 4.5 mW)               5.90 mW          3.30 mW
top power at TT, slices and SRAMs (80 mW)      105.6 mW         57.7 mW
top's own share                                25.7 mW          24.5 mW
top setup / hold, worst                        +16.1 / +4.7 ps  +13.1 / +10.6 ps
slice setup / hold, worst                      +133.9 / +5.6    +149.6 / +4.1
flat timing, worst setup / hold                +11.8 / +1.3 ps  +8.6 / +0.9 ps
insertion, full-rate / divided, SS             546.3 / 594.0    562.6 / 601.5
skew in clk_tx / at crossings, SS              67.5 / 96.1 ps   86.5 / 98.3 ps
IR drop at 4 mW per SRAM, both levels          1.87% / 1.42%    1.04% / 1.04%
slice utilization (70%)                        70.1%            73.0%, listed
top hold buffers                               4,820            2,070
=============================================  ===============  ===============

What changed: the clock gates of the banks and the skew line, reviewed
(:doc:`design_review`, G1 to G11) and checked by directed tests; the SKEW
acknowledge in the RTL; the slice pins at places derived from the data flow,
with their registers in edge bands; the slice's PHY outputs padded inside it
for the top's scan-shift hold budget; the top's M6 straps placed so that
both rails reach the strip under the slices; and the top's hold ECO with
buffer chains on the routed database (:doc:`eco`). The power by unit and
class, with its derivation, is in the specification's power section, and the
attempts that were not kept are in ``runs/050_power_release_1_1.rst``.

Rows in ``tb/pending``:

``clocks_divider_skew``
  The divider's two registers stand 411.0 to 497.5 ps ahead of the rest of
  ``clk_tx`` at SS on the new trees (run 051), against 411 to 479 ps in
  release 1.0. The row stays.

``floorplan:usb4_tx_slice:utilization``
  The routed slice fills 73.0% of its core at the locked outline, against the
  plan's 70% within 2 points, because of its PHY output padding. With a
  third of the padding it filled 71.7%, and the top failed the sign-off
  command's port skew at SS.

Weaknesses: the slice's worst hold (+4.1 ps) and the top's worst setup
(+13.1 ps) are thinner than release 1.0's, and the flat timing's worst ends
(+8.6 ps setup on the transport input that the hold ECO padded, +0.9 ps hold
at ``scan_out[7]`` in shift at FF) are thinner too. An off slot still clocks
its whole skew line. The PHY words' shift-mode hold is mended by padding,
not by the clock plan. The slice's interface moved against release 1.0's
views by plan (``make compare-release-views``). The weaknesses of release
1.0 that concern the model, the mutants and the LANE_CFG receiver stand.

Release 1.0
-----------

Release 1.0 is commit 1a96671. Its run, ``make signoff`` from a clean clone
of that commit with an empty ``build/`` (run 047, ``runs/047_release.rst``),
gave SIGNOFF PASS with the release bars at both levels, and every project
check and report passed.

Release 1.0's run was repeated as run 060, ``make signoff`` from a clean
clone of 1a96671 with an empty ``build/`` during release 1.3's work: SIGNOFF
PASS with the release bars at both levels, all 12 steps passed, and the
record check passed against run 047's figures (18 of 18 and 19 of 19
items). Run 047's layouts are gone with its build, so they were not
compared byte for byte.

What was released
~~~~~~~~~~~~~~~~~

The block is the layout of RTL freeze (commit b2207b8) after one ECO. The
frozen RTL in ``rtl/`` and the flow's scripts rebuild the frozen layout of
runs 028 to 044. The SKEW acknowledge ECO then changes one gate of the routed
slice (``eco/``, ``flow/eco.mk``, ``runs/046_skew_acknowledge_eco.rst``), so
that the slice's SKEW acknowledge leaves reset high, and the top's GDS is
merged again with the changed slice. The top's own netlist and layout are
unchanged. Both levels are signed off in their ECO configurations,
``signoff/usb4_tx_slice_eco.toml`` and ``signoff/usb4_tx_eco.toml``, with
the locked limits.

==========================  ==============================================
step                        result, run 047
==========================  ==============================================
``signoff-build``           both levels to GDS, the top's hold ECO, the
                            SKEW acknowledge ECO
``signoff-slice``           SIGNOFF PASS with the release bars, 28 checks
``signoff-top``             SIGNOFF PASS with the release bars, 29 checks,
                            gatesim 24 of 24
``ci-checks``               floorplan, scan shift through 13 chains, SLVT
``xcheck``                  no control output unknown after reset
``report-clocks``           clock report with the slice models
``flat-timing``             both modes at SS and FF
``report-latency``          21.12 ns at SS, alignment 1 word
``report-clocks-flat``      insertion, skew and crossings, flat
``report-ir``               1.87% of VDD for both levels together
``views``                   19 hand-off views with their list
``compare-views``           412 model figures within 5 ps or 2%
==========================  ==============================================

============================================  ===================================
figure, run 047                               value
============================================  ===================================
top setup / hold, worst                       +16.1 ps (func SS) / +4.7 ps (FF)
slice setup / hold, worst                     +133.9 ps / +5.6 ps
flat timing, worst setup / hold               +11.8 ps / +1.3 ps
insertion, full-rate / divided, SS            546.3 / 594.0 ps
skew in clk_tx / at crossings, SS             67.5 / 96.1 ps
IR drop at 4 mW per SRAM, both levels         1.87% VDD, 1.42% VSS
top power at TT                               105.6 mW
die                                           609.12 x 152.28 um (92,756.8 um2)
============================================  ===================================

The hand-off views are those of ``make views`` (:doc:`integration`). The
frozen layout before the ECO must not be integrated, since it keeps the
power-up SKEW fault.

Rows of release 1.0's pending list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rows stood in ``signoff/pending``. None of them is a check of the
released configurations.

``clocks_divider_skew``
  The project's flat clock report lists the divider's two registers, which
  take ``clk_tx`` at the pin and stand 411 to 479 ps ahead of the rest of
  ``clk_tx`` at SS and 209 to 272 ps at FF. Their paths are timed and met,
  and the sign-off command's clock checks pass. Bringing them into the
  120 ps band needs at most 240 ps, less the band's spread, from their clock
  pin to every divided-clock register, and the fastest trial tree gave 338
  to 446 ps. The tree of run 028 and two trial trees were tried
  (``runs/038_divider_skew_trials.rst``, :doc:`clocking`).

``reset_both_power_up`` and ``usb4_tx:gatesim``
  The frozen RTL and the frozen top keep the power-up SKEW fault: the bench
  run ``reset_both`` fails on the RTL in ``rtl/`` (``make sim``) and in the
  frozen top's gate-level run from its third random start (run 044). The
  ECO mends it in the released block, whose patched RTL passes all 12 bench
  runs and whose top passes all 24 gate-level runs (:doc:`verification`).

Weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off timer counts an output's hold from its reference register's
  early arrival (``runs/039_output_hold_reference.rst``), so the flat
  timing stands in at such ports. Its worst hold ends are +1.3 ps and
  +1.8 ps.
* Four mutants survive, judged equivalent (``runs/030_mutant_survivors.rst``).
* The reference model leaves three cases at a reset unchecked
  (:doc:`verification`).
* The port's LANE_CFG receiver has the form of the faulty SKEW receiver,
  and no run showed a fault there, 120 random starts of the reset runs
  included (``runs/049_ci_and_reset_sweep.rst``).
* The top's ECO configuration has no ``[frozen]`` table, because its layout
  is the frozen file itself and the command refuses a start equal to the
  final layout. The slice's table holds the change.
* Power, IR drop and the SRAM paths rest on the SRAM's typical-only model
  and are estimates.
