# Synthesis of one level

set top     $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Read the RTL, partitions and SRAMs as boxes
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)

# Keep every register of the RTL, so that sign-off's register checks and eqcheck can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC)

# Turn the registers' enables into clock gates, whose test enable the scan stage joins to scan_en
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS)

# Build at high effort, which takes the top's own cells about 1.3% smaller for a few times the run time
synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
