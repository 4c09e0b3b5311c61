# Flat checks on the whole design with the top's constraints as they were
# before the SRAM derates and the timing of scan_enable in shift: the SRAMs
# at the cells' 5% derates and scan_enable held at 1. Both checks must fail.

source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

if {[catch {
  set slices [load_flat_design $flat_corner shift]

  # The SRAMs at the 5% derates that the top's constraints give every cell
  set_timing_derate -early -cell_delay 0.95 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.05 [get_lib_cells */fakeram_256x64]
  if {[catch {check_sram_derate $slices} message]} {
    puts "  FAIL  SRAM derate: $message"
    incr flat_failures
  } else {
    puts "  PASS  SRAM derate passed the cells' 5%"
  }

  # scan_enable held at 1 in shift
  set_case_analysis 1 [get_ports scan_enable]
  set enable [scan_enable_timing]
  verdict "scan-enable pins untimed shift_$flat_corner" [dict get $enable untimed] <= 0 "" "of [dict get $enable pins]"
} message]} {
  puts "  FAIL  $message"
  exit 1
}
exit [expr {$flat_failures ? 1 : 0}]
