# -----------------------------------------------------------------------------
# scan_swap.tcl : sf_slice flops to scan flops
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/sf_slice/settings.tcl

open_stage pdn

set scan_domains {}
foreach {domain indexes} $scan_chains {
  lappend scan_domains $domain
}
set swapped [scan_swap $scan_domains $scan_enable]
puts "Scan: $swapped flops swapped to scan flops"

global_connect

save_stage scan
