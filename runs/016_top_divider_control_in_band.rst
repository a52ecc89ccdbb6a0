Divider control registers in the clk_tx band
============================================

Run 013 left ``div_stop`` and ``div_clear`` on a tree of their own, set
between the divider registers and the band so that both sides kept equal
setup slack. They then stood 145 to 215 ps from the rest of ``clk_tx``, over
the 120 ps skew limit of the domain, and the clock report left them out of
the domain's figure.

Cause
-----

The equal-slack rule gave back more to the paths into the divider than they
need. Those paths had 190 ps of setup slack before padding, but 80 ps of the
data path were a hold buffer and a rebuffer, put there because the control
registers, clocked 250 ps early, drove the phase count in the band.

Fix
---

``flow/scripts/clock_padding.tcl`` now pads the control tree to 50 ps ahead
of the band's target, and ``clock_trunks.tcl`` gives both registers the
divider's strong flop (``SDFHx4``). With the control registers that close to
the band, the phase count needs no hold buffer behind them. The clock report
counts them in ``clk_tx`` and keeps only the divider's own two registers
apart, as the divided clocks' source. The top was rebuilt from the tree to
GDS with ``make gds-top`` on 8 threads, after the slice had been rebuilt
with its views::

  Clock padding: clk_tx_tree_control       2 sinks   231.4 ->   475.6 ps, target   477.6, 10 buffers
  PASS skew_clk_tx: 456.4 to 550.8 ps over 5755 registers and SRAMs, the divider's two registers aside
  NOTE divider: its two registers at 22.3 to 22.3 ps, 434.1 to 528.5 ps ahead of the rest of clk_tx

=================================================  ============  ============
Figure, slow corner, extracted                     run 015       run 016
=================================================  ============  ============
``div_stop``, ``div_clear`` insertion              334 ps        456 ps
``clk_tx`` spread with them                        215 ps        94 ps
setup into the divider registers                   +61.6 ps      +18.0 ps
hold into the divider registers (fast corner)      +49.3 ps      +48.8 ps
worst setup, ``clk_tx`` / ``div2``                 +11 / +14 ps  +18 / +19 ps
worst hold, fast corner                            +11 ps        +10 ps
clock report checks passed, each corner            9 of 10       10 of 10
=================================================  ============  ============

Open
----

The divider's own two registers stay 434 to 529 ps ahead of the band by the
structure that the specification gives the clocks, and the pairs from the
control registers into them are ``clk_tx`` pairs beyond 120 ps. That stays in
``signoff/pending``. The sign-off command has not been run on this layout yet.
