# Synthesis of romansh_vse at the slow corner

set top romansh_vse
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $env(THREADS)

# Libraries
# The cell library comes first because it sets the units, and the SRAM's typical view last.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells left to later steps
# Scan flops come from scan replacement, and delay cells from hold repair. Enable flops are
# barred because their scan twin (sedfxtp) costs about twice the setup time of sdfxtp, for
# about the same area as a multiplexer and sdfxtp.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# Registers as written
# Every register of the text keeps its name and polarity, so scan replacement and the
# equivalence check find it, and equal or constant registers are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units as named cells
# Each module stays a group of its own, so that flat names carry their instance path and
# placement can assign cells by unit, while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Sources and constraints
set parameters {}
if {[info exists env(MAX_DISP)] && $env(MAX_DISP) ne ""} {
    set parameters [list -parameter MAX_DISP=$env(MAX_DISP)]
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
set constraints_dir constraints
if {[info exists env(SDC_DIR)] && $env(SDC_DIR) ne ""} {
    set constraints_dir $env(SDC_DIR)
}
read_sdc -read_dir /opt/signoff $constraints_dir/func.sdc

# Instantiated clock gates
set clock_gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
if {[llength $clock_gates] == 0} {
    error "synthesis: the RTL instantiates no clock gate"
}
set_dont_touch $clock_gates
puts "synthesis: [llength $clock_gates] clock gates kept as instantiated"

synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt
