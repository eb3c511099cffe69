foreach name {PINS_DB PINS_DOC PINS_RUN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# the one box of a pin, on the die edge that it touches
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] pin shapes, expected one" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$::die xMin]} {
    return [list west $layer $y]
  } elseif {[$box xMax] == [$::die xMax]} {
    return [list east $layer $y]
  } elseif {[$box yMin] == [$::die yMin]} {
    return [list south $layer $x]
  } elseif {[$box yMax] == [$::die yMax]} {
    return [list north $layer $x]
  }
  error "[$bterm getName] is not on the die edge"
}

# signal pins by port
set ports {}
set kinds {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
    set kind bus
  } else {
    lassign [list $name 0 scalar] port bit kind
  }
  lassign [pin_place $bterm] edge layer position
  set direction [string tolower [$bterm getIoType]]
  dict set kinds $port $kind
  dict lappend ports $port [list $bit $edge $layer $direction $position]
}

set rows {}
dict for {port bits} $ports {
  set bits [lsort -integer -index 0 $bits]
  set edges [lsort -unique [lmap bit $bits {lindex $bit 1}]]
  set layers [lsort -unique [lmap bit $bits {lindex $bit 2}]]
  set directions [lsort -unique [lmap bit $bits {lindex $bit 3}]]
  if {[llength $edges] != 1 || [llength $layers] != 1 || [llength $directions] != 1} {
    error "$port spans edges $edges, layers $layers, directions $directions"
  }
  set low [lindex $bits 0]
  set high [lindex $bits end]
  if {[dict get $kinds $port] eq "bus"} {
    set label "``$port\[[lindex $high 0]:[lindex $low 0]\]``"
  } else {
    set label "``$port``"
  }
  set first [lindex $low 4]
  set last [lindex $high 4]
  set pitch ""
  set last_text ""
  if {[llength $bits] > 1} {
    set pitch [microns [expr {abs($last - $first) / double([llength $bits] - 1)}]]
    set last_text [microns $last]
  }
  lappend rows [list $edges [expr {min($first, $last)}] $label $directions $layers [llength $bits] \
    [microns $first] $last_text $pitch]
}

set edge_order {west south east north}
set rows [lsort -command {apply {{a b} {
  set edge_a [lsearch $::edge_order [lindex $a 0]]
  set edge_b [lsearch $::edge_order [lindex $b 0]]
  if {$edge_a != $edge_b} { return [expr {$edge_a - $edge_b}] }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}}} $rows]

set pin_table [list \
  ".. list-table:: Signal pins, $::env(PINS_RUN)" \
  "   :header-rows: 1" \
  "   :widths: 26 8 8 8 8 14 14 14" \
  "" \
  "   * - Port" \
  "     - Direction" \
  "     - Edge" \
  "     - Layer" \
  "     - Bits" \
  "     - Lowest bit at (um)" \
  "     - Highest bit at (um)" \
  "     - Mean pitch (um)"]
foreach row $rows {
  lassign $row edge order label direction layer count first last pitch
  foreach cell [list $label $direction $edge $layer $count $first $last $pitch] bullet {* " " " " " " " " " " " " " "} {
    lappend pin_table [string trimright "   $bullet - $cell"]
  }
}

# supply pins, by net and layer
set supply_table [list \
  ".. list-table:: Supply pins, $::env(PINS_RUN)" \
  "   :header-rows: 1" \
  "   :widths: 10 10 14 10 12 22 22" \
  "" \
  "   * - Net" \
  "     - Layer" \
  "     - Straps" \
  "     - Count" \
  "     - Width (um)" \
  "     - Centres (um)" \
  "     - Extent (um)"]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { error "no supply pin $net" }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict lappend shapes [[$box getTechLayer] getName] $box }
  }
  if {![dict size $shapes]} { error "$net has no pin shapes" }
  foreach layer [lsort [dict keys $shapes]] {
    set boxes [dict get $shapes $layer]
    set box [lindex $boxes 0]
    set vertical [expr {[$box getDY] > [$box getDX]}]
    set centres {}
    set widths {}
    set extents {}
    foreach box $boxes {
      if {$vertical} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend widths [microns [$box getDX]]
        lappend extents "y [microns [$box yMin]] to [microns [$box yMax]]"
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend widths [microns [$box getDY]]
        lappend extents "x [microns [$box xMin]] to [microns [$box xMax]]"
      }
    }
    set centres [lsort -integer $centres]
    set widths [lsort -unique $widths]
    set extents [lsort -unique $extents]
    set axis [expr {$vertical ? "x" : "y"}]
    set placement "$axis [microns [lindex $centres 0]] to [microns [lindex $centres end]]"
    set steps [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]]
    if {[llength $steps] == 1} {
      append placement ", every [microns [lindex $steps 0]]"
    } elseif {[llength $steps] > 1} {
      append placement ", at uneven steps"
    }
    lappend supply_table "   * - $net" "     - $layer" "     - [expr {$vertical ? "vertical" : "horizontal"}]" \
      "     - [llength $boxes]" "     - [join $widths {, }]" "     - $placement" "     - [join $extents {, }]"
  }
}

# the tables replace what stands between their marker comments in the document
proc replace_between {text begin end table} {
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} { error "markers '$begin' and '$end' not found in order" }
  set head [string range $text 0 [expr {[string first \n $text $first] - 1}]]
  set tail [string range $text $last end]
  return "$head\n\n[join $table \n]\n\n$tail"
}

set file [open $::env(PINS_DOC)]
set text [read $file]
close $file
set text [replace_between $text ".. signal pin table, generated" ".. end of signal pin table" $pin_table]
set text [replace_between $text ".. supply pin table, generated" ".. end of supply pin table" $supply_table]
set file [open $::env(PINS_DOC) w]
puts -nonewline $file $text
close $file
puts "pin tables written from $::env(PINS_DB): [llength $rows] signal ports"
