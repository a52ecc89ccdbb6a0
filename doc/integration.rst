Integration notes
=================

``usb4_tx`` is the transmit block of the router's two USB4 v2 ports. You
place it in the router's top level as one hard macro of 609.12 um by
152.28 um. The two ports' logic and their eight SRAMs sit along its north
edge, and eight hardened lane slices (``usb4_tx_slice``) sit in lane order
along its south edge. Transport words enter on the north edge, each slice
sends its 110-bit PHY words out of the south edge beside a forwarded
clock, and the register ring runs from the west edge to the east edge. The
block routes its signals on M1 to M7 and takes its supply on M9.

The block's function is given in :doc:`spec`, its ports and registers in
:doc:`interface`, and its constraints in :doc:`constraints`. The layout
figures on this page come from the routed layout of release 1.0 (run 036)
and the views that ``make views`` wrote from it, unless a table names
another source. Release 1.1 (commit e68ed8d) keeps the block's outline, pin
plan and supply pins. Its slices have new pin places and its timing views
differ, so take its views from ``make views`` at that commit, and its
figures from :doc:`release`.

Pins
----

The abstract ``usb4_tx.lef`` and the routed DEF hold the same 1,252 pins,
which are 1,250 signal pins and the two supply pins. Every signal pin is a
shape of 0.024 um by 0.084 um at the die edge, and the bits of a bus stand
in bit order on a 0.096 um pitch. The abstract blocks all layers from M1 to
M9 over the whole outline, and no wire of the top level can cross the block.

==========  ======  =====  ==============================================================
edge        layer   pins   ports
==========  ======  =====  ==============================================================
north       M5      264    ``tp{p}_data``, ``tp{p}_valid``, ``tp{p}_credit`` (260),
                           ``scan_in[9:8]``, ``scan_out[9:8]``
south       M5      913    ``phy{s}_word``, ``phy{s}_active``, ``phy{s}_clk`` (896),
                           ``clk_tx``, ``scan_in[7:0]``, ``scan_out[7:0]``
west        M4      39     ``ring_in_data``, ``ring_in_valid``, ``clk_ring``,
                           ``rst_tx_n``, ``rst_ring_n``, ``test_mode``, ``scan_en``,
                           ``scan_in[10]``
east        M4      34     ``ring_out_data``, ``ring_out_valid``, ``scan_out[10]``
die         M9      2      ``VDD`` (48 straps), ``VSS`` (49 straps), see Power
==========  ======  =====  ==============================================================

The groups stand where their logic is placed. Positions are the lower left
corners of the pin shapes in um, with the block in R0 and its origin at the
lower left corner.

==========================================  ======  ======================================
pins                                        edge    position
==========================================  ======  ======================================
port 0 transport pins, chain 8              north   x 145.152 to 157.728, over port 0
port 1 transport pins, chain 9              north   x 450.144 to 462.720, over port 1
``phy{s}_word``, ``phy{s}_clk``,            south   x 7.680 to 18.336 for slice 0, and
``phy{s}_active``                                   75.168 um further east for each slice
``scan_in[s]``, ``scan_out[s]``             south   x 18.432 and 66.144 for slice 0, and
                                                    75.168 um further east for each slice
``clk_tx``                                  south   x 304.560, the die's centre line
``clk_ring``, ``ring_in_*``                 west    y 56.352 to 59.520
``rst_ring_n``, ``rst_tx_n``, ``scan_en``,  west    y 59.616 to 60.000
``scan_in[10]``, ``test_mode``
``ring_out_*``, ``scan_out[10]``            east    y 40.608 to 43.776
==========================================  ======  ======================================

The PHY pins of a lane lie directly under the slice that drives them, and
the transport pins of a port stand over its ingress FIFO. Place the PHY's
lane inputs below the matching slice and each port's transport sender north
of the block over the port.

Clocks
------

The PHY supplies one clock, ``clk_tx`` at 1.463 GHz. Drive it from the
PHY's transmit PLL into the pin on the south edge at the die's centre line.
The divider ``u_clkdiv`` just north of the pin makes ``div2`` and ``div4``
for all eight slices, and each slice forwards ``div4`` on its
``phy{s}_clk`` pin with its PHY words. ``clk_ring`` clocks the register
ring.

Clocks you must create
~~~~~~~~~~~~~~~~~~~~~~

``usb4_tx.clocks.sdc`` (``constraints/usb4_tx.clocks.sdc``) creates the
block's clocks in your top level when you time the block from its netlist.
Set ``usb4_tx_prefix`` to the block's instance path with a trailing slash,
and source the file::

    set usb4_tx_prefix u_tx/
    source usb4_tx.clocks.sdc

Without the variable the file names the block's own ports. It creates the
functional clocks and nothing else:

==============  ==========================================  ===========  ==================
clock           created on                                  period (ps)  generated from
==============  ==========================================  ===========  ==================
``clk_tx``      the block's ``clk_tx`` pin                  683.5
``div2``        output of ``u_clkdiv.u_div2_buf.u_cell``    1367         ``clk_tx``, by 2
``div4``        output of ``u_clkdiv.u_div4_buf.u_cell``    2734         ``clk_tx``, by 4
``phy{s}_clk``  the block's ``phy{s}_clk`` pins             2734         ``div4``, by 1
``clk_ring``    the block's ``clk_ring`` pin                10000
==============  ==========================================  ===========  ==================

The PHY words are timed against ``phy{s}_clk`` at the block's pins.
``clk_tx`` starts at the block's pin, so create no other clock on the net
that feeds it. Hold ``test_mode`` low by case analysis, or the bypass muxes
put ``clk_tx`` on the divided clocks' nets. Time ``clk_tx``, ``div2`` and
``div4`` as related clocks, and never put them in asynchronous clock groups.
``clk_ring`` is asynchronous to all of them.

The block was closed with a setup uncertainty of 3% of each clock's period,
a hold uncertainty of 8 ps and a derate of 5% early and late, with 10% on
the SRAM. The clock file sets none of these, and you should apply the same
values in your top level.

The file covers the functional mode only. For scan test, create the test
clock of 10 ns on ``clk_tx`` and ``clk_ring`` at 10 ns, hold ``test_mode``
high, and generate each ``phy{s}_clk`` from ``clk_tx`` by 1, as
``constraints/usb4_tx.shift.sdc`` does. The divided clocks do not exist in
that mode.

``make check-clock-file`` sources the file on the final netlist alone and in
a parent that holds the block as ``u_tx`` (``tests/cases/usb4_tx_parent.v``).
It fails when a name in the file matches nothing, when the file holds a
command other than a clock definition, or when a clock's period, waveform or
source net differs from ``constraints/usb4_tx.func.sdc``. In the parent it
also fails when a clock definition names a pin or port outside ``u_tx/``,
its ``-source`` included. Note that the timer may show a clock of the
block's ``clk_tx`` or ``clk_ring`` pin on the parent's port of the same net.
``make views`` runs the check before it copies the file.
``make check-clock-file-fails`` passes only if the check fails on a copy that
misnames the ``div4`` buffer and on a copy that creates ``clk_ring`` on the
parent's port. On the netlist of run 036 the check passes all 41 of its
checks (``runs/040_views_and_model_comparison.rst``).

Insertion delay
~~~~~~~~~~~~~~~

You balance your own ``clk_tx`` and ``clk_ring`` trees against the block's
insertion. The figures below are measured from the block's ``clk_tx`` and
``clk_ring`` pins to every register and SRAM clock pin, with a
``BUFx4_ASAP7_75t_R`` driving the pin and without derates. They come from the
flat clock report (``make report-clocks-flat``, run 041), which times the
routed top with the routed slice under every ``u_slice`` instance and the
sign-off command's parasitics of both levels. The Results section of
:doc:`clocking` gives the crossings as well.

===========================================  ===================  ===================
clock and sinks                              SS (ps)              FF (ps)
===========================================  ===================  ===================
``clk_tx``, registers and SRAM clock pins    478.8 to 546.3       243.1 to 306.6
``div2``, registers inside the slices        573.7 to 594.0       311.2 to 327.5
``div4``, registers inside the slices        495.3 to 505.9       272.0 to 281.8
``clk_ring``, top and slices                 413.5 to 434.2       227.2 to 248.3
``clk_tx``, the divider's two registers      67.8                 34.3
===========================================  ===================  ===================

The latest ``clk_tx`` pin at both corners is an SRAM clock pin, whose timing
rests on the SRAM's typical-only model, so the upper ``clk_tx`` figures are
estimates (see Estimates). The divider's two registers take ``clk_tx`` from
the pin and stand 411 to 479 ps ahead of the rest of ``clk_tx`` at SS. Their
paths are timed inside the block and meet setup and hold, and you need not
balance against them.

The port budgets below count from the mean clock arrival at the block's
registers. Your own launching and capturing registers are timed against
that arrival, which makes it the figure to balance to. The sign-off report
of run 036 gives it in the functional mode, midway between early and late:

=================  ========  ========  ========
mean arrival       SS (ps)   TT (ps)   FF (ps)
=================  ========  ========  ========
``clk_tx``         508.7     365.0     283.2
``clk_ring``       420.4     305.2     238.5
=================  ========  ========  ========

``phy{s}_clk`` reaches the block's pins 481 to 545 ps after ``clk_tx`` at
SS and 270 to 307 ps at FF, as the logs of the timing models list it
without a port driver or load. ``phy1_clk`` is the latest of the eight, by
about 35 ps at SS. The PHY words are timed against the forwarded clock at
the same pins. Route each ``phy{s}_clk`` together with its words instead of
balancing it.

Port budgets
------------

The block was closed to these budgets in the functional mode
(``constraints/usb4_tx.func.sdc``). Each budget is the part of the clock
period that lies outside the block, counted from the mean clock arrival at
the block's registers. The minimum delays are 0 throughout. The
transport, PHY and ring budgets are the specification's, and the other ports
get half of their clock's period.

==========================================  =======  ======  ================  ===========
ports                                       dir      edge    clock             budget
==========================================  =======  ======  ================  ===========
``tp{p}_valid``, ``tp{p}_data``             in       north   ``clk_tx``        300 ps
``tp{p}_credit``                            out      north   ``clk_tx``        300 ps
``phy{s}_word``, ``phy{s}_active``          out      south   ``phy{s}_clk``    1000 ps,
                                                                               at the pin
``ring_in_*``                               in       west    ``clk_ring``      5 ns
``ring_out_*``                              out      east    ``clk_ring``      5 ns
``rst_tx_n``                                in       west    ``clk_tx``        341.75 ps
``rst_ring_n``                              in       west    ``clk_ring``      5 ns
``scan_in[7:0]``, ``scan_out[7:0]``         in, out  south   ``div2``          683.5 ps
``scan_in[9:8]``, ``scan_out[9:8]``         in, out  north   ``clk_tx``        341.75 ps
``scan_in[10]``, ``scan_out[10]``           in, out  west,   ``clk_ring``      5 ns
                                                     east
==========================================  =======  ======  ================  ===========

Inputs were driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF.
The sign-off configuration (``signoff/usb4_tx.limits.toml``) holds the
transport, PHY and ring budgets under ``[[timing.port]]``. The transport
budget leaves the least margin. The block's worst setup path (+16.1 ps at
SS) and its worst hold path (+4.7 ps at FF) in the sign-off report of
run 036 both start at ``tp0_valid``. Your sender's paths must fit within
the 300 ps.

In scan shift the ports have 3 ns against the test clock or ``clk_ring``,
except the ring ports, which keep 5 ns, and the PHY words, which keep 0 to
1.0 ns against ``phy{s}_clk`` at the pin as in the functional mode.
``scan_en`` has 3 ns against both clocks.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized in the
block by a two-stage ``sync_2ff`` on the clock of its domain. Assert both
together at power-up, with ``clk_tx`` and ``clk_ring`` running, so that the
ring side is reset before the datapath leaves reset and asks for its values.
The sequence of ``rst_tx_n`` and what each reset clears are given in the
Resets section of :doc:`spec`. As your top level sees them:

==============  ==================================  ====================================
reset           minimum low time                    clears
==============  ==================================  ====================================
``rst_tx_n``    32 ``clk_tx`` cycles (21.9 ns)      the ingress FIFO, stripe buffer,
                                                    striper and the slice pipelines,
                                                    with their data in flight
``rst_ring_n``  8 ``clk_ring`` cycles (80 ns)       the ring nodes, their flits in flight
                                                    and the configuration registers
==============  ==================================  ====================================

A reset of ``rst_tx_n`` alone leaves the ring and its registers working. A
reset of ``rst_ring_n`` alone returns the registers, except STATUS and SWITCH,
to their defaults, but the datapath keeps its lane count, map and skew and
keeps running. Both together give the union of the two.

The release of ``rst_tx_n`` is counted in rising edges of ``clk_tx`` from
edge 0, the first edge at which the synchronizer samples the pin high. Each
edge in the table launches its event, and a register in your top level sees
it on the next edge.

=====================================================================  ====
event                                                                  edge
=====================================================================  ====
the synchronized reset falls                                           1
first rising edge of ``div2``, ``div4`` and all ``phy{s}_clk``         4
``rst_div`` falls inside the block                                     21
both ports enabled, first ``tp{p}_credit``                             38
=====================================================================  ====

The ports return their eight initial credits on consecutive cycles from
edge 38. When the pin rises half a cycle before edge 0, your sender sees the
first credit on edge 39, which is 27.0 ns after the pin rises. Until then
``tp{p}_credit`` stays low and ``tp{p}_valid`` is ignored. Your sender must
clear its credit count with the same reset, because credits in flight when
the reset starts are lost. A word in the first cycle after the port is
enabled is accepted if the sender holds one of the new credits.

While ``rst_tx_n`` holds the divider, ``phy{s}_clk`` stays low and the
``phy{s}_word`` and ``phy{s}_active`` pins are zero. After the first reset that
follows power-up these pins are unknown until the release, with
``phy{s}_clk`` low. Release ``rst_tx_n`` once before software writes a
slice's SKEW register. A SKEW request left over from power-up is never
taken, since the slice's acknowledge leaves reset high (:doc:`verification`).
The frozen layout of release 1.0 before its SKEW acknowledge ECO can take
such a request when both resets fall together at power-up, and must not be
integrated.

A port leaves reset with all four slots off. The ring then sends the LANE_CFG
value again and the port trains its lanes for two marker intervals before
it issues data. The words that it accepts from edge 38 wait in the stripe
buffer until then, and the credits hold the sender back once it is full.
Software must read a port's SWITCH register after each lane change and tell
the link partner at which marker count the new lanes and map apply. Write
LANE_CFG again only once STATUS shows no change in progress and you have read
SWITCH, because a value written during a change is taken up as soon as that
change ends and SWITCH then shows only the later change's marker. SKEW is
written only while the slice's slot is off.

The ring's synchronized reset falls on the second ``clk_ring`` edge that
samples ``rst_ring_n`` high. Until then ``ring_out_valid`` is low and
``ring_in_valid`` is ignored. A flit in the first cycle after that is
accepted.

Test mode and scan
------------------

``test_mode`` selects the divider's bypass muxes and ``scan_en`` the scan
flops' scan inputs. Tie or drive them as below:

================  ==============  ===================  =========================================
mode              ``test_mode``   ``scan_en``          clocks
================  ==============  ===================  =========================================
functional        0               0                    ``clk_tx`` 683.5 ps, ``div2`` and
                                                       ``div4`` from the divider,
                                                       ``clk_ring`` 10 ns
scan shift and    1               1 to shift,          test clock of 10 ns on ``clk_tx``,
capture                           0 to capture         which the bypass muxes put on both
                                                       divided nets behind a delay of
                                                       about 90 ps (SS), ``clk_ring`` 10 ns
================  ==============  ===================  =========================================

The block is timed in shift with ``scan_en`` free, and both shift and
capture cycles meet timing at 100 MHz. In functional mode the sign-off holds
``scan_en`` at 0 by case analysis, and the timing models leave it free so
that the scan arcs stay in the model. In scan test ``phy{s}_clk`` forwards
the test clock and the PHY words carry the captured state. The PHY must
ignore them during scan test.

The block holds 11 scan chains. The flop counts were traced from the final
netlists of release 1.3 (run 057) by ``scripts/scan_chains.py``, the trace
that ``make scan-sim`` runs:

=======  ================================  ============  ===========  ============  ==========
chain    flops                             pins          length       shift clock   polarity
=======  ================================  ============  ===========  ============  ==========
0 to 7   ``div4`` then ``div2`` flops of   south, under  3,455 each   ``clk_tx``    inverted
         slice *s*                         slice *s*
8        ``clk_tx`` flops of port 0 and    north         2,896 and 1  ``clk_tx``    true
         the divider                                     latch
9        ``clk_tx`` flops of port 1        north         2,853        ``clk_tx``    inverted
10       all ``clk_ring`` flops, top       in west,      802 and 10   ``clk_ring``  true
         and slices                        out east      latches
=======  ================================  ============  ===========  ============  ==========

The scan flops are SDFH cells, whose only output is inverted. Each link of a
chain inverts, and the polarity of a chain follows from its count of
inversions; the repairs' inverter pairs add an even count. A true chain
gives out the bits that went in, and an inverted one their complements.
Each chain of the slice and chains 8 and 9 follow the clock tree's leaves
(floorplan document, "Scan chains"). DLLx1 lockup latches stand where chain
10 passes between the top's clock tree and a slice's, and in chain 8 after
the divider's two registers, which take ``clk_tx`` at the pin. No chain
ends on a synchronizer's flop. A full load of the longest chain takes 3,455
shift cycles, 34.6 us at 100 MHz. The scan outputs carry the last flop of
each chain and toggle in functional mode too.

Power
-----

The block's supply pins are its M9 straps. The mesh of M8 and M9 covers
the whole die with straps of 1.8 um on a 12.5 um pitch for each rail, and its
M9 straps run from y 1.071 um to 151.209 um:

======  ======  ===================================  ======
rail    straps  centres (x, um)                      width
======  ======  ===================================  ======
VDD     48      10.08 + 12.5 *k*, for *k* = 0 to 47  1.8 um
VSS     49      6.08 + 12.5 *k*, for *k* = 0 to 48   1.8 um
======  ======  ===================================  ======

The block takes VDD and VSS from C4 bumps on a 50 um pitch for each rail, in
three rows that both rails share. Each pad of 16 um sits centred on an M9
strap of its rail. ``signoff/usb4_tx.bumps.toml`` holds the plan as ten
feed points 1.6 um apart along that strap under each pad. It is written by
``scripts/bump_sources.tcl`` from the routed grid, as the Power feed points
section of :doc:`constraints` describes. Your bumps must land on
these straps at these positions, or the IR-drop figures below no longer
hold.

======  ====  ==============================  =================================
rail    pads  pad columns (x, um)             pad rows (y, um)
======  ====  ==============================  =================================
VDD     36    12, from 22.58 to 572.58        26.14, 76.14 and 126.14
VSS     36    12, from 43.58 to 593.58        26.14, 76.14 and 126.14
======  ====  ==============================  =================================

The specification's static IR-drop limit is 3% per rail for the block. It
is split as 2% for the top level and 1% for the slice, because the drops of
the two levels add. The block's figures are solved with ideal supplies at
the 360 feed points of each rail. Any drop in front of the bumps (the bumps
themselves, the package and the chip's supply) belongs to your budget.
``make report-ir`` gave these figures at the specification's 4 mW per SRAM
on the layout of run 034 (run 035), and again in run 036. The percentages
are of the nominal 0.70 V.

==============  ================  ================  =========
level           VDD               VSS               limit
==============  ================  ================  =========
top             1.67% (11.7 mV)   1.23% (8.6 mV)    2%
slice           0.20% (1.37 mV)   0.19% (1.30 mV)   1%
both            1.87%             1.42%             3%
==============  ================  ================  =========

The worst VDD point is a hold buffer on a PHY output at the south edge, and
the worst VSS point an SRAM clock buffer at the north edge. The power that
these figures count is the bench's sustained workload at the typical corner
(run 035):

==================================  ===========
part                                power (mW)
==================================  ===========
standard cells of the top level     25.7
eight slices, 5.896 mW each         47.2
eight SRAMs, 4 mW each              32.0
total                               104.9
==================================  ===========

The power and the IR drop rest on the SRAM's typical-only model and are
estimates. The activity comes from a run without cell delays, which leaves
glitch power out.

Hand-off views
--------------

``make views`` builds the views of the block in ``build/views/usb4_tx/``.
Each file is taken from the final stage of the top or of the slice, and the
top's GDS is the one merged with that slice. A file is made again when a
file that it is made from changes. Where a level has not been routed yet,
make routes it first.

=============================================  ==============================================
file                                           content
=============================================  ==============================================
``usb4_tx.odb``                                final database of the top, after the hold ECO
                                               of :doc:`eco`
``usb4_tx.def``                                DEF of that database
``usb4_tx.gds``                                layout of the block, the eight slices merged in
``usb4_tx.lef``                                abstract, signal pins on M4 and M5, supply
                                               pins on M9, every layer from M1 to M9 blocked
``usb4_tx_slow.lib``                           timing model at the slow corner
``usb4_tx_fast.lib``                           timing model at the fast corner
``usb4_tx_typical.lib``                        timing model at the typical corner
``usb4_tx.v``                                  final netlist, slices and SRAMs as instances
``usb4_tx.spef``                               extracted parasitics of the top level
``usb4_tx.clocks.sdc``                         the block's clocks, for your own constraints
``usb4_tx_slice.odb``, ``usb4_tx_slice.def``   final database of the slice and its DEF
``usb4_tx_slice.gds``, ``usb4_tx_slice.lef``   layout and abstract of the slice
``usb4_tx_slice_{slow,fast,typical}.lib``      timing models of the slice
``usb4_tx_slice.v``, ``usb4_tx_slice.spef``    netlist and parasitics of the slice
``usb4_tx_spares.csv``                         spare map of the top (see Spare cells)
``usb4_tx_slice_spares.csv``                   spare map of the slice
``MANIFEST.txt``                               SHA-256 sum of every file above
=============================================  ==============================================

The databases can be read only by the router that wrote them. OpenROAD
refuses them (``incompatible database schema revision 0.139 > 0.129``), so
in OpenROAD you read the DEF with the kit's LEF, the SRAM's LEF and
``usb4_tx_slice.lef``. The top's database and DEF are written by the final
report after the hold ECO, and a DEF older than its database stops
``make views``.

``make views`` fails when a view is missing or empty, when MANIFEST.txt does
not list exactly these files, or when a file differs from its sum. You can
check a copy of the folder with ``sha256sum -c MANIFEST.txt``.
``make views-fails`` builds the views with an empty slice LEF and passes only
if ``make views`` fails on it. The stripe buffer SRAM ``fakeram_256x128`` is
not copied, and its LEF and Liberty come from the kit's platform files. The
logs of the views are written to ``build/views/logs/``.

By default the views are taken from the live build under ``build/``. You can
take them from other results by setting ``TOP_FINAL`` and ``SLICE_FINAL`` to
a routed database without its extension (``.../6_final``), ``TOP_GDS`` to the
top's GDS and ``SLICE_VIEW_DIR`` to the folder of the slice's views, with
``VIEWS_DIR`` for the output. Make builds nothing outside the live build.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed database with the top's SPEF, the
slices' models of the same corner and the SRAM's Liberty, in a session that
loads that corner alone. The constraints are in
``constraints/usb4_tx.views.sdc``. They create the functional clocks, hold
``test_mode`` low and set the port budgets. They have no port drivers, loads,
derates or uncertainty, and you must apply your own. ``scan_en`` is left
free, which keeps the arcs of the scan paths.

The divided clocks are inside the model. Every arc of a ``div2`` or ``div4``
register is related to ``clk_tx``, and its delay includes the divider and the
trunks to the slices. The clock tree tables of ``clk_tx`` therefore run from
the divider registers near the pin (36.5 ps at SS and 21.8 ps at FF, at
the smallest input transition) to the latest ``div2`` register inside a
slice (562.7 ps and 312.1 ps). Their minimum is not the insertion of the
block's registers, which is given under Insertion delay above. The tables
count no driver on the pin, and read 30 ps (SS) and 11 ps (FF) below that
report at their smallest input transition.

The model gives the ``phy{s}_clk`` pins no arc, because a clock that leaves
the block through an output is not modelled. Time the PHY interface from the
netlist with ``usb4_tx.clocks.sdc``. The log of each corner lists the arrival
of ``div4`` at each ``phy{s}_clk`` pin.

``make compare-views`` compares each model at SS and FF with its own level,
routed with its SPEF, in the setup of the session that writes the model. It
compares the setup and hold of a selection of inputs, the early and late
clock-to-output of a selection of outputs on every interface, and the clock
tree tables, at zero slew and at the pin's own load. A figure fails when it
differs by more than 5 ps or 2% of the routed figure, whichever is larger.
The same check fails when an input of the views constraints has a slew,
because the model would then count a driving cell into every arc and your
own driver would count twice.

On the layout of run 036 all 412 figures were within the tolerance
(``runs/040_views_and_model_comparison.rst``). Setup, hold and the clock
tree tables agreed within 0.05 ps and early clock-to-output within 0.12 ps.
Late clock-to-output reads up to 1.37 ps above the routed arrival
(``phy7_active`` at SS), which errs on the safe side for setup, and its
cause has not been found. The typical models and the slew and load
dependence of the tables are not compared. ``make compare-views-fails``
shows the check failing on the SS model of the top held against the top at
FF, and on a driven ``clk_div2`` of the slice.

Spare cells
-----------

Both levels hold clusters of spare cells for fixes in the metal and via
layers alone: 11 in each slice and 53 at the top (floorplan document,
section "Spare cells"). Each cluster holds two INVx1, two NAND2x1, two
NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an XNOR2x1, a BUFx2, an SDFHx1
scan flop and the TIEHIx1 and TIELOx1 that tie every input. Every output
is open. The cells are named ``spare_c<cluster>_<kind>_<index>`` and take
no part in the function, the scan chains or the timing, so your own flat
checks can leave out ``spare_*`` cells by name. The spare flop's clock pin
is tied low, and a checker that lists register clock pins without a clock
will list these 141 flops (11 in each of the eight slices, 53 at the top).

The spare maps, ``usb4_tx_spares.csv`` and ``usb4_tx_slice_spares.csv``,
are comma-separated tables with a header row. Their first rows give each
cluster: its name, the centre of its cells in um, its cell count and its
kinds. The rows after them give each named unit (the top's four units whose
registers must have a cluster within 15 um, then each module instance): the
centroid of its registers, the cluster nearest to that centroid, and the
worst distance from any of its registers to its own nearest cluster, with
the level's reach. A fix is made from the map: you pick the clusters within
reach of the cells that it changes, reconnect their inputs from the tie
nets to the design's nets, and route the changed nets.


Estimates
---------

The SRAM ``fakeram_256x128`` has a single typical-only timing and power
view. These figures rest on it and are estimates:

* the upper ``clk_tx`` insertion figures, which end at an SRAM clock pin
* the block's power and all IR-drop figures
* the timing of the paths to and from the SRAMs, which the block's timing
  models contain and which were signed off with a derate of 10% on the SRAM
  instead of 5%
