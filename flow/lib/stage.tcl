# =============================================================================
# stage.tcl : open, save and report a stage's database
# =============================================================================

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

proc result_path {file} {
  return [file join [flow_env RESULTS_DIR] $file]
}

proc report_path {file} {
  set folder [file join [flow_env RESULTS_DIR] reports]
  file mkdir $folder
  return [file join $folder $file]
}

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Behind the clock tree the constraints propagate the clocks themselves.
proc read_timing_setup {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc [flow_env SDC_FILE]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Needs the tracks, so it follows them in the floorplan.
proc read_routing_setup {} {
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------

proc open_stage {name {tree_built 0}} {
  read_libraries
  read_db [result_path $name.odb]
  read_timing_setup $tree_built
  read_routing_setup
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  write_db [result_path $name.odb]
  write_def [result_path $name.def]
  write_verilog [result_path $name.v]
}

# Hooks hold commands of one tool alone, and stay out of the flow scripts.
proc source_hook {stage} {
  set folder [flow_env FLOW_HOOKS_DIR none]
  if {$folder eq "none"} {
    return
  }
  set script [file join $folder $stage.tcl]
  if {[file exists $script]} {
    puts "flow: hook $script"
    uplevel #0 [list source $script]
  }
}

proc source_if_present {script} {
  if {[file exists $script]} {
    puts "flow: sourcing $script"
    uplevel #0 [list source $script]
    return 1
  }
  puts "flow: $script is absent, step left out"
  return 0
}
