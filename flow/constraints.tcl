# Constraints for the stages before and during the clock tree

# Read a mode's constraints less its clock transition limit, from a copy in the results folder. The limit is
# for the built tree, at every pin of it. Before the tree the clocks are ideal and the limit reaches only the
# clock gates' outputs; given to the tree builder, it becomes the builder's aim at the register clock pins
# in place of the libraries' own pace. The stages after the tree read the whole constraints, and the final
# layout is measured against the limit at every pin of the tree.
proc read_sdc_before_tree {path copy} {
    set source [open $path]
    set text [read $source]
    close $source
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
        if {[string match "set_max_transition -clock_path *" $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped != 1} {
        error "constraints: expected one clock transition limit in $path, found $dropped"
    }
    set target [open $copy w]
    puts -nonewline $target [join $kept \n]
    close $target
    read_sdc $copy
}
