# Keta-MRP top: signal wire model for placement estimates

# The platform's signal wire model came from smaller designs. On the routed
# top of top-route-11, 1,085 sampled signal nets of two to eight pins had
# 1.34 times the wire capacitance in extraction that the model gave them on
# the same placement, and the column's worst paths about twice. Repair before
# routing therefore works with 1.34 times the platform's capacitance.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.34 * 1.73323E-01}]
