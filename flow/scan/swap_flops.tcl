# Scan flop swap: every flop becomes its scan twin of the same drive

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  error "The design has no scan_en port with a net."
}
set scan_enable_net [$scan_enable getNet]

# The twins keep CLK, D and QN. They are created under the old names, so
# that equivalence and the chains find the same registers.
set twins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt] } {
    lappend twins [list $inst "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    error "Flop [$inst getName] is a $master, which has no scan twin."
  }
}

set swapped 0
foreach twin $twins {
  lassign $twin inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master eq "NULL" } {
    error "Scan flop $scan_master_name is not in the libraries."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "Scan flop swap: $swapped flops now scan flops, SE on [$scan_enable_net getName]"
