# ECO 2 on release 1.3's routed top: an acquire by the lock's owner is answered error
#
# The handler's release test is one NOR3 (remap10794), which gives msg == release & in region &
# held & owner match, with !msg[0] as one input of the OR4 _25814_ below it. Tying that input low
# turns the NOR3 into (acquire or release) & in region & held & owner match, and an AND2 with
# msg[0] gives the old release test back to its one load. An AO21 then gives msg[0] | that term,
# which replaces msg[0] at the two gates that decode the status: the OA21 of the error bit
# (status[1], which LOCK_ERRORS also counts) and the OR3 of the fail bit (status[0]). For an
# acquire by the owner the error bit then rises and the fail bit falls, and every other request
# sees msg[0] as before. Cell names are those of release 1.3's netlist, which make holds to its
# checksums. The cells come from spare group 26, beside these gates.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO2_EDIT)

global_route -start_incremental

# stage register's msg[0] and its true copy
set not_msg0 [eco2_flop_net {u_sync_handler.stage[17]$_DFF_P_}]
set msg0_inverter [eco2_inst _25790_ INVxp67_ASAP7_75t_R]
if {[eco2_net $msg0_inverter A] ne $not_msg0} {
    error "ECO 2: _25790_ does not invert stage msg\[0\]"
}
set msg0 [eco2_net $msg0_inverter Y]

# release test
set owner_test [eco2_inst remap10794 NOR3x1_ASAP7_75t_L]
set owner_inverter [eco2_inst remap10795 INVx2_ASAP7_75t_L]
set owner_net [eco2_net $owner_test Y]
if {[eco2_net $owner_inverter A] ne $owner_net || [llength [$owner_net getITerms]] != 2} {
    error "ECO 2: remap10794 does not drive remap10795 alone"
}
set opcode_term [eco2_inst _25814_ OR4x1_ASAP7_75t_R]
if {[eco2_net $opcode_term D] ne $not_msg0} {
    error "ECO 2: _25814_/D is not on stage msg\[0\]'s QN net"
}

# status decode
set error_bit [eco2_inst _26007_ OA21x2_ASAP7_75t_R]
set fail_bit [eco2_inst _25791_ OR3x1_ASAP7_75t_R]
if {[eco2_net $error_bit A1] ne $msg0 || [eco2_net $fail_bit C] ne $msg0} {
    error "ECO 2: _26007_/A1 or _25791_/C is not on msg\[0\]"
}

# acquire or release test, and the release test again for its old load
set tie [[ord::get_db_block] findNet spare_26_low]
eco2_connect $opcode_term D $tie

set cell [eco2_spare 26 and2]
eco2_connect $cell A $owner_net
eco2_connect $cell B $msg0
set release_owner [eco2_output $cell Y eco2_release_owner]
eco2_connect $owner_inverter A $release_owner

# msg[0] | owner term into the status decode
set cell [eco2_spare 26 ao21]
eco2_connect $cell A1 $owner_net
eco2_connect $cell A2 $owner_net
eco2_connect $cell B $msg0
set status_select [eco2_output $cell Y eco2_status_select]
eco2_connect $error_bit A1 $status_select
eco2_connect $fail_bit C $status_select

eco2_keep_spares
puts "ECO 2: [llength $::eco2_spares] spare cells used"
eco2_report

eco2_route $::env(ECO2_LAYERS) $::env(REPORTS_DIR)/6_eco2_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
