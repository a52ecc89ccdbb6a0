Spare cells, release 1.4
========================

Release 1.3 (commit 768e01b, run 058) held no spare cell, so any fix after
release needed new base layers. This run record covers the spare clusters
of release 1.4 at both levels: the one-cluster trial of the sign-off
command, the insertion after hold repair, the comparison with release 1.3's
clock-tree stage, the trial of the skew line's off-slot clocking (design
review G10), and the routed layouts with their sign-off. Every figure comes
from the live build of this session at 8 threads unless it names a release.
Release 1.3's figures come from run 058's build of commit 768e01b.

One-cluster trial
-----------------

A slice with one cluster (``SPARE_CLUSTER_LIMIT=1``, in a worktree of its
own) was routed and given ``signoff run signoff/usb4_tx_slice.toml --only
structure,equiv,rtl,timing``. The command took the tied, unloaded spares and
the spare flop without an RTL partner, with no ``[[allow]]`` or
``[[inserted]]`` entry::

  PASS  structure    6 of 6 items passed, 19 s
  PASS  equiv        5 of 5 items passed, 23 s
  PASS  rtl          5 of 5 items passed, 43 s
  PASS  slack        30 of 30 items passed, 60 s
  PASS  constrained  19 of 19 items passed, 154 s
  SIGNOFF PARTIAL usb4_tx_slice (not signed off): 11 passed; not run: lock, design, ...

No check of the command refused a standard spare, so ``tb/pending`` gets no
row.

Insertion
---------

``flow/scripts/spare_insert.tcl`` runs at the end of ``post_cts.tcl``, after
hold repair and legalization, with every design cell locked (floorplan
document, "Spare cells"). The first version took the legal point with the
most uncovered cells in each round and gave 13 clusters in the slice, the
last ones serving 8 to 37 cells each. Serving first the uncovered cell with
the fewest legal points in reach, and then dropping points while the
others, moved, still cover every cell, gave 11. The top needs 53. Its logic
in the channels between the slices, west of slice 0 and east of slice 7,
in the SRAM channels and above the SRAMs stands more than 30 um from the
slot bands, and several late rounds served single cells there::

  spares: usb4_tx_slice, reach 20.0 um, 4 keep-outs, macro halo 0.00 um
  spares: 12516 cells within the rule, 717 left out (taps, clock tree, port strip)
  spares: 154 cells in 11 clusters
  spares: every cell within reach, the farthest at 91% of its reach
  spares: usb4_tx, reach 30.0 um, 21 keep-outs, macro halo 2.16 um
  spares: 29126 cells within the rule, 13431 left out (taps, clock tree, port strip)
  spares: 742 cells in 53 clusters
  spares: every cell within reach, the farthest at 95% of its reach

The first top layout stopped in the script, on a cluster spread over
6.13 um. The flow clears the floorplan's settings before the clock-tree
stage, so the script had read no macro halo and put clusters beside the
SRAMs. The halo (2.16 um) now stands in ``spare_cells.tcl``.

The placement pictures (``make picture-spares``, in the floorplan document)
were read before routing. The slice's clusters spread over its logic with
every corner inside a diamond. At the top the clusters stand in the slot
bands above the slices, in each channel between slices and SRAMs, and in
the west and east strips, and none stands in the trunk rows or a halo.

Layout up to the spares (review E3)
-----------------------------------

``make compare-release-cts`` dumps every cell of the slice's clock-tree
stage but the spares (master, place, orientation, placement status, and the
net of every signal pin) and compares the dump with release 1.3's::

  dump_cells: 13233 cells of usb4_tx_slice from .../usb4_tx_slice/base/4_1_cts.odb, spares aside
  dump_cells: 13233 cells of usb4_tx_slice from .../release_cts_1.3/.../4_1_cts.odb, spares aside
  compare-release-cts: usb4_tx_slice design cells equal release 1.3's

The slice's tree, chains and hold repair are therefore release 1.3's.
``make compare-release-cts-fails`` moves one skew-line gate a site and sees
the comparison fail on its two lines.

The top's stage is not release 1.3's in this release. The top is placed
timing-driven and repaired against the slice's timing views, and the
spares change the slice's routing after the tree: ``make
compare-release-views RELEASE=1.3`` passed 96 of 103 figures at SS and 99 of
103 at FF. ``scan_ring_out`` leaves 13.5 to 13.8 ps later at SS (its last
flop's QN net has 11.3 against 9.9 fF), and ``phy_word[0]`` on ``clk_div4``
5.5 to 6.1 ps later. The top's whole placement then moved: 183,856 lines of
its dump differ. ``make compare-release-cts-top`` builds the top's tree
with this release's scripts against release 1.3's slice views, in a folder
of its own, and finds its design cells equal to release 1.3's, with 51
clusters added. The top's insertion leaves its design cells alone, and its
differences come from the slice's views. The release's top is closed
against the views of the release's own slice, as every release before it
was, and its tree, hold repair and clock figures were checked again below.
Equality at the top would need the slice's interface unchanged to the last
femtofarad, which no placement of spares that the router must route around
gives. This target stays open for the top, and the README lists it.

Off-slot clocking trial (review G10)
------------------------------------

``make trial-g10`` applies ``flow/trials/g10_off_slot.patch`` to a copy of
the slice's RTL and synthesizes it with the release's command. The patch is
the smallest change: ``line_clear`` becomes ``rst`` alone, so an off slot
clocks only the groups that its delay uses, as an on slot does. The script
compares the cones of the nine gate enables::

  cone cells by master             release   trial  change
  INVx1_ASAP7_75t_R                      1       0      -1
  OA21x2_ASAP7_75t_R                     1       0      -1
  OAI21x1_ASAP7_75t_R                    9       9      +0
  cells added or changed: 0: none
  spare cells needed: 0: none

The change adds no cell. In the routed slice of release 1.4 the OA21 that
forms the shared term (``_11679_``, inputs ``_03547_`` from the inverter
on ``u_rs_encoder.out_active_q``, ``net319`` and ``_03502_``) and the
inverter (``_11678_``) stand as synthesized. The fix is one pin: the OA21's
A1 moves from the inverter's output to ``_03502_``, so that the term becomes
the reset's complement, and the inverter is left with no load. Every one of
the nine gates has cluster c05 within 20 um (9.2 to 18.2 um), six of them
c01 as well and five c07. A one-gate form of the term fits one cluster.

The directed skew-line bench, run on the patched copy (``make
trial-g10-skew-line``), fails on 6,155 gate edges that its gating table
still expects at off-slot advances, and on 22 active beats in its case e:
test mode (case d) left beats in groups that delay 0 does not use, and the
flush had cleared them. The change therefore needs a reset after test mode,
or a costlier term. A variant tried in a scratch copy and not kept, which
clocks an unused group at an off-slot advance only while it holds an active
beat, passed the bench but added 26 cells (86 in the spare kinds), more
than the three clusters within reach of the gates hold. The RTL change
stays out of ``rtl/``.

Results
-------

Both levels passed the sign-off command with the release bars, then with
``--record``::

  SIGNOFF PASS usb4_tx_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS usb4_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================================  ======================  ======================
figure                                          release 1.3 (run 058)   release 1.4 (this run)
==============================================  ======================  ======================
spare clusters / cells, slice                   0 / 0                   11 / 154
spare clusters / cells, top                     0 / 0                   53 / 742
slice cell area with / without spares           2,238.0 um2             2,254.7 / 2,238.0 um2
top cell area with / without spares             4,867.0 um2             4,915.7 / 4,835.3 um2
slice utilization (68% to 72%)                  68.8%                   69.3%
slice power at TT (at most 1% above 1.3)        3.143 mW                3.140 mW
top power at TT / own share                     56.37 / 24.49 mW        56.16 / 24.30 mW
top leakage at TT                               1.052 mW                1.050 mW
slice setup / hold                              +147.8 / +5.3 ps        +149.4 / +5.3 ps
top setup / hold                                +27.8 / +11.9 ps        +21.3 / +11.0 ps
top hold at SS                                  +20.5 ps                +29.9 ps
top setup in shift, SS                          not recorded            +410.9 ps
flat timing, worst setup / hold                 +23.3 / +11.5 ps        +15.1 / +10.7 ps
insertion, full-rate / divided, func, SS        549.0 / 603.7 ps        558.4 / 604.7 ps
insertion, full-rate / divided, func, FF        306.2 / 335.5 ps        310.6 / 335.3 ps
skew in ``clk_tx``, func, SS / FF               80.8 / 69.2 ps          85.4 / 71.0 ps
skew in div2, div4, clk_ring, SS                24.4, 8.1, 28.8 ps      22.0, 9.5, 43.9 ps
crossing pairs, worst, SS                       98.8 ps                 97.5 ps
test clock spread in shift, SS / FF             103.9 / 80.8 ps         106.7 / 77.8 ps
PHY hold margin in shift, SS / FF               +123.5 / +47.5 ps       +123.6 / +47.6 ps
earliest beat / ``rst_div`` at the slices, FF   +17.7 / +71.2 ps        +19.5 / +61.5 ps
divider registers ahead of ``clk_tx``, SS       406.9 to 487.8 ps       410.8 to 496.2 ps
hold buffers, top + 8 slices                    9,127                   9,070
scan hop class, each slice / inside the top     53 / 235                53 / 204
IR drop, top at the SRAM model, VDD / VSS       0.72 / 0.76%            0.90 / 0.69%
IR drop at 4 mW per SRAM, both levels           0.99 / 1.04%            1.14 / 0.96%
latency, routed, SS / FF                        20.83 / 20.66 ns        20.82 / 20.65 ns
SLVT share, slice / top                         0.1% / 3.7%             0.1% / 3.1%
timing models against their levels              412 within              412 within
==============================================  ======================  ======================

Power rose at neither level; the spares add only leakage, and the top's
leakage moved by -2 uW with its new placement. The slice's area without
spares equals release 1.3's to the square micron, and its hold classes
moved by two buffers in the global route's repair (894 against 896).

Hold buffers by class, from ``make report-hold-buffers``:

=============================================  ============  ============
slice, per copy                                release 1.3   release 1.4
=============================================  ============  ============
PHY outputs, functional bound                  102           100
beats and ``rst_div``, test-mode capture       507           506
scan chain hops and scan ports                 53            53
ring inputs                                    31            30
other functional                               203           205
total                                          896           894
=============================================  ============  ============

=============================================  ============  ============
top                                            release 1.3   release 1.4
=============================================  ============  ============
transport inputs                               1,389         1,474
ring inputs                                    140           77
shift, between the top and the slices          152           155
shift, inside the top                          235           204
other functional                               43            8
total                                          1,959         1,918
=============================================  ============  ============

Own checks on the routed levels: ``make check-floorplan`` passed 22 checks
on the slice and 51 at the top (worst reach 18.26 um of 20 and 28.52 um of
30; the four named units 10.72 to 12.47 um of 15), ``make
check-floorplan-spares-fails`` failed on both of its cases, ``make
scan-sim`` shifted 2 slice and 11 top chains with 11 and 53 spare flops
tied, the flat clock report passed 26 checks in each functional run and 25 in
each shift run with 141
spare flops left out, and ``make flat-timing`` passed 48, 48, 44 and 44.
The project's equivalence proof of the slice's netlist with spares passed.

Slacks below release 1.3's:

- The top's setup, +21.3 against +27.8 ps, is on ``tp0_data[8]`` into
  ``u_port0.u_ingress.input_data[8]`` at SS, a transport input behind seven
  hold buffers, the class that set it in release 1.3 (``tp1_data[38]``).
  The top's placement and tree were built again over the slice's new views.
- The top's hold at FF, +11.0 against +11.9 ps, is on ``ring_in_data[31]``
  into ``u_port0.u_regs.u_node.out_data[31]``, a ring input.
- The flat setup, +15.1 against +23.3 ps, is on ``tp1_valid`` into
  ``u_port1.u_ingress.sender_credits[2]`` at SS, the transport input whose
  hold set the top's hold at SS in release 1.3. Flat timing counts the
  transport budgets from the slot registers' arrival as the top does.
- The flat hold, +10.7 against +11.5 ps, is in ``div2`` in the functional
  mode and in ``clk_tx`` in shift, both at FF.
- The skew in ``clk_tx`` rose to 85.4 ps at SS, ``clk_ring`` to 43.9 ps and
  the test clock's spread in shift at SS to 106.7 ps, all within 120 ps.
- The top's IR drop on VDD at the SRAM model rose to 0.90%, at the
  ``clk_tx`` buffer ``clkbuf_3_1__f_clk_tx_tree_port0`` (134.08, 75.87 um)
  in the channel east of port 0's second SRAM, where the new tree placed
  it. VSS fell to 0.69%.

Not run or not mended
---------------------

The top's layout up to its spares is not release 1.3's, for the reason
above. No attempt was made to freeze the slice's interface, since the
router moves the interface's wires with any change nearby. The reach of a
fix was not timed: the delay of each fix is timed in the metal-only ECO
that uses it. The G10 change itself was not laid out, and its routed
instance names were read from this release's database only. No spare was
placed by hand.
