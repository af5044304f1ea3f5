# Partition supply grid

# The M5 straps are the partition's supply pins. The top lays M6 straps
# across them and joins the two with a macro grid of its own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Line buffers
# A memory's M4 rails run its full width, so the core grid's M5 straps over
# it are joined to them where they cross.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $memory_masters [$master getName]] < 0} {
    lappend memory_masters [$master getName]
  }
}
if {[llength $memory_masters]} {
  define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_masters \
    -halo {1.5 1.5 1.5 1.5}
  add_pdn_connect -grid memory -layers {M4 M5}
}
