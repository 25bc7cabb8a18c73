# Top settings of the C0 stepping

# Spares: two scan flops of each clock in every group
set spare_flops_per_clock 2

# The clock trees behind the gates and their hold repair make the cells 22%
# larger after the spare stage (7,675 to 9,349 um2), against A0's 12%, so the
# spares are sized for that growth to keep 2.5% of the final cells
set spare_growth 1.28
