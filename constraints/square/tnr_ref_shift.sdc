# Reference partition, scan shift, square outline

# Scan shift has the standard outline's budgets
source [file join [file dirname [file dirname [file normalize [info script]]]] tnr_ref_shift.sdc]
