cells_added 0
cells_removed 3
cells_resized 0
nets_rerouted 0
