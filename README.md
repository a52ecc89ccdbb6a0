# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level of release 1.1](doc/images/usb4_tx_routed.png)

*The routed top of release 1.1 (run 050), drawn by `make picture` from its final GDS: the slices outlined in yellow along the south edge, the SRAMs in white, the `clk_tx`, `div2` and `div4` trunks in red along the slice row, and the signal wires coloured by layer over dim power straps.*

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

**Release 1.1 is commit e68ed8d.** It gates the clocks of the stripe
buffer's SRAM banks and of the slices' skew lines, which brings the block's
power at TT from 105.6 mW to 57.7 mW and a slice's from 5.90 mW to 3.30 mW,
and it fixes every slice pin at a place derived from the data flow. Its RTL
holds the SKEW acknowledge fix that release 1.0 made as an ECO. Its run,
run 051, is `make signoff` from a clean clone of e68ed8d with an empty
`build/`: SIGNOFF PASS with the release bars at both levels, and all 12
steps passed ([doc/release.rst](doc/release.rst), `runs/051_release_1_1.rst`).
CI (`.ci/run` with an empty HOME) passed 4 of 4 steps on e68ed8d (run 052).
The work behind it is in `runs/050_power_release_1_1.rst`. Release 1.0 is
commit 1a96671 and stays buildable from it with `make signoff`. The
repository carries no tags. Figures below come from run 051, whose sign-off figures equal those recorded in run 050, unless the table
names another; `runs/runs.csv` lists every run and `runs/signoff.csv` the
sign-off command's recorded figures. The commits after e68ed8d change
documents and run records only.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 27 checks | run 051 |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, gatesim 24 of 24 | run 051 |
| slice power at TT, `workload` run | <= 4.5 mW | 3.30 mW (release 1.0: 5.90) | run 051 |
| top power at TT, slices and SRAMs included | <= 80 mW | 57.7 mW (release 1.0: 105.6) | run 051 |
| top's own share (`power_mw - macro_power_mw`) | recorded | 24.5 mW (release 1.0: 25.7) | run 051 |
| slice setup / hold, worst of both modes | >= 0 | +149.6 ps / +4.1 ps (release 1.0: +133.9 / +5.6) | run 051 |
| top setup / hold, worst of both modes | >= 0 | +13.1 ps (func SS) / +10.6 ps (FF) (release 1.0: +16.1 / +4.7) | run 051 |
| die area (goal at RTL freeze) | top 92,757 um2, slice 3,509 um2 | 92,756.8 / 3,508.5 um2 (609.12 x 152.28, 69.12 x 50.76 um) | run 051 |
| slice utilization | 70% | 73.0%, listed | `make check-floorplan`, run 051 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan`, run 051 |
| top IR drop, SRAMs at their model's figure | <= 2% | 0.79% VDD, 0.78% VSS | run 051 |
| slice IR drop | <= 1% | 0.20% | run 051 |
| IR drop at the specification's 4 mW per SRAM, both levels (`make report-ir`) | 3% per rail | 1.04% VDD / 1.04% VSS (top 0.84% / 0.85%, slice 0.20% / 0.19%) | run 051 |
| flat timing, both modes, SS and FF | >= 0 | all met; worst +8.6 ps setup (func SS), +0.9 ps hold (shift FF) | `make flat-timing`, run 051 |
| insertion to full-rate flops and SRAMs, SS / FF | <= 650 ps | 562.6 / 319.4 ps | `make report-clocks-flat`, run 051 |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 601.5 / 333.2 ps | same |
| skew within clk_tx, SS / FF | <= 120 ps | 86.5 / 79.1 ps, the divider's two registers aside (listed) | same |
| skew within div2, div4, clk_ring, SS | <= 120 ps | 20.8, 10.0, 36.8 ps | same |
| skew at crossing register pairs, SS | <= 120 ps | at most 98.3 ps | same |
| latency, routed (`make report-latency`) | <= 23 ns | 21.06 ns SS, 20.76 ns FF | run 051 |
| lane alignment (`lane_align_words`) | <= 1 word | 1 | run 051 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim`, run 051 |
| SLVT share | <= 35% | slice 0.1%, top 1.7% | `scripts/check_vt.tcl`, run 051 |
| timing models against their routed levels, SS and FF | 5 ps or 2% | 412 figures within | `make compare-views`, run 051 |
| top hold buffers | none | 2,070 (release 1.0: 4,820) | `make report-hold-buffers`, run 050 |
| latency, throughput, alignment in the bench | <= 23 ns, >= 120 Gb/s, <= 1 word | 20.5 ns, 120.7 Gb/s, 1 word | run 051 |
| coverage and mutants, both levels | 90%; 26 of 30 / 14 of 20 | passed | run 051 |

The power by unit and by class is in the specification's power section
([doc/spec.rst](doc/spec.rst)).

## Status

Closed in release 1.1: the clock gates with their review
([doc/design_review.rst](doc/design_review.rst), G1 to G11) and directed
tests (`make directed`, `make directed-fails`), the SKEW acknowledge fix in
the RTL (`reset_both` passes from every random start, and the rows
`reset_both_power_up` and `usb4_tx:gatesim` are closed), the slice pin plan
with its edge bands, the power targets at both levels, the power table by
unit and class (`make report-power`), and the top's hold ECO with buffer
chains on the routed database.

Rows that stay in `tb/pending`, the one pending list:

- `clocks_divider_skew`, the project's flat clock report: the divider's own
  two registers take `clk_tx` at the pin and stand about 410 to 480 ps ahead
  of the rest of `clk_tx` at SS. Three trees were tried
  (`runs/038_divider_skew_trials.rst`, [doc/clocking.rst](doc/clocking.rst)).
- `floorplan:usb4_tx_slice:utilization`: the routed slice fills 73.0% of
  its core at the locked outline, 1 point over the plan's window, because
  its PHY outputs are padded inside it for the top's scan-shift hold budget.
  With a third of the padding it filled 71.7%, and the top then failed the
  sign-off command's port skew (run 050).

Weaknesses found and not mended:

- Release 1.1 has less margin than release 1.0 in places: the slice's
  worst hold is +4.1 ps (release 1.0: +5.6), the top's worst setup +13.1 ps
  (+16.1) on the transport input path that the hold ECO padded, and the flat
  timing's worst ends +8.6 ps setup and +0.9 ps hold at `scan_out[7]` in
  shift at FF (+11.8 and +1.3).
- An off slot still clocks the whole skew line at every frame advance, about
  1 mW in each off slice (design review G10).
- The PHY words' shift-mode hold is mended by padding, not by the clock
  plan. A delay on the divided clocks' bypass inputs would mend it at the
  source, and was not tried (run 050).
- The slice's interface moved against release 1.0's views (`make
  compare-release-views`: 20 of 103 figures within 5 ps or 2% at SS, 48 at
  FF), by plan. Its effect was judged at the top's layout and sign-off.
- Four mutants survive the sign-off command's draws, all judged equivalent
  at the ports (`runs/030_mutant_survivors.rst`).
- The reference model does not check the held bits of a payload beat that
  a reset cuts mid-beat, the bytes that a more-skewed lane never sent, or a
  cut group whose bytes fit two readings ([doc/verification.rst](doc/verification.rst)).
- The port's LANE_CFG receiver (`tx_cfg_receive`) has the same form as the
  slice's old SKEW receiver; no run showed a fault there, 120 random starts
  of `make reset-sweep` included.
- Power and IR drop rest on the SRAM's typical-only model and are estimates.

Both levels are far below their estimated sizes (all levels 108,186 cells
against about 270,000 at SKEW_DEPTH 31), and neither was padded.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow of both levels at full size from a clean
`build/` to GDS with its equivalence proofs, early sign-off of each level's
placed database, the floorplan check, the scan shift runs, the directed
tests of the clock gates and the SLVT check. The flow's expensive stages take content copies of their inputs
(`build/inputs`), so a fresh checkout beside an old build redoes only what
its changes reach. Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make directed`, `directed-fails` | the directed tests of the skew line and the stripe buffer, and both seen failing on faulty copies |
| `make reset-checks-fails`, `model-selftest` | the model's reset checks seen failing on faults, and the model's own test |
| `make latency-sweep`, `latency-sweep-fails` | the latency run at every arrival phase, and the check seen failing |
| `make reset-sweep` | `reset_both`, `reset_tx` and `reset_ring` from 40 random power-up contents each (outside CI, about 5 minutes) |
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make gds-top`, `eco-top`, `report-clocks` | the top to GDS, its hold ECO (threshold swaps, then buffer chains routed incrementally), and its clock report at both corners |
| `make report-power`, `report-power-fails` | power of both levels by unit and by class from the sign-off command's TT run, and the table seen failing |
| `make report-hold-buffers` | the paths that the top's hold buffers serve |
| `make compare-release-views` | the routed slice against release 1.0's slice views (built once from commit 1a96671) |
| `make signoff` | every level rebuilt from a clean build, the sign-off command with its release bars on both levels, and the project's checks and reports |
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
