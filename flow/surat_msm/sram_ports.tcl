# surat_msm: the register files' ports before and after the clock tree, for
# the clock plan of the SRAM clock pins (flow/surat_msm/clock.tcl,
# sram_lead_ps; Surat-MSM implementation notes, section Top, clock). Run by
# ORFS's 'run' target on a stage's database with CORNERS='slow fast'
# (make surat_msm-sram-ports; SRAM_PORTS_SOURCE, the database stem, default
# 3_place), it writes one line per register file and port to SRAM_PORTS_OUT:
#
#   macro port   the instance and the port: write (wclk: wen, waddr, wdata,
#                wmask), read (rclk: ren, raddr) or data (rdata, launched by
#                rclk)
#   setup_ss     worst setup slack at the slow corner (ps) of the paths into
#                the port's inputs, or from its read data
#   hold_ff      worst hold slack at the fast corner (ps), likewise
#   hold_ss      worst hold slack at the slow corner (ps)
#
# and, before the tree (ideal clocks), the lead that the port's clock pins
# could take: an earlier clock at the port's pins moves its inputs' setup
# slack down and their hold slack up by the same amount (at the corner where
# it is measured), and the read data's the other way.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(SRAM_PORTS_SOURCE)] ? $::env(SRAM_PORTS_SOURCE) : "3_place" }]
# 4_0_tree: the tree before the repair (flow/surat_msm/clock.tcl), with the
# clock stage's SDC.
set built [expr { $stem in {4_0_tree 4_cts 5_route 6_final} }]
if { $built } {
  set ::clock_tree_built 1
}
load_design $stem.odb [expr { $stem == "4_0_tree" ? "4_cts.sdc" : "$stem.sdc" }]
if { $built } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $built } {
  set_wire_rc -clock -layer M5
}
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/$stem.spef
  }
} else {
  estimate_parasitics -placement
}

namespace eval sram_ports {
  variable ports {
    write {wen_in waddr_in* wdata_in* wmask_in*}
    read {ren_in raddr_in*}
  }
}

# The worst path's slack (ps, the timer's units) and startpoint, to the given
# pins (to) or through them (through), or {"" ""} when none is constrained.
proc sram_ports::worst { how pins min_max scene } {
  set worst ""
  set start ""
  foreach path [find_timing_paths -$how $pins -path_delay $min_max -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
    }
  }
  return [list $worst $start]
}

proc sram_ports::fmt { value } {
  return [expr { $value == "" ? "-" : [format %.1f $value] }]
}

set out [open $::env(SRAM_PORTS_OUT) w]
puts $out "# Written by flow/surat_msm/sram_ports.tcl from $stem.odb\
 ([expr { $built ? {propagated clocks} : {ideal clocks} }]); slacks in ps"
puts $out "# then the startpoint of the worst path at each: setup_ss, hold_ff"
puts $out [format "%-22s %-6s %8s %8s %8s  %s" macro port setup_ss hold_ff hold_ss "from (setup_ss; hold_ff)"]
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst ref_name] != "fakeregfile_64x64" } {
    continue
  }
  set name [get_full_name $inst]
  set groups {}
  foreach {port patterns} $::sram_ports::ports {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $name/$pattern]
    }
    lappend groups $port to $pins
  }
  lappend groups data through [get_pins -quiet $name/rdata_out*]
  foreach {port how pins} $groups {
    set row [list]
    set starts [list]
    foreach {min_max scene} {max slow min fast min slow} {
      lassign [sram_ports::worst $how $pins $min_max $scene] slack start
      lappend row [sram_ports::fmt $slack]
      lappend starts $start
    }
    puts $out [format "%-22s %-6s %8s %8s %8s  %s; %s" $name $port {*}$row [lindex $starts 0] \
      [lindex $starts 1]]
  }
}
close $out
puts "sram_ports: $::env(SRAM_PORTS_OUT) written"
