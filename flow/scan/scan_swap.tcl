# Scan flop swap, sourced after the floorplan and before the power grid

# Synthesis maps every register to DFFHQNx1, x2 or x3. Its scan twin SDFH of
# the same size and threshold has the same D, CLK and QN pins and stores
# !(SE ? SI : D), so with SE low it is the same flop and the function does
# not change. The chain runs QN to SI and so inverts at every stage, which
# the shift test allows for. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Swap: a new instance of the same name, with every pin on its old net
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates: the test enable must come from scan_en, through buffers at most
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr regated
  }
}

# Every sequential cell left must be a scan flop, a clock gate or a macro
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan_swap: [$inst getName] ($master_name) has no scan twin"
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, $regated clock gate test enables moved to scan_en"
