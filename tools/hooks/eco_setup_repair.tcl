# Setup repair of the kit update ECO

# Change only the cells of failing paths, since laypnr otherwise resizes the whole design
# before detailed routing and the ECO may change at most 5% of the cells
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -few_cells
