# ============================================================================
# scan_swap.tcl    Every register made a scan register
# ============================================================================

set out $env(LAYOUT_DIR)

read_db $out/2_pdn.odb
set_thread_count $env(LAYOUT_THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap by master name
# ----------------------------------------------------------------------------
# Each register has a scan twin of the same drive and reset, named with a
# leading s (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1). The twin has two
# more pins, so the instance is rebuilt under its own name.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$scan_master eq "NULL"} {
        error "no scan register matches [$master getName] ([$inst getName])"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict incr swapped [$scan_master getName]
}
global_connect

dict for {master count} $swapped {
    puts [format "scan swap  %-28s %6d" $master $count]
}

# ----------------------------------------------------------------------------
# Left behind
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "$plain registers are not scan registers"
}

source $env(FLOW_DIR)/checks.tcl
check_supplies

write_db $out/3_scan.odb
