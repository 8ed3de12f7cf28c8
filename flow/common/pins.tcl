# Pins by edge, placed once the power grid stands
# Buses are placed bit by bit in order, spread evenly over a stretch of one edge. Buses that meet
# across a channel (fwd_* of a slice, fwdo_* of its neighbour, fwd_west_* and fwd_east_* of the
# ingress) use the same stretch and layer, so that their bits face each other on the same track.
# Tracks next to a supply strap of the same layer that runs to the edge are skipped.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design $::env(DESIGN_NAME)
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Ports of one bus, lowest bit first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 511 "no port $name in $::env(DESIGN_NAME)"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Ports of several buses, in the order given
proc buses {args} {
  set ports {}
  foreach name $args {
    lappend ports {*}[bus $name]
  }
  return $ports
}

# Stretches along one edge taken by supply straps of one layer, widened by a spacing
proc strap_stretches {edge layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 1.0]
  # A pin next to a strap needs the spacing to wide metal (0.072 um) beside its half width
  set clearance [ord::microns_to_dbu 0.084]
  set stretches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          north {set touches [expr {[$box yMax] >= [$die yMax] - $reach}]}
          south {set touches [expr {[$box yMin] <= [$die yMin] + $reach}]}
          east {set touches [expr {[$box xMax] >= [$die xMax] - $reach}]}
          west {set touches [expr {[$box xMin] <= [$die xMin] + $reach}]}
        }
        if {!$touches} {
          continue
        }
        if {$edge in {north south}} {
          lappend stretches [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend stretches [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $stretches
}

# Spread ports evenly over the free tracks of one edge, from low to high (in um along the edge)
proc place_edge {ports edge layer_name low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low_dbu [ord::microns_to_dbu $low]
  set high_dbu [ord::microns_to_dbu $high]
  set straps [strap_stretches $edge $layer]
  set usable {}
  foreach track $tracks {
    if {$track < $low_dbu || $track > $high_dbu} {
      continue
    }
    set free 1
    foreach stretch $straps {
      if {$track >= [lindex $stretch 0] && $track <= [lindex $stretch 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend usable $track
    }
  }

  set count [llength $ports]
  set span [expr {[llength $usable] - 1}]
  # Pins stand two tracks apart where the edge allows. The ingress's north edge, with 546 cell-bus
  # pins between the register files' straps, has 1.98 tracks a pin, so a few neighbours there
  # stand one track apart, which the spacing rules allow.
  if {$count > 1 && double($span) / ($count - 1) < 1.8} {
    utl::error FLW 512 "$count pins do not fit on $layer_name of the $edge edge between $low and $high um\
      ([llength $usable] free tracks)"
  }

  set position 0
  foreach port $ports {
    if {$count == 1} {
      set track [lindex $usable [expr {$span / 2}]]
    } else {
      set track [lindex $usable [expr {int(round(double($position) * $span / ($count - 1)))}]]
    }
    set along [ord::dbu_to_microns $track]
    switch $edge {
      north {set location [list $along [ord::dbu_to_microns [$die yMax]]]}
      south {set location [list $along [ord::dbu_to_microns [$die yMin]]]}
      east {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      west {set location [list [ord::dbu_to_microns [$die xMin]] $along]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr position
  }
}

# Forward bus stretch, the same on the slice and the ingress
set forward_low [expr {0.20 * $die_height}]
set forward_high [expr {0.98 * $die_height}]

switch $design {
  bsar_slice {
    # Ingress-facing edge (east as placed in R0) and the feedthrough to the next slice
    place_edge [buses fwd_valid fwd_head fwd_data] east M4 $forward_low $forward_high
    place_edge [buses fwdo_valid fwdo_head fwdo_data] west M4 $forward_low $forward_high

    # North edge: chain, releases, BIST and scan, in the order of the strip
    set west_half [buses scan_in cfg_in_valid cfg_in_data bist_mode bist_start cfg_clear \
                         core_rst_n slice_id]
    set east_half [buses fwd_credit rel_valid rel_client rel_count bist_done bist_fail bist_idle \
                         cfg_out_valid cfg_out_data scan_en test_mode scan_out]
    place_edge $west_half north M5 [expr {0.05 * $die_width}] [expr {0.48 * $die_width}]
    place_edge [bus core_clk] north M5 [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]
    place_edge $east_half north M5 [expr {0.52 * $die_width}] [expr {0.95 * $die_width}]

    # Shim port
    place_edge [buses grant_valid grant_client block_valid block_data] south M5 \
      [expr {0.10 * $die_width}] [expr {0.90 * $die_width}]
  }

  bsar_ingress {
    place_edge [buses fwd_west_valid fwd_west_head fwd_west_data] west M4 $forward_low $forward_high
    place_edge [buses fwd_east_valid fwd_east_head fwd_east_data] east M4 $forward_low $forward_high

    # North edge: the cell bus on M5 across the edge, the strip's signals on M3 at either end
    set west_end [buses scan_in cfg_in_valid cfg_in_data bist_mode bist_start cfg_clear core_rst_n]
    set east_end [buses fwd_credit rel_valid rel_client rel_buf bist_done bist_fail bist_idle \
                        cfg_out_valid cfg_out_data scan_en test_mode scan_out]
    place_edge [buses cell_valid cell_header cell_data core_clk] north M5 0.5 [expr {$die_width - 0.5}]
    place_edge $west_end north M3 0.5 [expr {0.12 * $die_width}]
    place_edge $east_end north M3 [expr {0.88 * $die_width}] [expr {$die_width - 0.5}]
  }

  bsar_top {
    # West edge: clocks, resets, ring, scan and BIST
    # The core clock, reset, scan and BIST pins sit at the north end, where the north channel
    # carries them along the strip; the ring stays at the south end beside its controller.
    set west_ports [buses ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready \
                          ring_rst_n ring_clk scan_in_top scan_out_top bist_start bist_done bist_fail \
                          scan_in_ingress scan_out_ingress scan_in_slice scan_out_slice scan_sel \
                          test_mode scan_en core_rst_n core_clk]
    place_edge $west_ports west M4 2.0 [expr {$die_height - 2.0}]

    # North centre, over the ingress: cells in, credits out
    # Each cell pin stands straight above the ingress pin of its net, so that the wire crosses the
    # north channel on its own track. Spread evenly over the ingress instead, 11 of the ingress's
    # cell pins had no access point at global route (DRT-0073). The credits go beside the ingress.
    set ingress [$block findInst u_ingress]
    set ingress_box [$ingress getBBox]
    set ingress_low [ord::dbu_to_microns [$ingress_box xMin]]
    set ingress_high [ord::dbu_to_microns [$ingress_box xMax]]
    foreach port [buses cell_valid cell_header cell_data] {
      set below ""
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getInst] eq $ingress} {
          set below $iterm
        }
      }
      if {$below eq ""} {
        utl::error FLW 513 "$port does not lead straight to an ingress pin"
      }
      set box [$below getBBox]
      place_pin -pin_name $port -layer M5 -force_to_die_boundary \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $die_height]
    }
    set credits [buses credit_valid credit_client credit_count credit_buf credit_init]
    set half [expr {[llength $credits] / 2}]
    place_edge [lrange $credits 0 [expr {$half - 1}]] north M5 [expr {$ingress_low - 6.0}] [expr {$ingress_low - 0.5}]
    place_edge [lrange $credits $half end] north M5 [expr {$ingress_high + 0.5}] [expr {$ingress_high + 6.0}]

    # South edge: each slice's shim port under its own quarter
    # The slices stand 5.4 um above the south edge, which leaves the ports' buffers room.
    foreach slice {0 1 2 3} {
      set box [[$block findInst u_slice$slice] getBBox]
      set low [ord::dbu_to_microns [$box xMin]]
      set high [ord::dbu_to_microns [$box xMax]]
      set ports [buses grant${slice}_valid grant${slice}_client block${slice}_valid block${slice}_data]
      if {$slice >= 2} {
        set ports [lreverse $ports]
      }
      place_edge $ports south M5 [expr {$low + 0.10 * ($high - $low)}] [expr {$high - 0.10 * ($high - $low)}]
    }

    # Partition outputs that lead nowhere
    # The forward-bus feedthrough of the outer slices (fwdo_* of slices 0 and 3) has no far slice.
    # Each such output had a net of its own pin alone, and detailed routing shorted the pin patches
    # of three of them against slice 3's edge (run T4). They are left unconnected.
    set dangling 0
    foreach net [$block getNets] {
      set iterms [$net getITerms]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength $iterms] != 1} {
        continue
      }
      set iterm [lindex $iterms 0]
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
        incr dangling
      }
    }
    puts "Pins: $dangling partition outputs that lead nowhere left unconnected"
  }
}
