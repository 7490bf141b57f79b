# the 1.3 sources as generic gates for eqcheck (the output must end in
# .gates.v), taken as soon as the words are
# split into bits; the top and the output file come first in $argv
lassign $argv top netlist

foreach library $::env(EQUIV_LIBS) {
    read_liberty $library
}
set_thread_count $::env(EQUIV_THREADS)

# modules kept as black boxes (a unit proven in a job of its own)
if {[info exists ::env(EQUIV_BLACKBOX)]} {
    foreach module $::env(EQUIV_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top {*}[lrange $argv 2 end]

# registers keep their RTL names and values, so unchanged ones pair by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

synthesize -dump blast=$netlist -stop_after blast
