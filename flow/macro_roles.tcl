# ============================================================================
# macro_roles.tcl
# Macros of a role, in stacking order
# ============================================================================

# Patterns are matched against the instance name without the escapes of its
# brackets, so that *g_l0_bank*?[012]?* takes banks 0 to 2. Each pattern's
# macros follow those of the pattern before it, in index order. A pattern
# that matches nothing is an error.
proc role_macros {patterns macros} {
    set ordered {}
    foreach pattern $patterns {
        set found {}
        foreach inst $macros {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match $pattern $name]} {
                set index 0
                regexp {\[([0-9]+)\]} $name -> index
                lappend found [list $index $inst]
            }
        }
        if {[llength $found] == 0} {
            utl::error FLW 3 "no macro matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}
