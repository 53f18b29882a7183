# ============================================================================
# synth.tcl    Synthesis of one level at the slow corner
# ============================================================================

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set options {}
foreach folder $env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$env(SYNTH_FILES)

# Top-level units
# Each module that the top instantiates under a u_ name stays a module, so
# that every cell of the flat netlist begins with its unit's instance name.
proc top_units {top files} {
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*.*?\*/} $text {} text
        if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
            continue
        }
        set start [lindex $found 1]
        set body [string range $text $start [string first endmodule $text $start]]
        set units {}
        foreach {match name} [regexp -all -inline -indices {\m(u_\w+)\s*\(} $body] {
            set before [string trimright [string range $body 0 [expr {[lindex $match 0] - 1}]]]
            # Step back over a parameter list
            if {[string index $before end] eq ")"} {
                set depth 0
                for {set at [expr {[string length $before] - 1}]} {$at >= 0} {incr at -1} {
                    switch -- [string index $before $at] {
                        ")" { incr depth }
                        "(" { if {[incr depth -1] == 0} break }
                    }
                }
                set before [string trimright [string range $before 0 [expr {$at - 1}]]]
                if {[string index $before end] ne "#"} {
                    continue
                }
                set before [string trimright [string range $before 0 end-1]]
            }
            if {[regexp {(\w+)$} $before -> module]} {
                lappend units $module
            }
        }
        return [lsort -unique $units]
    }
    error "no file defines module $top"
}
set units [top_units $top $env(SYNTH_FILES)]
puts "kept units: $units"
set_keep_hierarchy {*}$units

# Registers
# Every register of the source keeps its cell, its name and its stored
# polarity, also where it is constant or equal to another, so that the
# register-by-register checks of sign-off find each one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                                     > $out/results.txt
report_cell_usage                                  > $out/cell_usage.txt
report_estimate -path_count 4                      > $out/estimate.txt
report_memories                                    > $out/memories.txt
report_check_types                                 > $out/design_rules.txt
report_checks -path_count 20 -digits 3             > $out/paths.txt
report_checks -path_count 500 -format end -digits 3 > $out/endpoints.txt

# Cells by top-level instance
# Cells of kept units carry the unit's name before a slash, flattened
# wrappers before a dot, and the rest belong to the top itself.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^([^/.]+)[/.]} $name -> unit]} {
        set unit $top
    }
    if {$unit ni $units} {
        lappend units $unit
        array set count [list $unit,cells 0 $unit,registers 0 $unit,macros 0 $unit,area 0.0]
    }
    set macro [get_property $cell is_macro]
    incr count($unit,cells)
    incr count($unit,registers) [expr {!$macro && [dict exists $registers $name]}]
    incr count($unit,macros) $macro
    if {!$macro} {
        set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    }
}

set table [open $out/instances.txt w]
set line "%-16s %8s %10s %7s %14s"
puts $table [format $line instance cells registers macros "cell area um2"]
set line "%-16s %8d %10d %7d %14.1f"
array set total {cells 0 registers 0 macros 0 area 0.0}
foreach unit [lsort $units] {
    set fields {}
    foreach field {cells registers macros area} {
        lappend fields $count($unit,$field)
        set total($field) [expr {$total($field) + $count($unit,$field)}]
    }
    puts $table [format $line $unit {*}$fields]
}
puts $table [format $line total $total(cells) $total(registers) $total(macros) $total(area)]
close $table
