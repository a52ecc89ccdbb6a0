# Build of the USB4 v2 transmit block; the implementation targets are in flow/flow.mk
include flow/flow.mk
include model/murphi/model.mk
include tb/tb.mk
include scan.mk
include ci.mk
-include checks.mk
include tests/directed.mk
