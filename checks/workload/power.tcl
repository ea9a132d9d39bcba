foreach library $::env(WORKLOAD_LIBS) {
  read_liberty $library
}
read_db $::env(WORKLOAD_ODB)
read_sdc $::env(WORKLOAD_SDC)
read_spef $::env(WORKLOAD_SPEF)

# flops, macro pins, clock gate outputs and inputs from the bench, the rest propagated
source $::env(WORKLOAD_ACTIVITY)
report_activity_annotation
report_power

# one line an instance, for the grid analysis
set stream [open $::env(WORKLOAD_INSTANCES) w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach instance [get_cells *] {
  set power [sta::instance_power $instance $scene]
  puts $stream "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $power \t]"
}
close $stream
puts "WORKLOAD instances [llength [get_cells *]]"
