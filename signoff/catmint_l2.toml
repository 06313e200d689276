# Catmint-L2 sign-off configuration
include = "signoff/catmint_l2.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/catmint_l2/synth.v"
odb = "build/catmint_l2/final.odb"
gds = "build/catmint_l2/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/l2_sram_sim_pkg.sv", "tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/l2_sram_sim_pkg.sv", "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
