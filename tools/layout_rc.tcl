# ============================================================================
# layout_rc.tcl    Wire estimates from the kit's extraction rules
# ============================================================================

# The slow corner's rules replace the LEF's values, which left long wires
# at about two thirds of the capacitance that the rules give them.
set_extraction_rules_file $env(LAYOUT_RC_RULES)
