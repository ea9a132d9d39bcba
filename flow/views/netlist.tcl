read_db $::env(VIEWS_ODB)

# fill and decap cells carry no function, so only the netlist with supplies keeps them
set physical {}
foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_SUPPLY_NETLIST)
