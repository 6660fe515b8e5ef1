# Scan flop swap of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap plain flops for scan flops
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same
# name, with SE on scan_en and SI left open until the chains are stitched. The
# reset synchronizers' flops have an asynchronous clear and no scan twin, so
# they stay as they are.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} $master_name -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_swap $kind]} {
    if {$kind ne $scan_exempt_master} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    puts "scan: [$inst getName] stays out of the chains"
    incr kept
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept left without scan"
if {$kept != $scan_exempt_count} {
  error "scan: $kept flops stay out of the chains, expected $scan_exempt_count"
}

save_stage scan
