# Keta-MRP top level

include = "signoff/keta_mrp.limits.toml"
design = "design.json"

# The top's flat layout holds eight slices and about 70,000 cells of its own,
# so every tool gets four times its time-out.
patience = 4

[vars]
build = "build/keta_mrp"
slice = "build/mrp_slice"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mrp_slice"
lef = "$slice/mrp_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/mrp_slice_slow.lib", typical = "$slice/mrp_slice_typ.lib", fast = "$slice/mrp_slice_fast.lib" }

# modes

[[mode]]
name = "func"
sdc = ["constraints/keta_mrp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keta_mrp_shift.sdc"]

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at once and released through a synchronizer in each clock domain; the running core reads the APB reset's synchronizer through one flop on clk, so every element there sees one value of it at each edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode hands every reset to its pin, which the tester holds inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request"]
reason = "toggled request of a register access, into clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.address_hold", "u_regs.u_apb.write_data_hold", "u_regs.u_apb.write_hold"]
reason = "access held on apb_clk until the synchronized request is seen on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.acknowledge", "u_regs.u_core.irq_level"]
reason = "toggled acknowledge of a register access and the interrupt level, into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_data_flop", "u_regs.u_core.error_hold"]
reason = "answer held on clk until the synchronized acknowledge is seen on apb_clk"

# scan

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in this mode, so scan_in reaches only deselected scan inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's plain flops before placement, and its five chains are stitched after global placement"

# structure

[[allow]]
what = "constant_output"
names = ["apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "spill_data[0]"]
reason = "no register defines read data bits 25, 28 and 29 but ID, where they are 0, and bit 0 of a spilled entry is its spare bit, which is always 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 23, and writes to reserved bits are ignored"

[power]
# The workload clocks apb_clk at its signed-off 10 ns period here, since every
# run but resets uses a faster APB clock to shorten register set-up.
workload = "test=workload +apb_half_ns=5"

# bump feed points, one per rail every 40 um on the M9 straps (make top-feed-points)
sources.VDD = [
  ["M9", 14.080, 50.000], ["M9", 14.080, 90.000], ["M9", 14.080, 130.000], ["M9", 14.080, 170.000], ["M9", 14.080, 210.000], ["M9", 14.080, 250.000], ["M9", 14.080, 290.000], ["M9", 14.080, 330.000], ["M9", 14.080, 370.000],
  ["M9", 54.080, 50.000], ["M9", 54.080, 90.000], ["M9", 54.080, 130.000], ["M9", 54.080, 170.000], ["M9", 54.080, 210.000], ["M9", 54.080, 250.000], ["M9", 54.080, 290.000], ["M9", 54.080, 330.000], ["M9", 54.080, 370.000],
  ["M9", 94.080, 50.000], ["M9", 94.080, 90.000], ["M9", 94.080, 130.000], ["M9", 94.080, 170.000], ["M9", 94.080, 210.000], ["M9", 94.080, 250.000], ["M9", 94.080, 290.000], ["M9", 94.080, 330.000], ["M9", 94.080, 370.000],
  ["M9", 134.080, 50.000], ["M9", 134.080, 90.000], ["M9", 134.080, 130.000], ["M9", 134.080, 170.000], ["M9", 134.080, 210.000], ["M9", 134.080, 250.000], ["M9", 134.080, 290.000], ["M9", 134.080, 330.000], ["M9", 134.080, 370.000],
  ["M9", 174.080, 50.000], ["M9", 174.080, 90.000], ["M9", 174.080, 130.000], ["M9", 174.080, 170.000], ["M9", 174.080, 210.000], ["M9", 174.080, 250.000], ["M9", 174.080, 290.000], ["M9", 174.080, 330.000], ["M9", 174.080, 370.000],
  ["M9", 214.080, 50.000], ["M9", 214.080, 90.000], ["M9", 214.080, 130.000], ["M9", 214.080, 170.000], ["M9", 214.080, 210.000], ["M9", 214.080, 250.000], ["M9", 214.080, 290.000], ["M9", 214.080, 330.000], ["M9", 214.080, 370.000],
  ["M9", 254.080, 50.000], ["M9", 254.080, 90.000], ["M9", 254.080, 130.000], ["M9", 254.080, 170.000], ["M9", 254.080, 210.000], ["M9", 254.080, 250.000], ["M9", 254.080, 290.000], ["M9", 254.080, 330.000], ["M9", 254.080, 370.000],
  ["M9", 294.080, 50.000], ["M9", 294.080, 90.000], ["M9", 294.080, 130.000], ["M9", 294.080, 170.000], ["M9", 294.080, 210.000], ["M9", 294.080, 250.000], ["M9", 294.080, 290.000], ["M9", 294.080, 330.000], ["M9", 294.080, 370.000],
  ["M9", 334.080, 50.000], ["M9", 334.080, 90.000], ["M9", 334.080, 130.000], ["M9", 334.080, 170.000], ["M9", 334.080, 210.000], ["M9", 334.080, 250.000], ["M9", 334.080, 290.000], ["M9", 334.080, 330.000], ["M9", 334.080, 370.000],
  ["M9", 374.080, 50.000], ["M9", 374.080, 90.000], ["M9", 374.080, 130.000], ["M9", 374.080, 170.000], ["M9", 374.080, 210.000], ["M9", 374.080, 250.000], ["M9", 374.080, 290.000], ["M9", 374.080, 330.000], ["M9", 374.080, 370.000],
  ["M9", 414.080, 50.000], ["M9", 414.080, 90.000], ["M9", 414.080, 130.000], ["M9", 414.080, 170.000], ["M9", 414.080, 210.000], ["M9", 414.080, 250.000], ["M9", 414.080, 290.000], ["M9", 414.080, 330.000], ["M9", 414.080, 370.000],
  ["M9", 454.080, 50.000], ["M9", 454.080, 90.000], ["M9", 454.080, 130.000], ["M9", 454.080, 170.000], ["M9", 454.080, 210.000], ["M9", 454.080, 250.000], ["M9", 454.080, 290.000], ["M9", 454.080, 330.000], ["M9", 454.080, 370.000],
  ["M9", 494.080, 50.000], ["M9", 494.080, 90.000], ["M9", 494.080, 130.000], ["M9", 494.080, 170.000], ["M9", 494.080, 210.000], ["M9", 494.080, 250.000], ["M9", 494.080, 290.000], ["M9", 494.080, 330.000], ["M9", 494.080, 370.000],
  ["M9", 534.080, 50.000], ["M9", 534.080, 90.000], ["M9", 534.080, 130.000], ["M9", 534.080, 170.000], ["M9", 534.080, 210.000], ["M9", 534.080, 250.000], ["M9", 534.080, 290.000], ["M9", 534.080, 330.000], ["M9", 534.080, 370.000],
  ["M9", 574.080, 50.000], ["M9", 574.080, 90.000], ["M9", 574.080, 130.000], ["M9", 574.080, 170.000], ["M9", 574.080, 210.000], ["M9", 574.080, 250.000], ["M9", 574.080, 290.000], ["M9", 574.080, 330.000], ["M9", 574.080, 370.000],
  ["M9", 614.080, 50.000], ["M9", 614.080, 90.000], ["M9", 614.080, 130.000], ["M9", 614.080, 170.000], ["M9", 614.080, 210.000], ["M9", 614.080, 250.000], ["M9", 614.080, 290.000], ["M9", 614.080, 330.000], ["M9", 614.080, 370.000],
]
sources.VSS = [
  ["M9", 4.080, 30.000], ["M9", 4.080, 70.000], ["M9", 4.080, 110.000], ["M9", 4.080, 150.000], ["M9", 4.080, 190.000], ["M9", 4.080, 230.000], ["M9", 4.080, 270.000], ["M9", 4.080, 310.000], ["M9", 4.080, 350.000],
  ["M9", 44.080, 30.000], ["M9", 44.080, 70.000], ["M9", 44.080, 110.000], ["M9", 44.080, 150.000], ["M9", 44.080, 190.000], ["M9", 44.080, 230.000], ["M9", 44.080, 270.000], ["M9", 44.080, 310.000], ["M9", 44.080, 350.000],
  ["M9", 84.080, 30.000], ["M9", 84.080, 70.000], ["M9", 84.080, 110.000], ["M9", 84.080, 150.000], ["M9", 84.080, 190.000], ["M9", 84.080, 230.000], ["M9", 84.080, 270.000], ["M9", 84.080, 310.000], ["M9", 84.080, 350.000],
  ["M9", 124.080, 30.000], ["M9", 124.080, 70.000], ["M9", 124.080, 110.000], ["M9", 124.080, 150.000], ["M9", 124.080, 190.000], ["M9", 124.080, 230.000], ["M9", 124.080, 270.000], ["M9", 124.080, 310.000], ["M9", 124.080, 350.000],
  ["M9", 164.080, 30.000], ["M9", 164.080, 70.000], ["M9", 164.080, 110.000], ["M9", 164.080, 150.000], ["M9", 164.080, 190.000], ["M9", 164.080, 230.000], ["M9", 164.080, 270.000], ["M9", 164.080, 310.000], ["M9", 164.080, 350.000],
  ["M9", 204.080, 30.000], ["M9", 204.080, 70.000], ["M9", 204.080, 110.000], ["M9", 204.080, 150.000], ["M9", 204.080, 190.000], ["M9", 204.080, 230.000], ["M9", 204.080, 270.000], ["M9", 204.080, 310.000], ["M9", 204.080, 350.000],
  ["M9", 244.080, 30.000], ["M9", 244.080, 70.000], ["M9", 244.080, 110.000], ["M9", 244.080, 150.000], ["M9", 244.080, 190.000], ["M9", 244.080, 230.000], ["M9", 244.080, 270.000], ["M9", 244.080, 310.000], ["M9", 244.080, 350.000],
  ["M9", 284.080, 30.000], ["M9", 284.080, 70.000], ["M9", 284.080, 110.000], ["M9", 284.080, 150.000], ["M9", 284.080, 190.000], ["M9", 284.080, 230.000], ["M9", 284.080, 270.000], ["M9", 284.080, 310.000], ["M9", 284.080, 350.000],
  ["M9", 324.080, 30.000], ["M9", 324.080, 70.000], ["M9", 324.080, 110.000], ["M9", 324.080, 150.000], ["M9", 324.080, 190.000], ["M9", 324.080, 230.000], ["M9", 324.080, 270.000], ["M9", 324.080, 310.000], ["M9", 324.080, 350.000],
  ["M9", 364.080, 30.000], ["M9", 364.080, 70.000], ["M9", 364.080, 110.000], ["M9", 364.080, 150.000], ["M9", 364.080, 190.000], ["M9", 364.080, 230.000], ["M9", 364.080, 270.000], ["M9", 364.080, 310.000], ["M9", 364.080, 350.000],
  ["M9", 404.080, 30.000], ["M9", 404.080, 70.000], ["M9", 404.080, 110.000], ["M9", 404.080, 150.000], ["M9", 404.080, 190.000], ["M9", 404.080, 230.000], ["M9", 404.080, 270.000], ["M9", 404.080, 310.000], ["M9", 404.080, 350.000],
  ["M9", 444.080, 30.000], ["M9", 444.080, 70.000], ["M9", 444.080, 110.000], ["M9", 444.080, 150.000], ["M9", 444.080, 190.000], ["M9", 444.080, 230.000], ["M9", 444.080, 270.000], ["M9", 444.080, 310.000], ["M9", 444.080, 350.000],
  ["M9", 484.080, 30.000], ["M9", 484.080, 70.000], ["M9", 484.080, 110.000], ["M9", 484.080, 150.000], ["M9", 484.080, 190.000], ["M9", 484.080, 230.000], ["M9", 484.080, 270.000], ["M9", 484.080, 310.000], ["M9", 484.080, 350.000],
  ["M9", 524.080, 30.000], ["M9", 524.080, 70.000], ["M9", 524.080, 110.000], ["M9", 524.080, 150.000], ["M9", 524.080, 190.000], ["M9", 524.080, 230.000], ["M9", 524.080, 270.000], ["M9", 524.080, 310.000], ["M9", 524.080, 350.000],
  ["M9", 564.080, 30.000], ["M9", 564.080, 70.000], ["M9", 564.080, 110.000], ["M9", 564.080, 150.000], ["M9", 564.080, 190.000], ["M9", 564.080, 230.000], ["M9", 564.080, 270.000], ["M9", 564.080, 310.000], ["M9", 564.080, 350.000],
  ["M9", 604.080, 30.000], ["M9", 604.080, 70.000], ["M9", 604.080, 110.000], ["M9", 604.080, 150.000], ["M9", 604.080, 190.000], ["M9", 604.080, 230.000], ["M9", 604.080, 270.000], ["M9", 604.080, 310.000], ["M9", 604.080, 350.000],
  ["M9", 644.080, 30.000], ["M9", 644.080, 70.000], ["M9", 644.080, 110.000], ["M9", 644.080, 150.000], ["M9", 644.080, 190.000], ["M9", 644.080, 230.000], ["M9", 644.080, 270.000], ["M9", 644.080, 310.000], ["M9", 644.080, 350.000],
]
