# Setup repair after placement

# Repair setup with ideal clocks before the cells are legalized. The slew
# repair before it buffers long nets with small cells, which left wires
# across the die, such as the divider's phase into each port, far slower
# than buffers sized for timing. Only cells of failing paths change, and no
# cell changes its threshold flavour, because the repair otherwise resizes
# the whole design for one endpoint.
repair_timing -setup -few_cells -skip_vt_swap -setup_margin 0 -repair_tns 100
