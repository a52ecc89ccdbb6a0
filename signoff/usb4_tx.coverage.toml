# Coverage exclusions of the top level

[[coverage.exclude]]
module = "tx_reset_seq"
text = ["default: begin"]
reason = "state_t uses six of the eight codes of its three bits and every assignment names one of them, so only a power-up value can select the default arm; after rst_tx_n has been low for 28 cycles the state is STOPPED"

[[coverage.exclude]]
module = "tx_port_ctrl"
text = ["default: begin"]
reason = "change_t uses six of the eight codes of its three bits and the datapath reset sets IDLE, so no input sequence from reset reaches the default arm"
