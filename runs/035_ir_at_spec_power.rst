IR drop at the specification's SRAM power
=========================================

The specification's IR-drop target is 3% per rail, counting 4 mW per SRAM,
shared out as 2% at the top and 1% in the slice. The sign-off command's IR
check adds the limits file's ``power.macro_mw.fakeram_256x128 = 4.0`` to the
4.09 mW that the SRAM's Liberty model gives, so it counts 8.09 mW per SRAM
(``signoff/pending``, ``sram_power_limit``). It measures a stricter case and
passes, but no figure at the specification's 4 mW existed.

``scripts/report_ir.tcl`` (``make report-ir``) is the project's own report
of that figure. It runs OpenROAD's power-grid solver on each level's routed
DEF with:

- each standard cell at its workload power at the typical corner, from the
  sign-off command's power table (``build/signoff/LEVEL/power/instances.tsv``),
- each SRAM at 4 mW, in place of its own power,
- each slice at the sum of the slice level's power table (5.896 mW),
- sheet and via resistances from the platform's RC script, converted with
  each layer's default width; M8, M9 and V9, which the script leaves out,
  take the values of M7 and V8,
- at the top, the feed points of the bump plan (``signoff/usb4_tx.bumps.toml``)
  as the only sources; in the slice, its own supply pins.

The top's solve sees each slice as a macro drawing its power at its supply
pins, not the slice's own grid; the slice's drop is therefore added to the
top's, net by net, and the sum is judged against 3%.

Run 035 is ``make report-ir`` on the layout of run 034 (commit cec1a3b),
then ``make report-ir-fails``::

  PASS ir_drop VDD 1.366 mV (0.20% of 0.70 V) at clkbuf_leaf_5_clk_div2,VDD,M1,3.5640,13.7700, limit 1.0%, 24480 nodes
  PASS ir_drop VSS 1.297 mV (0.19% of 0.70 V) at FILLER_90_1057,VSS,M1,57.9960,25.3800, limit 1.0%, 24480 nodes
  report_ir: usb4_tx_slice worst 0.20% against 1.0%
  INFO power standard cells: 202016 instances, 25.745 mW
  INFO power fakeram_256x128: 8 instances, 32.000 mW
  INFO power usb4_tx_slice: 8 instances, 47.170 mW
  INFO power total: 104.915 mW over 202032 instances
  INFO sources VDD: 360 feed points of signoff/usb4_tx.bumps.toml
  INFO sources VSS: 360 feed points of signoff/usb4_tx.bumps.toml
  PASS ir_drop VDD 11.659 mV (1.67% of 0.70 V) at hold16603,VDD,M1,176.2290,1.3500, limit 2.0%, 202032 nodes
  PASS ir_drop VSS 8.613 mV (1.23% of 0.70 V) at sram_clock_buffer_6,VSS,M1,475.5240,148.5000, limit 2.0%, 202032 nodes
  report_ir: usb4_tx worst 1.67% against 2.0%
  PASS ir_drop_levels VDD 1.67% (usb4_tx) + 0.20% (usb4_tx_slice) = 1.87%, limit 3.0%
  PASS ir_drop_levels VSS 1.23% (usb4_tx) + 0.19% (usb4_tx_slice) = 1.42%, limit 3.0%

  report-ir-fails: expecting the report to fail on the top fed from one bump of each rail
  FAIL ir_drop VDD 759.794 mV (108.54% of 0.70 V) at u_slice7,VDD,M1,567.6480,25.7370, limit 2.0%, 202032 nodes
  FAIL ir_drop VSS 579.479 mV (82.78% of 0.70 V) at u_slice7,VSS,M1,567.6480,25.3530, limit 2.0%, 202032 nodes
  report-ir-fails: the report failed on the drop, as it must

The top's total, 104.9 mW, is the sign-off command's 137.6 mW less the
8 x 4.09 mW that it counts twice. The slice's figures equal the sign-off
command's (0.20%, 1.37 mV). The top's worst VDD point stays the hold pad at
the south edge that the sign-off command names (1.68% there at 8.09 mW per
SRAM), since that drop is local to the PHY output pads; the SRAMs' half of
the power moves the top's worst VSS point from 1.35% to 1.23%. The fail case
is a linear solve with one feed point per rail, so its figures past 100% say
only that the grid can't carry the block from one corner bump.

Limits of the report: the power table is the sign-off command's workload at
the typical corner, read as it is; the solve is static; M8 and M9 take M7's
sheet resistance, as no file of the platform gives theirs.
