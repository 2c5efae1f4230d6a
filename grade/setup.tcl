if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh grade/setup.tcl OUTPUT_DIR ?GRADE_TABLE?"
    exit 2
}
set out_dir [lindex $argv 0]
set table_file [expr {[llength $argv] == 2 ? [lindex $argv 1] : [file join [file dirname [info script]] nearline.tcl]}]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

proc read_text {path} {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Make variables of the kit's config.mk, with += and backslash continuations joined.
proc read_make_variables {path} {
    set text [string map [list "\\\n" " "] [read_text $path]]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|\+=|=)\s*(.*)$} $line -> name op value]} continue
        set value [string trim [regsub -all {\s+} $value " "]]
        if {$op eq "+=" && [dict exists $found $name]} {
            dict set found $name "[dict get $found $name] $value"
        } elseif {$op ne "?=" || ![dict exists $found $name]} {
            dict set found $name $value
        }
    }
    return $found
}

proc kit_variable {name} {
    if {![dict exists $::kit $name]} {
        fault "the kit's config.mk does not set $name"
        return ""
    }
    return [dict get $::kit $name]
}

# Header values and the tightest transition limit of a Liberty file, in ps.
proc liberty_facts {path} {
    set text [read_text $path]
    set facts [dict create path $path]
    foreach key {nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            dict set facts $key $value
        }
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        fault "[file tail $path] has no time unit of 1ps or 1ns"
        set unit ps
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set limits [regexp -all -inline {max_transition\s*:\s*([0-9.eE+]+)} $text]
    set tightest ""
    foreach {match value} $limits {
        set ps [expr {$value * $scale}]
        if {$tightest eq "" || $ps < $tightest} { set tightest $ps }
    }
    if {$tightest eq ""} {
        fault "[file tail $path] gives no transition limit"
        set tightest 0.0
    }
    dict set facts max_transition_ps $tightest
    dict set facts cells [lmap {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] { set name }]
    return $facts
}

proc value_or {facts key fallback} {
    if {[dict exists $facts $key]} {
        return [dict get $facts $key]
    }
    return $fallback
}

proc number {value what} {
    if {![string is double -strict $value]} {
        fault "$what is not a number: '$value'"
        return 0.0
    }
    return $value
}

# GRADE TABLE
# The table is read in a safe interpreter, so it can set values but run nothing.
if {![file readable $table_file]} {
    puts stderr "grade: cannot read the grade table $table_file"
    exit 1
}
set reader [interp create -safe]
if {[catch {$reader eval [read_text $table_file]; $reader eval {set grade}} grade]} {
    puts stderr "grade: $table_file: $grade"
    exit 1
}
interp delete $reader
foreach key {corner hold_corners derate uncertainty_ps max_transition_ps vt slvt_max_pct dont_use macros layers
             power_only_layers utilization_pct channel_max_um ir_drop_pct} {
    if {![dict exists $grade $key]} {
        puts stderr "grade: $table_file has no entry '$key'"
        exit 1
    }
}

# KIT
if {![info exists env(FLOW_HOME)]} {
    puts stderr "grade: FLOW_HOME is not set, so the kit cannot be found"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set config_file [file join $platform config.mk]
if {![file readable $config_file]} {
    puts stderr "grade: cannot read $config_file"
    exit 1
}
set kit [read_make_variables $config_file]
set lib_dir [file join $platform lib NLDM]

# CORNERS AND LIBRARIES
set vt_tags {LVT L RVT R SLVT SL SRAM SRAM}
set libraries {}
set cell_names {}
set kit_transition_ps {}
foreach {corner spec} [dict get $grade corner] {
    set kit_name [dict get $spec kit]
    set liberty_name [dict get $spec liberty]
    set voltage [number [dict get $spec voltage] "voltage of corner $corner"]
    set temperature [number [dict get $spec temperature] "temperature of corner $corner"]

    set kit_voltage [kit_variable ${kit_name}_VOLTAGE]
    if {$kit_voltage ne "" && abs($kit_voltage - $voltage) > 1e-6} {
        fault "corner $corner: the kit's $kit_name corner is at $kit_voltage V, not $voltage V"
    }
    set kit_temperature [string trimright [kit_variable ${kit_name}_TEMPERATURE] C]
    if {$kit_temperature ne "" && abs($kit_temperature - $temperature) > 1e-6} {
        puts "note: corner $corner: config.mk gives $kit_name at $kit_temperature C, its Liberty files at $temperature C, which timing uses"
    }

    set templates [kit_variable ${kit_name}_NLDM_LIB_FILES_T]
    if {$templates eq ""} continue
    foreach vt [dict get $grade vt] {
        if {![dict exists $vt_tags $vt]} {
            fault "threshold flavour $vt is not one of the kit's ([dict keys $vt_tags])"
            continue
        }
        foreach template $templates {
            set name [file tail [string map [list PLACEHOLDER [dict get $vt_tags $vt]] $template]]
            set path [file join $lib_dir $name]
            if {![string match "*_${liberty_name}_*" $name]} {
                fault "corner $corner: the kit's $kit_name list names $name, which is not an $liberty_name file"
            }
            if {![file readable $path]} {
                fault "corner $corner: the kit has no $name"
                continue
            }
            set facts [liberty_facts $path]
            if {![dict exists $facts nom_voltage] || abs([dict get $facts nom_voltage] - $voltage) > 1e-6} {
                fault "corner $corner: $name is characterized at [value_or $facts nom_voltage ?] V, not $voltage V"
            }
            if {![dict exists $facts nom_temperature] || abs([dict get $facts nom_temperature] - $temperature) > 1e-6} {
                fault "corner $corner: $name is characterized at [value_or $facts nom_temperature ?] C, not $temperature C"
            }
            dict lappend libraries $corner,$vt $path
            foreach cell [dict get $facts cells] { dict set cell_names $cell 1 }
            lappend kit_transition_ps [list [dict get $facts max_transition_ps] $name]
        }
    }
}
foreach key {slow fast typical} {
    if {![dict exists $grade corner $key]} {
        fault "the table has no $key corner"
    }
}
foreach corner [dict get $grade hold_corners] {
    if {![dict exists $grade corner $corner]} {
        fault "hold corner $corner is not among the table's corners"
    }
}

# MACROS
set typical_only {}
set macro_libraries {}
set slow [dict get $grade corner slow]
foreach {level names} [dict get $grade macros] {
    foreach macro $names {
        set path [file join $lib_dir $macro.lib]
        if {![file readable $path]} {
            fault "macro $macro: the kit has no Liberty view $path"
            continue
        }
        set facts [liberty_facts $path]
        dict lappend macro_libraries $level $path
        lappend kit_transition_ps [list [dict get $facts max_transition_ps] $macro.lib]
        set voltage [value_or $facts nom_voltage 0]
        set temperature [value_or $facts nom_temperature 0]
        if {abs($voltage - [dict get $slow voltage]) > 1e-6 || abs($temperature - [dict get $slow temperature]) > 1e-6} {
            if {$macro ni $typical_only} { lappend typical_only $macro }
        }
    }
}

# DERATES
# The kit sets no derate of its own, but a platform script that does would raise the floor.
set kit_derate 0.0
foreach script [glob -nocomplain -directory $platform *.tcl *.sdc openRoad/*.tcl] {
    foreach {match value} [regexp -all -inline {set_timing_derate[^\n]*?-late[^\n]*?\s(1\.[0-9]+)} [read_text $script]] {
        set kit_derate [expr {max($kit_derate, $value - 1.0)}]
    }
}
set ocv_cell [number [dict get $grade derate ocv_cell] "cell OCV derate"]
set ocv_net [number [dict get $grade derate ocv_net] "net OCV derate"]
set aging [number [dict get $grade derate aging_cell_late] "aging derate"]
set macro_ocv [number [dict get $grade derate typical_only_macro] "typical-only macro derate"]
foreach {name value} [list "cell OCV" $ocv_cell "net OCV" $ocv_net "typical-only macro" $macro_ocv] {
    if {$value < $kit_derate} {
        fault "the $name derate of [expr {$value * 100}]% is below the kit's [expr {$kit_derate * 100}]%"
    }
}
if {$aging < 0} {
    fault "the aging derate is negative"
}
if {$macro_ocv < $ocv_cell} {
    fault "typical-only macros are derated less ([expr {$macro_ocv * 100}]%) than cells ([expr {$ocv_cell * 100}]%)"
}
set cell_late [expr {(1.0 + $ocv_cell) * (1.0 + $aging)}]
set cell_early [expr {1.0 - $ocv_cell}]
set net_late [expr {1.0 + $ocv_net}]
set net_early [expr {1.0 - $ocv_net}]
set macro_late [expr {(1.0 + $macro_ocv) * (1.0 + $aging)}]
set macro_early [expr {1.0 - $macro_ocv}]

# UNCERTAINTY AND TRANSITION
set setup_uncertainty [number [dict get $grade uncertainty_ps setup] "setup uncertainty"]
set hold_uncertainty [number [dict get $grade uncertainty_ps hold] "hold uncertainty"]
if {$setup_uncertainty < 0 || $hold_uncertainty < 0} {
    fault "clock uncertainty must not be negative"
}
set data_transition [number [dict get $grade max_transition_ps data] "data transition limit"]
set clock_transition [number [dict get $grade max_transition_ps clock] "clock transition limit"]
if {![llength $kit_transition_ps]} {
    fault "no Liberty file of the kit was read, so its transition limit is unknown"
} else {
    lassign [lindex [lsort -real -index 0 $kit_transition_ps] 0] kit_limit kit_limit_file
    foreach {name value} [list data $data_transition clock $clock_transition] {
        if {$value > $kit_limit} {
            fault "the $name transition limit of $value ps is above the $kit_limit ps of $kit_limit_file"
        }
    }
}

# CELLS
set slvt_max [number [dict get $grade slvt_max_pct] "SLVT share"]
if {$slvt_max < 0 || $slvt_max > 100} {
    fault "the SLVT share of $slvt_max% is not a percentage"
}
set dont_use [kit_variable DONT_USE_CELLS]
foreach pattern [dict get $grade dont_use] {
    set matched 0
    foreach cell [dict keys $cell_names] {
        if {[string match $pattern $cell]} { set matched 1; break }
    }
    if {!$matched} {
        fault "dont_use pattern $pattern matches no cell of the kit"
    }
    lappend dont_use $pattern
}

# LAYERS
set cell_lefs {}
foreach vt [dict get $grade vt] {
    set path [string map [list {$(PLATFORM_DIR)} $platform {$(PRIMARY_VT_TAG)} [dict get $vt_tags $vt]] [kit_variable SC_LEF]]
    if {![file readable $path]} {
        fault "the kit has no cell LEF $path for $vt"
    }
    lappend cell_lefs $path
}
foreach {level names} [dict get $grade macros] {
    foreach macro $names {
        if {![file readable [file join $platform lef $macro.lef]]} {
            fault "macro $macro: the kit has no LEF view"
        }
    }
}
set tech_lef [kit_variable TECH_LEF]
set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] $tech_lef]
set routing {}
if {[file readable $tech_lef]} {
    foreach {match name} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+ROUTING} [regsub -all {\s+} [read_text $tech_lef] " "]] {
        lappend routing $name
    }
} else {
    fault "cannot read the kit's technology LEF $tech_lef"
}
set kit_min_clock [kit_variable MIN_CLK_ROUTING_LAYER]
set kit_min [kit_variable MIN_ROUTING_LAYER]
set kit_max [kit_variable MAX_ROUTING_LAYER]
set layer_rc {}
set wire_rc {}
set rc_file [file join $platform setRC.tcl]
if {[file readable $rc_file]} {
    foreach {match layer resistance capacitance} [regexp -all -inline {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} [read_text $rc_file]] {
        dict set layer_rc $layer [list $resistance $capacitance]
    }
} else {
    fault "cannot read the kit's $rc_file"
}

proc layer_index {name} {
    set index [lsearch -exact $::routing $name]
    if {$index < 0} {
        fault "layer $name is not a routing layer of the kit"
    }
    return $index
}

set power_only [dict get $grade power_only_layers]
foreach layer $power_only { layer_index $layer }
foreach {level spec} [dict get $grade layers] {
    lassign [dict get $spec signal] low high
    lassign [dict get $spec clock_trunk] trunk_low trunk_high
    if {[layer_index $high] > [layer_index $kit_max]} {
        fault "$level: signals up to $high go above the kit's top routing layer $kit_max"
    }
    if {[layer_index $low] < [layer_index $kit_min]} {
        fault "$level: signals from $low go below the kit's lowest routing layer $kit_min"
    }
    if {[layer_index $low] > [layer_index $high]} {
        fault "$level: signal layers $low to $high are out of order"
    }
    if {[layer_index $trunk_low] < [layer_index $kit_min_clock] || [layer_index $trunk_high] > [layer_index $high]} {
        fault "$level: clock trunks on $trunk_low to $trunk_high leave the kit's clock layers $kit_min_clock to $high"
    }
    foreach layer $power_only {
        if {[layer_index $layer] <= [layer_index $high]} {
            fault "$level: power-only layer $layer is open to signals up to $high"
        }
    }
    if {![dict exists $layer_rc $trunk_low]} {
        fault "$level: the kit's setRC.tcl gives no values for trunk layer $trunk_low"
    } else {
        dict set wire_rc $level [dict get $layer_rc $trunk_low]
    }
}

# FLOORPLAN AND IR
foreach {level value} [dict get $grade utilization_pct] {
    if {[number $value "utilization of $level"] <= 0 || $value > 100} {
        fault "$level: utilization of $value% is not a percentage"
    }
}
set ir [dict get $grade ir_drop_pct]
if {[dict get $ir npa_slice] + [dict get $ir npa_top] > [dict get $ir rail] + 1e-9} {
    fault "the IR drop shares of the levels add up to more than the [dict get $ir rail]% of a rail"
}

if {[llength $faults]} {
    foreach text $faults {
        puts stderr "grade: $text"
    }
    puts stderr "grade: [llength $faults] fault(s) in $table_file against the kit; nothing written"
    exit 1
}

# OUTPUTS
file mkdir $out_dir

proc write_file {name text} {
    set channel [open [file join $::out_dir $name] w]
    puts -nonewline $channel $text
    close $channel
}

proc fixed {value} {
    string trimright [string trimright [format %.6f $value] 0] .
}

set derates ""
append derates "set_timing_derate -early -cell_delay [fixed $cell_early]\n"
append derates "set_timing_derate -late -cell_delay [fixed $cell_late]\n"
append derates "set_timing_derate -early -net_delay [fixed $net_early]\n"
append derates "set_timing_derate -late -net_delay [fixed $net_late]\n"
foreach macro $typical_only {
    append derates "set_timing_derate -early -cell_delay [fixed $macro_early] \[get_lib_cells */$macro\]\n"
    append derates "set_timing_derate -late -cell_delay [fixed $macro_late] \[get_lib_cells */$macro\]\n"
}
write_file derates.sdc $derates

set tcl ""
foreach {name value} [list \
    derate_cell_late $cell_late derate_cell_early $cell_early \
    derate_net_late $net_late derate_net_early $net_early \
    derate_macro_late $macro_late derate_macro_early $macro_early \
    uncertainty_setup $setup_uncertainty uncertainty_hold $hold_uncertainty \
    max_transition_data $data_transition max_transition_clock $clock_transition \
    slvt_max_pct $slvt_max channel_max_um [dict get $grade channel_max_um]] {
    append tcl "set ::grade($name) [fixed $value]\n"
}
append tcl "set ::grade(typical_only_macros) [list $typical_only]\n"
append tcl "set ::grade(hold_corners) [list [dict get $grade hold_corners]]\n"
append tcl "set ::grade(dont_use) [list $dont_use]\n"
foreach {corner spec} [dict get $grade corner] {
    append tcl "set ::grade(corner,$corner) [list [dict get $spec liberty]]\n"
}
foreach {level spec} [dict get $grade layers] {
    append tcl "set ::grade($level,signal_layers) [list [dict get $spec signal]]\n"
    append tcl "set ::grade($level,clock_trunk_layers) [list [dict get $spec clock_trunk]]\n"
}
foreach {level value} [dict get $grade utilization_pct] {
    append tcl "set ::grade($level,utilization_pct) [fixed $value]\n"
}
foreach level {npa_slice npa_top} {
    append tcl "set ::grade($level,ir_drop_pct) [fixed [dict get $ir $level]]\n"
}
append tcl "set ::grade(power_only_layers) [list $power_only]\n"
append tcl "set ::grade(platform) [list $platform]\n"
append tcl "set ::grade(vt) [list [dict get $grade vt]]\n"
foreach corner [dict keys [dict get $grade corner]] {
    foreach vt [dict get $grade vt] {
        append tcl "set ::grade(libs,$corner,$vt) [list [dict get $libraries $corner,$vt]]\n"
    }
}
foreach {level files} $macro_libraries {
    append tcl "set ::grade(macro_libs,$level) [list $files]\n"
    set lefs [lmap path $files { file join $platform lef [file rootname [file tail $path]].lef }]
    append tcl "set ::grade(macro_lefs,$level) [list $lefs]\n"
}
append tcl "set ::grade(tech_lef) [list $tech_lef]\n"
append tcl "set ::grade(cell_lefs) [list $cell_lefs]\n"
write_file grade.tcl $tcl

foreach {level spec} [dict get $grade layers] {
    lassign [dict get $spec signal] low high
    lassign [dict get $wire_rc $level] resistance capacitance
    set text "set_routing_layers -signal $low-$high -clock $kit_min_clock-$high\n"
    append text "set_wire_rc -clock -resistance $resistance -capacitance $capacitance\n"
    write_file layers_$level.tcl $text
}

write_file dont_use.txt "[join $dont_use \n]\n"

set make ""
foreach corner [dict keys [dict get $grade corner]] {
    set all {}
    foreach vt [dict get $grade vt] {
        set files [dict get $libraries $corner,$vt]
        append make "GRADE_[string toupper $corner]_${vt}_LIB_FILES = [join $files]\n"
        lappend all {*}$files
    }
    append make "GRADE_[string toupper $corner]_LIB_FILES = [join $all]\n"
}
foreach {level files} $macro_libraries {
    append make "GRADE_[string toupper $level]_MACRO_LIB_FILES = [join $files]\n"
}
foreach {level spec} [dict get $grade layers] {
    lassign [dict get $spec signal] low high
    append make "GRADE_[string toupper $level]_MIN_ROUTING_LAYER = $low\n"
    append make "GRADE_[string toupper $level]_MAX_ROUTING_LAYER = $high\n"
    append make "GRADE_[string toupper $level]_CLOCK_TRUNK_LAYERS = [dict get $spec clock_trunk]\n"
}
append make "GRADE_DONT_USE_CELLS = [join $dont_use]\n"
write_file grade.mk $make

puts "grade: $table_file holds against the kit in $platform; written to $out_dir"
puts [format "grade: cells late %.4f early %.2f, nets late %.2f early %.2f, typical-only macros (%s) late %.4f early %.2f" \
    $cell_late $cell_early $net_late $net_early [join $typical_only ", "] $macro_late $macro_early]
puts "grade: transition $data_transition ps data and $clock_transition ps clock, against $kit_limit ps in $kit_limit_file"
