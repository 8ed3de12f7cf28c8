# Power grid
# A partition's grid runs from the M1 and M2 rails up to M6 straps, which are its power pins. The
# top reaches them with M7 straps and carries the bump mesh on M8 and M9.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set design $::env(DESIGN_NAME)

# Memory masters of this level
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}

if {$design ne "bsar_top"} {
  # Partition
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(BSAR_M5_OFFSET)
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Memories
  # Their supply pins are M4 bars across the whole macro, reached from the M5 straps above.
  set register_files [lsearch -all -inline -glob $memories fakeregfile_*]
  set other_memories [lsearch -all -inline -not -glob $memories fakeregfile_*]
  if {[llength $other_memories] > 0} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $other_memories \
      -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    add_pdn_connect -grid memories -layers {M4 M5}
  }

  # Register files
  # A register file draws about 6 mW on an 8.4 um width, which the core grid reaches with a single
  # M5 strap: the ingress dropped 1.6% there. Wide M5 straps at 1.8 um over them bring that to about
  # 0.3%. They reach the north edge above the top row, so pins.tcl leaves their tracks out.
  # The register files have no layout, so the M4 of each M4-M5 via stands alone in the GDS, and the
  # grid stretches it over the whole 96 nm bar: an even multiple of M4's minimum width, which the
  # deck forbids (M4.W.3: 556 markers at the top in run R12). These vias take one row of cuts here,
  # and flow/common/post_pdn.tcl trims their M4 to 11 nm around it.
  if {[llength $register_files] > 0} {
    define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_files \
      -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
    add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
    add_pdn_connect -grid register_files -layers {M4 M5} -max_rows 1
    add_pdn_connect -grid register_files -layers {M5 M6}
  }
} else {
  # Channels of the top
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # Straps over the whole die, and the bump mesh
  # M9 straps pass under the bump rows of the 35 um checkerboard, one rail every 17.5 um.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
  # M8 straps stand four times as dense as M9's: with one rail every 17.5 um, the current of each
  # partition ran along the M7 straps to the next M8 strap of its net, and the top dropped 5.93%
  # (VSS) and 2.67% (VDD) at the ingress in sign-off's IR check (run R10, layout T16).
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.775 -pitch 8.75 -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 15.9 -pitch 35.0 -offset 1.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the deck wants, and
  # V8 cuts at the default pitch break the layout's wire rules, so both get a wider pitch.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: their M6 straps are their power pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $memories -halo {0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}
