# Layout tool hooks

# Setup repair that sizes the cells of failing paths alone
set ::setup_repair_narrow {-few_cells}

# Clock tree option for the slew aimed at on register clock pins
set ::clock_tree_slew_option -max_slew
