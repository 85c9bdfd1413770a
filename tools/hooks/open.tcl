# Layout tool settings for every stage

# Read plain timing
# Every stage reads the timing as sign-off does, without the layout tool's sign-off aim, whose
# crosstalk and late-data terms sign-off's own timer does not apply. The aim is kept in the
# database, so each stage turns it off explicitly.
set_signoff_aim -off

# Forecast extraction in the estimates
# The wire values for estimates alone read the wires of the routed design at about half their
# extracted capacitance on long nets, so estimates follow the kit's extraction rules instead.
set_extraction_rules_file $::kit/IHP_rcx_patterns.rules
