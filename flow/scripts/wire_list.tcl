# Rebuilds the wires of the nets in a wire list, as top_eco1_route.py writes
# it, on the current block. Junction numbers in the list are those of the
# routing session and are mapped to the ones that the encoder returns.
proc read_wire_list {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set list [open $path]
  set nets 0
  while {[gets $list line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      net {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
          error "wire list: no net [lindex $fields 1]"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::new_dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
      }
      path {
        lassign $fields - layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $fields - junction layer type
        $encoder newPath [dict get $junctions $junction] $type
      }
      point {
        lassign $fields - junction x y extension
        if {$extension eq ""} {
          dict set junctions $junction [$encoder addPoint $x $y]
        } else {
          dict set junctions $junction [$encoder addPoint $x $y $extension]
        }
      }
      techvia {
        lassign $fields - junction name
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "wire list: no technology via $name"
        }
        dict set junctions $junction [$encoder addTechVia $via]
      }
      via {
        lassign $fields - junction name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "wire list: no via $name in the block"
        }
        dict set junctions $junction [$encoder addVia $via]
      }
      rect {
        lassign $fields - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $fields - inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $fields 1]]
      }
      end {
        $encoder end
        odb::delete_dbWireEncoder $encoder
        set wire [$net getWire]
        if {[list [$wire length] [$wire count]] ne [lrange $fields 1 2]} {
          error "wire list: [$net getName] differs from its list in length or shapes"
        }
        incr nets
      }
      default {
        error "wire list: unknown line '$line'"
      }
    }
  }
  close $list
  return $nets
}
