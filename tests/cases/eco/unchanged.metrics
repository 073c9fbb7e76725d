cells_added 0
cells_removed 0
cells_resized 0
nets_rerouted 0
