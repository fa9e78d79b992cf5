# Cells that repair may not use: the xp and x1p sizes, to ease routing, the
# flip-flops without a scan twin, latches, and the scan cells, which the scan swap
# alone places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* SDF* ICG*}
