Flat timing: port budget references, sign-off parasitics and shift-mode output hold
===================================================================================

Run 027 left one step of ``make signoff`` failing: the flat timing
(``make flat-timing``) missed three port budgets that the top timed alone
met. This run found the cause, changed what the flat timing reads, found the
shift-mode hold misses at the PHY outputs that this uncovered, and mended
them in the flow's constraints. The slice was not changed.

The build folder of run 027 was gone at the start, so ``make signoff-build``
rebuilt both levels from commit b2c6995 first. The slice's sign-off run gave
run 025's figures to the last digit (SIGNOFF PASS, setup +133.1 ps, hold
+5.6 ps, 11,144 cells).

The three misses of run 027
---------------------------

Flat timing on that rebuild, with the flow's ``6_final.spef`` files as in
run 027::

  FAIL group div4 setup: -324.8 ps, scan_in[6] -> u_slice6/u_gearbox.phy_word_q[35]$_SDFF_PP0_/SI     (func, SS)
  FAIL group clk_tx hold: -21.3 ps, tp0_valid -> u_port0.u_ingress.sender_credits[3]$_DFF_P_/D        (shift, SS)
  FAIL group clk_tx hold: -22.3 ps, tp0_valid -> u_port0.u_ingress.sender_credits[3]$_DFF_P_/D        (shift, FF)

Every port budget counts from ``at_mean_arrival``, the register nearest the
mean clock arrival. Sessions of the layout tool with the top alone (the
slices as their timing views, as the top's sign-off and its hand-off views
read it) and flat, same layout, printed the reference that the call picks:

=========================  ===================================  ==========================================
clock, mode, corner        top alone                            flat
=========================  ===================================  ==========================================
``div2``, func, SS         none: the top has no ``div2``        ``u_slice7/u_skew_line...`` at 567 ps
                           register, so the budget counts
                           from the divider's output (198 ps)
``clk_tx``, shift, FF      ``u_port1.u_lane_map.slot_data``     ``u_slice4/u_skew_line...`` at 255.4 ps
                           at 280.7 ps
=========================  ===================================  ==========================================

Read flat, the ``div2`` budgets of ``scan_in[0]`` to ``scan_in[7]`` thus
started about 414 ps later than in the top's own sign-off, while the path
behind ``scan_in[6]`` carries about 750 ps (SS) of hold buffers that the
top's repair put there against the earlier reference. In shift the flat
``clk_tx`` reference lay 25 ps earlier, which took the hold of
``tp0_valid``. None of the three paths differs between the two views; the
zero point of the budget does.

The budgets are the top's contract with the chip, and the top's sign-off
and hand-off views count them from the references of the top alone. The
flat timing now does the same: ``scripts/flat_top_alone.tcl`` records the
reference of every ``at_mean_arrival`` call with the top alone, at the same
corner and mode, and ``scripts/flat_timing.tcl`` returns those references
when it reads the top's SDC flat, checks that every call has one
(``top_references``), and prints the flat design's own reference in a
``NOTE``. ``make flat-timing-fails`` now also runs a bad references file and
fails on it (``FAIL top_alone``).

Parasitics
----------

With the references of the top alone, the flat timing failed shift-mode hold
at the PHY outputs: -27.6 ps at FF, ``u_slice5/u_gearbox.phy_word_q[86]`` to
``phy5_word[86]``. The sign-off command read +13.6 ps on the same end of the
same layout. Its own extraction (``parasitics/FF.spef`` of a ``--only
slack`` run) timed the top's ``clk_tx`` tree about 40 ps faster at FF than
the flow's ``6_final.spef``, so the flat timing now reads the sign-off
command's parasitics of each level and corner (``FLAT_TOP_PARASITICS``,
``FLAT_SLICE_PARASITICS``). It then read -25.1 ps on that end, and in all:

===========  ===========================  ==============================
corner       PHY outputs short of hold    worst
===========  ===========================  ==============================
SS, shift    97                           -23.4 ps, ``phy3_word[89]``
FF, shift    353                          -25.1 ps, ``phy5_word[86]``
===========  ===========================  ==============================

The remaining 38.7 ps between the two figures lie in how the two timers
derate the budget's reference. In a session of the sign-off command's
OpenROAD on its ``layout/final.odb`` and ``FF.spef`` with the shift SDC and
derates of 0.5 (early) and 2.0 (late) in place of 0.95 and 1.05, the hold
check at ``phy5_word[86]`` took the early derate on the reference
register's clock path as well as on the launch (``clk_tx_root_buffer``
11.6 ps on both), with no reconvergence credit. An input's hold check in the
same session took the early derate on its reference and the late one on the
capture, as on-chip variation asks. The layout tool, which the flat timing
and the flow use, took 25.1 ps (early) and 28.7 ps (late) on that buffer at
0.95 and 1.05, and 4.2 ps of reconvergence credit. The sign-off command's
hold figures at outputs counted against a register's arrival are therefore
optimistic by about 10% of that register's clock latency; the flat timing is
the check that holds them to the 5% derates. These sessions were run once,
on the layout of this run's first rebuild; their scripts were not kept.

Cause and fix of the output misses
----------------------------------

In shift the divider is bypassed, so the slices' registers take ``clk_tx``
without the divider register, its inverter and ``u_div2_buf``, about 85 ps
(FF) ahead of the top's ``clk_tx`` registers that the output budgets count
from. The flow never saw these budgets: its SDC (``usb4_tx.flow.sdc``)
carries the functional budgets, where the PHY outputs count from the
forwarded ``phy{s}_clk``, and the test clock ``clk_test`` for shift-mode
paths between registers only.

A first fix put four clock buffers on the bypass input of the divided
clocks' multiplexers, so that the slices would sit in shift as late as in
the functional mode. The flow's tree builder then built ``clk_tx_tap_slice0``
eight levels deep (267 ps against 100 ps on the other taps, ``CTS-0957``),
because in test capture the slot-to-slice beats keep a same-edge hold check
that the later slices tightened. The clock report failed at SS: the beats'
``div2`` landed -22.2 ps after ``clk_tx`` at slice 0 (window 0 to 115 ps)
and ``clk_tx`` spread over 122 ps (limit 120). That change was reverted and
not committed.

The fix kept: ``usb4_tx.flow.sdc`` gives the outputs of the shift mode
(``tp0_credit``, ``tp1_credit``, the PHY words and ``phy{s}_active``,
``scan_out[0]`` to ``scan_out[9]``) the shift mode's hold budget against
``clk_test``, counted from ``at_mean_arrival clk_test``, once the tree is
built. The flow's repair and the hold ECO (which reads the same SDC) then
pad them. The top was rebuilt from synthesis with it (``make synth-top
eco-top``, 8 cores).

Results
-------

Top, rebuilt layout:

==========================================  ==========================  ==========================
figure                                      run 027                     run 028
==========================================  ==========================  ==========================
flow report after the ECO, setup SS         +11.4 ps                    +10.7 ps
flow report after the ECO, hold FF          +1.9 ps                     +1.3 ps
sign-off setup / hold (``--only slack``)    +17.0 / +4.0 ps             +16.1 / +4.7 ps
clock report, both corners                  10 of 10                    10 of 10
flat timing, func SS / FF                   44 of 45 / 45 of 45         47 of 47 / 47 of 47
flat timing, shift SS / FF                  24 of 25 / 24 of 25         27 of 27 / 27 of 27
==========================================  ==========================  ==========================

The flat timing counts two checks more than in run 027 (``top_alone`` and
``top_references``).

The sign-off command then ran in full on the rebuilt top (``make
signoff-top``, 8 cores). Every check passed but ``record``, since the pads
moved two recorded figures by more than 2%::

  FAIL  record       17 of 19 items passed, 0 s
          fail cell_area_um2: 5285.6, recorded as 5133.1 (within 103)
          fail wire_length_um: 4.136e+05, recorded as 3.9463e+05 (within 7.89e+03)
  SIGNOFF FAIL usb4_tx (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/usb4_tx.toml --only placement,routing,power,slack,record
--record`` renewed those figures in ``runs/signoff.csv``.

===================================  ==========================  ==========================
figure                               run 026/027                 run 028
===================================  ==========================  ==========================
setup, worst (func SS)               +17.0 ps                    +16.1 ps
hold, worst (FF)                     +4.0 ps                     +4.7 ps
IR drop, VDD / VSS                   1.26% / 1.33%               1.68% / 1.35%
worst IR point (VDD)                 not recorded                ``hold16603`` at (176.2, 1.4),
                                                                 a pad on a PHY output at the
                                                                 south edge
cell area, utilization               5,133 um2, 49.1%            5,286 um2, 49.3%
placed cells                         -                           34,074
wire length                          394,629 um                  413,604 um
power at TT                          137.4 mW                    137.6 mW
DRC                                  0 (178,827 stock markers)   0 (179,150 stock markers)
mutants, all / control               28 of 30 / 17 of 20         28 of 30 / 17 of 20
===================================  ==========================  ==========================

The project's own checks on this layout all passed: the clock report (10 of
10 at SS and FF), the floorplan check (44 of 44 at the top, 16 of 16 in the
slice), the scan shift through all 13 chains and its seen-to-fail run, the
four-state reset run (``make xcheck``) and the SLVT share (top 4.0%).
