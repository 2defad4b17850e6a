# ---------------------------------------------------------------------------
# port_registers.tcl  Registers on the timed paths of every port
# ---------------------------------------------------------------------------

# Registers on port paths, as {name {input output}} by the timer's names
#
# Each port's cone is walked, because the worst path of an output behind a
# selector names only one of its registers. A register counts where a path
# checked against the port's clock joins it to the port. Ports held by case
# analysis or false for setup (the scan ports) have no such path, and a
# set_max_delay bound (the reset inputs at the top) is not one, so these drop
# out as in the functional mode at sign-off. Macros and clock gates are left
# out.
proc port_registers {} {
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set behind [dict create]
  set ahead  [dict create]

  # Behind the inputs
  foreach port [all_inputs -no_clocks] {
    set pins {}
    foreach pin [get_fanout -from $port -endpoints_only -trace_arcs timing] {
      if {![$pin is_top_level_port] && [dict exists $registers [get_full_name [$pin instance]]]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      continue
    }
    foreach path_end [find_timing_paths -from $port -to $pins -path_delay max -group_path_count [llength $pins] \
                        -endpoint_path_count 1] {
      if {![$path_end is_path_delay]} {
        dict set behind [get_full_name [[$path_end pin] instance]] 1
      }
    }
  }

  # In front of the outputs
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -trace_arcs timing] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {![dict exists $registers $name] || [dict exists $ahead $name]} {
        continue
      }
      set path_end [lindex [find_timing_paths -from $pin -to $port -path_delay max] 0]
      if {$path_end ne "" && ![$path_end is_path_delay]} {
        dict set ahead $name 1
      }
    }
  }

  if {![dict size $behind] && ![dict size $ahead]} {
    error "port_registers: no register on a timed port path"
  }
  set found [dict create]
  foreach name [dict keys $behind] {
    dict lappend found $name input
  }
  foreach name [dict keys $ahead] {
    dict lappend found $name output
  }
  return $found
}

# One line for a report: the total, then the count on each side
proc port_register_counts {found} {
  set inputs  [llength [dict keys [dict filter $found value *input*]]]
  set outputs [llength [dict keys [dict filter $found value *output*]]]
  return [format "port registers %d (%d behind inputs, %d in front of outputs)" \
    [dict size $found] $inputs $outputs]
}
