lassign $argv grade_dir level
source [file join $grade_dir grade.tcl]

# Slow corner only, with the level's macros last, as in synthesis.
set libs {}
foreach vt $::grade(vt) {
    lappend libs {*}$::grade(libs,slow,$vt)
}
lappend libs {*}$::grade(macro_libs,$level)
puts [join $libs "\n"]
