# Hand-off of a level's constraints (doc/handoff.rst): one OpenROAD session on
# the level's final database, run by ORFS's 'run' target (flow/lib/handoff.mk)
# with CORNERS = slow typ fast. Two steps, chosen by HANDOFF_SDC_STEP:
#
#   resolve  reads the final database and its extracted parasitics into every
#            corner, sources the project's SDC of one mode in sign-off's state
#            (MSM_SCAN_FREE and MSM_VIEW unset, the clock tree built), writes
#            the constraint state with write_sdc (HANDOFF_SDC_DUMP), and the
#            register that each port budget counts from, with the clock's
#            arrival there and the mean arrival at every corner
#            (HANDOFF_SDC_FACTS, JSON). flow/lib/handoff_sdc.py then writes the
#            hand-off SDC from the project's SDC and these facts.
#   check    reads the same database, sources the hand-off SDC and writes the
#            constraint state again (HANDOFF_SDC_DUMP); flow/lib/handoff_check.py
#            requires the two states to be equal.
#
# Settings from the environment: HANDOFF_SDC_STEP, HANDOFF_SDC (the SDC to
# source), HANDOFF_SDC_DUMP, HANDOFF_SDC_FACTS (resolve), HANDOFF_ROOT (the
# repository: the project's SDCs are sourced from there, as sign-off does).

source $::env(SCRIPTS_DIR)/load.tcl

namespace eval ::handoff {
  variable step $::env(HANDOFF_SDC_STEP)
  variable sdc [file normalize $::env(HANDOFF_SDC)]
  variable dump [file normalize $::env(HANDOFF_SDC_DUMP)]
  variable root [file normalize $::env(HANDOFF_ROOT)]
}

if { $::handoff::step ni { resolve check } } {
  error "handoff_sdc: HANDOFF_SDC_STEP is '$::handoff::step', not resolve or check"
}
if { [llength $::env(CORNERS)] < 1 } {
  error "handoff_sdc: no corners (CORNERS)"
}

proc handoff::js { text } {
  return "\"[string map [list "\\" "\\\\" "\"" "\\\""] $text]\""
}

# The clock latency of a register clock pin at each corner, midway between its
# early and late arrival, in ps: {corner ps ...}. Rising edge.
proc handoff::pin_latency { pin clock_name } {
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side { min max } {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name] } {
        continue
      }
      if { $name ne $clock_name } {
        continue
      }
      set time [expr { 1e12 * ([$path arrival] - [$clock time rise]) }]
      dict lappend found $corner $time
    }
    $paths finish
  }
  set result {}
  dict for { corner times } $found {
    set lo [tcl::mathfunc::min {*}$times]
    set hi [tcl::mathfunc::max {*}$times]
    lappend result $corner [expr { ($lo + $hi) / 2.0 }] $lo $hi
  }
  return $result
}

# The database and, for the resolve step, its parasitics in every corner (the
# port budgets count from the routed clock tree's arrivals).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::handoff::step eq "resolve" } {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if { ![file exists $spef] } {
    error "handoff_sdc: no extracted parasitics $spef"
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  # Sign-off's state: the flow's own settings unset, the tree built.
  unset -nocomplain ::env(MSM_SCAN_FREE) ::env(MSM_VIEW)
  set ::clock_tree_built 1
}

set here [pwd]
cd $::handoff::root
if { [catch { uplevel #0 [list source $::handoff::sdc] } message] } {
  cd $here
  error "handoff_sdc: $::handoff::sdc: $message"
}
cd $here

file mkdir [file dirname $::handoff::dump]
write_sdc -no_timestamp -digits 4 $::handoff::dump
puts "HANDOFF: constraint state of [file tail $::handoff::sdc] written to $::handoff::dump"

if { $::handoff::step eq "resolve" } {
  # Each 'set VARIABLE [at_mean_arrival CLOCK]' of the SDC: the register that
  # the procedure chose, its clock arrival and the clock's mean arrival.
  set f [open $::handoff::sdc]
  set text [read $f]
  close $f
  set entries {}
  foreach { all variable clock_name } [regexp -all -inline -line \
      {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [at_mean_arrival $clock_name]
    set index [lsearch -exact $words -reference_pin]
    if { $index < 0 } {
      error "handoff_sdc: at_mean_arrival $clock_name gave no reference pin ($words):\
        the clock tree is not built or not propagated"
    }
    set pin [lindex $words [expr { $index + 1 }]]
    set pin_name [get_full_name $pin]
    set corners {}
    foreach { corner mid lo hi } [handoff::pin_latency $pin $clock_name] {
      set mean [expr { 1e12 * [sta::time_ui_sta [mean_clock_arrival $clock_name $corner]] }]
      lappend corners "[handoff::js $corner]: {\"pin_ps\": [format %.2f $mid],\
 \"pin_early_ps\": [format %.2f $lo], \"pin_late_ps\": [format %.2f $hi],\
 \"mean_ps\": [format %.2f $mean]}"
    }
    if { [llength $corners] == 0 } {
      error "handoff_sdc: no arrival of $clock_name at $pin_name"
    }
    lappend entries "{\"variable\": [handoff::js $variable], \"clock\": [handoff::js $clock_name],\
 \"pin\": [handoff::js $pin_name], \"corners\": {[join $corners {, }]}}"
    puts "HANDOFF: $variable = -clock $clock_name -reference_pin $pin_name"
  }
  set f [open $::env(HANDOFF_SDC_FACTS).tmp w]
  puts $f "{\"generator\": \"flow/lib/handoff_sdc.tcl\", \"sdc\": [handoff::js $::handoff::sdc],\
 \"database\": [handoff::js [file normalize $::env(RESULTS_DIR)/6_final.odb]],\
 \"corners\": \[[join [lmap c [sta::scenes] { handoff::js $c }] {, }]\],\
 \"references\": \[[join $entries {, }]\]}"
  close $f
  file rename -force $::env(HANDOFF_SDC_FACTS).tmp $::env(HANDOFF_SDC_FACTS)
}
