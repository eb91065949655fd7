# Wire of the top's main buses by layer

# Each group is a name and a pattern of instance pins or ports. The nets on
# those pins are reported by layer from the routed database, so the length
# is that of the last net before each pin, repeaters' nets upstream left out.
read_db $::env(BUS_DB)
set block [ord::get_db_block]
set groups {
  "read data at the partitions' fill pins" {u_ref*/fill_data*}
  "write data at the north ports" {wr_wdata*}
  "current block SRAM words" {u_fetch.u_current*.u_macro/A_DIN* u_fetch.u_current*.u_macro/B_DOUT*}
}

foreach {name patterns} $groups {
  set nets {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lassign [split $pattern /] instance_pattern pin_pattern
      foreach inst [$block getInsts] {
        if {![string match $instance_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
          }
        }
      }
    } else {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          dict set nets [[$bterm getNet] getName] 1
        }
      }
    }
  }
  if {![dict size $nets]} {
    error "no nets for the group $name"
  }

  # The router's own report of each net by layer, which the make target sums
  foreach net [dict keys $nets] {
    puts "bus group: $name"
    report_wire_length -net $net -detailed_route -verbose
  }
}
