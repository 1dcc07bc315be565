# Cells added since the power grid (port and repair buffers) join the
# supply nets
global_connect
