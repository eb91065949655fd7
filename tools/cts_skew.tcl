# Skew bound of the tree builder

# The router's tree builder spends skew on timing unless -max_skew bounds
# it, and that bound is its own option. Add it to the level's tree options
# when the level's settings give CTS_MAX_SKEW.
if {[info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne ""} {
  if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
    utl::error FLW 830 "CTS_MAX_SKEW needs the tree options in CTS_ARGS."
  }
  append ::env(CTS_ARGS) " -max_skew $::env(CTS_MAX_SKEW)"
  utl::info FLW 831 "Clock tree options: $::env(CTS_ARGS)"
}
