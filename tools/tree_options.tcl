# ------------------------------------------------------------------
# tree_options.tcl    Tree builder options beyond the open flow's
# ------------------------------------------------------------------

# Slew aim of the register tree's leaves as a ratio to the libraries'
# pace (the place-and-route tool's -load_ratio, where 0.6 keeps the
# pace). An empty ratio adds no option.
proc tree_slew_options {ratio} {
    if {$ratio eq ""} {
        return {}
    }
    return [list -load_ratio $ratio]
}
