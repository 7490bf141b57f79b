# the sources are the arguments, the settings come from tools/synth.mk
set out $::env(SYNTH_OUT)

# slow corner cells, then the SRAM views; the first file gives ps and fF
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# wires from the technology and the platform's layer values
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

set_thread_count $::env(SYNTH_THREADS)

# Register paths are built 10% longer than the constraints' derate makes them.
# Synthesis spends every spare picosecond on area, and layout then loses time
# to wires, the clock tree and scan; at this margin the area grew by under 1%.
set_layout_estimate -figures {derate 0.10}

# sources, with the design description's defines
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top sbb {*}$defines {*}$argv

# Each register stores its RTL value under its RTL name, so sign-off and the
# equivalence checker pair them. Equal and constant registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every unit stays a module, so cells carry its instance name, while logic is
# still optimised across the borders. The clock and reset block is flattened,
# so that the AXI gate has the flat name that the constraints give it.
set_keep_hierarchy -all -across
set_keep_hierarchy -as_named {u_clock_reset.u_axi_gate.u_icg}

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# kit cells that the RTL places: clock gates and synchronizer flops
set placed [get_cells -hierarchical -filter {ref_name =~ ICG* || ref_name =~ DFFHQN*} *]
if {[llength $placed] == 0} {
    error "no clock gate or synchronizer flop found in the RTL"
}
set_dont_touch $placed
puts "kept as placed: [llength $placed] cells"

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_results
report_self_check
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/electrical.txt

write_netlist -flat -paths $out/sbb.v
