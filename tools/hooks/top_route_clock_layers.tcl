# Top clock trunks held to M6 and M7, also inside one routing cell
set_net_routing -layers [dict get $rules::clock_layers top] $::clock_trunks
