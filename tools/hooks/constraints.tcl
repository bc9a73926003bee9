# Layout tool timing aim

# Have every step and report time the design as sign-off will.
set_signoff_aim

# Leave out the repair of nets that switching neighbours may disturb, where the level's settings ask
if {[info exists ::constraints(noise_repair)] && !$::constraints(noise_repair)} {
  set_signoff_parts -noise_cures 0
}
