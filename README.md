# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.0](doc/images/usb4_tx_routed.png)

*The routed top of release 1.0 (run 046), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

**Release 1.0 is signed off** (tag `v1.0`, commit 1a96671). Its run, run 047,
is `make signoff` from a clean clone of that commit with an empty `build/`:
SIGNOFF PASS with the release bars at both levels, and all 12 steps passed.
The released block is the layout of RTL freeze after the SKEW acknowledge
ECO, which changes one gate of the routed slice (run 046). Figures below come
from run 047 unless the table names another; `runs/runs.csv` lists every run
and `runs/signoff.csv` the sign-off command's recorded figures.
[doc/release.rst](doc/release.rst) gives the release. CI (`.ci/run` with an
empty HOME) passed 4 of 4 steps on commit 1a96671 (run 048) and on commit
89f1d6c (run 049). The commits after 1a96671 change documents, run records,
the picture target with its pictures, and add two checks outside CI
(`make skew-eco-fails`, `make reset-sweep`).

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks (`usb4_tx_slice_eco`) | run 047 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks (`usb4_tx_eco`) | run 047 |
| slice setup / hold, worst of both modes | >= 0 | +134 ps (func SS) / +5.6 ps (shift FF) | run 047 |
| top setup / hold, worst of both modes | >= 0 | +16.1 ps (func SS) / +4.7 ps (FF) | run 047 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +11.8 ps setup (func SS), +1.3 ps hold (shift FF) | `make flat-timing`, run 047 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 047 |
| slice utilization | 70% | 70.1% | run 047 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 047 |
| top IR drop, SRAMs at their model's 4.09 mW | <= 2% | 1.67% VDD (11.66 mV) | run 047 |
| slice IR drop | <= 1% | 0.20% (1.37 mV) | run 047 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 1.87% VDD / 1.42% VSS (top 1.67% / 1.23%, slice 0.20% / 0.19%) | run 047 |
| power at TT | none | top 105.6 mW (slices and SRAMs included), slice 5.90 mW | run 047 |
| top DRC | 0 | 0 (179,150 stock-block markers not judged) | run 047 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 546.3 / 306.6 ps | `make report-clocks-flat`, run 047 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 594.0 / 327.5 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 67.5 / 63.5 ps, the divider's two registers aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 20.3, 10.6, 20.8 ps | same |
| skew at crossing register pairs, SS / FF | <= 120 ps | at most 96.1 / 52.4 ps over 7,440 pairs | same |
| latency, routed (`make report-latency`) | <= 23 ns | 21.12 ns SS, 20.80 ns FF | run 047 |
| latency in RTL simulation, every arrival phase | <= 23 ns | 21.19 ns (31 cycles) | `make latency-sweep` |
| lane alignment (`lane_align_words`) | <= 1 word | 1 | run 047 |
| throughput, three lanes (`port_gbps`) | >= 120 Gb/s | 120.70 | run 047 |
| coverage, lines and branches, both levels | 90% | 100% / 100% | run 047 |
| mutants, top: all / control | 26 of 30 / 14 of 20 | 29 / 18 | run 047 |
| mutants, slice: all / control | 26 of 30 / 14 of 20 | 29 / 20 | run 047 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim`, run 047 |
| SLVT share | <= 35% | slice 0.0%, top 4.0% | `scripts/check_vt.tcl`, run 047 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures, largest +1.37 ps | `make compare-views`, run 047 |
| slice size at SKEW_DEPTH 31 | about 30,000 cells | 11,150 cells, synthesized from the patched RTL | run 047 |
| top own size | about 30,000 cells | 19,161 cells | run 047 |

## Status

Release 1.0 is the layout of RTL freeze (commit b2207b8,
`runs/024_rtl_freeze.rst`), which every run from 028 on rebuilds to the
same figures, after the SKEW acknowledge ECO (`eco/`, `flow/eco.mk`,
`runs/046_skew_acknowledge_eco.rst`). The reset checks of run 042 found that
a slice could take a SKEW request left from power-up when both resets fall
together. The ECO's patch makes the slice's acknowledge leave reset high,
and on the routed slice it turns one AND2 into a NAND2 of the same width, in
place, with four nets routed again. The frozen RTL stays in `rtl/`, and the
top's own layout is unchanged.

Closed: the specification, interface, review, verification and integration
pages (doc/), the Murphi model of the lane-change protocol, the RTL and the
reference model with its self-checking bench and its reset checks,
coverage and mutants in CI, the constraints of both modes at both levels
with a written reason for every exception, the flow of both levels to GDS
with the plan's own clock trunks, the ECO with its own sign-off
configurations, and the hand-off views with their comparison against the
routed levels. Both levels pass the sign-off command in full with its
release bars. Scan shift through all 13 chains, the four-state reset run,
flat timing, the clock reports (from the flat routed block), latency, IR
drop at 4 mW per SRAM and the views are the project's own checks and
reports, and they pass.

Rows that stay in `signoff/pending`:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers stand 411 to 479 ps ahead of the rest of `clk_tx` at SS.
  Joining the band needs at most 240 ps, less the band's spread, from their
  clock pin to every divided-clock register, and the fastest trial tree
  gave 338 to 446 ps. Three trees were tried
  (`runs/038_divider_skew_trials.rst`, derivation in
  [doc/clocking.rst](doc/clocking.rst)).
- `reset_both_power_up` and `usb4_tx:gatesim`: the frozen RTL (`make sim`)
  and the frozen top's gate-level runs keep the power-up SKEW fault
  (run 044). The released block has the ECO, whose patched RTL passes all
  12 bench runs and whose top passes all 24 gate-level runs (run 046).

Weaknesses found and not mended:

- The sign-off command's timer counts the hold of an output whose budget
  counts from a register from that register's early clock arrival, with no
  reconvergence credit (`make report-output-hold`,
  `runs/039_output_hold_reference.rst`): at `phy5_word[86]` it reads
  +80.2 ps where the late arrival gives about 43 ps. The flat timing, which
  applies the derates on both sides, stands in at these ports.
- The flat timing's worst hold ends are thin: +1.3 ps (shift, FF, to
  `scan_out[7]`) and +1.8 ps (func, FF, from `tp0_valid`). The pairs
  between `div2` and `div4` inside the slices reach 96.1 ps at SS, 24 ps
  inside the skew limit.
- Four mutants survive the sign-off command's draws, all judged equivalent
  at the ports (`runs/030_mutant_survivors.rst`); the arguments cover the
  RTL's form of each, not the wider netlist node that the draw may stick.
- The reference model does not check the held bits of a payload beat that
  a reset cuts mid-beat, the bytes that a more-skewed lane never sent, or a
  cut group whose bytes fit two readings ([doc/verification.rst](doc/verification.rst)).
- The port's LANE_CFG receiver (`tx_cfg_receive`) has the same form as the
  slice's SKEW receiver. Its clock runs through the reset, and no run
  showed a fault there, 120 random starts of `make reset-sweep` included
  (run 049), but it rests on the same timing of the two resets.
- The IR percentages are of the nominal 0.70 V; against the slow corner's
  0.63 V both levels together give 2.07%, still within 3%. Power and IR
  drop rest on the SRAM's typical-only model and are estimates.
- The model-based clock report and the flat one read the `clk_tx` copy of
  the divider's output multiplexer 3.4 ps apart in two timers; the cause
  was not settled (`runs/041_flat_clock_report.rst`).

Both levels are far below their estimated sizes (all levels 108,320 cells
against about 270,000 at SKEW_DEPTH 31), and neither was padded.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels (lock, design and bench on the ECO configurations),
the flow of both levels at full size from a clean `build/` to GDS with the
SKEW acknowledge ECO and its equivalence proof, early sign-off of each
level's placed database, the floorplan check, the scan shift runs and the
SLVT check. The flow's expensive stages take content copies of their inputs
(`build/inputs`), so a fresh checkout beside an old build redoes only what
its changes reach. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator on the frozen RTL (`reset_both` fails, listed); `TB_RTL=build/eco/source/rtl` runs the ECO's patched RTL |
| `make reset-checks-fails`, `model-selftest` | the model's reset checks seen failing on faults, and the model's own test |
| `make latency-sweep`, `latency-sweep-fails` | the latency run at every arrival phase, and the check seen failing |
| `make reset-sweep` | `reset_both`, `reset_tx` and `reset_ring` from 40 random power-up contents each (outside CI, about 5 minutes) |
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make gds-top`, `eco-top`, `report-clocks` | the top to GDS, its hold ECO, and its clock report at both corners |
| `make skew-eco`, `skew-eco-fails`, `equiv-skew-eco`, `report-skew-eco-path` | the SKEW acknowledge ECO on the routed slice and the top's GDS merge, the ECO script seen stopping on a slice that it has changed already, its equivalence with the patched RTL, and the acknowledge's setup and hold before and after |
| `make signoff` | every level rebuilt from a clean build with the ECO, the sign-off command with its release bars on both ECO configurations, and the project's checks and reports on the released layout |
| `make release-STEP` | one step on the released layout, as `make signoff` runs it (`make release-views`) |
| `make signoff-frozen` | the sign-off command on the frozen layout before the ECO |
| `make picture`, `picture-fails` | the layout pictures of the top and the slice from their GDS and DEF, and the picture seen failing |
| `make flat-timing`, `flat-timing-fails` | flat timing across the hierarchy, and the report seen failing |
| `make report-latency` | latency and alignment from the bench and the routed clocks |
| `make report-ir`, `report-ir-fails` | IR drop of both levels at 4 mW per SRAM, and the report seen failing |
| `make scan-sim`, `scan-sim-fails` | scan shift through every chain of the final netlists |
| `make views`, `views-fails` | hand-off views of both levels with their list, and the list seen failing on an empty view |
| `make compare-views`, `compare-views-fails` | each timing model against its routed level at SS and FF, and the comparison seen failing |
| `make check-clock-file`, `check-clock-file-fails` | the clock file under a parent's prefix, and the check seen failing |
| `make report-clocks-flat`, `report-clocks-flat-fails` | insertion and skew of the flat routed block at SS and FF, and the report seen failing |
| `make report-output-hold` | the hold path of one output as the sign-off timer reads it |
| `make trial-divider-band`, `trial-slice-tree` | the trial trees of the divider registers (run 038) |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
