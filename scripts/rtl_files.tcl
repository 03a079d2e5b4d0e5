# RTL file list

# Print the design's source files in reading order: those of design.json, else the
# packages of rtl/ followed by the other files of rtl/
if {[file exists design.json]} {
    package require json
    set channel [open design.json r]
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
