# Failing case for revision C's function check (expect_function in
# eco/revc_netlist.tcl). On revision B's final database the two decoder nets
# that eco/revc.tcl takes for the ID select must hold their functions, and
# three wrong nets must each stop the check: the address-bits-1-and-0 zero
# term taken for address zero, the inverse of the decode state taken for it,
# and a read-value net whose cone reaches flops outside the given inputs.
# make check-revc-function-bad runs it.
set start_db [expr {[info exists ::env(FUNCTION_DB)] ? $::env(FUNCTION_DB) : "build/vpr_revb/final.odb"}]
read_db $start_db
set block [ord::get_db_block]
source eco/revc_netlist.tcl

set address_flops [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {pin_net [inst_named "u_regs.access_address\[$bit\]"] Q}]
set state_flops [lmap bit {0 1 2} {pin_net [inst_named "u_regs.state\[$bit\]"] Q}]
set address_zero_function {{bits} {expr {[lsearch $bits 1] < 0}}}
set decode_function {{bits} {expr {$bits eq {1 0 0}}}}

set cases [list \
  right _09180_ $address_flops $address_zero_function "address zero" \
  right _09157_ $state_flops $decode_function "decode state" \
  wrong _09176_ $address_flops $address_zero_function "address zero from bits 1 and 0 alone" \
  wrong _09160_ $state_flops $decode_function "decode state inverted" \
  wrong {u_regs.read_next[0]} $address_flops $address_zero_function "read value bit 0" \
]
set misses 0
set wrong_caught 0
foreach {kind net inputs function role} $cases {
  set failed [catch {expect_function [net_named $net] $inputs $function $role} message]
  puts "$kind net, $role: [expr {$failed ? "stopped: $message" : "passes"}]"
  if {$kind eq "right" && $failed} {
    incr misses
  } elseif {$kind eq "wrong"} {
    if {$failed} { incr wrong_caught } else { incr misses }
  }
}
if {$misses == 0} {
  puts "function check stopped on all $wrong_caught wrong nets and passed both right nets"
}
error "function check: $wrong_caught of 3 wrong nets stopped, $misses misses"
