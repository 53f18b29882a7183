# ============================================================================
# checks.tcl    Stage checks on supplies and constraints
# ============================================================================

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

# check_setup returns 0 when it has warned
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
        error "the constraints leave endpoints or registers untimed"
    }
}
