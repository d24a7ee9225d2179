# The flow settings that the target checks (flow/lib/checks/targets.py) judge,
# read in tclsh by running the flow's own files with the database commands
# replaced by recorders. Each recorded fact is printed as one line of words.
#
#   tclsh targets_settings.tcl ROOT TILE_W TILE_H PORTS_FILE [KEY=FILE ...]
#
# ROOT: the checkout. TILE_W, TILE_H: the placed tile's die in um (the top's
# plan is computed for it, as the top's floorplan computes it from the tile's
# abstract). PORTS_FILE: the top's port names, one bit a line (the top's
# floorplan finds its pins by pattern among them). KEY=FILE: a Tcl file
# sourced right after the settings file KEY (topplan, tile_setup, top_setup,
# top_floorplan, tile_pdn, top_pdn), which may change them, and
# tile_pdn_file=FILE or top_pdn_file=FILE, read instead of that level's
# pdn.tcl; the tests plant their faults so.
#
# What is run: flow/lib/msm.tcl (which sources topplan.tcl and the other
# library files; they only define procedures and settings), both levels'
# setup.tcl, the top's floorplan procedures surat_msm::place_tiles,
# place_banks, place_queue, keepout and place_pins, and both levels'
# pdn.tcl. Nothing here opens a database.

if { [llength $argv] < 4 } {
  puts stderr "usage: tclsh targets_settings.tcl ROOT TILE_W TILE_H PORTS_FILE \[KEY=FILE ...\]"
  exit 2
}
lassign $argv root tile_w tile_h ports_file
set overrides [dict create]
foreach arg [lrange $argv 4 end] {
  set key [lindex [split $arg =] 0]
  dict lappend overrides $key [string range $arg [expr { [string length $key] + 1 }] end]
}

proc after_file { key } {
  global overrides
  if { [dict exists $overrides $key] } {
    foreach file [dict get $overrides $key] {
      uplevel #0 [list source $file]
    }
  }
}

proc emit { args } {
  puts [join $args " "]
}

set ::env(MSM_ROOT) $root
set ::env(MSM_LEVEL) surat_msm
source [file join $root flow lib msm.tcl]
after_file topplan
# The flow library stops with utl::error; here an error ends the script.
proc msm::error { args } {
  error "MSM: [join $args]"
}
proc msm::log { args } {
}

source [file join $root flow msm_tile setup.tcl]
after_file tile_setup
source [file join $root flow surat_msm setup.tcl]
after_file top_setup

# --- Settings ---------------------------------------------------------------

foreach name {utilisation window_margin pin_layer scan_enable} {
  emit set msm_tile $name [set msm_tile::$name]
}
foreach name {west_group east_group} {
  foreach pattern [set msm_tile::$name] {
    emit group msm_tile [string map {_group ""} $name] $pattern
  }
}
foreach name {keepout_size keepout_fx keepout_fy keepout_column} {
  emit set topplan $name [set msm::topplan::$name]
}
foreach level {msm_tile surat_msm} {
  dict for {clock chains} [set ${level}::scan_chains] {
    foreach chain $chains {
      emit chain $level $clock {*}$chain
    }
  }
}

# --- The top's plan for this tile ---------------------------------------------

set plan [msm::topplan::plan $tile_w $tile_h]
emit plan die [dict get $plan die_w] [dict get $plan die_h]
emit plan keepout {*}[dict get $plan keepout]
emit plan spine {*}[dict get $plan spine]
emit plan rows {*}[dict get $plan row_y]
emit plan columns {*}[dict get $plan col_x]
emit plan tile [dict get $plan tile_w] [dict get $plan tile_h]

# --- The top's floorplan, with recorders for the database commands ------------

source [file join $root flow surat_msm floorplan.tcl]
after_file top_floorplan

proc surat_msm::plan { } {
  return $::plan
}
proc surat_msm::inst { name } {
  return $name
}
proc surat_msm::place { inst x y orient } {
  emit macro $inst $x $y $orient
}
namespace eval ::odb {}
namespace eval ::ord {}
proc ::recorder_block { method args } {
  switch -- $method {
    getDbUnitsPerMicron { return 1000 }
    default { error "recorder: block method $method is not recorded" }
  }
}
proc ::recorder_tech { method args } {
  switch -- $method {
    findLayer { return [lindex $args 0] }
    default { error "recorder: tech method $method is not recorded" }
  }
}
proc msm::block { } {
  return ::recorder_block
}
proc ord::get_db_tech { } {
  return ::recorder_tech
}
proc odb::dbBlockage_create { block x0 y0 x1 y1 } {
  emit blockage [expr { $x0 / 1000.0 }] [expr { $y0 / 1000.0 }] [expr { $x1 / 1000.0 }] \
    [expr { $y1 / 1000.0 }]
}
proc odb::dbObstruction_create { block layer x0 y0 x1 y1 } {
  emit obstruction $layer [expr { $x0 / 1000.0 }] [expr { $y0 / 1000.0 }] \
    [expr { $x1 / 1000.0 }] [expr { $y1 / 1000.0 }]
}
proc msm::outline::cut_rows { x0 y0 x1 y1 } {
  emit rows_cut $x0 $y0 $x1 $y1
}

# Ports by pattern, as msm::pins::ports finds them: an exact name for a bus
# bit, else a glob pattern in bit order; a pattern that matches nothing stops.
set top_ports {}
set handle [open $ports_file]
foreach line [split [read $handle] "\n"] {
  if { [string trim $line] != "" } {
    lappend top_ports [string trim $line]
  }
}
close $handle
proc msm::pins::ports { patterns } {
  set found {}
  foreach pattern $patterns {
    if { [string first "\[" $pattern] >= 0 } {
      set match [lsearch -all -inline -exact $::top_ports $pattern]
    } else {
      set match [lsearch -all -inline -glob $::top_ports $pattern]
    }
    if { [llength $match] == 0 } {
      msm::error "no port matches $pattern"
    }
    lappend found {*}$match
  }
  return $found
}
proc msm::pins::place_row { ports edge layer from to min_pitch } {
  foreach port $ports {
    emit pin $edge $layer $port
  }
  return {}
}

surat_msm::place_tiles $plan
surat_msm::place_banks $plan
surat_msm::place_queue $plan
surat_msm::keepout $plan
surat_msm::place_pins $plan

# --- Power grids, with recorders for the grid commands --------------------------

foreach name {add_global_connection global_connect set_voltage_domain} {
  proc ::$name { args } {
  }
}
proc ::option_value { list name } {
  set index [lsearch -exact $list $name]
  if { $index < 0 } {
    return ""
  }
  return [lindex $list [expr { $index + 1 }]]
}
proc ::define_pdn_grid { args } {
  set grid [option_value $args -name]
  set kind [expr { [lsearch -exact $args -macro] >= 0 ? "macro" : "core" }]
  emit pdn $::pdn_level grid $grid $kind
  foreach layer [option_value $args -pins] {
    emit pdn $::pdn_level pins $grid $layer
  }
}
proc ::add_pdn_stripe { args } {
  emit pdn $::pdn_level stripe [option_value $args -grid] [option_value $args -layer]
}
proc ::add_pdn_connect { args } {
  emit pdn $::pdn_level connect [option_value $args -grid] {*}[option_value $args -layers]
}
foreach {level key} {msm_tile tile_pdn surat_msm top_pdn} {
  set ::pdn_level $level
  # KEY_file=FILE reads FILE instead of the level's pdn.tcl.
  if { [dict exists $overrides ${key}_file] } {
    source [lindex [dict get $overrides ${key}_file] end]
  } else {
    source [file join $root flow $level pdn.tcl]
  }
  after_file $key
}
emit end
