# Layout tool timing aim

# Have every step and report time the design as sign-off will.
set_signoff_aim
