# Cells added by placement and repair join the supply nets here.
global_connect
