# supply pins of cells added since the grid was built
global_connect
