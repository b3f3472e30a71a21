# Synthesis of one partition
yosys -import

set top $::env(SYNTH_TOP)
set options $::env(SYNTH_OPTIONS)

read_rtlil $::env(SYNTH_INPUT)
hierarchy -top $top

# leave the partitions synthesized elsewhere as black boxes
foreach module $::env(SYNTH_BLACKBOXES) {
  blackbox $module
}

# map to the device
synth_ecp5 -top $top {*}$options -json $::env(SYNTH_JSON)
tee -q -o $::env(SYNTH_JSON).stat stat -top $top
