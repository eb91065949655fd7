# Spare islands and scan chains after global placement

source $::env(SPARE_CELLS_TCL)
source $::env(SCAN_CHAINS_TCL)
