# Dump reader case

fconfigure stdout -buffering line

read_liberty $::env(POWER_CELL_LIB)
read_verilog $::env(POWER_VCD_NETLIST)
link_design power_vcd_case
create_clock -name clk -period 10 [get_ports clk]

# Read the dump
sta::redirect_string_begin
set code [catch {read_vcd -scope tb/dut $::env(POWER_VCD)} error]
set message [string trim [sta::redirect_string_end]]
if {$message ne ""} {
    puts $message
}
if {$code} {
    puts "VCD READ FAIL: [string trim $error]"
    exit 1
}

# Compare the annotation with the case
# The densities are transitions per second over the 80 ns dump, and the duty
# of sel shows that no timestamp went missing.
set failures {}
if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
    puts "VCD READ FAIL: no annotation count from read_vcd"
    exit 1
}
if {$annotated != $::env(POWER_VCD_PINS)} {
    lappend failures "$annotated pins annotated, expected $::env(POWER_VCD_PINS)"
}
set expected {data[0] 1.0e8 0.5 data[1] 5.0e7 0.5 data[2] 2.5e7 0.5 data[3] 1.25e7 0.0 sel 5.0e7 0.5}
foreach {port density duty} $expected {
    lassign [get_property [get_ports $port] activity] actual_density actual_duty origin
    puts [format "%-8s density %.4g duty %.3f origin %s" $port $actual_density $actual_duty $origin]
    if {$origin ne "vcd" || abs($actual_density - $density) > 1e-3 * $density || abs($actual_duty - $duty) > 1e-3} {
        lappend failures "$port density $actual_density duty $actual_duty origin $origin, expected $density and $duty"
    }
}

if {[llength $failures] > 0} {
    puts "VCD READ FAIL: [join $failures {; }]"
    exit 1
}
puts "VCD READ PASS: $annotated pins annotated, the densities and duties match the case"
