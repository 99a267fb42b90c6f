# Core clock period (ps)

# The speed grade's build and sign-off set CLK_PERIOD_PS to 800, and every other layout keeps
# the 851 ps of releases 1.0 to 2.0.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set core_period $::env(CLK_PERIOD_PS)
} else {
  set core_period 851
}
