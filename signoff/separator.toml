include = "signoff/separator.limits.toml"
design = "designs/separator.json"

[files]
synth = "build/separator/1_synth.v"
odb = "build/separator/6_final.odb"
gds = "build/separator/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/separator/separator.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/separator/separator.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SRAM behavioural model for the testbench and gate simulation
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# hardened engine, placed twice
[[macro]]
name = "engine"
