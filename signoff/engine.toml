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

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan insertion replaces the flip-flops and stitches four chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no reset or clock of its own to hold in test mode; the top holds the engine's reset released"
