# Clock trunks held to the clock layers, also inside one routing cell
set_net_routing -layers [dict get $rules::clock_layers slice] $::clock_trunks
