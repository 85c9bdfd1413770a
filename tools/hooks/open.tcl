# Layout tool settings for every stage

# Aim repairs at sign-off's reading of the timing, or read plain timing
# The implementation stages take the aim, which adds a crosstalk and late-data margin that
# sign-off's own timer does not apply. The share for late data is pinned to that of a supply
# under 1.2 V, since setup binds at the slow corner's 1.08 V. Left free, it takes the higher
# share of the fast corner's 1.32 V whenever both corners are loaded. The stages that judge the
# routed design (ECO, final timing, views) set plain_timing and read the timing as sign-off
# does. The aim is kept in the database, so these stages turn it off explicitly.
if {[info exists ::plain_timing] && $::plain_timing} {
    set_signoff_aim -off
} else {
    set_signoff_aim -share 1.04
}
