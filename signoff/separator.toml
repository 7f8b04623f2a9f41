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

# SRAM behavioural model for the testbench and gate simulation, and the
# flow's copy of its LEF, whose input pins carry a gate area for antenna checks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# hardened engine, placed twice
[[macro]]
name = "engine"
lef = "build/engine/engine.lef"
gds = "build/engine/6_final.gds"
lib = { slow = "build/engine/engine_ss.lib", typical = "build/engine/engine_tt.lib", fast = "build/engine/engine_ff.lib" }

# SRAM address and mask pins
# The SRAM view limits their slew to 0.04 ns, which no cell meets; the SDC holds
# them to 0.75 ns with every other pin.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's typical-only view sets 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd driver reaches"

# the top's own scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]",
         "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]"]
stage = "layout"
reason = "scan insertion replaces the top's flip-flops and stitches chains 8 to 12 during global placement; chains 0 to 7 run through the engines in the RTL"

# AHB-Lite lets a slave treat BUSY as IDLE, so only htrans[1] is decoded
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers IDLE and BUSY alike with a zero-wait OKAY, so only ahb_htrans[1] is decoded"

# register crossing between ahb_hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["register_request", "register_acknowledge"]
reason = "four-phase handshake of the register crossing; each side takes the other's level through two stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "the core reset asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_running"]
reason = "the core side's running flag, which the core reset clears, reaches the AHB slave through u_running_sync, a two-stage synchronizer of ahb_hclk without a reset"

[[crossing]]
scheme = "qualified"
from = ["held_address", "held_write", "held_data"]
reason = "held by the AHB side from the request until the acknowledge returns; the core side reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["held_read_data"]
to = ["ahb_hrdata"]
reason = "held by the core side from its acknowledge until the next request; the AHB side loads it into ahb_hrdata only on its synchronized acknowledge"
