# scan flops
# scan_replace fails on this kit, so each DFFHQNx1 to x3 is replaced by the SDFH flop of the same drive and Vt, which
# has QN like it. The reset synchronizer is not scanned. Every scan input takes its own register's output until the
# chains are stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp $reset_sync_pattern [plain_name $inst]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {"NULL" in [list $clock $data $output]} {
    error "scan: [plain_name $inst] has an unconnected pin"
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan: $swapped registers replaced by scan flops"
