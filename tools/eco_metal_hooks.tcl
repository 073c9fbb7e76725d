# laypnr's own options and checks for the metal-only ECO's routing, sourced by
# flow/eco_metal_route.tcl and flow/eco_metal_route_check.tcl

# Antenna violations are cured by metal bridges alone. The router's default
# cure may add repeaters, and the metal-only ECO adds no cell.
set route_options [list -bridge_antennas]

# Opens, dead ends and rings of the routed database, counted by metal alone
set wiring_check [list check_wiring]
