# Global placement, first pass
# Placement is wire-driven here; the scan chains are stitched from this
# placement, and the timing-driven pass follows in detail_place.tcl.

source [file join [file dirname [info script]] common.tcl]

flow_open 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffers from synthesis were chosen before the cells had places
remove_buffers

global_placement -density $place_density

flow_save 4_1_place_global
