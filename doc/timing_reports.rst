Flat timing and latency reports
===============================

The top is placed, routed and signed off with the slices as timing models.
A model hides what happens on both sides of a slice pin at once: the
top's clock tree against the slice's own, the wire on each side of a crossing,
and the constraints that each level wrote for its own half of the path. Two
reports of the project time the routed block across that boundary. The flat
timing links the slice netlist under every ``u_slice`` instance and times the
whole block at one corner and in one mode. The latency report adds the routed
clock arrivals to the latency and lane alignment that the testbench measures
with ideal clocks.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the layout tool, one corner and one mode a
session, as the stage and clock reports do. It reads:

=====================================  ==========================================================
input                                  source
=====================================  ==========================================================
Liberty                                every file of the corner (``SLOW_LIBS`` or ``FAST_LIBS``)
                                       and ``fakeram_256x128``
netlists                               the top's and the slice's ``6_final.v``
parasitics                             the sign-off command's extraction of each level at the
                                       corner (``parasitics/SS.spef`` or ``FF.spef`` in
                                       ``build/signoff/usb4_tx`` and ``build/signoff/usb4_tx_slice``),
                                       the slice's once for each instance with
                                       ``read_spef -path u_sliceN``
port budget references                 the register that the top's SDC counts each clock's
                                       budgets from when the top is timed alone
                                       (``scripts/flat_top_alone.tcl``)
constraints                            ``constraints/usb4_tx.MODE.sdc`` as it is, and the
                                       exceptions of ``constraints/usb4_tx_slice.MODE.sdc``
=====================================  ==========================================================

Clocks, port budgets, the 5% derates and the uncertainty come from the top's
SDC alone, and the clocks are propagated into the slices. Two things are
derived by the script rather than written by hand:

* Exceptions of the top that name slice pins with ``-from`` or ``-to`` (the
  beats and ``rst_div`` multicycle paths) are applied with ``-through`` on the
  same pins. Flat, these pins lie inside paths, and ``-to`` on them would
  match nothing.
* The slice's SDC is read in a separate Tcl interpreter that runs none of its
  commands. Its ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``
  and ``set_min_delay`` lines are kept and applied once for each instance. A
  slice port becomes the instance's pin, and a slice clock becomes whatever
  clock of the top reaches the pin on which the slice SDC creates it.
  ``all_registers -clock`` becomes the registers behind that pin. Any other
  command of the slice SDC that the script cannot place fails the report.

The slice's extra ``div2`` to ``div4`` uncertainty stands for the 40 ps window
between its clock pins, so it is not applied, because the propagated clocks
show the real window. In ``shift`` both divided clocks carry ``clk_tx``, so
the slice's ``div2`` and ``div4`` register lists merge, and the report says
so.

Port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Timed alone, as its sign-off times it and as its
hand-off views are written, the top finds only its own registers, and a
clock with no register of its own at the top (``div2`` in ``func``) counts
from its source, the divider's output. Read flat, the same call also finds
the slices' registers: the ``div2`` reference then moves about 415 ps later
(SS) and the ``clk_tx`` reference in ``shift`` about 25 ps earlier (FF), and
the budgets, which are the top's contract with the chip, would move with
them. Before the flat session, ``scripts/flat_top_alone.tcl`` therefore reads
the top with the slices' timing views of the corner and the mode's SDC, and
writes each ``at_mean_arrival`` call's reference pin (or ``-`` for the
clock's source). The flat session returns these for the same calls, checks
that every call found one (``top_references``), and prints a ``NOTE`` with
the reference that the flat design alone would have given. Run 028 records
the figures with both references.

The parasitics are those that the sign-off command extracted from each
level's layout, so that the flat figures rest on the extraction that signs
the levels off; ``make flat-timing`` therefore runs after ``signoff run`` on
both levels. The flow's own ``6_final.spef`` read the top's ``clk_tx`` tree
about 40 ps slower at FF. ``FLAT_TOP_PARASITICS`` and
``FLAT_SLICE_PARASITICS`` name other folders that hold ``SS.spef`` and
``FF.spef``.

Before the flat session, ``scripts/flat_slice_alone.tcl`` times the slice by
itself with its own SDC, the same corner and mode, and writes its figures for
comparison.

Checks
~~~~~~

Each check prints a ``PASS`` or ``FAIL`` line, and a named group prints its
worst path. The report ends with ``flat_timing: N passed, M failed`` and exits
with 1 on any failure.

=====================  ==============================================================
check                  fails when
=====================  ==============================================================
``linked``             a cell is in no Liberty file and no netlist
``slices``             no ``usb4_tx_slice`` instance, or one without contents
``parasitics``         a driver with loads has no parasitics
``top_sdc``            a constraint of the top matches nothing in the flat design
``slice_sdc``          the slice's SDC cannot be read for its exceptions
``slice_exceptions``   an exception of the slice cannot be placed or matches nothing
``constrained``        an endpoint is unconstrained or a register is unclocked
``group``              a path group (each clock, and ``path delay``) has negative
                       setup or hold slack
``beats``              slot registers of ``u_port*.u_lane_map`` through the
                       ``in_data``, ``in_kind``, ``in_valid`` and ``lane_state``
                       pins into the slice
``rst_div``            ``u_reset_seq.div_released`` through each ``rst_div`` pin
``returns``            ``in_credit`` and ``in_marker`` of each slice into the top's
                       samplers
``div2_div4``          registers behind ``clk_div2`` to those behind ``clk_div4`` in
                       each slice (the gearbox)
``div4_div2``          the reverse, which the reset registers use
``inside``             every path from a slice register to a register of the same
                       slice
``slice_alone``        the figures of the slice timed alone are missing
``top_alone``          the references of the top timed alone are missing, or a line
                       of their file cannot be parsed
``top_references``     an ``at_mean_arrival`` call of the top's SDC has no recorded
                       reference, or the SDC made no call
=====================  ==============================================================

A named group fails on negative setup or hold slack in any slice, and also
when it finds no path at all, since it could not be timed then. Only
``div4_div2`` may be empty. The ``compare`` lines set the worst ``inside``,
``div2_div4`` and ``div4_div2`` slack flat against the slice alone.

Running
~~~~~~~

``make flat-timing`` runs both modes at both corners, four sessions of about
10 s and 1.2 GB each on 4 threads, and fails if any of them fails. The logs
are ``build/flat/flat_MODE_CORNER.log``, beside ``slice_MODE_CORNER.log`` and
``top_MODE_CORNER.log`` of the two sessions alone. By default it reads the
flow's live netlists and the sign-off command's parasitics. To time another
copy, give the folders or each file:

==========================  ==================================================
variable                    default
==========================  ==================================================
``FLAT_TOP_DIR``            ``build/usb4_tx/results/asap7/usb4_tx/base``
``FLAT_SLICE_DIR``          ``build/usb4_tx_slice/results/asap7/usb4_tx_slice/base``
``FLAT_TOP_NETLIST``        ``$(FLAT_TOP_DIR)/6_final.v``, and so on for the
                            slice
``FLAT_TOP_PARASITICS``     ``build/signoff/usb4_tx/parasitics``
``FLAT_SLICE_PARASITICS``   ``build/signoff/usb4_tx_slice/parasitics``
``FLAT_SLICE_SLOW_LIB``     the slice's slow timing view, which the top alone
                            reads (``FLAT_SLICE_FAST_LIB`` alike)
``FLAT_MODES``              ``func shift``
``FLAT_CORNERS``            ``slow fast``
``FLAT_THREADS``            4
==========================  ==================================================

``make flat-timing-fails`` runs ``func`` at the slow corner with 200 ps added
to every setup uncertainty of the top's SDC (``FLAT_FAIL_UNCERTAINTY``). It
passes only if the report fails and the ``beats`` or ``returns`` group is
among the failures, because those cross the boundary and pass without the
margin. It then runs the same session on ``tests/cases/flat_references_bad.txt``,
a references file whose one line lacks the mean arrival, and passes only if
the ``top_alone`` check fails. Last, it runs the session on a copy of the
slice's netlist whose first spare flop takes its scan input from a design
net, and passes only if the ``spare_flops`` check fails.

Spare flops have their clock, data, scan enable and scan input on their
cluster's TIELO, so both flat reports leave them out by name: flat timing
out of its unconstrained endpoints, the flat clock report out of its
register clock pins. Each reports the count in its ``spare_flops`` check,
which fails if any pin of such a flop is not on its own cluster's TIELO.
``make report-clocks-flat-fails`` shows that check failing on a slice whose
spare flop takes a design flop's clock.

Latency and lane alignment
--------------------------

The specification counts latency from the ``clk_tx`` edge that samples a
transport word to the ``div4`` edge that presents the PHY word carrying a
lane's first byte of it. The testbench measures it with ideal clocks, where
both edges leave the ``clk_tx`` pin at once and a register's output changes
on its edge. The routed block adds three delays, and the report adds them to
the simulated figure:

=============================================  ==============================================
figure                                         source
=============================================  ==============================================
latency in ns and ``clk_tx`` cycles, by port   the bench's ``latency`` run (simulation)
alignment in PHY words, by port                the same run (simulation)
lanes and map of each port                     the same run (simulation)
``clk_tx`` at the transport input registers    routed database, early arrival
``div4`` at each lane's PHY word registers     routed database, late arrival
clock-to-output to the ``phy{s}_word`` pins    routed database, late arrival
=============================================  ==============================================

The latency of a lane is the port's simulated figure plus the late arrival of
its PHY word at the pins, less the early ``clk_tx`` arrival at the registers
behind ``tp{p}_data``. Arrivals keep the SDC's derates, so the figure bounds
the latency from above. The bench gives one figure for each port, the worst
of its active lanes, so every lane of the port gets that figure with its own
routed part. The active slots follow from the lanes and the map that the log
reports (normal: slots 0, 1, 2, reversed: 1, 0, 3).

Alignment has two parts. The bench gives the index difference in PHY words,
whose limit is one. The routed part is the spread of PHY word presentation
over the port's active lanes, latest late arrival less earliest early
arrival, which must stay under one ``div4`` period, so that the pins show the
index difference that the bench saw.

``make report-latency`` runs the bench's latency run in
``build/flat/bench`` (Verilator by default, the four-state simulator with
``LATENCY_BENCH=four_state``), then one timing session at each corner with
``scripts/latency_clocks.tcl``, and combines them in
``scripts/report_latency.tcl``. ``LATENCY_LOG`` can name the log of an
earlier run instead. The report fails when the run did not end in ``BENCH
PASS``, when a figure is missing, or when a limit is exceeded, and ends with
``report_latency: N passed, M failed``. ``LATENCY_LIMIT_NS`` defaults to the
specification's 23 ns.

Results
-------

These figures come from the routed top of run 028 and the slice of run 025
(rebuilt in run 028 to the same figures), with the sign-off command's
parasitics of both levels. The SRAM paths rest on the SRAM's typical-only
view, so they are estimates.

Flat timing, worst slack in ps, setup over hold:

==============  ===================  ===================  ===================  ===================
group           func, SS             func, FF             shift, SS            shift, FF
==============  ===================  ===================  ===================  ===================
``beats``       +90.0 / +899.0       +380.6 / +780.6      +9037.7 / +340.1     +9385.4 / +156.9
``rst_div``     +809.5 / +1076.5     +1381.0 / +868.5     +8430.4 / +518.5     +9059.5 / +245.2
``returns``     +101.7 / +205.1      +391.2 / +94.5       +9263.3 / +95.3      +9488.0 / +41.8
``div2_div4``   +346.2 / +69.4       +827.2 / +23.4       +8775.1 / +85.2      +9249.0 / +30.9
``div4_div2``   +514.8 / +98.8       +931.2 / +30.6       +8904.5 / +112.8     +9312.7 / +37.3
``inside``      +327.5 / +31.6       +827.2 / +8.3        +1004.2 / +31.6      +1190.5 / +8.3
all paths       +11.8 / +23.4        +170.1 / +1.8        +409.5 / +23.4       +554.7 / +1.3
checks          47 passed            47 passed            27 passed            27 passed
==============  ===================  ===================  ===================  ===================

The worst ends of all paths: ``func`` setup at SS from ``tp0_valid`` into
``u_port0.u_ingress`` (+11.8 ps), hold at FF on the same end (+1.8 ps), and
``shift`` hold at FF from the last scan flop of ``u_slice7`` to
``scan_out[7]`` (+1.3 ps), one of the outputs that the flow now pads
(``runs/028_flat_port_budgets.rst``).

Earlier layouts failed three port budgets flat (run 027: ``div4`` setup
-324.8 ps from ``scan_in[6]`` into ``u_slice6`` in ``func`` at SS, and
``clk_tx`` hold -21.3 ps and -22.3 ps from ``tp0_valid`` in ``shift``),
because the flat session let ``at_mean_arrival`` pick references inside the
slices; run 028 records the cause, the 353 shift-mode output hold misses
that the top-alone references then showed, and their fix.

With 200 ps added to the setup uncertainty, ``beats`` and ``returns`` setup
fail and ``make flat-timing-fails`` passes.

The bench's ``latency`` run, which the sign-off command runs too, times 128
lone words and 64 bursts a port, with port 0 on three lanes and port 1 on
two, both on the normal map. That is a sample of the 32,896 arrival phases
(the 257-slot marker interval times the 128-cycle gearbox pattern).
``make latency-sweep`` runs the same test with a lone word at every phase of
both ports, and fails if a phase is missed (``make latency-sweep-fails``
shows it failing at an even spacing). ``make report-latency`` adds the routed
clocks and outputs to the sampled run's figures. On the layout of run 028,
with the sign-off command's parasitics:

======  ============  ============  ===========  ===========  =============
port    sampled run   every phase   routed SS    routed FF    alignment
======  ============  ============  ===========  ===========  =============
0       20.50 ns      21.19 ns      21.12 ns     20.80 ns     1 PHY word
1       19.14 ns      20.51 ns      19.73 ns     19.43 ns     0 PHY words
======  ============  ============  ===========  ===========  =============

The routed columns rest on the sampled run. The routed part is +623 ps at SS
and +303 ps at FF on port 0, so the worst phase gives an estimated 21.8 ns at
SS, within the 23 ns limit. Every check of the latency report passed.

Not checked
~~~~~~~~~~~

* The sessions read the sign-off command's parasitics, but time them in the
  layout tool, whose timer applies the 5% derates on both sides of an
  output's budget (the late derate to the reference register's clock on a
  hold check). Run 028 records where the sign-off command's own figures
  differ.
* The latency run covers the normal map only, so the slots of the reversed
  map (slot 3) are timed but not exercised by the bench.
* The latency report reads the sampled run, not the sweep over every phase.
* The flat report does not judge slew, capacitance or the clock tree, which
  the stage and clock reports cover.
