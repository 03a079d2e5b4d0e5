# RTL file list

# Print the design's source files in reading order: those of design.json, or of the design
# description given, else the packages of rtl/ followed by the other files of rtl/
set description [expr {$argc ? [lindex $argv 0] : "design.json"}]
if {$argc && ![file exists $description]} {
    puts stderr "rtl_files: $description is missing"
    exit 1
}
if {[file exists $description]} {
    package require json
    set channel [open $description r]
    set design [json::json2dict [read $channel]]
    close $channel
    puts [join [dict get $design files] " "]
    exit 0
}
set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
set others {}
foreach path [lsort [glob -nocomplain rtl/*.sv]] {
    if {$path ni $packages} {
        lappend others $path
    }
}
puts [join [concat $packages $others] " "]
