# Wittenberg-TX: USB4 v2 transmit block

The transmit block of the two USB4 v2 ports of a display-source router, on
ASAP7 at 1.463 GHz. Each port takes 128-bit transport words, stripes their
bytes over two or three lanes, maps the lanes onto four physical slots and
hands each slot to a lane-slice partition, which scrambles, adds
Reed-Solomon parity, frames, deskews and gears its lane down to 110-bit PHY
words. Eight slices (one hardened partition placed eight times) sit along the
south edge; the two ports' logic and eight SRAMs sit along the north edge.

![Routed top level (run 015), slices along the south edge, SRAM clusters at each port's centre](doc/images/usb4_tx_routed.png)

The specification, with its floorplan and clocking, is in [doc/](doc/index.rst).

## Targets and results

Figures come from the commits and runs named in the table; `runs/runs.csv`
lists every run, and `runs/signoff.csv` the sign-off command's recorded
figures. The slice is signed off (SIGNOFF PASS, commit 638297c). The top is
not; its status is below.

| target | limit | measured | from |
|---|---|---|---|
| slice sign-off, both modes, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 26 checks | run 025, commit 638297c |
| slice setup, worst of func and shift | >= 0 | +133 ps (func SS) | run 025 |
| slice hold, worst of func and shift | >= 0 | +5.6 ps (shift FF) | run 025 |
| slice IR drop | <= 1% | 0.20% (1.37 mV) | run 025 |
| slice power at TT | none | 5.90 mW | run 025 |
| slice utilization | 70% | 70.1% of a 69.12 x 50.76 um die | run 025 |
| channels between slices | <= 10 um | 6.048 um | `make check-floorplan` |
| top setup / hold, flow report, SS | >= 0 | +15.7 / +25.2 ps | run 025 layout (`make gds-top`) |
| top setup / hold, flow report, FF | >= 0 | +161.8 / +3.6 ps | same |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | not passed: every check passes but IR drop (see Status) | run 025 |
| top IR drop | <= 2% | 2.19% VDD, 3.86% VSS (missed) | run 025, `--only power,ir` |
| top power at TT | none | 136.7 mW | run 025 |
| insertion to full-rate flops, SS / FF | <= 650 ps | 530 / 295 ps | run 025 layout, `make report-clocks` |
| insertion to divided-clock flops, SS / FF | <= 765 ps | 585 / 320 ps (slice part from its model) | same |
| skew within clk_tx, SS / FF | <= 120 ps | 54 / 53 ps, the divider's two registers aside (listed) | same |
| skew at crossing pairs | <= 120 ps | at most 88 ps | same |
| flat timing, named crossings, both modes, SS and FF | >= 0 | all met; three port budgets fail flat only (listed) | `make flat-timing`, run 023 |
| latency, routed (`make report-latency`) | <= 23 ns | 20.85 ns SS, 20.67 ns FF | run 023 |
| latency in RTL simulation (`latency_ns`) | <= 23 ns | 20.50 ns | bench of 638297c |
| lane alignment (`lane_align_words`) | <= 1 word | 1 | bench of 638297c |
| throughput, three lanes (`port_gbps`) | >= 120 Gb/s | 120.70 | bench of 638297c |
| coverage, lines and branches, both levels | 90% | 100% / 100% | bench of 638297c |
| mutants, top: all / control | 26 of 30 / 14 of 20 | 28 / 17 | bench of 638297c |
| mutants, slice: all / control | 26 of 30 / 14 of 20 | 29 / 20 | run 025 |
| scan shift through every chain | all pass | 2 slice and 11 top chains | `make scan-sim` |
| SLVT share | <= 35% | slice 0.0%, top 4.1% (routed) | `scripts/check_vt.tcl`, run 025 layout |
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
trunks. The slice passes the sign-off command in full (run 025). Scan shift
through all 13 chains, the four-state reset run, flat timing, the clock and
latency reports and the hand-off views (`make views`) are the project's own
checks and reports; the sign-off command runs none of them.

Open, as listed in `signoff/pending`:

- Top IR drop: 2.19% on VDD and 3.86% on VSS against 2%, worst at the north
  edge over port 1. The bump table gives VSS two rows of bumps against three
  for VDD. Every other check of the top's full sign-off run passes.
- The divider's own two registers stand 430 to 530 ps ahead of the rest of
  clk_tx, which the specification's clock structure sets.
- Three port budgets fail only in the flat timing view, where the mean clock
  arrival they count from moves into the slices.

The bench's latency run gives 20.50 ns (30 clk_tx cycles) since commit
638297c, against 19.82 ns (29 cycles) before, within the 23 ns limit; the
cause of the extra cycle was not traced. Both levels are far below their
estimated sizes, and neither was padded. The layout picture is of run 015; a picture of the final layout could not
be written on this machine (the picture script's image write failed).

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
| `make synth-slice`, `route-slice`, `views-slice` | the slice, to GDS and its timing views |
| `make synth-top`, `place-top` | the top level |
| `make check-floorplan`, `check-floorplan-fails` | floorplan and scan targets, and the check seen failing |
| `make xcheck`, `xcheck-fails` | four-state reset run, and the check seen failing |
| `make gds-top`, `report-clocks` | the top to GDS, and its clock report at both corners |
| `make flat-timing`, `flat-timing-fails` | flat timing across the hierarchy, and the report seen failing |
| `make report-latency` | latency and alignment from the bench and the routed clocks |
| `make scan-sim`, `scan-sim-fails` | scan shift through every chain of the final netlists |
| `make views`, `check-clock-file` | hand-off views of the top, and the check of its clock file |
| `make model`, `model-weak` | the Murphi models of the lane-change protocol (needs the Debian package `rumur`; outside CI) |

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts
and the ASAP7 platform in `$FLOW_HOME`. `build/` holds every result and is
never committed.
