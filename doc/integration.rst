Integration notes
=================

These notes are for you if you place ``usb4_tx`` in the router's top level.
The block's function is in :doc:`spec`, its ports and registers in
:doc:`interface`, and its constraints in :doc:`constraints`.

Hand-off views
--------------

``make views`` builds the views of the routed block in
``build/views/usb4_tx/``. Each file is taken from the final stage of the top
or the slice and is made again when a file that it is made from changes.
Where a level has not been routed yet, make routes it first.

=============================================  ==============================================
file                                           content
=============================================  ==============================================
``usb4_tx.gds``                                layout of the block, the eight slices merged in
``usb4_tx.lef``                                abstract, signal pins on M4 and M5, supply
                                               pins on M9, every layer from M1 to M9 blocked
``usb4_tx_slow.lib``                           timing model at the slow corner
``usb4_tx_fast.lib``                           timing model at the fast corner
``usb4_tx_typical.lib``                        timing model at the typical corner
``usb4_tx.v``                                  final netlist, slices and SRAMs as instances
``usb4_tx.spef``                               extracted parasitics of the top level
``usb4_tx.clocks.sdc``                         the block's clocks, for your own constraints
``usb4_tx_slice.gds``, ``usb4_tx_slice.lef``   layout and abstract of the slice
``usb4_tx_slice_{slow,fast,typical}.lib``      timing models of the slice
``usb4_tx_slice.v``, ``usb4_tx_slice.spef``    netlist and parasitics of the slice
``MANIFEST.txt``                               SHA-256 sum of every file above
=============================================  ==============================================

You can check a copy of the folder with ``sha256sum -c MANIFEST.txt``. The
stripe buffer SRAM ``fakeram_256x128`` is not copied, and its LEF and Liberty
come from the kit's platform files. The logs of the views are written to
``build/views/logs/``.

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
derates or uncertainty, so you must apply your own. ``scan_en`` is left free,
so the scan paths keep their arcs.

The divided clocks are inside the model. Every arc of a ``div2`` or ``div4``
register is related to ``clk_tx``, and its delay includes the divider and the
trunks to the slices. Note that the clock tree tables of ``clk_tx`` run from
the divider registers beside the pin (about 3 ps) to the latest register
inside a slice, so their minimum is not the insertion of the block's
registers. That is given in :doc:`clocking`.

The model gives the ``phy{s}_clk`` pins no arc, because a clock that leaves
the block through an output is not modelled. Time the PHY interface from the
netlist with ``usb4_tx.clocks.sdc``. The log of each corner lists the arrival
of ``div4`` at every ``phy{s}_clk`` pin.

Clocks you must create
----------------------

``usb4_tx.clocks.sdc`` creates the block's clocks in your top level when you
time the block from its netlist. Set ``usb4_tx_prefix`` to the block's
instance path with a trailing slash, and source the file::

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
``clk_ring`` is asynchronous to all of them. The block's uncertainty and
derates are given in :doc:`constraints`.

``make check-clock-file`` sources the file on the final netlist alone and in
a parent that holds the block as ``u_tx`` (``tests/cases/usb4_tx_parent.v``).
It fails when a name in the file matches nothing, when the file holds a
command other than a clock definition, or when a clock's period, waveform or
source net differs from ``constraints/usb4_tx.func.sdc``. ``make views`` runs
the check before it copies the file. ``make check-clock-file-fails`` runs the
check on a copy that misnames the ``div4`` buffer, and passes only if the
check fails there.

Connection rules
----------------

* Drive ``clk_tx`` from the PHY's transmit PLL at the south edge, at the
  die's centre line, where the pin is placed.
* Keep ``test_mode`` low in mission mode; it bypasses the divider.
* Hold ``rst_tx_n`` low for at least 32 ``clk_tx`` cycles and ``rst_ring_n``
  for at least 8 ``clk_ring`` cycles. Reset the transport sender's credit
  count with ``rst_tx_n``.
* After any reset of ``rst_tx_n``, the port starts with no lanes; it trains
  the lanes of LANE_CFG and takes words only once its credits arrive.
* Read a port's SWITCH register after each lane change and tell the link
  partner the marker count at which the new lanes and map apply.
* Write a slice's SKEW register only while its slot is off.

Power
-----

The block takes VDD and VSS from C4 bumps on a 50 um pitch for each rail, on
its M9 mesh. The static IR-drop budget of the block is 3%, shared as 2% for
the top level and 1% for each slice.
