# No repair against crosstalk at the top
# The layout tool's repair otherwise buffers nets over the hardened slices for sharper
# edges, which no limit asks for: after the top's first global route that put in
# 14,321 buffers and overflowed the spine (logs/top_route_noise_cures.txt).
set_signoff_parts -noise_cures 0
