# Quad settings of the C0 stepping

# Spares: two scan flops of each clock in every group
set spare_flops_per_clock 2
