# Keta-MRP top after placement buffering: setup repair on ideal clocks

# The final merge's compare and select run the height of the column, and
# without repair here the placed top read -418.8 ps (top-route-9). The new
# cells are legalized with the rest in detailed placement.
estimate_parasitics -placement
repair_timing_helper -setup
