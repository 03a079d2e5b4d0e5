# Scan chain table to simulator arguments

# Read the chain table of the placement and write each chain's length and inversion as
# plusargs. Stop on a line that does not parse, a count that disagrees or a missing chain.
lassign $argv table output chains
if {![file exists $table]} {
    puts stderr "scan_chain_args: $table missing"
    exit 1
}
set channel [open $table r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set chain ""
set line_number 0
foreach line $lines {
    incr line_number
    if {[regexp {^chain (\d+) clock (\w+) length (\d+) inverting ([01])$} $line -> index clock length inverting]} {
        if {[info exists length_of($index)]} {
            puts stderr "scan_chain_args: line $line_number: chain $index listed twice"
            exit 1
        }
        if {$inverting != $length % 2} {
            puts stderr "scan_chain_args: line $line_number: chain $index of length $length cannot have inversion $inverting"
            exit 1
        }
        set chain $index
        set length_of($index) $length
        set inverting_of($index) $inverting
        set members($index) 0
    } elseif {$chain ne "" && [regexp {^  \S+$} $line]} {
        incr members($chain)
    } else {
        puts stderr "scan_chain_args: line $line_number does not parse: $line"
        exit 1
    }
}

# Check every chain and write its arguments
set channel [open $output w]
for {set index 0} {$index < $chains} {incr index} {
    if {![info exists length_of($index)]} {
        puts stderr "scan_chain_args: chain $index missing from $table"
        exit 1
    }
    if {$members($index) != $length_of($index)} {
        puts stderr "scan_chain_args: chain $index lists $members($index) flip-flops for length $length_of($index)"
        exit 1
    }
    puts $channel "+chain_length_$index=$length_of($index) +chain_inverting_$index=$inverting_of($index)"
}
close $channel
if {[array size length_of] != $chains} {
    puts stderr "scan_chain_args: [array size length_of] chains in $table, expected $chains"
    exit 1
}
puts "scan_chain_args: $chains chains from $table"
