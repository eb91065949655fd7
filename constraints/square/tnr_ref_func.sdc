# Reference partition, functional mode, square outline

# Credit return budget
# In the square die the fetch's credit counter stands about 1.2 mm north of
# the partitions' port groups, and u_ref0's fill_credit took 3.07 ns of the
# top in the first routed square top, over the general 3.0 ns. The square
# partition gives fill_credit 3.3 ns, of which it had 2.54 ns to spare.
set ::env(TNR_CREDIT_BUDGET) 3.3

source [file join [file dirname [file dirname [file normalize [info script]]]] tnr_ref_func.sdc]
