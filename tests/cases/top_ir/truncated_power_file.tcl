# expect FAIL top power
# The top's power file is cut off after a tab about halfway through, as when
# its writer is stopped in the middle of a line.
set channel [open $top_power_tsv]
set text [read $channel]
close $channel
file mkdir $::env(CHECK_WORK)
set top_power_tsv [file join $::env(CHECK_WORK) truncated_instances.tsv]
set channel [open $top_power_tsv w]
puts -nonewline $channel [string range $text 0 [string first \t $text [expr {[string length $text] / 2}]]]
close $channel
