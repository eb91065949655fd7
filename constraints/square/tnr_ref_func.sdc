# Reference partition, functional mode, square outline

# Fill budgets
# In the square die the fetch's credit counter and the read-data registers
# stand about 1.2 mm north of the partitions' port groups, against about
# 1.0 mm in the standard die. u_ref0's fill_credit took 3.07 ns of the top
# in the first routed square top, over the general 3.0 ns, and u_ref3's
# fill_data 4.45 ns in the first top built from a clean checkout, over
# 4.4 ns. The square partition gives fill_credit 3.3 ns and the fill inputs
# 4.6 ns, of which it had 2.54 and 0.77 ns to spare.
set ::env(TNR_CREDIT_BUDGET) 3.3
set ::env(TNR_FILL_BUDGET) 4.6

source [file join [file dirname [file dirname [file normalize [info script]]]] tnr_ref_func.sdc]
