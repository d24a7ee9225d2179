# Reads one hand-off view into a fresh OpenROAD session and reports what it
# holds (doc/handoff.rst); run by flow/lib/handoff_check.py, one session a
# file:
#
#   HANDOFF_READ_KIND=liberty HANDOFF_READ_FILE=LIB HANDOFF_READ_CELL=NAME \
#     openroad -no_splash -exit flow/lib/handoff_read.tcl
#   HANDOFF_READ_KIND=liberty_pair HANDOFF_READ_FILE=EARLY_LIB \
#     HANDOFF_READ_MAX_FILE=LATE_LIB HANDOFF_READ_CELL=NAME \
#     openroad -no_splash -exit flow/lib/handoff_read.tcl
#   HANDOFF_READ_KIND=lef HANDOFF_READ_FILE=LEF HANDOFF_READ_CELL=NAME \
#     HANDOFF_READ_TECH=TECH_LEF openroad -no_splash -exit flow/lib/handoff_read.tcl
#
# On success it prints one line 'HANDOFF-READ {...}' (JSON: pins, and for a
# Liberty file the timing arcs by role, for a LEF the size and obstruction
# layers) and exits with 0; a file that does not read, or a cell that is not
# in it, exits with 1.

namespace eval handoff_read {
  variable kind $::env(HANDOFF_READ_KIND)
  variable file $::env(HANDOFF_READ_FILE)
  variable cell_name $::env(HANDOFF_READ_CELL)
}

proc handoff_read::fail { message } {
  puts stderr "HANDOFF-READ-ERROR $message"
  exit 1
}

if { ![file readable $handoff_read::file] || [file size $handoff_read::file] == 0 } {
  handoff_read::fail "$handoff_read::file is missing or empty"
}

if { $handoff_read::kind eq "liberty" } {
  if { [catch { read_liberty $handoff_read::file } message] } {
    handoff_read::fail "read_liberty: $message"
  }
  set cells [get_lib_cells -quiet */$handoff_read::cell_name]
  if { [llength $cells] != 1 } {
    handoff_read::fail "no cell $handoff_read::cell_name in $handoff_read::file"
  }
  set cell [lindex $cells 0]
  set pins [get_lib_pins -quiet -of_objects $cell]
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  if { [dict size $roles] == 0 } {
    handoff_read::fail "$handoff_read::cell_name has no timing arc"
  }
  set role_json {}
  dict for { role count } $roles {
    lappend role_json "\"$role\": $count"
  }
  puts "HANDOFF-READ {\"kind\": \"liberty\", \"cell\": \"$handoff_read::cell_name\",\
 \"pins\": [llength $pins], \"arcs\": {[join $role_json {, }]}}"
} elseif { $handoff_read::kind eq "liberty_pair" } {
  # An early and a late view, as the level above reads them: the early one
  # with -min, the late one (HANDOFF_READ_MAX_FILE) with -max.
  set max_file $::env(HANDOFF_READ_MAX_FILE)
  if { ![file readable $max_file] || [file size $max_file] == 0 } {
    handoff_read::fail "$max_file is missing or empty"
  }
  if { [catch { read_liberty -min $handoff_read::file } message] } {
    handoff_read::fail "read_liberty -min: $message"
  }
  if { [catch { read_liberty -max $max_file } message] } {
    handoff_read::fail "read_liberty -max: $message"
  }
  set libraries {}
  foreach cell [get_lib_cells -quiet */$handoff_read::cell_name] {
    lappend libraries [get_name [$cell liberty_library]]
  }
  set libraries [lsort -unique $libraries]
  if { [llength $libraries] != 2 } {
    handoff_read::fail "cell $handoff_read::cell_name in [llength $libraries] libraries ($libraries), expected 2"
  }
  puts "HANDOFF-READ {\"kind\": \"liberty_pair\", \"cell\": \"$handoff_read::cell_name\",\
 \"libraries\": \[[join [lmap l $libraries { format {"%s"} $l }] {, }]\], \"min_max\": \"yes\"}"
} elseif { $handoff_read::kind eq "lef" } {
  if { [catch { read_lef $::env(HANDOFF_READ_TECH) } message] } {
    handoff_read::fail "read_lef of the technology: $message"
  }
  if { [catch { read_lef $handoff_read::file } message] } {
    handoff_read::fail "read_lef: $message"
  }
  set master "NULL"
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $handoff_read::cell_name]
    if { $found ne "NULL" } {
      set master $found
    }
  }
  if { $master eq "NULL" } {
    handoff_read::fail "no macro $handoff_read::cell_name in $handoff_read::file"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  set supply 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      incr supply
    }
  }
  puts "HANDOFF-READ {\"kind\": \"lef\", \"cell\": \"$handoff_read::cell_name\",\
 \"pins\": [llength [$master getMTerms]], \"supply_pins\": $supply,\
 \"width_um\": [expr { double([$master getWidth]) / $units }],\
 \"height_um\": [expr { double([$master getHeight]) / $units }],\
 \"obstruction_layers\": \[[join [lmap l [dict keys $layers] { format {"%s"} $l }] {, }]\]}"
} else {
  handoff_read::fail "HANDOFF_READ_KIND is '$handoff_read::kind', not liberty or lef"
}
