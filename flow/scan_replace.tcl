# Scan flip-flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en pad drives no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_dfrbp*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Each sg13g2_dfrbp* becomes its scan twin sg13g2_sdfrbp* with SCE on scan_en. The scan input
# takes the flip-flop's own output until the chains are stitched after global placement.
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set scan_master [$db findMaster "sg13g2_s[string range $master_name 7 end]"]
  if {$scan_master eq "NULL"} {
    error "$master_name has no scan twin"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$scan_inst findITerm Q_N] getNet]
  }
  [$scan_inst findITerm SCD] connect $output
}

puts "Scan: [llength $flops] flip-flops replaced by scan flip-flops"
