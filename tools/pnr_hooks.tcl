# Procedures that the layout scripts call where the router's own commands or
# options differ from OpenROAD's. flow/common.tcl sources this file.

# database objects to timing objects
proc timing_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

proc timing_net {net} {
  sta::db_to_sta_net $net
}

# routing check on a routed database, without routing
proc check_routing {report} {
  detailed_route -check_only -output_drc $report
}

# options of the router beyond OpenROAD's, by command
proc router_options {command args} {
  switch $command {
    global_placement {
      # the placement seed, so that runs repeat
      return [list -random_seed [lindex $args 0]]
    }
    repair_design {
      # ports under case analysis (scan_en, test_mode) get their buffers too
      return -case_ports
    }
    add_pdn_connect {
      # layers on which a via array keeps to the minimum strap width
      return [list -min_width_layers [lindex $args 0]]
    }
    extract_parasitics {
      # extract a database that still has router violations
      return -allow_connection_faults
    }
    write_sdf {
      # arcs that no path uses get delays too, such as the unused inputs of the clock mux
      return -compute_unused_arcs
    }
  }
  return {}
}
