set top_path [expr {[info exists env(TOP_DB)] ? $env(TOP_DB) : "build/pdc_cache_eco1/final.odb"}]
set slice_path [expr {[info exists env(SLICE_DB)] ? $env(SLICE_DB) : "build/pdc_slice/final.odb"}]
set table_path [expr {[info exists env(BUS_LAYERS)] ? $env(BUS_LAYERS) : "doc/bus_layers.rst"}]

foreach path [list $top_path $slice_path] {
  if {![file exists $path]} {
    puts stderr "bus_layers: no routed database at $path"
    exit 1
  }
}

# WIRE WALKING
# A repeater is any cell with one signal input and one signal output, so
# buffers, inverters, delay cells and the tree's clock buffers all count.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_iterm {inst io} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    if {[$iterm getIoType] eq $io} {
      return $iterm
    }
  }
  return NULL
}

# From a net back to its source, through repeaters.
proc upstream {net} {
  set nets [list $net]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [repeater [$driver getInst]]} {
    set input [signal_iterm [$driver getInst] INPUT]
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set driver [$net getFirstOutput]
  }
  return $nets
}

# From a net to every sink it reaches, through repeaters.
proc downstream {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![repeater [$iterm getInst]]} {
        continue
      }
      set output [signal_iterm [$iterm getInst] OUTPUT]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Routed length of one net by layer, in database units.
proc layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $length
      }
      set last $point
    }
  }
  return $lengths
}

# TABLE ROWS
set rows {}
set layers_seen [dict create]

proc stretch {bus name nets} {
  global rows layers_seen block
  set unique [lsort -unique $nets]
  set total [dict create]
  foreach net $unique {
    dict for {layer length} [layer_lengths $net] {
      dict incr total $layer $length
      dict set layers_seen $layer 1
    }
  }
  set units [$block getDefUnits]
  lappend rows [list $bus $name [llength $unique] $total $units]
}

# Nets on one pin group of an instance, walked up or down from the pin.
proc group_nets {inst pattern direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend nets {*}[$direction [$iterm getNet]]
  }
  return $nets
}

proc port_nets {pattern direction} {
  global block
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend nets {*}[$direction [$bterm getNet]]
  }
  return $nets
}

# Signal pins grouped by bus, edge and layer, with their span in y.
proc port_groups {block} {
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$die xMin] + $units} {
          set edge west
        } elseif {$x >= [$die xMax] - $units} {
          set edge east
        } elseif {$y <= [$die yMin] + $units} {
          set edge south
        } else {
          set edge north
        }
        regsub {\[.*} [$bterm getName] {} group
        set key [list $group $edge [[$box getTechLayer] getName]]
        if {![dict exists $groups $key]} {
          dict set groups $key [list 0 $y $y]
        }
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $y)}] [expr {max($high, $y)}]]
      }
    }
  }
  set rows {}
  dict for {key value} $groups {
    lassign $value count low high
    lappend rows [list {*}$key $count [expr {double($low) / $units}] [expr {double($high) / $units}]]
  }
  return [lsort -real -decreasing -index 5 $rows]
}

# TOP LEVEL
set top [odb::dbDatabase_create]
odb::read_db $top $top_path
set block [[$top getChip] getBlock]
set top_die [$block getDieArea]
# Slices from west to east
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdc_slice"} {
    lappend placed [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $placed] != 4} {
  puts stderr "bus_layers: expected four pdc_slice instances, found [llength $placed]"
  exit 1
}
set slices [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
set names [lmap inst $slices {$inst getName}]
set last [lindex $slices end]

foreach {bus pins} {
  "request lane A" w_req_a*
  "request lane B" w_req_b*
  "register ring" w_ring_[vd]*
  "scan chains" w_scan_in*
} {
  foreach index {0 1 2 3} {
    set from [expr {$index == 0 ? "top" : [lindex $names [expr {$index - 1}]]}]
    stretch $bus "$from to [lindex $names $index]" [group_nets [lindex $slices $index] $pins upstream]
  }
}

foreach {bus pins} {
  "response lane A" w_rsp_a*
  "response lane B" w_rsp_b*
} {
  foreach index {3 2 1 0} {
    set to [expr {$index == 0 ? "top" : [lindex $names [expr {$index - 1}]]}]
    stretch $bus "[lindex $names $index] to $to" [group_nets [lindex $slices $index] $pins downstream]
  }
}

set last_name [lindex $names end]
stretch "response lanes" "$last_name east tie-offs" [group_nets $last e_rsp_* upstream]
stretch "returns from $last_name" "register ring to top" [group_nets $last e_ring_* downstream]
stretch "returns from $last_name" "scan chains to top" [group_nets $last e_scan_out* downstream]

foreach {bus pins} {
  "clk branches" clk
  "ring_clk branches" ring_clk
  "core reset" w_rst_n
  "ring reset" w_ring_rst_n
} {
  foreach index {0 1 2 3} {
    stretch $bus "port to [lindex $names $index]" [group_nets [lindex $slices $index] $pins upstream]
  }
}

set top_rows $rows
set top_layers $layers_seen

set top_ports [port_groups $block]
set top_units [$block getDefUnits]

# SLICE
set slice [odb::dbDatabase_create]
odb::read_db $slice $slice_path
set block [[$slice getChip] getBlock]
set slice_die [$block getDieArea]
set rows {}
set layers_seen [dict create]

foreach {bus west east} {
  "request lane A" w_req_a* e_req_a*
  "request lane B" w_req_b* e_req_b*
  "register ring" w_ring_[vd]* e_ring_*
  "scan chains" w_scan_in* e_scan_out*
} {
  stretch $bus "from west pins" [port_nets $west downstream]
  stretch $bus "to east pins" [port_nets $east upstream]
}

foreach {bus west east} {
  "response lane A" w_rsp_a* e_rsp_a*
  "response lane B" w_rsp_b* e_rsp_b*
} {
  stretch $bus "from east pins" [port_nets $east downstream]
  stretch $bus "to west pins" [port_nets $west upstream]
}

stretch "clk tree" "pin to every sink" [port_nets clk downstream]
stretch "ring_clk tree" "pin to every sink" [port_nets ring_clk downstream]
stretch "core reset" "from the pin" [port_nets w_rst_n downstream]
stretch "ring reset" "from the pin" [port_nets w_ring_rst_n downstream]

set slice_rows $rows
set slice_layers $layers_seen
set slice_ports [port_groups $block]

# PRINT
proc rst_table {out rows layers} {
  set header [list Bus Stretch Nets "Wire (um)" {*}$layers]
  set lines {}
  foreach row $rows {
    lassign $row bus name count lengths units
    set sum 0
    dict for {layer length} $lengths {
      incr sum $length
    }
    set cells [list $bus $name $count [format %.1f [expr {double($sum) / $units}]]]
    foreach layer $layers {
      if {$sum == 0 || ![dict exists $lengths $layer]} {
        lappend cells ""
      } else {
        lappend cells [format %.0f [expr {100.0 * [dict get $lengths $layer] / $sum}]]
      }
    }
    lappend lines $cells
  }
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach cells $lines {
    set index 0
    foreach cell $cells {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $out $rule
  puts $out [join [lmap column $header width $widths {format %-*s $width $column}] "  "]
  puts $out $rule
  foreach cells $lines {
    puts $out [string trimright [join [lmap cell $cells width $widths {format %-*s $width $cell}] "  "]]
  }
  puts $out $rule
}

proc outline {die units} {
  format "%.2f x %.2f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]
}

proc layer_order {seen} {
  lsort -dictionary [dict keys $seen]
}

proc port_table {out rows} {
  set rule "==============  =====  =====  ====  ================"
  puts $out $rule
  puts $out "Pins            Edge   Layer  Bits  y (um)"
  puts $out $rule
  foreach row $rows {
    lassign $row group edge layer count low high
    puts $out [format "%-14s  %-5s  %-5s  %-4s  %.1f to %.1f" $group $edge $layer $count $low $high]
  }
  puts $out $rule
}

# OpenROAD writes its banner to stdout, so the table goes to its own file.
set out [open $table_path w]
puts $out ".. Generated by scripts/bus_layers.tcl (make bus-layers) from the routed"
puts $out "   databases of both levels. Do not edit by hand."
puts $out ""
puts $out "Top level, [outline $top_die $top_units]. Each layer column gives that layer's"
puts $out "share of the stretch's routed wire, in percent, and 0 marks a share"
puts $out "under half a percent."
puts $out ""
rst_table $out $top_rows [layer_order $top_layers]
puts $out ""
puts $out "Slice, [outline $slice_die [$block getDefUnits]]."
puts $out ""
rst_table $out $slice_rows [layer_order $slice_layers]
puts $out ""
puts $out "Signal pins of the top, by edge and layer."
puts $out ""
port_table $out $top_ports
puts $out ""
puts $out "Signal pins of the slice, by edge and layer."
puts $out ""
port_table $out $slice_ports
close $out
puts "bus_layers: wrote $table_path"
