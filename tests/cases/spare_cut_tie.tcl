# Slice with one spare input off its tie net

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Disconnect the pin, which leaves it floating
set block [ord::get_db_block]
set inst [$block findInst $::env(SPARE_INSTANCE)]
if {$inst eq "NULL"} {
  error "spare case: no $::env(SPARE_INSTANCE) in $::env(IN_DEF)"
}
set iterm [$inst findITerm $::env(SPARE_PIN)]
if {[$iterm getNet] eq "NULL"} {
  error "spare case: $::env(SPARE_INSTANCE)/$::env(SPARE_PIN) is on no net already"
}
puts "Disconnected $::env(SPARE_INSTANCE)/$::env(SPARE_PIN) from [[$iterm getNet] getName]"
$iterm disconnect

write_def $::env(OUT_DEF)
