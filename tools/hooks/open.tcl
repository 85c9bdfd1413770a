# Layout tool settings for every stage

# Aim repairs and reports at sign-off's reading of the timing
set_signoff_aim
