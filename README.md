# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of run 028 (M3 to M6, drawn by scripts/layout_picture.py): slices along the south edge, SRAM pairs and port logic along the north edge](doc/images/usb4_tx_routed.png)

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

Figures come from the commits and runs named in the table; `runs/runs.csv`
lists every run, and `runs/signoff.csv` the sign-off command's recorded
figures. `make signoff` at commit b3e41cf (run 036), which empties the
build folders of both levels, rebuilds them and runs the sign-off command
with its release bars, gave SIGNOFF PASS at both levels and passed every
project check and report; its status is below.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 27 checks | run 036 (`make signoff`), commit b3e41cf |
| slice setup, worst of func and shift | >= 0 | +133 ps (func SS) | run 025 |
| slice hold, worst of func and shift | >= 0 | +5.6 ps (shift FF) | run 025 |
| slice IR drop | <= 1% | 0.20% (1.37 mV) | run 025 |
| slice power at TT | none | 5.90 mW | run 025 |
| slice utilization | 70% | 70.1% of a 69.12 x 50.76 um die | run 025 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan` |
| top setup / hold, sign-off, worst | >= 0 | +16.1 ps (func SS) / +4.7 ps (FF) | run 028 |
| top setup / hold, flow report after the hold ECO | >= 0 | +10.7 ps SS / +1.3 ps FF | run 028 (`make eco-top`) |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | run 036 (`make signoff`), commit b3e41cf |
| top IR drop | <= 2% | 1.68% VDD (11.7 mV), 1.35% VSS (9.5 mV), SRAMs at 8.09 mW | run 028 |
| IR drop at the specification's 4 mW per SRAM (`make report-ir`) | top <= 2%, slice <= 1%, both <= 3% | top 1.67% VDD / 1.23% VSS, slice 0.20% / 0.19%, both 1.87% / 1.42% | run 035, and run 036 (`make signoff`) |
| top power at TT | none | 137.6 mW | run 028 |
| top DRC | 0 | 0 (179,150 stock-block markers not judged) | run 028 |
| insertion to full-rate flops, SS / FF | <= 650 ps | 547 / 305 ps | run 028 layout, `make report-clocks` |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 593 / 324 ps (slice part from its model) | same |
| skew within clk_tx, SS / FF | <= 120 ps | 65 / 61 ps, the divider's two registers aside (listed) | same |
| skew at crossing pairs | <= 120 ps | at most 86 ps | same |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +11.8 ps setup (func SS), +1.3 ps hold (shift FF) | `make flat-timing`, run 028 layout |
| latency, routed (`make report-latency`) | <= 23 ns | 21.12 ns SS, 20.80 ns FF | run 028 layout, bench of dca8c65 |
| latency in RTL simulation (`latency_ns`), sampled phases | <= 23 ns | 20.50 ns (30 cycles) | bench of dca8c65 |
| latency in RTL simulation, every arrival phase | <= 23 ns | 21.19 ns (31 cycles) | `make latency-sweep`, dca8c65 |
| lane alignment (`lane_align_words`) | <= 1 word | 1 | bench of 638297c |
| throughput, three lanes (`port_gbps`) | >= 120 Gb/s | 120.70 | bench of 638297c |
| coverage, lines and branches, both levels | 90% | 100% / 100% | run 036 |
| mutants, top: all / control | 26 of 30 / 14 of 20 | 29 / 18 | run 036 |
| mutants, slice: all / control | 26 of 30 / 14 of 20 | 29 / 20 | run 036 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim` |
| SLVT share | <= 35% | slice 0.0%, top 4.0% (routed) | `scripts/check_vt.tcl`, run 028 layout |
| slice size at SKEW_DEPTH 31 | about 30,000 cells | 11,144 cells | run 025 |
| top own size | about 30,000 cells | 19,161 cells | run 022 |

## Status

RTL freeze is declared at commit b2207b8 (`runs/024_rtl_freeze.rst`): die
609.12 x 152.28 um (92,757 um2), slice 69.12 x 50.76 um (3,509 um2) at 70%
utilization.

Closed: the specification, interface and review tables (doc/), the Murphi
model of the lane-change protocol, the full-size RTL and the reference model
with its self-checking bench (twelve runs), coverage and mutants in CI, the
constraints of both modes at both levels with a written reason for every
exception, and the flow of both levels to GDS with the plan's own clock
trunks. Both levels pass the sign-off command in full, and the project's
own checks and reports pass, from one `make signoff` run that rebuilt both
levels (run 036, the same layout figures as runs 028, 029, 031 and 034). Scan shift
through all 13 chains, the four-state reset run, flat timing, the clock,
latency and IR reports and the hand-off views (`make views`) are the
project's own checks and reports; the sign-off command runs none of them
(its own IR check counts 8.09 mW per SRAM, the project's IR report the
specification's 4 mW).

The flat timing's three port-budget misses of run 027 came from the flat
session counting budgets from references inside the slices; it now counts
them from the references of the top alone, as the top's sign-off and
hand-off views do, and reads the sign-off command's parasitics. That showed
353 PHY outputs short of shift-mode hold by up to 25 ps at FF, which the
flow never timed; the flow's SDC now pads them (run 028,
`runs/028_flat_port_budgets.rst`).

Open, as listed in `signoff/pending` (project rows, which the sign-off
command does not judge):

- The divider's own two registers stand 414 to 479 ps ahead of the rest of
  clk_tx at SS, which the specification's clock structure sets.
- The limits file adds its 4 mW per SRAM to the 4.09 mW of the SRAM's
  Liberty model, so the sign-off command's power and IR drop count 8.09 mW
  per SRAM where the specification counts 4 mW. The top passes even so.
  The project's own report (`make report-ir`, `scripts/report_ir.tcl`)
  gives the figure at 4 mW per SRAM: 1.67% VDD at the top and 1.87% for
  both levels together (run 035, `runs/035_ir_at_spec_power.rst`).

Weaknesses found and not mended:

- The sign-off command's timer took the early derate on the reference
  register's clock for the hold check of an output counted against a
  register (`phy5_word[86]` read +13.6 ps there and -25.1 ps in the flat
  timing before the fix, run 028). Its hold figures at such outputs are
  optimistic by about 10% of that register's clock latency; the flat timing
  (`make flat-timing`), which applies the derates on both sides, stands in.
- The worst IR point moved to a hold pad on a PHY output at the south edge
  (1.68% VDD, run 028), inside the 2% limit.
- The flat timing's worst hold ends are thin: +1.3 ps (shift, FF, to
  `scan_out[7]`) and +1.8 ps (func, FF, from `tp0_valid`).
- Four mutants survive the sign-off command's draws, all judged equivalent
  at the ports (`runs/030_mutant_survivors.rst`, with the reasoning and the
  probes); the arguments cover the RTL's form of each, not the wider netlist
  node that the draw may stick.
- At a reset the reference model checks every word that a slice sent, but
  a FEC block that the reset cuts keeps only its marker, type and idle
  checks. Its payload and parity are not checked, and the port compares
  bytes only up to the slowest slot's last whole block (run 033).
- The model accepts a wrong last word of a slot that never came on if the
  word looks like the start of a marker, and a slot that turns on again
  between two resets with a larger skew is decoded without the added
  off slots being checked.

The top's IR drop was mended in run 026 by a denser M7 to M9 grid and a bump
plan with three shared rows (`runs/026_top_ir_and_hold_eco.rst`), and its
last hold miss by a scripted ECO on the routed database (`make eco-top`,
[doc/eco.rst](doc/eco.rst)). Power and IR drop rest on the SRAM's
typical-only model and are estimates.

The bench's latency run, which the sign-off command runs, gives 20.50 ns (30
clk_tx cycles) from a sample of the 32,896 arrival phases. `make
latency-sweep` times a lone word at every phase and gives 31 cycles
(21.19 ns) on three lanes, within the 23 ns limit and equal to the
specification's stage total; with the routed clocks that is an estimated
21.8 ns at SS. Both levels are far below their estimated sizes, and neither
was padded.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow of both levels at full size from a clean
`build/` to GDS, early sign-off of each level's placed database, the
floorplan check, the scan shift runs and the SLVT check. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make latency-sweep`, `latency-sweep-fails` | the latency run at every arrival phase, and the check seen failing |
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make gds-top`, `eco-top`, `report-clocks` | the top to GDS, its hold ECO, and its clock report at both corners |
| `make signoff` | every level rebuilt from a clean build, the sign-off command with its release bars on each, and the project's checks and reports |
| `make picture` | the layout picture of the README from the top's GDS |
| `make flat-timing`, `flat-timing-fails` | flat timing across the hierarchy, and the report seen failing |
| `make report-latency` | latency and alignment from the bench and the routed clocks |
| `make report-ir`, `report-ir-fails` | IR drop of both levels at 4 mW per SRAM, and the report seen failing |
| `make scan-sim`, `scan-sim-fails` | scan shift through every chain of the final netlists |
| `make views`, `check-clock-file` | hand-off views of the top, and the check of its clock file |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
