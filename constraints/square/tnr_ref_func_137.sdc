# Reference partition, functional mode of the 137 MHz grade, square outline

# Functional mode at 7.299 ns, on the square outline's constraints
set ::env(TNR_PERIOD) 7.299
source [file join [file dirname [file normalize [info script]]] tnr_ref_func.sdc]
