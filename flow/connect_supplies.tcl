# Supply pins of cells added since the grid

global_connect
