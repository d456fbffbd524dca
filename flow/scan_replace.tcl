# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid exists,
# because scan_replace crashes on a database that already has one.
scan_replace

# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scan_flops
}
puts "Scan flops: $scan_flops, enable on [$scan_enable getName]"
