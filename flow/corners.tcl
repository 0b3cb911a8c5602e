# tonatiuh_ibc slow and fast corners

# Read the slow and fast cell libraries into corners of their own
# The SRAM models have a typical view only, so both corners read it, and the SDC derates it.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach file $::liberty_files {
    set fast_file [string map {_SS_ _FF_} $file]
    if {![file exists $fast_file]} {
      error "no fast corner library for $file"
    }
    read_liberty -corner slow $file
    read_liberty -corner fast $fast_file
  }
  foreach file $::macro_liberty_files {
    read_liberty -corner slow $file
    read_liberty -corner fast $file
  }
}

# Read a stage database for timing at both corners
proc read_stage_corners {file} {
  read_corner_libraries
  read_db $::build_dir/$file
  prepare_design
}

# Print the worst and total negative slack for setup and hold at each corner
proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "Corner %s: setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, total %.1f ps" $corner {*}$values]
  }
}
