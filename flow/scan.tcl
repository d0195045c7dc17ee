# Scan insertion on the database

# Instance name without the escapes that the database keeps before brackets
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# Whether an instance matches one of the glob patterns, by its plain name
proc matches_any {inst patterns} {
  set name [plain_name $inst]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Swap every plain flop for its scan twin of the same size and threshold,
# keeping its name and nets. The kit's DFFHQN and SDFH share D, CLK and QN.
proc swap_scan_flops {exclude enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  set skipped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    if {[matches_any $inst $exclude]} {
      incr skipped
      continue
    }
    lappend flops [list $inst $name SDFHx${size}_ASAP7_75t_$vt]
  }
  foreach flop $flops {
    lassign $flop inst name twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: no master $twin_name" }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$new findITerm $pin] connect $net }
    [$new findITerm SE] connect $enable_net
  }
  puts "scan: [llength $flops] flops swapped for scan flops, $skipped left plain"
  return [llength $flops]
}

# Scan flops of the design, as instances
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Order flops along a serpentine from south to north, in rows of this height
proc serpentine {flops row_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_height * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Free the net of an output port or a block pin from its present drivers
proc free_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}

# Stitch one chain: from the net of its scan input, through the flops in
# order, to a sink that is an output port or an input pin of a block.
proc stitch_chain {name source_net flops sink_kind sink} {
  set block [ord::get_db_block]
  set net $source_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_[$inst getName]"]
      $output connect $net
    }
  }

  # Give the sink a net of its own behind a buffer, so that the last flop's
  # functional load is not changed.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "${name}_out"]
  [$buffer findITerm A] connect $net
  if {$sink_kind eq "port"} {
    set sink_net [$sink getNet]
    if {$sink_net eq $source_net || $sink_net eq "NULL"} {
      $sink disconnect
      set sink_net [odb::dbNet_create $block "${name}_sink"]
      $sink connect $sink_net
    } else {
      free_sink $sink_net
    }
  } else {
    set sink_net [odb::dbNet_create $block "${name}_sink"]
    $sink disconnect
    $sink connect $sink_net
  }
  [$buffer findITerm Y] connect $sink_net
  puts "scan: chain $name holds [llength $flops] flops"
}

# Move a flop that must not end a chain one place earlier
proc keep_off_end {flops patterns} {
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [matches_any $last $patterns]} {
    return [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  return $flops
}
