set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/vpr"}]
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/scan.odb"}]
set chain_list [file join [file dirname $database] scan_chains.txt]
set bad_dir build/scan_shift_bad
file mkdir $bad_dir

read_db $database
set block [ord::get_db_block]

# Chains 0 and 1 crossed at their 300th flop. Each output then sees the
# other chain's input, with the delay that the chain list gives for it.
set channel [open $chain_list]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] chain domain position name
  if {$chain in {0 1} && $position == 300} {
    set flop($chain) [$block findInst $name]
  }
}
close $channel
set first [$flop(0) findITerm SCD]
set second [$flop(1) findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "crossed [$flop(0) getName] and [$flop(1) getName]"

write_db $bad_dir/scan.odb
file copy -force $chain_list $bad_dir/scan_chains.txt
