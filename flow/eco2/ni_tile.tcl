# ECO 2 on release 1.3's routed tile: a store acknowledgment with error pulses cfg_error
#
# cfg_error's register takes rst_n & head_free & head_valid & !head_match from one AND4. Its
# !head_match input becomes !head_match | store_error, built from spare cells of groups 18, 23
# and 13. store_error is a matched head that is no load, no acquire and no release, with status 2:
# all eight release-done bits low, head_load and head_acquire low, head_status[1] high and
# head_status[0] low. The registers give each of these inverted on their QN pins, so the tree
# is an AND of eleven QN nets and head_status[1]. Cell names are those of release 1.3's
# netlist, which make holds to its checksums.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO2_EDIT)

global_route -start_incremental

# registers
set not_release {}
for {set thread 0} {$thread < 8} {incr thread} {
    lappend not_release [eco2_flop_net "u_depacketizer.head_release_done\[$thread\]\$_SDFFE_PP0P_"]
}
set not_load [eco2_flop_net {u_depacketizer.head_load$_SDFFE_PP0P_}]
set not_acquire [eco2_flop_net {u_depacketizer.head_acquire$_SDFFE_PP0P_}]
set not_status0 [eco2_flop_net {u_depacketizer.head_status[0]$_DFF_P_}]
set not_status1 [eco2_flop_net {u_depacketizer.head_status[1]$_DFF_P_}]
set not_match [eco2_flop_net {u_depacketizer.head_match$_SDFFE_PP0P_}]

# The AND4 in front of cfg_error's register, with !head_match on its D pin
set error_flop [eco2_inst {u_depacketizer.cfg_error$_SDFF_PP0_} SDFHx1_ASAP7_75t_R]
set error_gate [eco2_inst _25963_ AND4x1_ASAP7_75t_R]
if {[eco2_net $error_flop D] ne [eco2_net $error_gate Y]} {
    error "ECO 2: _25963_ does not drive cfg_error's register"
}
if {[eco2_net $error_gate D] ne $not_match} {
    error "ECO 2: _25963_/D is not on head_match's QN net"
}

# release-done bits, threads 0 to 3 (group 18) and 4 to 7 (group 23)
set cell [eco2_spare 18 oa21]
eco2_connect $cell A1 [lindex $not_release 0]
eco2_connect $cell B [lindex $not_release 1]
set free_01 [eco2_output $cell Y eco2_release_free_01]

set cell [eco2_spare 18 ao21]
eco2_connect $cell A1 [lindex $not_release 2]
eco2_connect $cell A2 [lindex $not_release 3]
set free_23 [eco2_output $cell Y eco2_release_free_23]

set cell [eco2_spare 18 nand2]
eco2_connect $cell A $free_01
eco2_connect $cell B $free_23
set busy_0123 [eco2_output $cell Y eco2_release_busy_0123]

set cell [eco2_spare 23 and2]
eco2_connect $cell A [lindex $not_release 4]
eco2_connect $cell B [lindex $not_release 5]
set free_45 [eco2_output $cell Y eco2_release_free_45]

set cell [eco2_spare 23 oa21]
eco2_connect $cell A1 [lindex $not_release 6]
eco2_connect $cell B [lindex $not_release 7]
set free_67 [eco2_output $cell Y eco2_release_free_67]

set cell [eco2_spare 23 nand2]
eco2_connect $cell A $free_45
eco2_connect $cell B $free_67
set busy_4567 [eco2_output $cell Y eco2_release_busy_4567]

set cell [eco2_spare 18 nor2]
eco2_connect $cell A $busy_0123
eco2_connect $cell B $busy_4567
set no_release [eco2_output $cell Y eco2_no_release]

# Opcode (group 18) and status (group 13). head_load's QN net runs on M5 down the column at
# x = 55.2 um, above group 18, and its new branch drops from there with one via.
set cell [eco2_spare 18 and2]
eco2_connect $cell A $not_load
eco2_connect $cell B $not_acquire
set no_load_acquire [eco2_output $cell Y eco2_no_load_acquire]

# head_status[0]'s QN net runs on M5, its inverter's output below M4.
set status0 {}
foreach iterm [$not_status0 getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        set status0 [eco2_net $inst Y]
    }
}
if {$status0 eq ""} {
    error "ECO 2: no inverter on head_status\[0\]'s QN net"
}

set cell [eco2_spare 13 nor2]
eco2_connect $cell A $not_status1
eco2_connect $cell B $status0
set status_error [eco2_output $cell Y eco2_status_error]

set cell [eco2_spare 13 and2]
eco2_connect $cell A $no_load_acquire
eco2_connect $cell B $status_error
set store_status [eco2_output $cell Y eco2_store_status]

# !head_match | store_error into the AND4
set cell [eco2_spare 23 ao21]
eco2_connect $cell A1 $no_release
eco2_connect $cell A2 $store_status
eco2_connect $cell B $not_match
set error_term [eco2_output $cell Y eco2_error_term]
eco2_connect $error_gate D $error_term

eco2_keep_spares
puts "ECO 2: [llength $::eco2_spares] spare cells used"
eco2_report

eco2_route $::env(ECO2_LAYERS) $::env(REPORTS_DIR)/6_eco2_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
