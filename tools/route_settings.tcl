# Router settings of the top

# Turn off the layout tool's cures of nets that switching neighbours may
# disturb. No limit of the specification asks for them, and at the top they
# buffered the 880 PHY bits and every net over a slice, about 6,900 buffers,
# until global routing overflowed.
set_signoff_parts -noise_cures 0
puts "Router settings: [get_signoff_parts]"
