source flow/common.tcl
settings finish
settings eco2

# ECO 2 ON RELEASE 2.1: CONNECTIONS
# Each cell of the map is a free spare of release 2.1: its inputs leave the
# cluster's tie net for the nets of the map, its output drives a new net,
# and the moved pins go over to those nets. No cell is added, moved or
# resized. The nets whose pins changed are listed for the routing stage.
read_libraries slow
read_db $::env(ECO2_START)
set block [ord::get_db_block]
source $::env(ECO2_MAP)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "net $name is not in the database"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}

# SPARES
foreach cell $eco2_cells {
  lassign $cell name function spare distance pins
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "spare $spare of $name is not in the database"
  }
  foreach pin_net $pins {
    lassign $pin_net pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$spare has no pin $pin"
    }
    reconnect $iterm [find_net $net_name]
  }
  puts "eco2: $name ($function) on $spare, $distance um from its neighbours"
}

# MOVED PINS
foreach move $eco2_moves {
  lassign $move inst_name pin old_name new_name
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne [db_name $old_name]} {
    error "$inst_name/$pin is on [[$iterm getNet] getName], the map says $old_name"
  }
  reconnect $iterm [find_net $new_name]
  puts "eco2: $inst_name/$pin moved from $old_name to $new_name"
}

# TOUCHED NETS
# Their wiring in release 2.1 must stay below the held layers.
set handle [open $flow_dir/13_eco2_connect.nets w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          dict set layers $layer 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer in $eco2_held_layers} {
      error "touched net $name has wiring on $layer in release 2.1"
    }
  }
  puts $handle "$name [lsort [dict keys $layers]]"
}
close $handle
puts "eco2: [dict size $touched] nets touched"

write_stage 13_eco2_connect
