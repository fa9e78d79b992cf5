# Abstract: shapes within 2 um of the edge stay as drawn, the inside of each layer is closed
set ::abstract_options {-edge_detail 2}
