Hold of an output counted against a register
============================================

The README listed a weakness of the sign-off command's timer: for the hold
check of an output whose budget counts from a register's clock pin
(``set_output_delay -reference_pin``, which the command's ``at_mean_arrival``
helper adds, 'signoff help timing'), it takes the early derate on that
register's clock. Run 028 saw it once in a session whose script was not
kept. This run settles it from the command's own files and a kept script.

What the command's files show
-----------------------------

The command's timing script for each mode and corner
(``build/signoff/usb4_tx/timing/shift/FF/sta.tcl``) reads the layout and the
SPEF, sources the project's SDC, and then sets the analysis::

  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation

The derates are the SDC's own (``set_timing_derate -early 0.95``,
``-late 1.05``). Its table lists the port's figure but no path::

  sdc    set_output_delay  0.000000  -clock  clocks:clk_tx  -min  -add_delay  -reference_pin  pins:u_port1.u_lane_map.slot_data[201]$_DFFE_PP_/CLK  ports:phy5_word[86]
  slack  min  output hold  1  0.080244  phy5_word[86]  u_slice5/phy_word[86]

and its hold report (``hold.rpt``) shows only the worst paths of each mode,
none of them an output of this kind in shift mode. In the one input path
that it shows with a register as reference (``ring_in_data[4]``, shift, FF),
the reference takes the early delays (``clk_ring (in)`` 13.0 ps, the first
buffer 24.7 ps) and the capture the late ones (14.6 ps, 27.5 ps), as
on-chip variation asks.

The output's path
-----------------

``make report-output-hold`` (``scripts/output_hold_path.tcl``) reads the
command's own database (``layout/final.odb``), its FF parasitics and the
shift SDC in the same way, and prints the hold path to ``phy5_word[86]``
with both clock networks expanded. On the layout of run 036 its slack is
80.2442 ps, equal to the command's 0.080244 ns. The launch and the
reference share the pin and the root buffer, and take the same delays on
both::

  launch      9.4175    9.4175 ^ clk_tx (in)
             22.1313   31.5488 ^ clk_tx_root_buffer/Y (BUFx4_ASAP7_75t_R)
  reference   9.4175    9.4175 ^ clk_tx (in)
             22.1313   31.5488 ^ clk_tx_root_buffer/Y (BUFx4_ASAP7_75t_R)
              0.5016  263.1895 ^ u_port1.u_lane_map.slot_data[201]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              8.0000  271.1895   clock uncertainty
              0.0000  271.1895   clock reconvergence pessimism
                      271.1895   data required time
  reference u_port1.u_lane_map.slot_data[201]$_DFFE_PP_/CLK early 263.1895 late 303.2608 ps

The required time starts from the reference register's early arrival
(263.2 ps), not its late one (303.3 ps), and no reconvergence credit is
taken. A hold check under on-chip variation takes the late arrival on the
capture side, less the credit for the shared pin and root buffer (about
3 ps). The command's hold figure at such an output is therefore about
37 ps optimistic here, 12% of the reference register's clock latency.

Consequence
-----------

The README keeps the weakness. The flat timing (``make flat-timing``) times
the same outputs with the derates applied on both sides and stands in for
the command at these ports; its worst output hold is +1.3 ps (shift, FF,
``scan_out[7]``) on the layout of runs 028 to 036. No item of the command
fails under this behaviour, so no row is listed in ``signoff/pending``.
