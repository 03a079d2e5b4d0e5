# Cell models for every threshold voltage

# Write the kit's RVT models as they are, then a renamed copy of each module for the LVT and
# SLVT cells. The primitives stay in the RVT copy only, since their names carry no flavor.
# Modules named in the skip list come from the project's own models instead.
lassign $argv output skip_list
set model_files [lrange $argv 2 end]
if {[llength $model_files] == 0} {
    puts stderr "cell_models: no kit model files given"
    exit 1
}

set channel [open $output w]
set copies {}
foreach path $model_files {
    set source [open $path r]
    set text [read $source]
    close $source

    # Keep the RVT text, less the skipped modules
    set kept {}
    set skipping 0
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> name] && $name in $skip_list} {
            set skipping 1
        }
        if {!$skipping} {
            lappend kept $line
        }
        if {$skipping && [regexp {^\s*endmodule} $line]} {
            set skipping 0
        }
    }
    puts $channel [join $kept \n]

    # Collect each module for the other flavors
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\w+)_ASAP7_75t_R\M} $line -> name]} {
            set body {}
        }
        if {$name ne ""} {
            lappend body $line
        }
        if {$name ne "" && [regexp {^\s*endmodule} $line]} {
            lappend copies $name [join $body \n]
            set name ""
        }
    }
}

# Rename the copies
set count 0
foreach flavor {L SL} {
    foreach {name whole} $copies {
        if {"${name}_ASAP7_75t_$flavor" in $skip_list} {
            continue
        }
        puts $channel [regsub {_ASAP7_75t_R\M} $whole "_ASAP7_75t_$flavor"]
        incr count
    }
}
close $channel
puts "cell_models: [expr {[llength $copies] / 2}] RVT modules, $count renamed copies in $output"
