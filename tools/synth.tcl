# ============================================================================
# synth.tcl : synthesis of one level with gatesyn
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: '$word' is not key=value" }
    set arg($key) $value
}
foreach key {top rtl out netlist libs sdc} {
    if {![info exists arg($key)] || $arg($key) eq ""} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {macro_libs {} lefs {} macros {} blackbox {} resets {} sdc_dir {} threads 8 core_setup_uncertainty {} stages {}} {
    if {![info exists arg($key)]} { set arg($key) $default }
}

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# Paths count from the repository's root, except in -F lists, which count
# from their own folder.
proc read_filelist {path {base .}} {
    set files {}; set incs {}; set defs {}
    set f [open $path]; set text [read $f]; close $f
    set words {}
    foreach line [split $text "\n"] {
        regsub {//.*$} $line {} line
        regsub {#.*$} $line {} line
        foreach w [regexp -all -inline {\S+} $line] { lappend words $w }
    }
    for {set i 0} {$i < [llength $words]} {incr i} {
        set w [lindex $words $i]
        switch -glob -- $w {
            -f - -F {
                incr i
                set sub [lindex $words $i]
                if {$w eq "-F"} { set sub [file join [file dirname $path] $sub] }
                lassign [read_filelist $sub] f2 i2 d2
                lappend files {*}$f2; lappend incs {*}$i2; lappend defs {*}$d2
            }
            -I { incr i; lappend incs [lindex $words $i] }
            -I* { lappend incs [string range $w 2 end] }
            +incdir+* { foreach d [lrange [split $w +] 2 end] { if {$d ne ""} { lappend incs $d } } }
            -D { incr i; lappend defs [lindex $words $i] }
            -D* { lappend defs [string range $w 2 end] }
            +define+* { foreach d [lrange [split $w +] 2 end] { if {$d ne ""} { lappend defs $d } } }
            -* - +* { puts "synth.tcl: option $w of $path is passed over" }
            default { lappend files $w }
        }
    }
    return [list $files $incs $defs]
}
lassign [read_filelist $arg(rtl)] rtl_files rtl_incs rtl_defs
if {![llength $rtl_files]} { error "synth.tcl: $arg(rtl) names no source" }

set_thread_count $arg(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells go first, because the first Liberty read sets the units.
foreach lib $arg(libs) { read_liberty $lib }
foreach lib $arg(macro_libs) { read_liberty $lib }
foreach lef $arg(lefs) { read_lef $lef }

# Cells kept out
# SLVT is barred again in case a stray library is read. Scan insertion swaps
# DFFHQN and DFFLQN x1-x3 for SDFH and SDFL, so flops without a scan twin and
# the scan flops themselves are barred. The thin x1p and xp cells crowd the
# pins and are barred as in layout's repair.
set dont_use {
    *_ASAP7_75t_SL *SLVT*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use -quiet $dont_use

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set rtl_opts [list -top $arg(top)]
foreach d $rtl_incs { lappend rtl_opts -include $d }
foreach d $rtl_defs { lappend rtl_opts -define $d }
# The partition's RTL is still read for its ports, though it stays a black box.
foreach m [concat $arg(macros) $arg(blackbox)] { lappend rtl_opts -blackbox $m }
read_rtl {*}$rtl_opts $rtl_files

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Set before read_sdc, which links the design. Registers keep their names, and
# constant or duplicate ones stay, so that eqcheck and the sign-off RTL check
# can pair them with the RTL.
set_register_policy keep
set_keep_registers
# -same_polarity stops a register from holding the complement of its source.
set_design_rules -same_polarity -keep_macros
if {[llength $arg(resets)]} { set_reset_inputs $arg(resets) }

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
if {$arg(sdc_dir) ne ""} {
    read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
    read_sdc $arg(sdc)
}

# Synthesis margin
# The synthesizer stops at its own wire estimate and spends any further slack
# on area. A larger setup uncertainty on core_clk keeps room for the clock
# tree, placement and repair. The sign-off constraints keep 30 ps.
if {$arg(core_setup_uncertainty) ne ""} {
    set_clock_uncertainty -setup $arg(core_setup_uncertainty) [get_clocks core_clk]
}

# Inner stages for eqcheck
# They leave the netlist as it is. Stale files of an older run are removed
# first, because eqcheck reads the whole folder as hints.
set synth_opts {}
if {$arg(stages) ne ""} {
    file delete -force $arg(stages)
    lappend synth_opts -stages $arg(stages)
}
synthesize {*}$synth_opts

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set out $arg(out)
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -group_count 20 > $out/gatesyn_checks_max.rpt
report_estimate -path_count 20 > $out/gatesyn_estimate.rpt
write_netlist $out/$arg(netlist)
