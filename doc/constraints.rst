Timing constraints
==================

The block is constrained at two levels, the top ``usb4_tx`` and the hardened
lane slice ``usb4_tx_slice``, each in two modes. The functional mode ``func``
runs ``clk_tx`` at 1.463 GHz with the divided clocks ``div2`` and ``div4``.
The scan shift mode ``shift`` runs the test clock at 100 MHz on ``clk_tx``
with the divider bypassed. Times in the SDC files are in ps and loads in fF,
as in the kit's Liberty files.

==========================================  =====================================================
file                                        use
==========================================  =====================================================
``constraints/usb4_tx.func.sdc``            top, functional mode, synthesis and sign-off
``constraints/usb4_tx.shift.sdc``           top, scan shift mode, sign-off
``constraints/usb4_tx.flow.sdc``            top, placement, clock tree and repair
``constraints/usb4_tx_slice.func.sdc``      slice, functional mode, synthesis and sign-off
``constraints/usb4_tx_slice.shift.sdc``     slice, scan shift mode, sign-off
``constraints/usb4_tx_slice.flow.sdc``      slice, placement, clock tree and repair
``constraints/usb4_tx_slice.views.sdc``     slice, timing views for the top
``constraints/usb4_tx.views.sdc``           top, timing views for chip integration
``constraints/usb4_tx.clocks.sdc``          top, the clocks that a parent creates
==========================================  =====================================================

Every file sources the sign-off helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. Port delays count from the mean clock arrival at the
registers, so before the clock tree they read ``-clock CLOCK`` alone, and
once the tree is built they add a ``-reference_pin``. The flow must therefore
source the SDC again between the clock tree and timing repair, with
``clock_tree_built`` set to 1.

Clocks
------

==============  ========================================  ===========  ===========  ================
clock           defined on                                func (ps)    shift (ps)   setup unc. (ps)
==============  ========================================  ===========  ===========  ================
``clk_tx``      port ``clk_tx``                           683.5        10000        20.5 or 300
``div2``        output of ``u_clkdiv.u_div2_buf.u_cell``  1367         not created  41
``div4``        output of ``u_clkdiv.u_div4_buf.u_cell``  2734         not created  82
``phy{s}_clk``  port ``phy{s}_clk``, from ``div4``        2734         10000        82 or 300
``clk_ring``    port ``clk_ring``                         10000        10000        300
==============  ========================================  ===========  ===========  ================

The setup uncertainty is 3% of the capturing clock's period, and the hold
uncertainty is 8 ps for every clock. ``div2`` and ``div4`` are generated
clocks (divide by 2 and 4 from ``clk_tx``) on the output pin of the kit
buffer inside each ``clk_buf`` wrapper behind a divider register. Synthesis
flattens the wrappers, so the SDC finds the cell as
``u_clkdiv.u_div2_buf.u_cell`` and takes its output pin by direction. A
generated clock on the divider register's own output would stop the tree
builder, and one after the bypass mux would hide the mux from the clock. The
divider leaves reset so that one ``clk_tx`` edge raises both divided clocks,
which is the phase that ``-divide_by`` assumes.

Each forwarded clock ``phy{s}_clk`` is generated on its output port, divide
by 1 from ``div4``, and the PHY words are timed against it at the pin. At the
slice level the port ``phy_clk`` carries the clock ``phy_clk`` in the same
way. In ``shift`` each ``phy{s}_clk`` is generated from ``clk_tx`` on its
port, because the PHY takes the words on that clock in every mode, and the
words keep the functional budget against it.

``clk_tx``, ``div2`` and ``div4`` are related and are timed against each
other with no clock groups. ``clk_ring`` is asynchronous to all of them. The
slice is given its clocks on its pins under the names ``div2`` and ``div4``
in both modes.

On-chip variation is a derate of 5% early and late on cells and nets. The
stripe buffer SRAM ``fakeram_256x128`` has a single typical view, so its
cells carry a derate of 10% each way instead. Setup and hold results that
rest on that view are estimates.

The kit's Liberty limits on transition (320 ps) and capacitance bound every
net, and no kit cell needs a fanout limit, so the SDC adds no
``set_max_transition`` or ``set_max_fanout``.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis,
so the bypass muxes pass the divided clocks and every scan flop takes its
data input.

In ``shift``, ``test_mode`` is held at 1, so both divided-clock nets carry the
test clock, and ``scan_en`` is left free. The plan first held ``scan_en`` at 1
in shift. With ``scan_en`` held in both modes, the capture paths at the test
clock would be timed in neither mode, so ``scan_en`` is now free in shift.
Shift and capture paths are then timed, and repaired for hold, together.
``scan_en`` has an input delay against every clock that its flops use.

At the top no divided clock exists in shift, because the bypass muxes put
``clk_tx`` on both nets. At the slice level ``div2`` and ``div4`` stay
separate clocks of 10 ns, because they still arrive over two trunks.

Flow constraints
----------------

Placement, the clock tree and repair should use ``constraints/LEVEL.flow.sdc``
as ``SDC_FILE`` of the level's flow configuration. It reads the functional
file with the functional clocks, but leaves ``scan_en`` free, so the repair
step fixes hold on the shift paths as well. At the top it also leaves
``test_mode`` free and keeps ``clk_tx`` off the bypass inputs of the divided
clocks' multiplexers, so the functional clocks are the same as in ``func``.
Once the tree is built it adds ``clk_test``, a 10 ns clock on the ``clk_tx``
pin that reaches every register, through the bypass multiplexers where the
divided clocks run, as in shift and capture. It is logically exclusive with
the functional clocks and has no setup check against itself, so repair
fixes only its hold. ``scan_en`` has a hold budget against ``clk_tx`` and
against ``clk_ring``, as in ``shift``, and no setup budget, because it only
switches at the shift clock. The outputs that ``shift`` budgets against
``clk_tx`` (``tp0_credit``, ``tp1_credit``, ``scan_out[0]`` to
``scan_out[9]``) get the same minimum output delay of 0 against
``clk_test``, counted from ``at_mean_arrival clk_test``, so repair pads
their hold as well. The PHY words are left out, since in ``shift`` they are
timed against ``phy{s}_clk`` over the same arcs as in ``func``. Release 1.1
counted them from the test clock's mean too, and the slices padded their PHY
outputs for it (``runs/053_area_release_1_2.rst``).
Synthesis reads the functional file.

The crossings into the slices get their functional hold relief only at
sign-off. In capture in test mode the slot registers and ``div_released``
change on the same ``clk_tx`` edge that the slices sample on, so the flow
SDC keeps the same-edge hold check on them. At the top the beats keep no
exception and ``rst_div`` keeps the hold on the same edge, and the slice's
flow SDC sets the minimum input delays of ``shift`` (-85 ps and -125 ps).
Repair therefore pads these paths for test mode against the functional
setup budgets.

The slice's timing views, which the top is timed with, are written from
``constraints/usb4_tx_slice.views.sdc``, in one session for each corner. It
holds the clocks on the pins and ``test_mode`` at 0, and nothing else. A
generated clock on ``phy_clk`` would make that pin a clock source of its own
in the view, and the top could then not trace ``phy{s}_clk`` back to
``div4``. Port drivers would add their delay to every arc of the view.

Top port budgets
----------------

Each budget is the part of the clock period that lies outside the block,
counted from the mean clock arrival at the registers. The minimum delays are
0 throughout.

==========================================  =======  ===============  ===============
ports                                       dir      clock            budget
==========================================  =======  ===============  ===============
``tp{p}_valid``, ``tp{p}_data``             in       ``clk_tx``       300 ps
``tp{p}_credit``                            out      ``clk_tx``       300 ps
``phy{s}_word``, ``phy{s}_active``          out      ``phy{s}_clk``   1000 ps, at pin
``ring_in_*``, ``ring_out_*``               in, out  ``clk_ring``     5 ns
``rst_tx_n``                                in       ``clk_tx``       341.75 ps
``rst_ring_n``                              in       ``clk_ring``     5 ns
``scan_in[7:0]``, ``scan_out[7:0]``         in, out  ``div2``         683.5 ps
``scan_in[9:8]``, ``scan_out[9:8]``         in, out  ``clk_tx``       341.75 ps
``scan_in[10]``, ``scan_out[10]``           in, out  ``clk_ring``     5 ns
==========================================  =======  ===============  ===============

Ports without a budget of their own in the specification get half of their
clock's period in ``func``. Chains 0 to 7 run inside the slices on their
``div2`` and ``div4`` flops. Their ends are timed against ``div2``, which
also covers a chain that starts or ends on a ``div4`` flop, since every
``div4`` edge falls on a ``div2`` edge. In ``shift`` every port has 3 ns
against the test clock or ``clk_ring``, except the ring ports, which keep
5 ns, and the PHY words, which keep 0 to 1000 ps against ``phy{s}_clk`` at
the pin. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.

Slice port budgets
------------------

The slice's budgets are not locked. They follow from the top's budgets and
the clock plan, so that the slice, hardened once, meets timing wherever it
stands.

The arrival of the clocks at the crossing registers sets most of them.
``div2`` lands 0 to 115 ps after ``clk_tx`` at every pair of a top slot
register and a slice input register, and ``div4`` lands within 40 ps of
``div2`` at the slice pins. ``div4`` therefore lands between 40 ps before
and 155 ps after ``clk_tx``. The top's share of a crossing is taken from
``DFFHQNx1_ASAP7_75t_R``, whose clock-to-output is 65 ps at SS and 30 ps
at FF, whose setup is 30 ps and whose hold is at most 12 ps.

*Beats into the slice* (``in_data``, ``in_kind``, ``in_valid``,
``lane_state``). The top's slot registers change only on the ``clk_tx``
edges into phases 1 and 3, which fall one ``clk_tx`` cycle after a rising
``div2`` edge and one cycle before the next (see Exceptions). The slice's
input register samples each beat at the next ``div2`` edge. The slot
register sits just north of its slice, so its clock-to-output and the wire
to the pin take at most 100 ps at SS and at least 30 ps at FF.

For setup, count from the ``div2`` edge before the launch. With ``div2``
landing as early as ``clk_tx``, the beat arrives at the pin
683.5 + 100 = 783.5 ps later at the latest. The slice keeps
1367 - 783.5 - 41 = 542.5 ps for the path from pin to input register.

For hold, the beat that a ``div2`` edge samples is replaced on the
``clk_tx`` edge one cycle later. ``clk_tx`` may reach the slot register
115 ps before ``div2`` reaches the input register, so the next beat reaches
the pin no earlier than 683.5 - 115 + 30 = 598.5 ps after that ``div2`` edge.

*Credits and markers out* (``in_credit``, ``in_marker``). They leave
``div2`` registers and are sampled by top ``clk_tx`` registers one ``clk_tx``
cycle after the ``div2`` edge. ``clk_tx`` may reach those registers 115 ps
before ``div2`` reaches the slice, and the top's wire and setup take 70 ps.
The output delay against the next ``div2`` edge is therefore
(1367 - 683.5) + 115 + 70 = 868.5 ps, which leaves the slice 457.5 ps. For
hold, the top register needs the value held 12 ps past the edge, less 2 ps of
wire at the least, so the minimum output delay is -10 ps.

*Datapath reset* (``rst_div``). The reset sequencer changes it only on the
``clk_tx`` edge into phase 1, one ``clk_tx`` cycle after a rising ``div4``
edge and three cycles before the next, and the slice registers it on
``div4``. The register ``div_released`` sits at the die centre, so the wire
to the farthest slice takes up to 300 ps at SS, and the nearest slice sees a
change 30 ps after the edge at the earliest, at FF.

For setup, count from the ``div4`` edge before the change. ``div4`` may land
40 ps before ``clk_tx``, so the new value arrives at the pin
683.5 + 40 + 300 = 1023.5 ps later at the latest, and the slice keeps
2734 - 1023.5 - 82 = 1628.5 ps. For hold, ``div4`` may land 155 ps after
``clk_tx``, so the value that a ``div4`` edge samples holds until
683.5 - 155 + 30 = 558.5 ps after that edge.

The ranges of 40 ps and 155 ps are the slot registers' window plus the
window between the divided clocks. The sequencer's ``clk_tx`` leaf is not
padded like the slot registers' leaves, but both budgets leave several
hundred picoseconds, more than the 120 ps of skew that the specification
allows at any crossing pair.

*PHY word* (``phy_word``, ``phy_active``). These pins reach the die's ports
beside ``phy_clk``. The top's budget is 1000 ps at the ports, and the top's
buffers and wires on the data and on the clock may differ by up to 30 ps,
so the slice gets 1030 ps as the maximum and -30 ps as the minimum against
``phy_clk`` at its pin.

*Ring* (``ring_in_*``, ``ring_out_*``, ``ring_rst``). Each ring node
registers the flit, so a hop between two nodes is one ``clk_ring`` cycle from
register to register. Each side of a slice pin gets half of it, 5 ns, the same
as at the die's ring ports. ``ring_rst`` comes from the top's ``clk_ring``
synchronizer and is registered once more in the slice, with the same 5 ns.

*Scan ports.* ``scan_in`` and ``scan_out`` get half a ``div2`` period in
``func``, and ``scan_ring_in`` and ``scan_ring_out`` half a ``clk_ring``
period, as at the top.

================================================  =======  ============  ==========  ==========
ports                                             dir      clock         min (ps)    max (ps)
================================================  =======  ============  ==========  ==========
``in_data``, ``in_kind``, ``in_valid``,           in       ``div2``      598.5       783.5
``lane_state``
``in_credit``, ``in_marker``                      out      ``div2``      -10         868.5
``rst_div``                                       in       ``div4``      558.5       1023.5
``phy_word``, ``phy_active``                      out      ``phy_clk``   -30         1030
``ring_in_*``, ``ring_out_*``, ``ring_rst``       in, out  ``clk_ring``  0           5000
``scan_in``, ``scan_out``                         in, out  ``div2``      0           683.5
``scan_ring_in``, ``scan_ring_out``               in, out  ``clk_ring``  0           5000
================================================  =======  ============  ==========  ==========

In ``shift`` the slice's ports get 3 ns against ``div2``, ``div4`` or
``clk_ring``, and the ring ports 5 ns. The minima are 0 except on the beats
and ``rst_div``. In capture the divider is bypassed and ``slot_step`` and
``div_released`` hold whatever the chains left in them, so the top can change
these inputs on the very edge that samples them. Their minimum is a
same-edge figure.

These minima come from the functional clock plan: 30 - 115 = -85 ps for
the beats and 30 - 155 = -125 ps for ``rst_div``. In test mode, though, one
clock serves the top and the slices through the bypass delay of release
1.2, and ``make report-clocks-flat`` measures its window in shift. Release
1.3 derived the minima again from that window. In release 1.2 (run 054) the
top's earliest register and the slices' latest stood -79.0 ps apart at FF
and -91.1 ps at SS. A flop's clock to output is at least 22.9 ps at FF and
40.4 ps at SS: the kit's fastest SDFH, SLVT, at the smallest slew and load
of its table. Data from the top therefore changes no earlier than -56.1 ps
(FF) and -50.7 ps (SS) from the latest slice register, and so no earlier
than that from the slices' mean. A minimum of -70 ps for both keeps 13.9 ps
of that at FF.

It was tried on the slice (``runs/057_scan_order_release_1_3.rst``). The
test-mode capture class fell only from 508 to 495 hold buffers, about seven
on each beat bit still; why 15 ps less of bound saved so few was not taken
apart. The changed constraints also moved the slice's placement and clock
tree: the worst ``div4`` to ``div2`` register pair inside a slice rose to
119.9 ps against the 120 ps limit (release 1.2: 102.3 ps), and the test
clock's spread in shift at SS to 120.3 ps, over the limit. The minima
therefore stand at -85 ps and -125 ps. They lie below the derived -56.1 ps,
so the top meets them with room. The flat clock report checks that in
shift, at SS and FF: the earliest arrival of the top's data at each slice's
input buffers against the slice's minimum (``capture_beats``,
``capture_rst_div``). ``make report-clocks-flat-fails`` shows both checks
failing on a minimum of +500 ps.

The slice's sign-off configuration lists these budgets under
``[[timing.port]]``, so sign-off holds the SDC to them.

The slice's inputs are timed against ``div2`` with the ``clk_tx`` cycle
written into the delay, and the slice creates no ``clk_tx`` of its own. A
virtual ``clk_tx`` has no place in the tree, so its latency could not follow
the slice's own ``div2`` insertion, whereas ``at_mean_arrival div2`` does.

Arrival window of the divided clocks
------------------------------------

The slice is hardened for ``div2`` and ``div4`` arriving at its pins up to
40 ps apart in either direction. This covers the mismatch and the 5%
variation of the two trunks up to the farthest slice. The slice SDC models
the window as extra inter-clock uncertainty between the two clocks, for
setup and for hold, in both directions and in both modes:

======================  =======================  =================
crossing                setup (ps)               hold (ps)
======================  =======================  =================
``div2`` to ``div4``    82 + 40 = 122 (func)     8 + 40 = 48
``div4`` to ``div2``    41 + 40 = 81 (func)      8 + 40 = 48
either, in shift        300 + 40 = 340           8 + 40 = 48
======================  =======================  =================

A latency offset on one clock would add the window to the paths inside that
clock as well, which is why uncertainty was chosen.

Exceptions
----------

Each exception has its reason in a comment above it in the SDC. None lies
inside one clock. The multicycle paths into the slices cross between the
ratio clocks, and their argument that no input sequence sensitizes them in
fewer cycles than they are given follows below.

*Case analysis.* ``test_mode`` is 0 in ``func`` and 1 in ``shift``. It
selects the divider's bypass muxes and opens the clock gates' test enables.
``scan_en`` is 0 in ``func`` at sign-off and free everywhere else.

*Generated clocks on inner pins.* ``div2`` and ``div4`` are created on the
clock buffers after the divider registers, as described above.

*The configuration handshake.* ``LANE_CFG`` crosses from ``clk_ring`` into
each port's ``clk_tx`` logic, and ``SKEW`` from ``clk_ring`` into each
slice's ``div2`` logic, by a four-phase request and acknowledge through
``sync_2ff``, with the data held from request to acknowledge. Status bits
return to ``clk_ring`` through ``sync_2ff``, one bit each. The data are taken
in the cycle after the synchronized request rises, which is two cycles of the
receiving clock after the request reaches the first stage at the earliest.
A bound of one period of the receiving clock on the data, and on the request,
therefore keeps the data settled before it is taken, with one cycle to spare.
The paths from ``clk_ring`` registers to the datapath clock and back are
bounded by ``set_max_delay -ignore_clock_latency`` at one period of the
datapath clock (683.5 ps at the top, 1367 ps in the slice), and their hold
checks are removed by ``set_false_path -hold``, because the clocks keep no
phase. The exceptions start at the clock pins of each clock's registers, so
``scan_en``, whose input delay names both clocks in ``shift``, keeps ordinary
timing. At the top they leave out the slices, because a slice's view counts
as one register on every clock that reaches it, and would otherwise take the
slice's ``div2`` and ``div4`` paths into the exception. The same bounds stand
in ``shift``, since the same wires carry the handshake.

*Multicycle paths into the slices.* These exceptions run from the named
registers to the slices' pins, so no other path of the registers or the pins
is moved. The top's ``func`` SDC has all three:

====================  ===================  =========================================
from                  to                   exception
====================  ===================  =========================================
slot registers        beat pins            ``set_multicycle_path -hold -start 1``
``div_released``      ``rst_div`` pins     ``set_multicycle_path -setup -start 3``
``div_released``      ``rst_div`` pins     ``set_multicycle_path -hold -start 3``
====================  ===================  =========================================

The slot registers are ``slot_data``, ``slot_kind``, ``slot_valid`` and
``lane_state`` of each ``u_port*.u_lane_map``, 552 flops in all. The beat
pins are ``in_data``, ``in_kind``, ``in_valid`` and ``lane_state`` of each
``u_slice*``, and ``div_released`` is the register in ``u_reset_seq``. The
flow SDC keeps the setup exception of ``rst_div`` with ``-hold -start 2``,
which is the same-edge check, and has none on the beats.

The launch clock is the fast one, so every multiplier counts ``clk_tx``
cycles with ``-start``. Without exceptions OpenSTA checks setup from the
``clk_tx`` edge one cycle before the capturing edge and hold on the
coinciding edge. ``-hold -start 1`` moves the hold launch one ``clk_tx``
cycle later, which checks the beat against the ``div2`` edge one cycle
before its load, and leaves setup at one cycle. ``-setup -start 3`` moves
the setup launch two cycles earlier, to three cycles before the ``div4``
edge. A setup multiplier alone would move hold with it to two cycles after
the coinciding edge, so hold needs ``-start 2`` to return to the coinciding
edge and ``-start 3`` to reach the ``div4`` edge one cycle before the
change. With ``-end`` the same multipliers would count ``div2`` or ``div4``
cycles, and move hold by 1367 ps instead of 683.5 ps and setup by 5468 ps
instead of 1367 ps.

The argument for the beats:

* The slot registers are loaded only in cycles where ``slot_step`` is high,
  their reset included (``tx_lane_map``). ``slot_step`` is the registered
  ``phase_odd`` (``tx_port``), so it is high in phases 0 and 2 and the
  registers change only on the edges into phases 1 and 3.
* The assertion ``phase[0] == !div2_q`` in ``tx_clock_div`` ties the phase
  count to the divider. ``div2`` rises on the edges into phases 0 and 2 and
  falls on those into phases 1 and 3, so a beat changes one ``clk_tx`` cycle
  after the rising ``div2`` edge that sampled the previous beat and one
  cycle before the next.
* While the divider is stopped in phase 3, ``slot_step`` stays high and the
  slot registers load on every edge, including the first rising ``div2``
  edge after a restart. The port is held in reset from the start of the
  sequence until 16 cycles after ``rst_div`` falls, so that load writes the
  reset values that the registers already hold, and no beat changes.

The argument for ``rst_div``:

* ``div_released`` changes in two places. The sequencer clears it in the
  state ``ASSERTING`` when ``phase_zero`` is set, and sets it in
  ``STARTING`` when ``phase_zero`` is set, so it changes only on the edge
  into phase 1. The assertion ``rst_div || !$past(rst_div) ||
  $past(phase_zero)`` in ``tx_reset_seq`` checks the release. The rise is
  held to ``phase_zero`` by the code alone.
* The reset ``settled`` also clears it, in any phase. It acts only after the
  synchronized reset has been high for 28 cycles, and from any reachable
  state the sequencer has raised ``rst_div`` on ``phase_zero`` within five
  cycles of the reset, so ``settled`` finds it raised. Only a power-up
  state that no sequence reaches can raise it there, and the slices then
  sample it again on every later ``div4`` edge while it stays high.
* The divider and the phase count leave one rest state together (phase 3,
  both divided clocks low) and step on the same condition, so phase 0
  begins with the rising edge of both ``div2`` and ``div4``. The assertion
  ``phase[0] == !div2_q`` checks the ``div2`` half of this. Every change of
  ``rst_div`` therefore comes one ``clk_tx`` cycle after a ``div4`` edge and
  three before the next.

In ``shift`` the divider is bypassed, the phase count no longer names the
edges that the slices sample on, and a capture cycle can change any of
these registers on any edge. The ``shift`` SDC has no such exception, and
the slice's minimum input delays in ``shift`` are the same-edge figures
above. At 10 ns setup needs no relief there.

No clock group or full false path is used. No ``set_disable_timing`` is
needed, since the design has no combinational loop.

Crossings in the sign-off configuration
---------------------------------------

``signoff/usb4_tx.toml`` and ``signoff/usb4_tx_slice.toml`` list every
crossing with its scheme, and sign-off checks each structure in both modes.

=====================================================  ===============  ==============================
crossing                                               scheme           level
=====================================================  ===============  ==============================
``rst_tx_n``, ``rst_ring_n`` into ``sync_2ff``         reset            top, one entry for each mode
``LANE_CFG`` request, acknowledge                      synchroniser     top
held ``cfg_three_lanes``, ``cfg_reversed``             qualified        top
port status bits into ``u_status_sync``                synchroniser     top
``SKEW`` request, acknowledge                          synchroniser     slice
held ``held_skew_q``                                   qualified        slice
applied slot state, running flag                       synchroniser     slice
=====================================================  ===============  ==============================

The reset pins have one entry for ``func`` and one for ``shift``, since a
test mode may bypass a reset. Here the scan flops keep their scan mux inside
the cell, so the same scheme holds in both. ``rst_div`` and ``ring_rst`` are
timed inputs of the slice on ``div4`` and ``clk_ring``, so they cross no clock
domain there and have no entry. Naming them would make sign-off treat them as
asynchronous. The top declares ``clk_tx``, ``div2`` and ``div4`` related, and
the slice ``div2`` and ``div4``.

Power feed points
-----------------

The top is fed from C4 bumps on a 50 um pitch for each rail, in three rows
that both rails share, centred on the die's height. Along each row the rails
alternate, each VSS pad 21 um east of a VDD pad, and the array
is centred on the die's width. Each pad sits centred on an M9 strap of its
own rail, and each bump is modelled as points 1.6 um apart along each strap
of its rail that lies wholly under the 16 um pad.
``scripts/bump_sources.tcl`` writes them to ``signoff/usb4_tx.bumps.toml``,
which the top's configuration includes. Run it in OpenROAD from the
project's root, with the routed top's DEF and the LEF files of its cells and
macros if you have them::

    LEF=$FLOW_HOME/platforms/asap7/lef
    BUMP_DEF=build/usb4_tx/results/asap7/usb4_tx/base/6_final.def \
    BUMP_LEFS="$LEF/asap7sc7p5t_28_L_1x_220121a.lef $LEF/asap7sc7p5t_28_SL_1x_220121a.lef \
      $LEF/fakeram_256x128.lef build/usb4_tx_slice/abstract/usb4_tx_slice.lef" \
      openroad -exit scripts/bump_sources.tcl

The script reads the technology LEF and the RVT cells itself.

Given the DEF of the top, it reads the straps from the layout. Without it,
it replays the outline of the top's flow configuration and the top's power
grid script on an empty floorplan. Run it again after a change to the
outline or the grid, and commit the result.
