Trial trees for the divider registers
=====================================

The divider's two registers take ``clk_tx`` from the pin and stand 414 to
479 ps ahead of the rest of ``clk_tx`` at the slow corner (run 036 layout,
``make report-clocks``). For them to join the 120 ps band, the delay *D*
from their clock pin to a divided-clock register must be at most
240 ps - (*T*\ :sub:`max` - *T*\ :sub:`cross`), which is 200 ps on that
layout (derivation in ``doc/clocking.rst``). Three trees were tried. The
first is the tree of run 028, which every later layout keeps. The other two
are trials judged after the tree was built, at the slow corner, with the
router's placement estimates (clock trunks priced by their routing layers)
and the slice's own tree from its slow timing model.

Trials
------

* Trial 1 (``make trial-divider-band``, variant 1): the divider registers
  move onto the ``clk_tx`` centre tree, which sits in the band, and each
  divided trunk is rebuilt with the fewest stages of the strongest clock
  buffer (``BUFx24_ASAP7_75t_SL`` at the centre and at each port centre,
  the four slice pins of a port on one net).
* Trial 2 (variant 2): as trial 1, with a ``BUFx24_ASAP7_75t_SL`` tap above
  each slice, which gave the slice pins a sharper edge, and the divider's
  output stage in the strongest cells of the fastest flavour
  (``SDFHx4``, ``INVx6``, ``BUFx12f``, ``AO22x2`` and ``BUFx24``, all SLVT).
* The slice's own tree (``make trial-slice-tree``): the placed slice's tree
  built with the stock buffer choice and with ``BUFx24``, ``BUFx16f`` and
  ``BUFx12f`` of the SLVT flavour only. Three other choices of buffers and
  cluster sizes were slower (``BUFx24`` alone: 162 to 181 ps).

Figures at the slow corner::

  trial 1   clk_tx divider 412.8 ps   div2 pins 726.6 to 775.5 ps   divided insertion 995.4 ps
            FAIL beats: div2 lands 416.6 to 579.7 ps after clk_tx at the slot register pairs
            FAIL credits: clk_tx samples -534.5 to -399.0 ps after div2 at the credit and marker pairs
  trial 2   clk_tx divider 413.1 ps   div2 pins 672.5 to 682.3 ps   divided insertion 858.9 ps
            FAIL beats: div2 lands 344.3 to 443.0 ps after clk_tx at the slot register pairs
            FAIL credits: clk_tx samples -397.8 to -327.9 ps after div2 at the credit and marker pairs
            FAIL rst_div: div4 lands 338.0 to 356.3 ps after clk_tx at div_released
  slice     stock tree: div2 195.4 to 202.0 ps, div4 109.1 to 111.6 ps from the pins
            strongest:  div2 148.6 to 156.2 ps, div4  69.7 to  72.3 ps from the pins

==========================================  ==========  ==========  ==========
part of *D* to ``div2``, slow corner        run 036     trial 1     trial 2
==========================================  ==========  ==========  ==========
clock-to-output and output stage            192 ps      194 ps      117 ps
trunk to the slice pins                     173 ps      146-169 ps  142-152 ps
slice's own tree (model)                    146-175 ps  171-220 ps  148-177 ps
*D*, ``div2`` / ``div4``                    --          583 / 478   446 / 338
==========================================  ==========  ==========  ==========

The run 036 column is that layout's ``4_cts`` stage read by the same
script. In trial 1 the port buffer drove four slice pins over up to
100 um, and the slow edge there lengthened the slices' own trees by about
25 ps. The slice trial's strongest tree is 46 ps faster than the stock
tree, which would bring trial 2's ``div2`` to about 400 ps.

Result
------

The output stage and the slice's fastest tree alone take 266 ps, against
the bound of 200 ps on this layout and 240 ps for a band with no spread, so
no tree of the planned structure brings the divider registers into the band
while the crossings keep 120 ps. The row ``clocks_divider_skew`` stays in
``signoff/pending`` with the figures of run 036 and these trials.

Not tried: a double-width rule on the trunk wires. It could only shorten
the trunk, and the bound is missed even with no trunk at all. The trials
were not routed, and their slice figures come from the slice's model or the
slice's own placed database, not from a flat routed block.
