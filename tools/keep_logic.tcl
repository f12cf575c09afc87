# Repairs may size, buffer and clone, but never swap pins or rebuild logic. The layout tool keeps this in the database.
set_opt_config -keep_logic 1
