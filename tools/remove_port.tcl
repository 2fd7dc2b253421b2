# Netlist copy without one output port

lassign $argv port source target
set text [read [open $source]]

# Drop the port from the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text $header_end+1 end]
set header [regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1}]
set header [regsub -all ",\\s*$port\\s*\\)" $header ")"]

# Declare it as a plain wire, so that the cells that drove it stay
set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body]
if {$count != 1} {
    puts stderr "remove_port: output $port declared $count times in $source"
    exit 1
}

# Write the copy
set out [open $target w]
puts -nonewline $out "$header$body"
close $out
puts "remove_port: $port is a wire in $target"
