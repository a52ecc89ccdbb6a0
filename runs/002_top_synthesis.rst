Top, first synthesis
====================

The first synthesis of ``usb4_tx`` from the files of ``design.json``, with the
slice as a black box, stopped while the RTL was read::

  ERROR: [SV-001] rtl/usb4_tx.sv:131: there is no module, interface, program or primitive 'tx_port'
  ERROR: [SV-001] rtl/usb4_tx.sv:262: there is no module, interface, program or primitive 'tx_port'
  ERROR: [FLOW-001] stopped by the errors above

Once ``tx_port``, ``tx_port_ctrl`` and their file list entries were in, the
same command built the netlist::

  Note: [FLOW-040] 21154 cells, 5832 of them registers, area 14247.0; the clock
  of 684 ps is met with 0 ps to spare, by an estimate of the layout

=====================  ============================================
Figure                 Value
=====================  ============================================
Cells                  21,154, of which 16 macros (8 slices, 8 SRAMs)
Registers              5,832
Area                   14,247 um2, of which 11,236 um2 SRAM
SLVT cells             402 (1.9%)
=====================  ============================================

Synthesis warns that ``div2_q`` and ``div4_q`` in ``tx_clock_div`` clock
blocks that read registers of the same edge (SV-258), which is a race in
simulation of the gates.
