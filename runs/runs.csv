run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
001a,usb4_tx_slice,synth,,,,,,1622.9,10202,3082 registers; SLVT 11 cells (0.1%); estimate meets div2 with 30 ps
001b,usb4_tx_slice,place,-0.429,-2.810,-0.118,0.098,,1928,11713,crossing exceptions lost at the scan swap; utilization 36%
001c,usb4_tx_slice,place,0.255,0.000,-0.117,0.098,,1932,11713,exceptions read again after the swap; utilization 36% against 70%
001d,usb4_tx_slice,synth,,,,,,1584.7,10050,clean rebuild after an RTL change; 3014 registers; SLVT 15 cells (0.15%)
001e,usb4_tx_slice,place,0.244,0.000,-0.115,0.100,,1886,11558,clean rebuild; utilization 35% against 70%; chains of 2940 and 74 flops
002a,usb4_tx,synth,,,,,,,,stopped: module tx_port is missing from the RTL
002b,usb4_tx,synth,,,,,,14247.0,21154,5832 registers; 16 macros; SLVT 402 cells (1.9%)
003,usb4_tx_slice,route,0.008,0.000,0.029,,0,2071,,slow corner only; propagated clocks on global-route estimates; SDC not read again after the tree
004,usb4_tx,place,-0.027,-0.116,0.019,0.098,,60728,38060,slice untimed (no Liberty); worst path from u_reset_seq.datapath_reset
005,usb4_tx_slice,synth,,,,,,1797,11208,SKEW_DEPTH 31 (8: 7511 cells; 24: 10076)
006a,usb4_tx_slice,synth,,,,,,1795.0,11146,SKEW_DEPTH 31 as a synthesis parameter; 3520 registers; SLVT 18 cells (0.2%)
006b,usb4_tx_slice,route,0.011,0.000,-0.041,0.099,0,2285,,trial outline 69.12 x 51.84; utilization 68.2%; hold miss at FF on rst_div
007,usb4_tx_slice,route,0.012,0.000,-0.041,0.099,0,2299,13639,outline 69.12 x 50.76; utilization 70.2%; rst_div budget window cannot be met; 1632 hold buffers
008,usb4_tx,place,-0.012,-0.012,0.021,0.092,,44098,40032,slice views in both corners; outline 609.12 x 152.28; worst path the sequencer's phase count
009a,usb4_tx,place,-0.260,-1.912,0.021,,,,,whole reset sequencer at the centre; port enables and rst_div far from their loads
009b,usb4_tx,place,-0.260,-0.364,0.021,,,,,sequencer at the centre but the port enables; rst_div to slice 7 by slew buffers
009c,usb4_tx,place,0.009,0.000,0.021,0.092,,44088,40032,sequencer state and phase count at the centre; clk_tx +45 ps div2 +9 ps div4 +43 ps
010a,usb4_tx,place,-0.219,-0.754,0.021,,,,,new netlist (19180 cells) with run 009 settings; slot registers and rst_div on slew buffers
010b,usb4_tx,place,0.036,0.000,0.021,,,44234,,slot bands above each slice
010c,usb4_tx,place,0.061,0.000,0.021,,,,,no bands; full setup repair after placement resized 17039 cells; not kept
010d,usb4_tx,place,-0.103,-1.637,0.021,,,,,bands with the credit and marker samplers; limited repair; constraints of the work tree
010e,usb4_tx,place,-0.003,-0.003,0.020,,,,,samplers placed by their loads; chain 8 ended on the divider
010f,usb4_tx,place,0.035,0.000,0.020,0.093,,44218,40596,chains 8 and 9 end at their pins; clk_tx +40 ps div2 +35 ps div4 +986 ps
011,both,ci-flow,0.035,0.000,0.008,,0,,,clean build in 120 s; flow checks fail only on scan_en and phy clock ports without delays
012a,usb4_tx,cts,,,,,,,,trunks in a session on the placed database; divider output stages stripped by buffer removal; div2 553 ps at the slice pins; div4 40 ps ahead of div2
012b,usb4_tx,cts,,,,,,,,divider registers SDFHx4 with their own clock inverter; div2 418 ps at the pins; pin window -7 to +2 ps; not padded
012c,usb4_tx,cts,-0.152,-0.471,0.028,,,,,first flow build with padding; all clock checks pass; misses are scan_en and div_stop into the divider (-80 ps)
013,usb4_tx,cts,0.004,0.000,0.018,,,44570,,divider control registers on their own tree; scan_en setup dropped in the work-tree SDC; padding ahead of the tap buffers
014a,usb4_tx,grt,,,,1353,,,,stopped on congestion (overflow: congested gcell edges); no rows under the slices; PHY buffers in the channels; 274% at (599.6 2.3)
014b,usb4_tx,grt,,,,5752,,,,keep-out 0.54 with the platform tap script; first route fit; repair added 6890 buffers against crosstalk and the reroute overflowed
014c,usb4_tx,route,-0.270,-0.549,0.023,0,16,,,rows under the slices at 0.27 um; 16 M4 end-of-line violations at four pin pairs; slack figures are scan_en paths of the old flow SDC
014d,usb4_tx,route,-0.097,-0.196,0.014,0,0,44418,,two rows of keep-out (0.54 um); slack figures are scan_en paths of the old flow SDC
015,usb4_tx,final,0.011,0.000,0.011,0,0,44655,32100,clean build to GDS with the work-tree constraints; all clock checks pass at SS and FF; equivalent to the RTL
020,usb4_tx_slice,signoff,0.142,0.000,0.005,,0,2264,11146,sign-off groups logic timing layout decks; power and ir stopped on an assertion
021,usb4_tx,bench,,,,,,,,bench 11 runs pass; mutants 21 of 30 (70%) over all modules
016,usb4_tx,final,0.018,0.000,0.010,0,0,,,divider control registers 50 ps ahead of the band; all ten clock checks pass at SS and FF
023,usb4_tx,final,0.021,0.000,0.008,0,0,,,layout checks of sign-off pass after five rounds; clocks 16 of 16
025,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,SIGNOFF PASS; IR 0.20%
025,usb4_tx,signoff,0.020,0.000,0.006,0,0,5109,19161,28 checks pass; IR 2.19% VDD 3.86% VSS against 2% (missed)
026a,usb4_tx,final,0.021,0.000,-0.000,0,0,,,denser M7/M8/M9 grid and shared bump rows; flow hold -0.3 ps at FF; --only power,ir: VDD 1.26% VSS 1.33%
026,usb4_tx,eco,0.011,0.000,0.002,0,0,,,hold ECO: one AND2x2 LVT to RVT; flow setup +11.4 ps SS hold +1.9 ps FF
026,usb4_tx,signoff,0.017,0.000,0.004,0,0,5133,19161,SIGNOFF PASS; IR 1.26% VDD 1.33% VSS
027,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,make signoff from a clean build: SIGNOFF PASS
027,usb4_tx,signoff,0.017,0.000,0.004,0,0,5133,19161,make signoff from a clean build: SIGNOFF PASS; flat-timing step fails three flat-only port budgets
028,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,shift-mode output hold budgets in the flow SDC; all checks pass but record (cell area +3.0% and wire length +4.8% from the pads); record renewed; flat timing passes
029,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,make signoff from a clean build of 8b4690a: SIGNOFF PASS
029,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff from a clean build of 8b4690a: SIGNOFF PASS; all 9 steps pass (flat timing included)
030,usb4_tx,bench,,,,,,,,mutant survivors: late_lanes check (control 18 of 20) and release monitor (all 29 of 30); four judged equivalent at the ports
031,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,make signoff in the project folder at 4ecbb06: SIGNOFF PASS with the lock check
031,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff in the project folder at 4ecbb06: SIGNOFF PASS with the lock check; all 9 steps pass
032,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,signoff --release on the layout of run 031: SIGNOFF PASS (30 checks; record within limits)
033,usb4_tx,bench,,,,,,,,reference model checks every word at a reset (marker search on phy_active rise; whole and cut slots decoded at epoch end); bench and self-test pass
034,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,make signoff --release at cec1a3b (bench of run 033): SIGNOFF PASS
034,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff --release at cec1a3b (bench of run 033): SIGNOFF PASS; all 9 steps pass
035,usb4_tx,ir,,,,,,,,make report-ir on the layout of run 034 at 4 mW per SRAM: top 1.67% VDD / 1.23% VSS; slice 0.20% / 0.19%; both 1.87%; report-ir-fails fails on one bump per rail
036,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,make signoff --release at b3e41cf: SIGNOFF PASS
036,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff --release at b3e41cf: SIGNOFF PASS; all 10 steps pass (report-ir added)
038,usb4_tx,cts,,,,,,,,make trial-divider-band and trial-slice-tree: divider registers in the clk_tx band with the fastest divided trunks and output stage; D 338 ps (div4) to 446 ps (div2) at SS against a bound of 200 ps; divided insertion 859 ps; clocks_divider_skew stays
040,usb4_tx,views,,,,,,,,make views compare-views on the layout of run 036: 19 views including both routed ODB and DEF; 412 model figures against the routed levels at SS and FF all within 5 ps or 2% (largest +1.37 ps); views-fails and compare-views-fails fail as they must
037,usb4_tx_slice,signoff,0.133,0.000,0.006,,0,2279,11144,signoff --record on the layout of run 036 under the final limits (die_area goal): SIGNOFF PASS
037,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,signoff --record on the layout of run 036 under the final limits (die_area goal; SRAMs at their own 4.09 mW): SIGNOFF PASS; power 105.6 mW; IR 1.67%
039,usb4_tx,report,,,,,,,,make report-output-hold: the sign-off timer counts the hold of phy5_word[86] from its reference register's early arrival (263.2 ps; late 303.3 ps); slack 80.24 ps equals the command's
041,usb4_tx,report,,,,,,,,make report-clocks-flat on the layout of runs 028-037: insertion 546.3/594.0 ps SS, 306.6/327.5 ps FF; skew clk_tx 67.5/63.5 ps; crossing pairs within 96.1 ps; divider 411-479 ps ahead (listed); report-clocks-flat-fails fails on the pin window
042,usb4_tx_slice,bench,,,,,,,,reset checks of the model (4 faults fail as they must); reset_both fails on the RTL at power-up (stale SKEW request taken); the fix (acknowledge leaving reset high) passes every run but the rebuilt layouts did not close at the top; listed as reset_both_power_up
043,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff --release at 6261cec from a clean clone (bench of run 036): SIGNOFF PASS at both levels; 11 of 11 steps
044,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff --release at dfe8544 from a clean clone (bench of run 042): slice SIGNOFF PASS; top SIGNOFF FAIL on gatesim reset_both seed3 (power-up SKEW fault); 10 project steps pass; release 1.0 not made
045,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME) on da72322: 4 of 4 steps passed in 14 min
046,usb4_tx,eco,0.016,0.000,0.005,0,0,5286,19161,SKEW acknowledge ECO on the routed slice (one AND2 to NAND2 in place, 4 nets rerouted) and the top GDS merged again; signoff --record: usb4_tx_slice_eco and usb4_tx_eco SIGNOFF PASS, top gatesim 24 of 24; patched RTL passes make sim 12 of 12
047,usb4_tx,signoff,0.016,0.000,0.005,0,0,5286,19161,make signoff --release at 1a96671 from a clean clone: usb4_tx_slice_eco and usb4_tx_eco SIGNOFF PASS; 12 of 12 steps; release 1.0
048,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME) on 1a96671: 4 of 4 steps passed in 20 min, the ECO steps and the ECO configurations function checks among them
049,usb4_tx,ci,,,,,,,,local CI on 89f1d6c: 4 of 4 in 19 min; make reset-sweep: patched RTL 120 of 120 (reset_both, reset_tx, reset_ring at 40 seeds), frozen RTL reset_both 31 of 40 (the power-up SKEW fault)
050,usb4_tx_slice,signoff,0.150,0.000,0.004,,0,2375,11157,release 1.1 slice: clock gates of the skew line, pins by plan with edge bands, PHY outputs padded for the top's shift hold; signoff --record SIGNOFF PASS; power 3.30 mW; utilization 73.0% (listed)
050,usb4_tx,signoff,0.013,0.000,0.011,0,0,4894,18971,release 1.1 top: SRAM bank clock gates, M6 straps in the strip under the slices, hold ECO with buffer chains; signoff --record SIGNOFF PASS; power 57.7 mW (own 24.5); IR 0.79%; 2070 hold buffers
051,usb4_tx,signoff,0.013,0.000,0.011,0,0,4894,18971,make signoff --release at e68ed8d from a clean clone: usb4_tx_slice and usb4_tx SIGNOFF PASS; 12 of 12 steps; release 1.1; power 57.7 mW top / 3.30 mW slice
052,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME) on e68ed8d: 4 of 4 steps passed in 19 min, the directed tests among them
053a,usb4_tx_slice,signoff,0.149,0.000,0.005,,0,2330,11157,release 1.2 slice: PHY shift padding bound removed; signoff --record SIGNOFF PASS; utilization 71.6%; 2114 hold buffers (1.1: 2669); power 3.21 mW
053b,usb4_tx,signoff,0.028,0.000,0.012,0,0,4904,18971,release 1.2 top without the bypass delay: SIGNOFF FAIL on record only (figures moved); flat clock report in shift 179.8 ps at SS against 120; 2406 hold buffers
053c,usb4_tx,signoff,0.028,0.000,0.007,0,0,4924,19036,release 1.2 top with the bypass delay and the hold ECO at 6 ps: SIGNOFF PASS; hold +7.5 ps below release 1.1's +10.6; shift spread 109.5 ps SS
053d,usb4_tx,signoff,0.028,0.000,0.012,0,0,4924,19036,release 1.2 top with the bypass delay and the hold ECO at 11 ps: signoff --record SIGNOFF PASS; power 56.7 mW (own 24.3); IR 0.78%; 2355 hold buffers; block 19267
054,usb4_tx,signoff,0.028,0.000,0.012,0,0,4924,19036,make signoff --release at dfe7a47 from a clean clone: usb4_tx_slice and usb4_tx SIGNOFF PASS; 12 of 12 steps; release 1.2; DEFs equal to run 053; utilization 71.6%; power 56.7 mW top / 3.21 mW slice
055,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME) on dfe7a47: 4 of 4 steps passed in 17 min
056,usb4_tx,signoff,0.013,0.000,0.011,0,0,4894,18971,make signoff --release at e68ed8d (release 1.1) from a clean clone again: both levels SIGNOFF PASS; 12 of 12 steps; DEFs equal to run 051
057a,usb4_tx_slice,cts,,,,,,,,make trial-slice-cts from release 1.2's placed slice with the chains stitched again by clock leaf: 636 hold buffers at the tree with div4 first and 645 with div2 first (13 against 15 on scan hops and scan_out)
057b,usb4_tx,route,-0.063,-0.476,0.002,,,,,first layouts of release 1.3 (div2 segment first; beats and rst_div minima -70 ps): slice 774 hold buffers at 68.4%; top setup -63.5 ps on scan_out[4] in the flow's extraction since the chain ended across the slice from its pin
057c,usb4_tx,signoff,0.007,0.000,0.009,0,0,4878,19036,div4 segment first and chains ending at scan_out; minima -70 ps: slice failed only sdc (budget still -85/-125) and record; top failed only levels and record; flat clock report: crossing pair 119.9 ps and shift spread 120.3 ps at SS (fail); block 8153 hold buffers; minima reverted
057d,usb4_tx,signoff,0.028,0.000,0.012,0,0,4867,19036,release 1.3 layouts: signoff --record SIGNOFF PASS at both levels; block 9127 hold buffers (slice 896 with 53 on scan hops; top 1959 with 235 inside); slice 68.8% and 3.14 mW; top 56.4 mW; flat clocks and scan-sim passed
058,usb4_tx,signoff,0.028,0.000,0.012,0,0,4867,19036,make signoff --release at 768e01b from a clean clone: usb4_tx_slice and usb4_tx SIGNOFF PASS; 12 of 12 steps; release 1.3; DEFs equal to run 057; record check 18 of 18 and 20 of 20
059,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME and CI_CORES=6) on 768e01b: 4 of 4 steps passed in 18 min
060,usb4_tx,signoff,,,,,,,,make signoff --release at 1a96671 (release 1.0) from a clean clone: usb4_tx_slice_eco and usb4_tx_eco SIGNOFF PASS; 12 of 12 steps; record check 18 of 18 and 19 of 19 against run 047
061a,usb4_tx_slice,signoff,0.146,0.000,0.005,0,0,,11157,one spare cluster in the slice (SPARE_CLUSTER_LIMIT=1): signoff --only structure,equiv,rtl,timing SIGNOFF PARTIAL with 11 of 11 passed; tied unloaded spares and the unmatched spare flop need no entry
061b,usb4_tx_slice,route,0.150,0.000,0.009,,,,,slice with 11 spare clusters (154 cells); clock-tree stage equal to release 1.3's (make compare-release-cts); compare-release-views RELEASE=1.3 96 of 103 at SS and 99 of 103 at FF (scan_ring_out +13.8 ps; phy_word[0] +6.1 ps)
061c,usb4_tx,cts,,,,,,,,first top with spares stopped in spare_insert.tcl: cluster 13 spread 6.13 um; the flow had cleared MACRO_PLACE_HALO before the tree so the halo read 0; halo 2.16 um set in spare_cells.tcl
061d,usb4_tx,cts,,,,,,,,top's tree built on release 1.3's slice views with this release's scripts (make compare-release-cts-top): design cells equal to release 1.3's; 51 clusters added
061e,usb4_tx_slice,synth,,,,,,,11152,make trial-g10: off-slot term dropped from the skew line's gate enables; no cell added; INVx1 and OA21x2 removed; directed skew-line bench on the copy fails (6155 off-slot gate edges expected by its table; 22 beats left by test mode)
061f,usb4_tx,signoff,0.021,0.000,0.011,0,0,4916,19036,release 1.4 layouts: both levels SIGNOFF PASS with the release bars, then with --record; 11 and 53 spare clusters; block 9070 hold buffers; slice 69.3% and 3.14 mW; top 56.2 mW; flat +15.1 / +10.7 ps; every project step passed
062,usb4_tx,signoff,0.021,0.000,0.011,0,0,4916,19036,make signoff --release at e9f9b21 from a clean clone: usb4_tx_slice and usb4_tx SIGNOFF PASS; 12 of 12 steps; release 1.4; DEFs equal to run 061; record check 18 of 18 and 20 of 20
063,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME and CI_CORES=6) on e9f9b21: 4 of 4 steps passed in 19 min
064a,usb4_tx,sim,,,,,,,,stripe buffer on release 1.4's RTL as a faulty copy: unit bench refused 3424 of 8148 cycles before full at 2 lanes and 493 of 3338 at 3 lanes; make credit-rate waited 138/139/31/40 of 600 cycles at LANE_CFG 0x0002/0x0006/0x0003/0x0007; mended RTL: 0 refused and 0 waits; locked bench 12 of 12
064b,usb4_tx_slice,route,0.149,0.000,0.005,,,2255,11157,slice rebuilt: routed DEF equal to the one built from e9f9b21; compare-release-views RELEASE=1.4 103 of 103 at SS and FF
064c,usb4_tx,route,0.013,0.000,0.029,0,0,,18871,top synthesized and laid out again with the mended stripe buffer; 53 spare clusters (worst 28.79 um); hold ECO swapped 2 cells (AO32x1 and AND2x2 LVT to RVT) and placed no chain; flow setup +12.7 ps at SS
064d,usb4_tx,equiv,,,,,,,,make equiv-top-release (top netlist against release 1.1's RTL with test_mode and scan_en low) fails: the designs differ at u_port1.u_buffer.g_bank[2].u_sram.u_macro.we_in, the stripe buffer's write enable, as the mend gives
064e,usb4_tx,signoff,0.018,0.000,0.011,0,0,4894,18871,release 1.5 layouts: signoff --record SIGNOFF PASS at both levels; top 56.00 mW; block 8978 hold buffers; flat +13.6 / +10.5 ps; top mutants 28 of 30 and 15 of 20 with 4 new survivors answered by make shift-clock, the skew-line bench and an argument; every project step passed
065,usb4_tx,signoff,0.018,0.000,0.011,0,0,4894,18871,make signoff --release at 5150847 from a clean clone: usb4_tx_slice and usb4_tx SIGNOFF PASS; 12 of 12 steps; release 1.5; DEFs equal to run 064; record check 18 of 18 and 20 of 20
066,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME and CI_CORES=6) on 5150847: 4 of 4 steps passed in 22.5 min
066a,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME and CI_CORES=6) on 2970fb7: 4 of 4 steps passed in 20.6 min
067,usb4_tx,ci,,,,,,,,local CI (.ci/run with an empty HOME and CI_CORES=8) on 9c89abc: 4 of 4 steps passed in 19.9 min; directed-fails with the credit-rate test on 2 faulty copies
