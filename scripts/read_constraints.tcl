# One SDC read on a netlist of the top (SDC_LIBERTY, SDC_NETLIST and SDC_FILE from the environment)

read_liberty $::env(SDC_LIBERTY)
read_verilog $::env(SDC_NETLIST)
link_design cherbourg_vo
read_sdc $::env(SDC_FILE)

foreach clock [all_clocks] {
  puts [format "read_constraints: %s period %s ns" [get_name $clock] [get_property $clock period]]
}
