# Scan flops in place of plain flops
# Each DFFHQN becomes the SDFH of the same drive and threshold (DFFLQN becomes SDFL), keeping its
# name and nets. SE goes to scan_en. Until the chains are stitched, SI takes the flop's own QN,
# which changes no function and adds only a short loop at each flop, where D would have doubled
# every timing endpoint.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 531 "$::env(DESIGN_NAME) has no scan_en port"
}
set scan_en [$scan_en_port getNet]

set swapped 0
set kept {}
set asynchronous {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if {$scan_master eq "NULL"} {
      lappend kept $master_name
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set name [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y

    # The masters differ in their pins, so the flop is built anew under its own name
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SI] connect $output
    [$scan_flop findITerm SE] connect $scan_en
    [$scan_flop findITerm QN] connect $output
    incr swapped
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend asynchronous [$inst getName]
  } elseif {[regexp {^DFF} $master_name]} {
    lappend kept $master_name
  }
}

if {[llength $kept] > 0} {
  utl::error FLW 532 "flops without a scan twin: [lsort -unique $kept]"
}
puts "Scan swap: $swapped flops now scan flops"

# Reset synchronizers keep their flops with asynchronous clear, outside the chains
foreach name $asynchronous {
  puts "Scan swap: $name keeps its asynchronous clear and stays out of the chains"
}
