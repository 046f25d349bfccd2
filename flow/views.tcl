# Chehalis-GZC hand-off views

set design chehalis_gzc
set view $::env(VIEWS_VIEW)
set folder $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]

# Pick the corner's libraries
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
switch $corner {
  slow {
    set libraries [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
    set capacitance_scale 1.12
  }
  fast {
    set libraries [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
    set capacitance_scale 0.88
  }
  typ {
    set libraries [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]
    set capacitance_scale 1.0
  }
  default {
    error "unknown corner $corner, expected slow, fast or typ"
  }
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

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  }

  netlist {
    # Leave out fill, decap and antenna cells
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $folder/$design.v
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

    # Scale capacitance to the corner
    # The platform rules are nominal. The slow corner takes 12% more and the
    # fast corner 12% less capacitance, as an allowance for interconnect spread.
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    write_spef $folder/${design}_$corner.spef
  }

  liberty {
    # Load this corner alone
    foreach library $libraries {
      read_liberty $library
    }
    if {$routed} {
      read_spef $folder/${design}_$corner.spef
    }

    # Drop the port drivers and loads
    # write_timing_model folds the SDC's set_driving_cell into every arc from an
    # input and its set_load into every output table, and the top sets both again.
    proc set_driving_cell {args} {}
    proc set_load {args} {}

    set ::clock_tree_built $routed
    read_sdc flow/constraints/func.sdc
    if {!$routed} {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
  }

  sdc {
    # Resolve the SDC at the slow corner
    # at_mean_arrival names a register clock pin as each port budget's reference,
    # and the written file holds the one picked at the slow corner.
    foreach library $libraries {
      read_liberty $library
    }
    if {$routed} {
      read_spef $folder/${design}_$corner.spef
    }
    set ::clock_tree_built $routed
    read_sdc flow/constraints/func.sdc
    write_sdc -no_timestamp $folder/${design}_func.sdc
  }

  default {
    error "unknown view $view, expected lef, netlist, pg_netlist, spef, liberty or sdc"
  }
}
