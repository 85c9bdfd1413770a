# Layout tool settings for detailed routing

# Cure antennas with metal bridges during the route
# Diodes would end timing paths of their own at their pins, with no clock to capture them,
# on every net that a delay bound starts from (scan_in, rst_n).
set ::detailed_route_options {-bridge_antennas}
