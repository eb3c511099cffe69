foreach variable {FROZEN_DB CHECKED_DB BANNED_CELLS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL input: $variable is not set or not readable"
    puts "ECO FAIL"
    exit 1
  }
}

# banned cells and the cell that replaces each
set replacements {}
set banned_file [open $::env(BANNED_CELLS)]
foreach line [split [string trim [read $banned_file]] \n] {
  if {[llength $line] != 4} {
    puts "FAIL input: unread line in $::env(BANNED_CELLS): $line"
    puts "ECO FAIL"
    exit 1
  }
  lassign $line cell rule family replacement
  dict set replacements $cell $replacement
}
close $banned_file

# standard cells and macros of each database, without taps and fill
proc read_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells {}
  set macros {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set cells [$inst getName] [$master getName]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $macros]
}
lassign [read_cells $::env(FROZEN_DB)] frozen_cells frozen_macros
lassign [read_cells $::env(CHECKED_DB)] checked_cells checked_macros

# changes against the frozen database
set swaps {}
set resized {}
set removed {}
dict for {name master} $frozen_cells {
  if {![dict exists $checked_cells $name]} {
    lappend removed $name
    continue
  }
  set new_master [dict get $checked_cells $name]
  if {$new_master eq $master} continue
  if {[dict exists $replacements $master] && [dict get $replacements $master] eq $new_master} {
    dict incr swaps "$master $new_master"
  } else {
    lappend resized "$name ($master to $new_master)"
  }
}
set added {}
set banned {}
dict for {name master} $checked_cells {
  if {![dict exists $frozen_cells $name]} {
    lappend added $name
  }
  if {[dict exists $replacements $master]} {
    lappend banned "$name ($master)"
  }
}

set failures 0
proc result {rule passed detail} {
  global failures
  puts "[expr {$passed ? {PASS} : {FAIL}}] $rule: $detail"
  if {!$passed} {
    incr failures
  }
}

dict for {pair count} $swaps {
  puts [format "swap %s to %s: %d" {*}$pair $count]
}
set total [dict size $frozen_cells]
result banned [expr {$total > 0 && [llength $banned] == 0}] \
  [format "%d banned instances%s, limit 0" [llength $banned] \
    [expr {[llength $banned] ? ", first [lindex $banned 0]" : ""}]]

set share_limit 6.0
set changes [expr {[llength $added] + [llength $removed] + [llength $resized]}]
set share [expr {$total ? 100.0 * $changes / $total : 100.0}]
result changed_share [expr {$total > 0 && $share < $share_limit}] \
  [format "%.2f%% of %d standard cells added (%d), removed (%d) or resized (%d) beyond %d swaps, limit under %.0f%%" \
    $share $total [llength $added] [llength $removed] [llength $resized] \
    [tcl::mathop::+ 0 {*}[dict values $swaps]] $share_limit]
if {[llength $resized]} {
  puts "note: first resized [lindex $resized 0]"
}

set moved {}
dict for {name place} $frozen_macros {
  if {![dict exists $checked_macros $name] || [dict get $checked_macros $name] ne $place} {
    lappend moved $name
  }
}
result macros [expr {[dict size $frozen_macros] > 0 && [llength $moved] == 0
                     && [dict size $checked_macros] == [dict size $frozen_macros]}] \
  [format "%d of %d macros moved, changed or removed, %d in the ECO database" \
    [llength $moved] [dict size $frozen_macros] [dict size $checked_macros]]

if {$failures} {
  puts "ECO FAIL"
  exit 1
}
puts "ECO PASS"
