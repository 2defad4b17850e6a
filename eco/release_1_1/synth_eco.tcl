# ---------------------------------------------------------------------------
# synth_eco.tcl  Release 1.1 top synthesis, new registers ungated
# ---------------------------------------------------------------------------

# The project's synthesis (flow/scripts/synth.tcl) runs unchanged, except
# that registers absent from release 1.0's netlist (RELEASE_NETLIST) get no
# clock gate, since the ECO adds no clock cell. Yosys's clockgate acts on
# whole modules only and ignores a selection of cells, so the new registers
# lose their enables to dffunmap just ahead of it.

set eco_flow_scripts [file normalize [file join [file dirname [info script]] ../../flow/scripts]]

if {![info exists ::env(RELEASE_NETLIST)] || ![file readable $::env(RELEASE_NETLIST)]} {
  error "synth_eco: release 1.0's netlist (RELEASE_NETLIST) is not readable"
}

# Register names without Yosys's cell type suffix
proc eco_register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string trimleft $name \\] {} name
  return $name
}

# ---------------------------------------------------------------------------
# Release 1.0's registers
# ---------------------------------------------------------------------------

set release_registers [dict create]
set netlist [open $::env(RELEASE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(?:DFF|SDF)\S*\s+(\S+)\s*\($} $line -> name]} {
    dict set release_registers [eco_register_name $name] 1
  }
}
close $netlist
if {[dict size $release_registers] == 0} {
  error "synth_eco: no register found in $::env(RELEASE_NETLIST)"
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Registers with a public name that release 1.0 lacks. Yosys's private names
# ($auto, $procdff) are not comparable between runs, so those registers are
# gated as in the flow. Defined ahead of synth.tcl's 'yosys -import', which
# then leaves the name to this procedure.
proc clockgate {args} {
  set new {}
  set listing [tee -q -s result.string select -list t:\$_*DFF*]
  foreach entry [split [string trim $listing] "\n"] {
    set module [string range $entry 0 [expr {[string first / $entry] - 1}]]
    set name   [string range $entry [expr {[string length $module] + 1}] end]
    if {[string index $name 0] eq "\$" || [dict exists $::release_registers [eco_register_name $name]]} {
      continue
    }
    rtlil::set_attr -bool $module $name eco_new_register 1
    lappend new $name
  }

  set report [open $::env(REPORTS_DIR)/synth_eco_new_registers.txt w]
  puts $report "[llength $new] registers absent from [file tail $::env(RELEASE_NETLIST)], left ungated"
  foreach name [lsort -dictionary $new] {
    puts $report "  $name"
  }
  close $report

  if {[llength $new]} {
    dffunmap -ce-only a:eco_new_register
  }
  yosys clockgate {*}$args
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

source $eco_flow_scripts/synth.tcl

# The ECO reads the netlist cell by cell, with each cell's name
select -module $::env(DESIGN_NAME)
write_blif -top $::env(DESIGN_NAME) -cname -impltf $::env(RESULTS_DIR)/1_2_yosys.blif
select -clear
