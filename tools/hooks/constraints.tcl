# Layout tool timing aim

# Have every step and report time the design as sign-off will.
set_signoff_aim

# Leave out the repair of nets that switching neighbours may disturb, where the level's settings ask
if {[info exists ::constraints(noise_repair)] && !$::constraints(noise_repair)} {
  set_signoff_parts -noise_cures 0
}

# Keep the port delays as given, where the level's settings say that they are no shares of the period
if {[info exists ::constraints(port_growth)] && !$::constraints(port_growth)} {
  set_signoff_parts -port_growth 0
}
