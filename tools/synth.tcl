# tools/synth.tcl -- synthesis of one level of Dunefield-DDS with gatesyn.
#
#   gatesyn tools/synth.tcl key=value ..
#
# Keys (tools/tools.mk passes them; lists are blank-separated):
#   top        the module to build (dds_channel, dds_top)
#   rtl        the file list (.f), paths from the repository's root
#   out        the folder of the results (build/LEVEL/synth)
#   netlist    the netlist's file name in out
#   libs       standard-cell Liberty, SS corner, RVT then LVT (the first sets the units)
#   macro_libs the macros' Liberty; read last
#   lefs       technology LEF first, then cell and macro LEFs (wire estimate only)
#   macros     macro cells, kept as black boxes with their Liberty
#   blackbox   modules of the RTL kept as black boxes (a hardened partition)
#   resets     the reset inputs (set_reset_inputs)
#   sdc        the functional-mode constraints
#   sdc_dir    a folder that the SDC may source from (/opt/signoff)
#   threads    the thread count (pinned, though the netlist is the same at any)
#
# The same inputs give the same netlist, byte for byte.

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: '$word' is not key=value" }
    set arg($key) $value
}
foreach key {top rtl out netlist libs sdc} {
    if {![info exists arg($key)] || $arg($key) eq ""} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {macro_libs {} lefs {} macros {} blackbox {} resets {} sdc_dir {} threads 8} {
    if {![info exists arg($key)]} { set arg($key) $default }
}

# --- the file list ----------------------------------------------------------------
# Paths in the list count from the repository's root (the current folder);
# -F lists count from their own folder.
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

# --- libraries: standard cells first (their units), the macros last ------------------
foreach lib $arg(libs) { read_liberty $lib }
foreach lib $arg(macro_libs) { read_liberty $lib }
foreach lef $arg(lefs) { read_lef $lef }

# Cells that are not to be used:
# - every SLVT cell (*_ASAP7_75t_SL): the product has no SLVT mask. The run-time
#   platform holds no SLVT view, so this only guards against a stray library.
# - flip-flops without a scan twin: DFFHQx4 and DFFLQx4 (Q output; SDFHx4 and
#   SDFLx4 give QN) and DFFASRHQNx1 (no scan flop has an asynchronous set or
#   reset). DFFHQN/DFFLQN x1-x3 swap to SDFH/SDFL x1-x3 at scan insertion.
# - the scan flops themselves (SDFH*, SDFL*): they come in by that swap.
# - the platform's own bars, *x1p*_ASAP7* and *xp*_ASAP7* (thin cells that
#   crowd the pins), so that synthesis uses what layout's repair may use.
set dont_use {
    *_ASAP7_75t_SL *SLVT*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use -quiet $dont_use

# --- sources ------------------------------------------------------------------------
set rtl_opts [list -top $arg(top)]
foreach d $rtl_incs { lappend rtl_opts -include $d }
foreach d $rtl_defs { lappend rtl_opts -define $d }
# Macros stand as their Liberty cells; a hardened partition stays a black box
# (its timing comes later from its own views). Its RTL is still read, for its ports.
foreach m [concat $arg(macros) $arg(blackbox)] { lappend rtl_opts -blackbox $m }
read_rtl {*}$rtl_opts $rtl_files

# --- design rules, before the design is linked (read_sdc links it) ----------------
# Registers keep their names and places, and constant or equal ones stay, so
# that signoff's rtl check and eqcheck pair them with the RTL; each register
# stores the value of the source, never its complement (--same-polarity).
set_register_policy keep
set_keep_registers
# -keep_macros: macros and black boxes stay, read or not, as the RTL has them.
set_design_rules -same_polarity -keep_macros
if {[llength $arg(resets)]} { set_reset_inputs $arg(resets) }

# --- constraints, then synthesis ------------------------------------------------------
if {$arg(sdc_dir) ne ""} {
    read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
    read_sdc $arg(sdc)
}
synthesize

set out $arg(out)
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -group_count 20 > $out/gatesyn_checks_max.rpt
report_estimate -path_count 20 > $out/gatesyn_estimate.rpt
write_netlist $out/$arg(netlist)
