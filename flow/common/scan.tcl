# ----------------------------------------------------------------------
# scan.tcl                  Scan flop swap and chain stitching
# ----------------------------------------------------------------------
# The kit's scan flop SDFHx<n> is the DFFHQNx<n> with a scan mux, and
# like it has only QN, so every chain inverts at each cell.

proc scan_swap_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped to scan flops"
  return [llength $flops]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Chains are stitched by location: one serpentine runs over the whole
# block in bands a few rows high, south to north, and is cut into chains
# of equal count. Each lockup latch stands beside its scan_out pin, so
# that only the hops to and from the block's ports are long and the latch
# drives the port over a short wire.
proc scan_stitch {chains band in_port out_port report} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set keyed {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lassign [inst_centre $inst] x y
      set row [expr {int($y / ($band * $dbu))}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  set path  [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set total [llength $path]
  set base  [expr {$total / $chains}]
  set extra [expr {$total % $chains}]

  set out [open $report w]
  set first 0
  set worst_hop 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set order [lrange $path $first [expr {$first + $length - 1}]]
    incr first $length

    # scan_in port to the first cell, then cell to cell
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set previous_inst ""
    set chain_hop 0.0
    set chain_hop_at ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      if {$previous_inst ne ""} {
        lassign [inst_centre $previous_inst] x0 y0
        lassign [inst_centre $inst] x1 y1
        set hop [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {$hop > $chain_hop} {
          set chain_hop $hop
          set chain_hop_at [format "(%.1f %.1f) to (%.1f %.1f)" \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
      }
      set previous [output_net $inst QN]
      set previous_inst $inst
    }

    # last cell to the lockup latch that drives scan_out
    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [string match DLLx* [[[$driver getInst] getMaster] getName]]} {
      set latch [$driver getInst]
      [$latch findITerm D] disconnect
    } else {
      if {$driver ne "NULL"} { $driver disconnect }
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $out_net
    }
    [$latch findITerm D] connect $previous
    set pin [[$block findBTerm "$out_port\[$chain\]"] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED

    if {$chain_hop > $worst_hop} { set worst_hop $chain_hop }
    puts $out [format "chain %2d  cells %5d  longest hop %6.1f um %s  lockup %s" \
      $chain [llength $order] $chain_hop $chain_hop_at [$latch getName]]
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  puts [format "scan: %d cells in %d chains of %d to %d, longest hop %.1f um" \
    $total $chains $base [expr {$base + ($extra > 0)}] $worst_hop]
  return $worst_hop
}
