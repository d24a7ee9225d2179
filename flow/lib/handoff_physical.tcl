# Hand-off of a level's physical views (doc/handoff.rst): one OpenROAD session
# on the level's final database, run by ORFS's 'run' target
# (flow/lib/handoff.mk). It writes, into HANDOFF_PHYSICAL_OUT:
#
#   LEVEL.abstract.lef  write_abstract_lef -bloat_occupied_layers; for a level
#                       with HANDOFF_SUPPLY_LAYERS set (the top), the supply
#                       nets get pins first: one for each stripe of VDD and VSS
#                       on those layers, where the level above connects. The
#                       hand-off LEF is made from it by flow/lib/handoff_lef.py.
#   LEVEL.pwr.raw.v     the netlist with supply connections for LVS
#                       (write_verilog -include_pwr_gnd), every instance kept,
#                       physical-only cells too (they are in the layout); at a
#                       level with the supply pins made here, the top module
#                       gets the ports VDD and VSS. flow/lib/handoff_pwr.py
#                       carries the supplies through the submodules.
#   LEVEL.physical.json facts that the checks read: the die, the keep-out (the
#                       level's placement blockages and routing obstructions),
#                       the layers that signal wires use, the layers of the
#                       supply nets' shapes, the layers of the masters'
#                       shapes, the supply pins made here.
#
# The database is not written back.

source $::env(SCRIPTS_DIR)/load.tcl

namespace eval ::handoff {
  variable out [file normalize $::env(HANDOFF_PHYSICAL_OUT)]
  variable design $::env(DESIGN_NAME)
  variable supply_layers {}
  if { [info exists ::env(HANDOFF_SUPPLY_LAYERS)] } {
    variable supply_layers $::env(HANDOFF_SUPPLY_LAYERS)
  }
}

proc handoff::js { text } {
  return "\"[string map [list "\\" "\\\\" "\"" "\\\""] $text]\""
}

proc handoff::jlist { items } {
  return "\[[join [lmap item $items { handoff::js $item }] {, }]\]"
}

proc handoff::um { block value } {
  return [format %.4f [expr { double($value) / [$block getDbUnitsPerMicron] }]]
}

proc handoff::box_json { block box } {
  return "\[[handoff::um $block [$box xMin]], [handoff::um $block [$box yMin]],\
 [handoff::um $block [$box xMax]], [handoff::um $block [$box yMax]]\]"
}

# The routing layers that the signal nets' wires use (vias count by both
# their layers).
proc handoff::signal_layers { block } {
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $decoder begin $wire
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      set layer [$decoder getLayer]
      if { $layer ne "NULL" } {
        dict set layers [$layer getName] 1
      }
      if { $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
        dict set layers [[$via getTopLayer] getName] 1
        dict set layers [[$via getBottomLayer] getName] 1
      }
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# For each special net: {layer count ...} of its wire shapes (vias apart).
proc handoff::supply_shapes { block } {
  set result {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set counts [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          dict incr counts via
          continue
        }
        dict incr counts [[$box getTechLayer] getName]
      }
    }
    set pairs {}
    dict for { layer count } $counts {
      lappend pairs "[handoff::js $layer]: $count"
    }
    lappend result "[handoff::js [$net getName]]: {\"sig_type\": [handoff::js [$net getSigType]],\
 \"shapes\": {[join $pairs {, }]}}"
  }
  return "{[join $result {, }]}"
}

# The layers of the shapes (pins and obstructions) of each master used.
proc handoff::master_layers { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set result {}
  foreach name [lsort [dict keys $masters]] {
    set master [dict get $masters $name]
    if { ![$master isBlock] } {
      continue
    }
    set layers [dict create]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne "NULL" } {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] ne "NULL" } {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    lappend result "[handoff::js $name]: [handoff::jlist [lsort -dictionary [dict keys $layers]]]"
  }
  return "{[join $result {, }]}"
}

# Pins for the supply nets on the given layers: one for each stripe.
proc handoff::supply_pins { block layers } {
  set made {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni { POWER GROUND } } {
      continue
    }
    set name [$net getName]
    if { [$block findBTerm $name] ne "NULL" } {
      error "handoff_physical: the block already has a terminal $name"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set count [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [$box getTechLayer]
        if { [$layer getName] ni $layers || [$box getWireShapeType] ne "STRIPE" } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        dict incr count [$layer getName]
      }
    }
    foreach layer $layers {
      if { ![dict exists $count $layer] } {
        error "handoff_physical: $name has no stripe on $layer"
      }
    }
    set pairs {}
    dict for { layer n } $count {
      lappend pairs "[handoff::js $layer]: $n"
    }
    lappend made "[handoff::js $name]: {[join $pairs {, }]}"
  }
  if { [llength $made] == 0 } {
    error "handoff_physical: no supply net to make pins for"
  }
  return "{[join $made {, }]}"
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
file mkdir $::handoff::out

# Facts before any change to the database.
set blockages [lmap b [$block getBlockages] { handoff::box_json $block [$b getBBox] }]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions "{\"layer\": [handoff::js [[$box getTechLayer] getName]],\
 \"box\": [handoff::box_json $block $box]}"
}
set signal_layers [handoff::signal_layers $block]
set supply [handoff::supply_shapes $block]
set masters [handoff::master_layers $block]

set supply_pins "{}"
if { [llength $::handoff::supply_layers] > 0 } {
  set supply_pins [handoff::supply_pins $block $::handoff::supply_layers]
}

set lef [file join $::handoff::out $::handoff::design.abstract.lef]
write_abstract_lef -bloat_occupied_layers $lef
set netlist [file join $::handoff::out $::handoff::design.pwr.raw.v]
write_verilog -include_pwr_gnd $netlist

set f [open [file join $::handoff::out $::handoff::design.physical.json].tmp w]
puts $f "{\"generator\": \"flow/lib/handoff_physical.tcl\",\
 \"design\": [handoff::js $::handoff::design],\
 \"database\": [handoff::js [file normalize $::env(RESULTS_DIR)/6_final.odb]],\
 \"die\": [handoff::box_json $block [$block getDieArea]],\
 \"blockages\": \[[join $blockages {, }]\],\
 \"obstructions\": \[[join $obstructions {, }]\],\
 \"signal_wire_layers\": [handoff::jlist $signal_layers],\
 \"supply_shapes\": $supply,\
 \"block_masters\": $masters,\
 \"supply_pin_layers\": [handoff::jlist $::handoff::supply_layers],\
 \"supply_pins\": $supply_pins,\
 \"instances\": [llength [$block getInsts]]}"
close $f
file rename -force [file join $::handoff::out $::handoff::design.physical.json].tmp \
  [file join $::handoff::out $::handoff::design.physical.json]
puts "HANDOFF: $lef, $netlist written"
