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
