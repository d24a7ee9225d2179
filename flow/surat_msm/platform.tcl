# surat_msm: ORFS's PLATFORM_TCL for the top's sessions from the clock tree
# on (given on make's command line by the project's Makefile). ORFS sources it
# in load_design before it reads the Liberty files of each corner
# (scripts/read_liberty.tcl: read_liberty -corner CORNER FILE, file by file).
#
# The tile comes as an early and a late view per corner,
# msm_tile_CORNER_early.lib and msm_tile_CORNER_late.lib (the project's
# Makefile, target msm_tile-abstract): the early one serves the earliest
# arrivals and the hold checks, the late one the latest arrivals and the
# setup checks, as OpenSTA reads them with read_liberty -min and -max. Here a
# corner's file whose name ends in _early.lib is read with -min, one ending in
# _late.lib with -max; every other file, and every file read without a corner
# (the stages before the tree, which read the tile's plain slow view), as
# before.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

namespace eval surat_msm::liberty {
  # Files read as one side of a pair, for the log.
  variable pair_reads {}
}

# ORFS may source this file more than once in a session (load_design, and the
# GUI's open.tcl): the command is wrapped once.
if { [info commands ::surat_msm::liberty::read_liberty_one] == "" } {
  rename ::read_liberty ::surat_msm::liberty::read_liberty_one
  proc ::read_liberty { args } {
    set file [lindex $args end]
    if { "-corner" in $args && "-min" ni $args && "-max" ni $args } {
      if { [string match *_early.lib $file] } {
        set args [linsert $args end-1 -min]
      } elseif { [string match *_late.lib $file] } {
        set args [linsert $args end-1 -max]
      }
      if { "-min" in $args || "-max" in $args } {
        lappend ::surat_msm::liberty::pair_reads [file tail $file]
        puts "surat_msm: [file tail $file] read with [lindex $args end-1]"
      }
    }
    uplevel 1 [list ::surat_msm::liberty::read_liberty_one {*}$args]
  }
}
