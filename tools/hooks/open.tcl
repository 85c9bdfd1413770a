# Layout tool settings for every stage

# Aim repairs and reports at sign-off's reading of the timing
# The share for late data is pinned to that of a supply under 1.2 V, since setup binds at the
# slow corner's 1.08 V. Left free, it takes the higher share of the fast corner's 1.32 V
# whenever both corners are loaded.
set_signoff_aim -share 1.04
