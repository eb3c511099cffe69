proc fail {message} {
  puts stderr "error: $message"
  exit 1
}

foreach name {ARCS_SS_LIB ARCS_FF_LIB ARCS_DOC ARCS_RUN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
foreach name {ARCS_SS_LIB ARCS_FF_LIB ARCS_DOC} {
  if {![file isfile $::env($name)]} { fail "$name: $::env($name) is missing" }
}

# every line of a model must be a group, an attribute or a closing brace
proc read_liberty {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set groups [dict create 0 [dict create type root args {} attributes {} children {}]]
  set stack {0}
  set next 1
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> type args]} {
      set parent [lindex $stack end]
      dict set groups $next [dict create type $type args [liberty_args $args] attributes {} children {}]
      dict set groups $parent children [linsert [dict get $groups $parent children] end $next]
      lappend stack $next
      incr next
    } elseif {$line eq "\}"} {
      if {[llength $stack] < 2} { fail "$path:$number: unbalanced brace" }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> name value]} {
      dict set groups [lindex $stack end] attributes $name [string trim $value \"]
    } elseif {[regexp {^(\w+)\s*\(([^()]*)\)\s*;$} $line -> name args]} {
      dict set groups [lindex $stack end] attributes $name [liberty_args $args]
    } else {
      fail "$path:$number: cannot parse '$line'"
    }
  }
  if {[llength $stack] != 1} { fail "$path: [expr {[llength $stack] - 1}] groups left open" }
  return $groups
}

# arguments may be quoted lists of numbers, as in index_1 and values
proc liberty_args {text} {
  set items {}
  foreach {match quoted bare} [regexp -all -inline {"([^"]*)"|([^,\s"]+)} $text] {
    if {$quoted ne "" || $bare eq ""} {
      lappend items {*}[split [string map {" " ""} $quoted] ,]
    } else {
      lappend items $bare
    }
  }
  return $items
}

proc children {groups id type} {
  return [lmap child [dict get $groups $id children] {
    if {[dict get $groups $child type] ne $type} continue
    set child
  }]
}

proc attribute {groups id name} {
  set attributes [dict get $groups $id attributes]
  if {![dict exists $attributes $name]} { return "" }
  return [dict get $attributes $name]
}

proc numbers {items where} {
  foreach item $items {
    if {![string is double -strict $item]} { fail "$where: '$item' is not a number" }
  }
  return $items
}

# a table of one timing group, as a scalar or as a function of output load
proc table_value {groups timing name load where} {
  set tables [children $groups $timing $name]
  if {[llength $tables] != 1} { fail "$where: [llength $tables] $name tables, expected one" }
  set table [lindex $tables 0]
  set values [numbers [attribute $groups $table values] "$where $name"]
  set template [lindex [dict get $groups $table args] 0]
  if {$template eq "scalar"} {
    if {[llength $values] != 1} { fail "$where: scalar $name holds [llength $values] values" }
    return [lindex $values 0]
  }
  if {$load eq ""} { fail "$where: $name is a table ($template), expected a scalar" }
  if {![dict exists $::load_templates $template]} { fail "$where: $name uses $template, which is not indexed by load alone" }
  set index [attribute $groups $table index_1]
  if {$index eq ""} { set index [dict get $::load_templates $template] }
  set index [numbers $index "$where $name index_1"]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    fail "$where: $name has [llength $index] loads and [llength $values] values"
  }

  # a load outside the table is extrapolated from its nearest two loads, as the timer does
  if {$load < [lindex $index 0] || $load > [lindex $index end]} {
    dict set ::extrapolated $where 1
  }
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$load <= [lindex $index $i]} break
  }
  set low [lindex $index $i-1]
  set high [lindex $index $i]
  set fraction [expr {($load - $low) / ($high - $low)}]
  return [expr {[lindex $values $i-1] + $fraction * ([lindex $values $i] - [lindex $values $i-1])}]
}

set load 4.0

# pin groups of the table, by port, with the arcs that each of their pins must carry
set pin_groups {
  {{ig_valid ig_hdr ig_sb} constraint}
  {{eg_ready eg_credit} constraint}
  {{ig_ready ig_stop} output}
  {{eg_valid eg_hdr eg_sb eg_vc} output}
  {{ctrl_phase} output}
  {{scan_in} constraint}
  {{scan_out} output}
  {{clk} tree}
}
set arc_types {
  constraint {setup_rising hold_rising}
  output {rising_edge}
  tree {min_clock_tree_path max_clock_tree_path}
}

# worst arcs of every pin group, by corner
set results {}
set silent {}
set extrapolated {}
foreach corner {ss ff} {
  set path $::env(ARCS_[string toupper $corner]_LIB)
  set groups [read_liberty $path]

  set libraries [children $groups 0 library]
  if {[llength $libraries] != 1} { fail "$path: [llength $libraries] library groups, expected one" }
  set library [lindex $libraries 0]
  if {[attribute $groups $library time_unit] ne "1ps"} { fail "$path: time unit is not 1ps" }
  if {[attribute $groups $library capacitive_load_unit] ne {1 fF}} { fail "$path: load unit is not 1 fF" }
  set load_templates {}
  foreach template [children $groups $library lu_table_template] {
    set attributes [dict get $groups $template attributes]
    if {[dict keys $attributes] eq {variable_1 index_1} && [dict get $attributes variable_1] eq "total_output_net_capacitance"} {
      dict set load_templates [lindex [dict get $groups $template args] 0] [dict get $attributes index_1]
    }
  }
  set cells [children $groups $library cell]
  if {[llength $cells] != 1} { fail "$path: [llength $cells] cells, expected one" }
  set cell [lindex $cells 0]

  set pins {}
  foreach pin [children $groups $cell pin] { dict set pins [lindex [dict get $groups $pin args] 0] $pin }
  foreach bus [children $groups $cell bus] {
    foreach pin [children $groups $bus pin] { dict set pins [lindex [dict get $groups $pin args] 0] $pin }
  }

  foreach entry $pin_groups {
    lassign $entry ports kind
    set arcs {}
    foreach port $ports {
      set members [lmap name [dict keys $pins] {
        if {$name ne $port && !([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $port)} continue
        set name
      }]
      if {![llength $members]} { fail "$path: no pin $port" }
      foreach name $members {
        set pin [dict get $pins $name]
        set timings [children $groups $pin timing]
        if {![llength $timings]} {
          dict lappend silent $name $corner
          continue
        }
        foreach timing $timings {
          set where "$path: $name"
          set type [attribute $groups $timing timing_type]
          if {$type ni [dict get $arc_types $kind]} { fail "$where: unexpected timing type '$type'" }
          if {$kind ne "tree" && [attribute $groups $timing related_pin] ne "clk"} {
            fail "$where: $type arc is not related to clk"
          }
          switch $kind {
            constraint {
              lappend arcs $type [expr {max([table_value $groups $timing rise_constraint "" $where],
                [table_value $groups $timing fall_constraint "" $where])}]
            }
            output {
              lappend arcs $type [table_value $groups $timing cell_rise $load $where]
              lappend arcs $type [table_value $groups $timing cell_fall $load $where]
            }
            tree {
              lappend arcs $type [table_value $groups $timing cell_rise "" $where]
            }
          }
        }
      }
    }
    foreach type [dict get $arc_types $kind] {
      set values [lmap {arc value} $arcs { if {$arc ne $type} continue; set value }]
      if {![llength $values]} { fail "$path: no $type arc on [join $ports {, }]" }
      dict set results $ports $corner $type [lsort -real $values]
    }
  }
}

proc picoseconds {value} {
  return [format %.1f $value]
}

set table [list \
  ".. list-table:: Model arcs, $::env(ARCS_RUN), from ``make views`` on its database" \
  "   :header-rows: 1" \
  "   :widths: 30 30 20 20" \
  "" \
  "   * - Pins" \
  "     - Arc, worst over the pins" \
  "     - SS" \
  "     - FF"]
foreach entry $pin_groups {
  lassign $entry ports kind
  set label [join [lmap port $ports { set port "``$port``" }] ", "]
  set rows {}
  foreach corner {ss ff} {
    set arcs [dict get $results $ports $corner]
    switch $kind {
      constraint {
        dict lappend rows setup "[picoseconds [lindex [dict get $arcs setup_rising] end]] ps"
        dict lappend rows hold "[picoseconds [lindex [dict get $arcs hold_rising] end]] ps"
      }
      output {
        set values [dict get $arcs rising_edge]
        dict lappend rows "clock to output, [format %g $load] fF" \
          "[picoseconds [lindex $values 0]] to [picoseconds [lindex $values end]] ps"
      }
      tree {
        set earliest [lindex [dict get $arcs min_clock_tree_path] 0]
        set latest [lindex [dict get $arcs max_clock_tree_path] end]
        dict lappend rows "clock tree path, earliest and latest rising" \
          "[picoseconds $earliest] and [picoseconds $latest] ps"
      }
    }
  }
  dict for {arc cells} $rows {
    lappend table [string trimright "   * - $label"] "     - $arc" "     - [lindex $cells 0]" "     - [lindex $cells 1]"
    set label ""
  }
}

# pins of a group that a model leaves without any arc
set by_models {}
foreach name [lsort -dictionary [dict keys $silent]] {
  set corners [dict get $silent $name]
  dict lappend by_models [expr {[llength $corners] == 2 ? "either model" : "the [string toupper $corners] model"}] "``$name``"
}
set stretched [lsort -unique [lmap where [dict keys $extrapolated] { regsub {^.*: } $where {} }]]
if {[llength $stretched]} {
  lappend table "" "The clock-to-output tables of [llength $stretched] pins do not reach [format %g $load] fF\
    and are extrapolated from their nearest two loads."
}
dict for {models names} $by_models {
  if {[llength $names] == 1} {
    lappend table "" "[lindex $names 0] has no arc in $models."
  } else {
    lappend table "" "These pins have no arc in $models: [join $names {, }]."
  }
}

set begin ".. model arc table, generated by views/arc_table.tcl"
set end ".. end of model arc table"
set file [open $::env(ARCS_DOC)]
set text [read $file]
close $file
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0} { fail "$::env(ARCS_DOC): no line '$begin'" }
if {$last < $first} { fail "$::env(ARCS_DOC): no line '$end' after '$begin'" }
set head [string range $text 0 [expr {$first + [string length $begin] - 1}]]
set tail [string range $text $last end]
set file [open $::env(ARCS_DOC) w]
puts -nonewline $file "$head\n\n[join $table \n]\n\n$tail"
close $file
puts "model arc table written from $::env(ARCS_SS_LIB) and $::env(ARCS_FF_LIB)"
