SKEW acknowledge ECO on the routed slice
========================================

The power-up SKEW fault of run 042 is mended by an ECO on the frozen layout.
The frozen RTL and scripts stay as they are, so that ``make`` rebuilds the
layout of runs 028 to 044. The RTL change is ``eco/skew_acknowledge.patch``,
which ``make skew-eco-rtl`` applies to a copy of ``rtl/`` under
``build/eco/source``. The layout change is ``eco/skew_acknowledge.tcl``, run
on the routed slice's final fill stage in the flow variant ``eco``
(``make skew-eco``).

The change
----------

The frozen netlist clears the acknowledge in reset as
``D = AND2(reset_n, request)``, with the request taken from the
synchronizer's QN through an inverter. The ECO needs ``D = reset | request``,
which is ``NAND2(reset_n, QN)``. NAND2x1 has the width of AND2x2, so the
script swaps the gate's master in place, moves its request input to the QN
net and routes the four nets whose pins changed::

  eco: _19096_ AND2x2_ASAP7_75t_R drives _11484_ into u_config_sync.acknowledge_q$_DFF_P_
  eco: request _11387_ on B, reset_n net871 on A
  eco: _19096_ is now NAND2x1_ASAP7_75t_R with B on _03503_
  [INFO DRT-0199]   Number of violations = 0.

The script finds the register, the synchronizer and the gate by name and
structure, and stops if any of them is not as described. The whole ECO, with
the final report and the GDS merge, takes under 15 s. The DEF of the result
differs from the frozen one in exactly those four nets and that one
component. The top's layout is unchanged, and its GDS is merged again with
the changed slice.

Sign-off
--------

Each level has a configuration of its own with the same locked limits:
``signoff/usb4_tx_slice_eco.toml``, whose ``files.synth`` is the patched
RTL's synthesis and whose ``[frozen]`` table holds ports, pins, pin order,
outline, placement and clock tree against the frozen DEF, and
``signoff/usb4_tx_eco.toml``, which names the frozen top DEF, the merged GDS,
the changed slice's views and its run's report. The top's configuration has
no ``[frozen]`` table, because its layout is the frozen file itself and the
command refuses a start equal to the final layout::

  ERROR frozen       0 of 1 items passed, 8 s
        error run: frozen.start is the final layout itself

Both ran with ``--record``, which added their rows to ``runs/signoff.csv``::

  PASS  frozen       6 of 6 items passed, 42 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS usb4_tx_slice_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  gatesim      24 of 24 items passed, 784 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS usb4_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's goals hold the change to no cell added, removed or moved and at
most four nets routed again; the run measured one cell resized and four
nets rerouted.

============================  ================  ===============
figure                        frozen (run 044)  ECO (run 046)
============================  ================  ===============
slice setup, worst (func SS)  +133.1 ps         +133.9 ps
slice hold, worst             +5.6 ps           +5.6 ps
slice power at TT             5.90 mW           5.90 mW
acknowledge D, setup at SS    +1004.1 ps        +1000.0 ps
acknowledge D, hold at FF     +21.8 ps          +11.9 ps
top setup / hold, worst       +16.1 / +4.7 ps   +16.1 / +4.7 ps
top power at TT               105.6 mW          105.6 mW
top gatesim                   23 of 24          24 of 24
============================  ================  ===============

The acknowledge figures come from ``make report-skew-eco-path`` on each
run's sign-off layout and parasitics. The hold path at FF starts at
``rst_config_q`` on ``div4`` and passes the three hold buffers of the
frozen layout; the NAND2 is 6.6 ps faster there than the AND2 was.

The bench on the patched RTL in Verilator
(``make sim BUILD_DIR=build/tb_eco TB_RTL=build/eco/source/rtl``) passes
all 12 runs, ``reset_both`` at seed 7 among them. The equivalence job of
the changed netlist with the patched RTL (``make equiv-skew-eco``) ends
EQUIVALENT in 5 s.

The slice's timing views written from the changed layout differ from the
frozen ones by at most 0.01 ps in a few table entries, and its LEF is the
same.

Build by content
----------------

A fresh checkout is newer than an old build, and a first attempt at the top
merge here restarted the top's layout from synthesis, because the make
rules compared dates. The flow now copies its inputs into ``build/inputs``,
where a copy's date moves only when its content does, and the expensive
stages (synthesis, the hand-over to the layout, the stock flow's hooks, the
clock tree and router stamps, the slice views, the ECO) take those copies as
prerequisites. The frozen build was put back from its saved copy.

Not run
-------

The frozen top's sign-off was not run again: it keeps the listed gatesim
failure of run 044.
