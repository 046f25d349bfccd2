# Chehalis-GZC hand-off views

set design chehalis_gzc
set view $::env(VIEWS_VIEW)
set folder $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]

source flow/views_corners.tcl
if {![dict exists $libraries $corner]} {
  error "unknown corner $corner, expected [join [dict keys $libraries] {, }]"
}

read_db $::env(VIEWS_ODB)

# Tell a routed database from a placed one
# A placed database has no clock tree and no wires, so its timing views are
# written with ideal clocks and placement estimates, and it has no SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "views: $view from $::env(VIEWS_ODB) ([expr {$routed ? "routed" : "placed"}])"

proc masters_of_type {types} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in $types} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

switch $view {
  netlist {
    # Leave out fill, decap and antenna cells
    write_verilog -remove_cells [masters_of_type {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}] $folder/$design.v
  }

  pg_netlist {
    # Keep every cell, with its supply pins
    write_verilog -include_pwr_gnd $folder/$design.pg.v
  }

  spef {
    if {!$routed} {
      error "$::env(VIEWS_ODB) has no routed net to extract"
    }

    # Extract with the platform rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

    adjust_rc -res_factor 1.0 -cc_factor [dict get $capacitance_scales $corner] -gndc_factor [dict get $capacitance_scales $corner]
    write_spef $folder/${design}_$corner.spef

    # Drop the antenna cells' pins
    # The netlist leaves the diodes out, and the kit gives them no timing view.
    puts [exec python3 flow/views_spef.py $folder/${design}_$corner.spef {*}[masters_of_type CORE_ANTENNACELL]]
  }

  liberty {
    # Load this corner alone
    foreach library [dict get $libraries $corner] {
      read_liberty $library
    }
    if {$routed} {
      read_spef $folder/${design}_$corner.spef
    }

    # Read the constraints without port drivers, loads or reference pins
    # write_timing_model folds the SDC's set_driving_cell into every arc from an
    # input and its set_load into every output table, and the top sets both again.
    source flow/views_ports.tcl
    read_port_constraints $folder/${design}_func.sdc
    if {!$routed} {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

    # Measure what the derates cost each port
    # write_timing_model writes nominal arcs. A top's derates reach the model's
    # delay arcs but not its checks, so each input check is widened by the
    # difference between this port's derated and nominal slack.
    set measured $folder/logs/${design}_$corner
    write_port_slacks $measured.derated.tsv
    foreach side {early late} {
      set_timing_derate -$side -cell_delay 1.0
      set_timing_derate -$side -net_delay 1.0
    }
    write_port_slacks $measured.nominal.tsv
    puts [exec python3 flow/views_liberty.py $folder/${design}_$corner.lib $measured.derated.tsv $measured.nominal.tsv]
  }

  sdc {
    source flow/views_sdc.tcl
  }

  default {
    error "unknown view $view, expected netlist, pg_netlist, spef, liberty or sdc"
  }
}
