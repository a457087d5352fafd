# Cells added since the grid was built (port buffers, repair and tree buffers) join the supplies here.
global_connect
