set failures 0
set listed 5

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-8s %s" $name $detail]
  } else {
    puts [format "FAIL  %-8s %s" $name $detail]
    incr failures
  }
}

# Rows of equal width under a header, as a simple reStructuredText table.
proc table_text {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    set index 0
    foreach cell $row {
      set width [lindex $widths $index]
      if {[string is integer -strict $cell]} {
        lappend cells [format "%${width}s" $cell]
      } else {
        lappend cells [format "%-${width}s" $cell]
      }
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc kind_count {stage index} {
  global kind_counts
  if {[info exists kind_counts($stage,$index)]} {
    return $kind_counts($stage,$index)
  }
  return 0
}

proc group_count {stage group} {
  global cell_kinds
  set sum 0
  set index 0
  foreach rule $cell_kinds {
    if {[lindex $rule 0] eq $group} {
      incr sum [kind_count $stage $index]
    }
    incr index
  }
  return $sum
}

proc run_checks {} {
  global cell_stages cell_kinds listed kind_counts

  # STAGES UP TO THE DATABASE
  set folder [file dirname $::env(CHECK_DB)]
  set last [lsearch -exact $cell_stages [file rootname [file tail $::env(CHECK_DB)]]]
  if {$last < 0} {
    error "[file tail $::env(CHECK_DB)] is not a stage of the kind map"
  }
  set stages [lrange $cell_stages 0 $last]
  foreach rule $cell_kinds {
    if {[llength $rule] != 7 || [lindex $rule 0] ni {design physical macro partition}} {
      error "kind map line not understood: $rule"
    }
    if {[lindex $rule 3] ni $cell_stages} {
      error "kind map line names no stage database: $rule"
    }
  }

  # CLASSIFY EVERY STAGE
  # Each instance takes the stage at which its name first appears. A name
  # that leaves a stage and comes back later belongs to a new cell, which the
  # stage would misplace, so it fails.
  set first_stage [dict create]
  set last_seen [dict create]
  set totals [dict create]
  set unmatched [dict create]
  set reused {}
  set reused_count 0
  set stage_index 0
  foreach stage $stages {
    if {$stage_index > 0} {
      ord::clear
    }
    read_db [file join $folder $stage.odb]
    set block [ord::get_db_block]
    set instances [$block getInsts]
    dict set totals $stage [llength $instances]
    foreach inst $instances {
      set name [$inst getName]
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      } elseif {[dict get $last_seen $name] != $stage_index - 1} {
        incr reused_count
        if {[llength $reused] < $listed} {
          lappend reused "$name in $stage, gone after [lindex $stages [dict get $last_seen $name]]"
        }
      }
      dict set last_seen $name $stage_index
      set born [dict get $first_stage $name]
      set master [$inst getMaster]
      set master_name [$master getName]
      set lef_class [$master getType]
      set matches {}
      set index 0
      foreach rule $cell_kinds {
        lassign $rule group kind origin rule_stage class_pattern master_pattern name_pattern
        if {$rule_stage eq $born && [regexp $class_pattern $lef_class]
            && [regexp $master_pattern $master_name] && [regexp $name_pattern $name]} {
          lappend matches $index
        }
        incr index
      }
      if {[llength $matches] == 1} {
        incr kind_counts($stage,[lindex $matches 0])
      } elseif {![dict exists $unmatched $name]} {
        dict set unmatched $name "$name ($master_name, $lef_class, from $born) matches [llength $matches] kinds in $stage"
      }
    }
    incr stage_index
  }

  report kinds [expr {[dict size $unmatched] == 0}] \
    "[dict size $unmatched] instances of [llength $stages] stage databases in no kind or in several"
  foreach line [lrange [dict values $unmatched] 0 [expr {$listed - 1}]] {
    puts "      $line"
  }
  report stages [expr {$reused_count == 0}] "$reused_count instance names come back after a stage without them"
  foreach line $reused {
    puts "      $line"
  }

  # TOTALS
  set routed [lindex $stages end]
  set classified 0
  for {set index 0} {$index < [llength $cell_kinds]} {incr index} {
    incr classified [kind_count $routed $index]
  }
  set total [dict get $totals $routed]
  report total [expr {$classified == $total}] "$classified of $total instances of $routed in a kind"

  # LEVEL TABLE
  # Each kind at the end of its own stage and in the routed database.
  set design_name [[ord::get_db_block] getName]
  set rows {}
  set index 0
  foreach rule $cell_kinds {
    lassign $rule group kind origin rule_stage
    if {[lsearch -exact $stages $rule_stage] >= 0} {
      lappend rows [list $group $kind $origin $rule_stage [kind_count $rule_stage $index] [kind_count $routed $index]]
    }
    incr index
  }
  puts "\n$design_name, $routed, kinds:"
  puts [table_text [list group kind origin "first stage" "at that stage" $routed] $rows]

  set stage_rows {}
  foreach stage $stages {
    lappend stage_rows [list $stage [group_count $stage design] [group_count $stage physical] \
      [expr {[group_count $stage macro] + [group_count $stage partition]}] [dict get $totals $stage]]
  }
  puts "\n$design_name, instances by stage:"
  puts [table_text {stage design physical macros all} $stage_rows]

  if {$::failures > 0} {
    return
  }

  # COUNTS FOR THE LEVEL ABOVE
  set out [open $::env(CHECK_OUT).new w]
  puts $out [join [list design $design_name] \t]
  foreach row $stage_rows {
    puts $out [join [concat stage $row] \t]
  }
  foreach row $rows {
    puts $out [join [concat kind $row] \t]
  }
  close $out
  file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)

  if {$::env(CHECK_PARTS) eq ""} {
    return
  }

  # ENGINE
  # A hardened level's counts come in once for each of its instances here.
  set part_file [open $::env(CHECK_PARTS)]
  set part_name ""
  set part_kinds [dict create]
  set part_stages [dict create]
  foreach line [split [string trimright [read $part_file] \n] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      design {
        set part_name [lindex $fields 1]
      }
      stage {
        dict set part_stages [lindex $fields 1] [lindex $fields 2]
      }
      kind {
        if {[llength $fields] != 7} {
          error "line not understood in $::env(CHECK_PARTS): $line"
        }
        dict set part_kinds [join [lrange $fields 1 4] |] [lindex $fields 6]
      }
      default {
        error "line not understood in $::env(CHECK_PARTS): $line"
      }
    }
  }
  close $part_file
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $part_name} {
      incr copies
    }
  }
  set found [expr {$part_name ne "" && $copies > 0 && [dict size $part_kinds] > 0}]
  report parts $found "$copies instances of $part_name, whose counts come from [file tail $::env(CHECK_PARTS)]"
  if {!$found} {
    return
  }

  set engine_rows {}
  set sums [dict create]
  foreach row $rows {
    lassign $row group kind origin rule_stage created kept
    set key [join [list $group $kind $origin $rule_stage] |]
    set part [expr {[dict exists $part_kinds $key] ? [dict get $part_kinds $key] : 0}]
    dict unset part_kinds $key
    if {$group eq "partition"} {
      lappend engine_rows [list $group $kind $origin $rule_stage "" $kept ""]
      continue
    }
    set engine [expr {$kept + $copies * $part}]
    lappend engine_rows [list $group $kind $origin $rule_stage $part $kept $engine]
    foreach column {0 1 2} value [list $part $kept $engine] {
      dict set sums $group $column [expr {([dict exists $sums $group $column] ? [dict get $sums $group $column] : 0) + $value}]
    }
  }
  # Kinds that only the hardened level holds.
  dict for {key part} $part_kinds {
    lassign [split $key |] group kind origin rule_stage
    lappend engine_rows [list $group $kind $origin $rule_stage $part 0 [expr {$copies * $part}]]
    foreach column {0 1 2} value [list $part 0 [expr {$copies * $part}]] {
      dict set sums $group $column [expr {([dict exists $sums $group $column] ? [dict get $sums $group $column] : 0) + $value}]
    }
  }
  foreach group {design physical macro} label {"design cells" "physical-only cells" "SRAM macros"} {
    set values {}
    foreach column {0 1 2} {
      lappend values [expr {[dict exists $sums $group $column] ? [dict get $sums $group $column] : 0}]
    }
    lappend engine_rows [concat [list $group "all $label" "" ""] $values]
  }

  set growth_rows {}
  foreach stage $stages {
    set top_design [group_count $stage design]
    if {![dict exists $part_stages $stage]} {
      error "no $stage figures in $::env(CHECK_PARTS)"
    }
    set part_design [dict get $part_stages $stage]
    lappend growth_rows [list $stage $part_design $top_design [expr {$top_design + $copies * $part_design}]]
  }

  set table [open $::env(CHECK_TABLE).new w]
  puts $table "Cells by kind, $routed, engine = $design_name + $copies x $part_name\n"
  puts $table [table_text [list group kind origin "first stage" $part_name $design_name engine] $engine_rows]
  puts $table "\nDesign cells by stage\n"
  puts $table [table_text [list stage $part_name $design_name engine] $growth_rows]
  close $table
  file rename -force $::env(CHECK_TABLE).new $::env(CHECK_TABLE)
  puts "\ncell_breakdown: engine table in $::env(CHECK_TABLE)"
}

source [file join [file dirname [info script]] cell_kinds.tcl]
foreach variable {CHECK_PARTS CHECK_TABLE CHECK_EDIT} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "cell_breakdown: $failures failed"
exit [expr {$failures > 0}]
