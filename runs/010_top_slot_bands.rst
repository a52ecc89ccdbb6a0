Top, slot bands and placement repair
====================================

The RTL change that loads the slot registers only in their load phase gave a
new top netlist (19,180 cells, 5,951 registers). Placed with the settings of
run 009, it missed two crossings into the slices, both through chains of
BUFx2 that the slew repair had put on long wires::

  u_port0.u_lane_map.slot_valid[3]/QN -> load_slew9626 .. load_slew9629 ->
  u_slice3/in_valid                                         -61.4 slack (VIOLATED)
  u_reset_seq.div_released/QN -> load_slew9621 .. load_slew9625 -> ... ->
  u_slice0/rst_div                                         -218.8 slack (VIOLATED)

The slot registers had been left where their fan-in pulled them, away from
their slices. Each lane now has a band above its slice, between the halos of
the slice and the SRAMs and clear of the clock root, that holds its
``slot_data``, ``slot_kind``, ``slot_valid`` and ``lane_state`` registers
(69 of them). The clock root was narrowed to 12 um to leave room for the
bands of slices 3 and 4.

A setup repair with ideal clocks now follows the slew repair, before the
cells are legalized. Run in full it cleared the misses above without the
bands, but it resized 17,039 cells, 8,742 of them by threshold flavour, for
one endpoint at -41.6 ps. It is limited to the cells of failing paths and
to no flavour swap.

Two placements then missed by other long wires. With the credit and marker
sampling registers in the bands, the controller read them across the port::

  u_port0.u_lane_map.marker_seen[3]/QN -> load_slew10716 .. load_slew10719 ->
  ... -> u_port0.u_ctrl.change[0]/D                        -102.6 slack (VIOLATED)

and without them, port 0's scan chain ended on the divider at the die
centre, 150 um from its pin::

  u_clkdiv.div4_q/QN -> rebuffer10141 .. rebuffer10145 -> scan_out[8]
                                                             -3.4 slack (VIOLATED)

The sampling registers are placed by their loads again, and chains 8 and 9
now start and end at the flops nearest to their pins over the port's SRAM
cluster.

==========================================  =========  =========  =========
Placement (slow corner, ideal clocks)       clk_tx     div2       div4
==========================================  =========  =========  =========
run 009 settings, new netlist               +61 ps     -61 ps     -219 ps
slot bands                                  +47 ps     +107 ps    +36 ps
full repair, no bands                       +118 ps    +133 ps    +61 ps
bands with the sampling registers, limited  -103 ps    +75 ps     +1,004 ps
repair
bands, limited repair                       -3 ps      +107 ps    +968 ps
the same, chain ends at the pins            +40 ps     +35 ps     +986 ps
==========================================  =========  =========  =========

The last three rows were placed with the constraints as they stood in the
work tree, where ``rst_div`` has three ``clk_tx`` cycles at the top and a
window at the slice that its cells can meet. The credit and marker sampling
registers must sit near their slice for the 70 ps that the slice's budget
leaves the top, and their reader in the controller is a full cycle away at
the port's centre. This will come back once the tree adds its skew, and an
extra register stage between them is a change of the RTL.
