read_db $::env(WORKLOAD_ODB)

# The flow leaves the platform's signal wire fit in the database (Metal1 ten
# times its sheet resistance, vias a tenth of theirs), so the grid gets the
# technology LEF's values back.
if {$::env(WORKLOAD_RESISTANCES) != ""} {
  source $::env(WORKLOAD_RESISTANCES)
}

set_pdnsim_net_voltage -net VDD -voltage $::env(WORKLOAD_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# every instance's power from the activity run, already scaled
source $::env(WORKLOAD_POWERS)

set net $::env(WORKLOAD_NET)
set options [list -net $net -voltage_file $::env(WORKLOAD_OUT)/$net.voltage.csv \
  -enable_em -em_outfile $::env(WORKLOAD_OUT)/$net.current.csv]
if {$::env(WORKLOAD_SOURCES) != ""} {
  lappend options -vsrc $::env(WORKLOAD_SOURCES)
}
analyze_power_grid {*}$options
puts "WORKLOAD solved $net"
