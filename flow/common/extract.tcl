# Parasitics of a routed layout at the slow, typical and fast corners

read_db $::env(LAYOUT_IN)

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal $::env(EXTRACT_SPEF)_nominal.spef
write_spef $nominal

# Scale the capacitance for the slow and fast corners. The kit's rules are
# nominal only, and its other rule sets spread by 12% either way, which the
# sign-off extraction takes as max and min RC too.
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set channel [open $::env(EXTRACT_SPEF)_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "wrote $::env(EXTRACT_SPEF)_$corner.spef, capacitance times $scale"
}
file delete $nominal
