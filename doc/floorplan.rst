Floorplan
=========

The die is a 4:1 rectangle. The eight lane slices stand in lane order along
the south edge at an even pitch, and the north band holds the two ports'
logic with their upright SRAMs. Every figure on this page follows from two
numbers: the routed cell area of one slice, and the height of the SRAM.

Slice outline
-------------

The slice must be 70% full after routing, counting cells and taps against
its core. Its routed cell area is the synthesized area plus about 28% for the
scan flops, the clock tree and the repair buffers. At ``SKEW_DEPTH`` = 31 the
slice synthesizes to 1,795 um2, so you need a core of about
1,795 x 1.28 / 0.70 = 3,283 um2.

The slice is wider than it is tall, because eight widths and the channels
must make four times the die's height. With a slice die of *w* by *h*, the
die is

=================  =====================================================
dimension          sum
=================  =====================================================
width              8 *w* + 7 *c* + 2 *e*
height             *s* + *h* + *g* + 84 + *t*
=================  =====================================================

where *c* is the channel between slices, *e* the margin at each end of the
slice row, *s* the margin under the slices, *g* the gap between the slice
row and the SRAMs, and *t* the margin above the SRAMs. Setting the width to
four times the height gives

    8 *w* + 7 *c* + 2 *e* = 4 (*s* + *h* + *g* + 84 + *t*)

and with the margins below, *h* = 2 *w* - 87.48 um. The slice core is the die
less 0.864 um at each side and 1.08 um at the top and the bottom, so the core
area is (*w* - 1.728)(*h* - 2.16). On the 0.432 um grid, *w* = 69.12 um
brings the core closest to 3,283 um2: it gives *h* = 50.76 um, which is 94
rail pairs, and a core of 3,275 um2, so the slice comes out a little over
70%.

=====================================  ==========  ==============================
figure                                 value       reason
=====================================  ==========  ==============================
slice die                              69.12 x     *w* on the 0.432 um grid of
                                       50.76 um    the M4 and M5 tracks, *h* on
                                                   0.54 um rail pairs
slice core                             67.392 x    3,275 um2
                                       48.6 um
channel between slices *c*             6.048 um    14 steps of the grid; the
                                                   specification allows 10 um
end margin *e*                         6.912 um    ring and reset pins at the
                                                   west and east edges
margin under the slices *s*            2.16 um     core inset and one row group
gap to the SRAMs *g*                   11.88 um    clock spine, slot registers
                                                   and both macro halos
SRAM height                            84 um       ``fakeram_256x128``
margin above the SRAMs *t*             3.48 um     core inset and the SRAM's
                                                   row snap
die                                    609.12 x    aspect ratio 4.00
                                       152.28 um
=====================================  ==========  ==============================

Run 007 gave the routed slice in this outline: 2,299 um2 of cells and taps
in the 3,275 um2 core, a utilization of 70.2%. The floorplan check accepts
70% within two points on the routed slice. Release 1.4 routes it at 69.3%
with its spares (2,254.7 um2 of cells, 2,238.0 um2 without the spares),
release 1.3 at 68.8% and release 1.2 at 71.6% (2,330 um2 of cells); release
1.1 reached 73.0% with the padding of its PHY outputs (run 053).

``make picture`` draws the routed slice from its final GDS, with the clock
wires taken from its routed DEF. The signal wires are coloured by layer (M3
blue, M4 green, M5 orange, M6 magenta) over dim power straps.

.. figure:: images/usb4_tx_slice_routed.png

   The routed slice of release 1.4 (run 061), with the trees of its three clock pins in red.

Slice pins
----------

==========  ==============================================================
edge        ports
==========  ==============================================================
north       ``in_data``, ``in_kind``, ``in_valid``, ``lane_state``,
            ``in_credit``, ``in_marker``, ``clk_div2``, ``clk_div4``,
            ``rst_div``
south       ``phy_word``, ``phy_clk``, ``phy_active``, ``scan_in``,
            ``scan_out``
west        ``ring_in_valid``, ``ring_in_data``, ``clk_ring``, ``ring_rst``,
            ``scan_ring_in``, ``scan_en``, ``test_mode``
east        ``ring_out_valid``, ``ring_out_data``, ``scan_ring_out``
==========  ==============================================================

Every pin stands at a place that ``flow/scripts/slice_pins.tcl`` derives from
the data flow, and it finds the ports by query. The signal pins are on M4 and
M5, snapped to the tracks, and the supply pins are the slice's M6 straps.

==============================  ===================================================
pins                            place
==============================  ===================================================
``clk_div2``, ``clk_div4``      north edge, 0.384 um either side of the centre,
                                where the top's trunk taps them
``rst_div``, ``lane_state``,    north edge west of the clocks, at a 0.768 um
``in_valid``, ``in_kind``,      pitch, ending 1.536 um from the centre, across
``in_data[31:0]``               the band of the top's slot registers above
``in_data[63:32]``,             north edge east of the clocks, at the same
``in_credit``, ``in_marker``    pitch from 1.536 um past the centre
``phy_word[54:0]``,             south edge over the middle of the slice at a
``phy_active``, ``phy_clk``,    0.48 um pitch, centred, above the top's PHY pins
``phy_word[109:55]``
``scan_in``, ``scan_out``       south edge, 4 um beyond each end of the PHY row,
                                where the main chain starts and ends
``ring_in_*``,                  west edge, 0.384 um pitch from 6.1 um below the
``scan_ring_in``                middle
``ring_out_*``,                 east edge at the same heights, so that the
``scan_ring_out``               top's links between slices run straight across
``ring_rst``, ``clk_ring``      west edge below the ring bus
``scan_en``, ``test_mode``      west edge, 12 um below the ring bus
==============================  ===================================================

The registers behind the PHY pins, and the input, credit and marker
registers, are kept in bands of eight rows along the south and the north
edge, found from the ports through buffers and inverters, until the clock
tree is built. Their paths to the pins so stay short whatever the rest of
the slice holds.

Top placement
-------------

The macros are placed by ``flow/scripts/macro_place_top.tcl``, which finds
them by master and name:

* The slices stand at 2.16 um above the die's lower edge, from
  ``u_slice0`` in the west to ``u_slice7`` in the east, at a pitch of
  75.168 um.
* Each port's four SRAMs stand upright at the top of the core, centred on the
  port's quarter of the die (152.28 um and 456.84 um). The two western SRAMs
  are mirrored (MY) so that their pins face east, the two eastern ones stand
  in R0 with their pins facing west, and the buffer control and striper sit in
  the 43.2 um between the pairs.
* Each lane's slot registers (``slot_data``, ``slot_kind``, ``slot_valid``
  and ``lane_state`` of its port and slot, 69 flops) are held in a band just
  above its slice, between the slice's and the SRAMs' halos and 4.32 um in
  from the slice's sides, so that the beats reach the slice pins over a
  short wire. The registers that sample the slice's credits and markers are
  placed by their loads, because their reader in the port controller is a
  full cycle away.
* The clock divider, the reset sequencer's state and its phase count are
  held in a region 12 um wide above the channel between slices 3 and 4,
  where ``clk_tx`` enters from the south. The sequencer's per-port enables
  and its ``rst_div`` register are placed by their loads.

The bands and the clock root region guide global placement only. They are
dropped once the clock tree is built, so that the repair buffers of their
registers are legalized like any other cell.

Standard-cell rows are cut around every macro with a halo of 2.16 um at its
sides, and no row is kept within 0.54 um of a macro's upper or lower edge
(``flow/scripts/tapcell_top.tcl``). One row pair under the slices' lower
edge is left out on purpose: with rows closer than that, the router met
end-of-line spacing faults at the slices' south pins (run 014).

The south pins of each lane lie under the slice pin that they serve, the
transport pins and the ports' own scan chains on the north edge over the
logic between each port's SRAM pairs, and the ring, reset and test pins on
the west and east edges.

Scan chains
-----------

Flops become SDFH scan flops after the floorplan
(``flow/scripts/scan_swap.tcl``). The chains are stitched twice.

1. After the first global placement, by placement
   (``scan_stitch_slice.tcl``, ``scan_stitch_top.tcl``). This sets each
   chain's ports and population: in the slice, the main chain over every
   ``div2`` and ``div4`` flop and the ring chain over the ``clk_ring`` flops;
   at the top, chains 0 to 7 through the slices, chains 8 and 9 over each
   port's flops, and chain 10 through every ``clk_ring`` flop and slice with
   its lockup latches.
2. Since release 1.3, again once the clock tree is final, before hold repair
   (``scan_restitch_slice.tcl``, ``scan_restitch_top.tcl``, sourced by
   ``post_cts.tcl``). Each chain is read back from its input port to its
   output port and ordered anew by clock leaf: the net that drives each
   flop's clock pin. The leaves are visited along a serpentine of their
   centres (six columns in the slice, eight at the top), starting at the
   chain's input pin. The flops of one leaf follow each other, each time
   the nearest one to the last. Buffers that only served the old order are
   removed. A synchronizer's flop ends no segment and no chain, so it hands
   over only to a flop of its own clock.

Two flops on one leaf net need no hold buffer between them. The RVT flop's
clock-to-output at FF (about 41 to 45 ps) covers the scan input's hold time
(at most about 11 ps at FF), the 8 ps hold uncertainty and the repair's
10 ps margin. A hop between leaves, trunks or the two sides of a clock gate
meets 5% OCV on the clock paths below their common point, and such hops
took most of the hold buffers before release 1.3. The scan input's hold arc
has no condition on ``scan_en``, so it is timed in the functional mode too,
and its buffers toggled with the flops' outputs there.

In the slice's main chain the ``div4`` flops come first, from ``scan_in``,
and the ``div2`` flops second, joined once without a lockup latch. In the
functional mode a latch on ``div4`` would launch on a ``div4`` falling edge
that ``div2`` also samples, so it gains nothing there. The last segment is
ordered from ``scan_out`` and walked backwards, so that the chain ends
beside its output pin. The top budgets ``scan_out`` against its own ``div2``
mean, which is earlier than the slice's clock, and a last flop across the
slice from the pin missed that budget by 63.5 ps at SS on the first layout
of release 1.3. The order of the two segments was chosen from the hold of
the junction and of ``scan_out`` in both modes: ``make trial-slice-cts``
from one placed slice put 636 hold buffers in with ``div4`` first and 645
with ``div2`` first, 13 against 15 of them on the junction, the scan hops
and ``scan_out`` (``runs/057_scan_order_release_1_3.rst``).

Chain 10 keeps its order and its lockup latches, one wherever it passes
between the top's tree and a slice's. In chains 8 and 9 a DLLx1 lockup latch
follows a flop wherever the next flop's clock arrives more than
``SCAN_LOCKUP_GAP`` (150 ps at the flow's slow corner) later. Inside the
tree no hop comes near that. The divider's two registers take ``clk_tx``
at the pin, about 490 ps ahead of the rest at SS, so one latch
(``scan_lockup_leaf_0``) follows them. It is open while ``clk_tx`` is low,
so the next flop takes the bit half a ``clk_tx`` period later, in the
functional mode as in shift.

``make scan-sim`` shifts every chain of the final netlists, ``make
check-floorplan`` follows each chain from its input port to its output port,
and the equivalence proofs hold ``scan_en`` at 0, so none of them depends on
the order. The chain table of the integration notes gives each chain's
length and latches.

Spare cells
-----------

Since release 1.4 both levels hold clusters of spare cells, so that a later
functional fix can be made in the metal and via layers alone. Each cluster
is the same set of 14 cells, all at x1 drive but the buffer, since the xp
cells are on the flow's don't-use list and too slow for a ``clk_tx`` fix
over the reach below:

==============================  =====  =========================================
cell                            count  inputs tied to
==============================  =====  =========================================
``INVx1_ASAP7_75t_R``           2      TIELO
``NAND2x1_ASAP7_75t_R``         2      TIEHI
``NOR2x1_ASAP7_75t_R``          2      TIELO
``AOI21x1_ASAP7_75t_R``         1      TIEHI
``OAI21x1_ASAP7_75t_R``         1      TIELO
``AOI22x1_ASAP7_75t_R``         1      TIEHI
``XNOR2x1_ASAP7_75t_R``         1      TIELO
``BUFx2_ASAP7_75t_R``           1      TIELO
``SDFHx1_ASAP7_75t_R``          1      TIELO (``CLK``, ``D``, ``SE``, ``SI``)
``TIEHIx1_ASAP7_75t_R``         1      none
``TIELOx1_ASAP7_75t_R``         1      none
==============================  =====  =========================================

A cluster covers 1.52 um2. Its cells are named
``spare_c<cluster>_<kind>_<index>`` (``spare_c04_nand2_1``), and its tie
nets ``spare_c<cluster>_tiehi`` and ``spare_c<cluster>_tielo``. Every
output is left open. The gates and the tie nets are marked dont_touch, so
that repair and buffer removal leave them alone. The spare flop has its
clock, data, scan enable and scan input on the cluster's TIELO, so it is no
clock sink, joins no chain and starts or ends no timed path.

The set follows from the fixes that the design has needed or is likely to
need. Release 1.0's acknowledge fix takes one NAND2 on ``reset_n`` and the
synchronizer's QN. At the top, a changed term or polarity, or an added
register with its enable term, in the LANE_CFG receiver, the lane-map
select, the credit counters or the reset sequencer fits one cluster (the
scan enable serves as an enable, or an AOI22 and an INV go ahead of D). The
off-slot clocking of the skew line (design review G10) needs no cell at all
in its smallest form, only the OA21 of the line's enable term moved onto the
reset (``make trial-g10``, run 061). The rest is a reserve in every region.

Reach
~~~~~

Every register and logic cell of a level must lie within 20 um (slice) or
30 um (top) of a cluster's centre, the mean of its cells' centres, in
Manhattan distance. The rule leaves out tap and fill cells, the buffers and
inverters of the clock tree, and at the top the port buffers in the strip
under the slices, since a fix to a PHY output is made inside the slice. The
registers of four units at the top must lie within 15 um of a cluster,
because their ``clk_tx`` paths of 683.5 ps keep less than 30 ps of setup
slack:

=====================  ====================================================
unit                   registers
=====================  ====================================================
LANE_CFG receiver      ``u_port*.u_cfg.*``
lane-map select        ``u_port*.u_ctrl.reversed``, ``u_port*.u_ctrl.goal_reversed``
credit counters        ``u_port*.u_ctrl.credits*``, ``u_port*.u_ctrl.credit_ready``
reset sequencer        ``u_reset_seq.*``
=====================  ====================================================

No cluster stands over a macro or its 2.16 um halo, in the four rows inside
a core edge that holds pins, or in the rows of the top's clock trunks.

Insertion
~~~~~~~~~

``flow/scripts/spare_insert.tcl`` runs at the end of the clock-tree stage,
after hold repair (``post_cts.tcl``). The table, the reaches and the units
are in ``flow/scripts/spare_cells.tcl``, which the checks read too.

1. Every design cell is locked, so that the tree, the chains and the
   repaired layout stay as they are.
2. The cluster points are taken from the placed cells on a grid of 1 um
   bins. The units' registers are served first, at 15 um, then every other
   cell. Each round takes the uncovered cell with the fewest legal points
   within its reach and puts a cluster at the one of those points that
   reaches the most uncovered cells. A point is then dropped wherever the
   others, each moved toward the mean of the cells nearest to it, still
   cover every cell. Each point keeps 1.5 um of its reach for the cells'
   spread after legalization.
3. The clusters are created at their points, tied, and legalized with the
   keep-outs blocked, every design cell still locked.
4. The script holds every cell to its reach from the legalized centres and
   stops if one is beyond it or if a cluster spreads over more than 5 um.

The count follows from the rule. The slice takes 11 clusters (154 cells,
16.7 um2, 0.5 points of its utilization), within the 9 that its core needs
at the least and the 12 that the plan allowed. The top takes 53 (742
cells, 80.4 um2). The top's count is larger than the plan's 24 to 32,
because the rule also reaches the logic in the channels between the slices,
along the west and east edges, in the channels between the SRAMs and above
them, and each of these stands more than 30 um from the slot bands.

.. figure:: images/usb4_tx_slice_spares.png

   The slice's clock-tree stage of release 1.4 (run 061) with its 11
   clusters in red and the 20 um reach of each in yellow, drawn by ``make
   picture-spares``.

.. figure:: images/usb4_tx_spares.png

   The top's clock-tree stage of release 1.5 (run 064) with its 53 clusters
   and their 30 um reach.

Cell counts
~~~~~~~~~~~

Counts and areas in these documents are given with the spares and without
them where both matter. The spares are not counted against the
specification's cell estimate, and the synthesized netlists that the size
check reads hold none.

==========================================  ===============  ===============
figure (run 064)                            slice            top, own cells
==========================================  ===============  ===============
spare clusters                              11               53
spare cells                                 154              742
cell area with spares                       2,254.7 um2      4,894.2 um2
cell area without spares                    2,238.0 um2      4,813.8 um2
utilization with spares                     69.3%            48.9%
==========================================  ===============  ===============

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` holds each level to the cluster table, the ties,
the open outputs, the spread, the keep-outs, the reach and, at the top, the
units' reach. Its chain check leaves out ``spare_*`` flops by name, because
they are tied and on no chain. ``make scan-sim``, ``make report-clocks-flat``
and ``make flat-timing`` leave them out the same way and check instead that
each of their pins stands on its own cluster's TIELO. ``make
check-floorplan-spares-fails`` shows the check failing on a cluster moved
out of reach and on a spare input cut from its tie.

Power grid
----------

The slice has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um on a 5.4 um pitch, and its M6 straps are its supply pins. The
top's M6 straps sit at an offset of 0.213 um, so that a strap of each rail
lies whole in the row strip under the slices, where the PHY ports' output
buffers stand (run 050). The top adds M7 straps of 0.544 um on a 5.4 um pitch that land on the slices' M6
pins, M5 and M6 straps between the macros that cross the SRAMs' M4 supply
pins, and an M8 and M9 mesh of 1.8 um straps on a 12.5 um pitch for each rail
over the whole die. M7 straps cannot be wider (the layer's width table ends
at 0.544 um), and M8 and M9 straps stay below both the 2 um maximum width and
the 1.805 um width that calls for two cuts. Both grids are built by
``pdngen`` from ``flow/scripts/pdn_slice.tcl`` and ``pdn_top.tcl``, and the
flow checks that every shape of VDD and VSS is joined.

Checks
------

``make check-floorplan`` holds the routed slice and the routed top to this
page: layers, pin edges, utilization, macro order, pitch, channels,
orientation, SRAM clusters and scan chains. ``make check-floorplan-fails``
shows that the check catches a slice moved 5 um out of its pitch.
