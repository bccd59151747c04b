# Keta-MRP match slice

include = "signoff/mrp_slice.limits.toml"
design = "designs/mrp_slice.json"

[files]
synth = "build/mrp_slice/1_2_yosys.v"
odb = "build/mrp_slice/6_final.odb"
gds = "build/mrp_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# modes

[[mode]]
name = "func"
sdc = ["constraints/mrp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrp_slice_shift.sdc"]

# crossings

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top to the instance's position, so it never changes"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the two chains are stitched after placement and again along the clock tree once it is built"

# Port budgets, one set for all eight instances. The slot, verdict and
# configuration flops sit in the top's west column, and the far slot pin of
# u_slice3 or u_slice7 lies about 480 um along the strip from them. At SS
# that is 60 ps of clock to output, 290 ps of buffered wire (60 ps per
# 100 um) and 50 ps for the taps to the other slices, 400 ps in all, which
# we round up to 450 ps. The near pins of u_slice0 and u_slice4 are a few um
# from their flops, 25 ps at FF, taken as 20 ps. Reports and room bits leave
# the slice from flops, so the top gets 750 ps for the strip merge and for
# the 500 um run back to the west column, and the slice keeps 470 ps from
# its clock to the pin. The top's nearest capture is a wire and a gate away,
# so the minimum output delay is 0.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.75]

# In shift the top's own ports take 4 ns of the 10 ns period. The slice's
# pins take 5 ns, which leaves the top 1 ns for the wire between its scan
# ports and the slices' pins each way. The same flops and wires drive the
# inputs in both modes, so the minimum stays that of func.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
