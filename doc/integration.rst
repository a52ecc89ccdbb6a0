Integration notes
=================

These notes are for you if you place ``usb4_tx`` in the router's top level.
The block's function is in :doc:`spec`, its ports and registers in
:doc:`interface`, and its constraints in :doc:`constraints`.

Views
-----

``make views`` builds the hand-off views under ``build/handoff/``:

===========================  ==============================================
view                         content
===========================  ==============================================
``usb4_tx.gds``              the block with the eight slices merged in
``usb4_tx.lef``              abstract of the block, pins and obstructions
``usb4_tx_{slow,fast}.lib``  timing model of each corner, one corner a run
``usb4_tx.v``                final netlist, slices as instances
``usb4_tx_{slow,fast}.spef`` extracted parasitics of the top level
``usb4_tx_slice.*``          the slice's GDS, LEF, Liberty, netlist, SPEF
``usb4_tx.clocks.sdc``       the block's clocks, for your own constraints
===========================  ==============================================

Only the slice views exist in this release; see the README for what is
built and what is not.

Clocks you must create
----------------------

``usb4_tx.clocks.sdc`` holds the block's generated clocks in the form that
your top level reuses. It expects ``clk_tx`` to be created on the net that
drives the block's ``clk_tx`` pin, and it defines

* ``div2`` and ``div4``, divided by 2 and 4 from ``clk_tx``, on the output
  pins of the clock buffers after the divider registers inside the block;
* ``phy0_clk`` to ``phy7_clk``, divided by 1 from ``div4``, on the block's
  ``phy{s}_clk`` pins, against which the PHY words are timed.

Time ``clk_tx``, ``div2`` and ``div4`` as related clocks; never put them in
asynchronous clock groups. ``clk_ring`` is asynchronous to all of them.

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
