# Keta-MRP top after placement buffering: setup repair on ideal clocks

# The final merge's compare and select run the height of the column, and
# without repair here the placed top read -418.8 ps (top-route-9). The new
# cells are legalized with the rest in detailed placement.
estimate_parasitics -placement
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates
repair_timing_helper -setup
unset_dont_touch $clock_gates
