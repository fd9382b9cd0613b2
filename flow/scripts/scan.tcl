proc synchronizer_flops {netlist} {
  # Yosys keeps each cell's source line, which is the only trace of the
  # synchronizer modules left in the flat netlist.
  set found {}
  set file [open $netlist]
  set text [read $file]
  close $file
  set pattern {\(\* src = "[^"]*pdc_(?:sync2|reset_sync)\.sv[^"]*" \*\)\s+\S+\s+(\S+)}
  foreach {match name} [regexp -all -inline $pattern $text] {
    dict set found [string trimleft $name "\\"] 1
  }
  return $found
}

# OpenROAD's scan replacement fails on ASAP7, so flops are swapped and
# stitched here. SDFH has only a QN output, so a chain inverts at each flop.
proc swap_scan_flops {netlist} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set skipped [synchronizer_flops $netlist]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $skipped [string map {"\\" ""} $name]]} {
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach term {CLK D QN} {
      set net [[$inst findITerm $term] getNet]
      [$scan_flop findITerm $term] connect $net
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }

  # Synchronizer stages, and any flop with an asynchronous set or reset,
  # have no place in a chain and stay plain.
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  utl::report "Scan swap: $swapped flops replaced, $left left as they were"
}

proc chain_order {flops} {
  # Columns of 6 um from west to east, walked up and down in turn, so that a
  # chain enters on the west edge and leaves on the east edge.
  set column_width [ord::microns_to_dbu 6.0]
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend located [list $column $rank [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $located]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc connect_chain {block chain flops} {
  set first_net [[$block findBTerm "w_scan_in\[$chain\]"] getNet]
  set previous $first_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output port keeps its synthesis buffer, whose input was tied low.
  set port_net [[$block findBTerm "e_scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] connect $enable
      incr scan_flops
    }
  }
  # Clock domains come from the timer, so flops behind clock gates count
  # with their root clock.
  set chained 0
  foreach clock {clk ring_clk} {
    set members($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members($clock) $inst
        incr chained
      }
    }
  }
  if {$chained != $scan_flops} {
    utl::error FLW 1 "[expr {$scan_flops - $chained}] scan flops are on neither clk nor ring_clk"
  }

  # CORE CHAINS 0 TO 6
  # Chains are cut from equal bands of height, so each one stays in its band.
  set core_chains 7
  set by_height {}
  foreach inst $members(clk) {
    lappend by_height [list [lindex [$inst getLocation] 1] [$inst getName] $inst]
  }
  set by_height [lsort -integer -index 0 [lsort -index 1 $by_height]]
  set total [llength $by_height]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band {}
    foreach entry [lrange $by_height $first $last] {
      lappend band [lindex $entry 2]
    }
    connect_chain $block $chain [chain_order $band]
    utl::report "Scan chain $chain: [llength $band] flops on clk"
  }

  # RING CHAIN 7
  connect_chain $block 7 [chain_order $members(ring_clk)]
  utl::report "Scan chain 7: [llength $members(ring_clk)] flops on ring_clk"
}
