# Global placement, first pass
# This pass places by wire length alone. The scan chains are stitched from
# it, and the timing-driven pass follows in detail_place.tcl.

source [file join [file dirname [info script]] common.tcl]

flow_open 3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffers from synthesis were chosen before the cells had places. Every one
# of them goes, which is safe only because no clock tree exists yet.
remove_buffers

global_placement -density $place_density

flow_save 4_1_place_global
