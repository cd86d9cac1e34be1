# Synthesis maps to DFFHQN flops only, and each is swapped here for its SDFH twin of the same
# drive and flavour. SE goes to scan_en, and SI stays open until the chains are stitched after
# global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

set swapped 0
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDFL)} $master_name]} {
      lappend unswappable "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unswappable] > 0} {
  error "scan_swap: [llength $unswappable] flops have no scan twin, for example [lrange $unswappable 0 4]"
}
puts "scan_swap: $swapped flops swapped to SDFH"
