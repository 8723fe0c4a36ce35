# Cells added by placement and repair join the supply nets here.
global_connect

# Detailed placement loads the platform's layer table after its first hook,
# so the project's table is loaded again for the stage's reports.
source $::env(LAYER_PARASITICS_FILE)
