Routed databases in the views, and the timing models against their levels
=========================================================================

The hand-off views lacked the routed databases, and nothing compared the
timing models with the levels that they stand for. ``make views`` now copies
the final ODB and DEF of both levels beside the other views (19 files), and
fails when a view is missing or empty or when the folder differs from
MANIFEST.txt. The top's final database is the one that the hold ECO wrote
again: ``_33187_`` is ``AND2x2_ASAP7_75t_R`` in ``6_final.odb``, in the view
and in its DEF, and ``AND2x2_ASAP7_75t_L`` in ``6_1_fill_routed.odb``.
OpenROAD refuses the router's databases (``incompatible database schema
revision 0.139 > 0.129``) and reads the DEF with the LEFs.

``make compare-views`` reads each model at SS and FF and times its own level,
routed with its SPEF, in the setup of the session that wrote the model. Each
input's setup and hold, each output's early and late clock-to-output on
every interface (transport, PHY, ring, resets, scan), and the clock tree
tables are compared at zero slew and at the pin's own load, 103 figures a
model. A figure fails when it differs by more than 5 ps or 2% of the routed
figure, whichever is larger. On the layout of run 036 all 412 figures
passed::

    compare_views: build/views/usb4_tx/usb4_tx_slow.lib against .../usb4_tx/base/6_final.odb at slow
    PASS phy phy7_active clk_tx fall late: model 882.33 routed 880.96 difference +1.37 limit 17.62
    PASS clock clk_tx max_clock_tree_path rise: model 562.65 routed 562.65 difference -0.00 limit 11.25
    103 passed, 0 failed

Neither trap of the kit was found in the scripts. Each corner's model is
written in a session of its own, so the fast model does not carry the slow
clock-to-output, and neither views SDC drives a port. A ``BUFx4`` driver on
``clk_div2`` would move the slice's ``div2`` insertion at SS from 139.21 to
163.46 ps. ``make compare-views-fails`` shows the comparison failing on the
top's SS model against the top at FF (100 of 103 figures, ``tp0_valid`` hold
+151.13 ps) and on a driven ``clk_div2`` (``FAIL undriven_inputs: slew at
clk_div2 19.03 ps``). ``make views-fails`` shows ``make views`` failing on an
empty slice LEF.

The parent check of the clock file now records the pins that each clock
definition names. The timer shows ``clk_tx`` and ``clk_ring`` of the parent
on its ports ``pll_clk`` and ``ring_clk``, so a file that named the parent's
port passed the old check by source net. ``make check-clock-file-fails`` now
also fails on such a file (``FAIL prefix_clk_ring: names ring_clk, outside
u_tx/``).

==================================  ===========  ===========
figure                              before       after
==================================  ===========  ===========
files in build/views/usb4_tx        15           19
model figures compared              none         412, 0 over
clock file checks                   28           41
==================================  ===========  ===========

Difference of model and routed figure over the compared ports:

=====  =====================  ==================  ==================
level  figure                 SS (ps)             FF (ps)
=====  =====================  ==================  ==================
top    setup and hold         -0.03 to +0.01      within 0.01
top    early clock-to-output  -0.12 to 0.00       within 0.01
top    late clock-to-output   +0.44 to +1.37      +0.12 to +0.56
top    clock tree tables      within 0.01         within 0.01
slice  setup and hold         0.00 to +0.05       -0.01 to +0.04
slice  early clock-to-output  -0.07 to 0.00       -0.01 to 0.00
slice  late clock-to-output   +0.09 to +0.49      +0.05 to +0.28
slice  clock tree tables      within 0.01         within 0.01
=====  =====================  ==================  ==================

Clock tree tables (rise, ps):

=====  ==========  ==============  ==============
level  pin         SS min / max    FF min / max
=====  ==========  ==============  ==============
top    clk_tx      36.50 / 562.65  21.84 / 312.13
top    clk_ring    359.19 / 394.01 204.27 / 230.87
slice  clk_div2    139.21 / 169.95 74.31 / 93.10
slice  clk_div4    73.03 / 80.00   40.26 / 44.82
slice  clk_ring    27.26 / 32.63   15.40 / 19.06
=====  ==========  ==============  ==============

Not checked: the typical models, the slew and load dependence of the
tables, the pulse width and period checks, and ports outside the 27 of the
top and 20 of the slice. The comparison uses the timer that wrote the
models, so it checks the writing sessions' setup (corner, drivers, source
latency, parasitics, constraints), not the timer's delay calculation. In an
OpenROAD session on the DEF and SPEF at SS, four outputs came within 0.2 to
3.4 ps of the router's figures. The cause of the late clock-to-output excess
of at most 1.37 ps was not established.
