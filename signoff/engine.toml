include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/1_synth.v"
odb = "build/engine/6_final.odb"
gds = "build/engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/engine/engine.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/engine/engine.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# engine port budgets: 40% of the period on each side of a port
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the testbench instantiates the separator, whose SRAMs need their model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
