# Hand-off views read as the chip would, compared with the block's own sign-off timing

set handoff $::env(HANDOFF)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set tolerance $::env(TOLERANCE_PS)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# abstracts and timing views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/amethyst_ni/amethyst_ni.lef
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_\[RL\]VT_$::env(LIB_CORNER)_nldm_2\[12\]*.lib*] {
    read_liberty $library
}

# The shift view holds the scan paths, and the functional one serves func and capture.
set view [expr {$mode eq "shift" ? "amethyst_ni_shift_$corner" : "amethyst_ni_$corner"}]
read_liberty $handoff/amethyst_ni/$view.lib

# wrapper
# Every pin of the abstract becomes a port of the same name, wired straight to the block, so that
# the block's constraints apply at the wrapper's ports.
set pins {}
set direction ""
set file [open $handoff/amethyst_ni/amethyst_ni.lef]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*DIRECTION (INPUT|OUTPUT)} $line -> direction]} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $pin -> base bit
        dict lappend pins $base [list [string tolower $direction] $bit]
    }
}
close $file
if {![dict size $pins]} {
    error "handoff check: no signal pins in the abstract"
}

set declarations {}
set connections {}
dict for {base bits} $pins {
    set direction [lindex $bits 0 0]
    set indices [lmap bit $bits { lindex $bit 1 }]
    if {[lindex $indices 0] eq ""} {
        lappend declarations "  $direction $base;"
    } else {
        set msb [tcl::mathfunc::max {*}$indices]
        set lsb [tcl::mathfunc::min {*}$indices]
        if {$msb - $lsb + 1 != [llength $indices]} {
            error "handoff check: bus $base has gaps"
        }
        lappend declarations "  $direction \[$msb:$lsb\] $base;"
    }
    lappend connections "    .$base\($base\)"
}
set wrapper $out/amethyst_ni_wrapper.v
set file [open $wrapper w]
puts $file "module amethyst_ni_wrapper ([join [dict keys $pins] {, }]);"
puts $file [join $declarations \n]
puts $file "  amethyst_ni u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design amethyst_ni_wrapper

# Every pin of the abstract must be in the timing view with the same direction.
set missing {}
foreach pin [get_pins u_block/*] {
    set port [get_lib_pins -quiet $view/amethyst_ni/[get_property $pin lib_pin_name]]
    if {![llength $port]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing]} {
    error "handoff check: pins without a timing view: [lrange $missing 0 9]"
}

read_sdc $handoff/amethyst_ni/amethyst_ni_${mode}_$corner.sdc

# port groups, as the block's constraints name them
set groups [dict create \
    core_inputs  {input {core*_req_valid core*_req_tid* core*_req_op* core*_req_addr* core*_req_data* core*_req_be*}} \
    core_outputs {output {core*_req_ready* core*_rsp_*}} \
    mesh_inputs  {input {mesh_inj*_credit* mesh_ej*_valid mesh_ej*_flit*}} \
    mesh_outputs {output {mesh_inj*_valid mesh_inj*_flit* mesh_ej*_credit*}} \
    axi_inputs   {input {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}} \
    axi_outputs  {output {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}} \
    reset_input  {input rst_n} \
    phase_output {output cfg_phase}]
if {$mode eq "shift"} {
    dict set groups scan_inputs {input scan_in*}
    dict set groups scan_enable {input scan_en}
    dict set groups scan_outputs {output scan_out*}
}

# worst slack of the view, per group and side
proc view_slack {direction patterns side} {
    set ports [get_ports $patterns]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# worst slack of sign-off, from its list of every endpoint's worst path
set reference {}
set file [open $::env(SIGNOFF_TIMING)/sta.tsv]
while {[gets $file line] >= 0} {
    if {![string match "slack\t*" $line]} {
        continue
    }
    if {[llength [set fields [split $line \t]]] != 7} {
        error "handoff check: unread line in sign-off's timing: $line"
    }
    lassign $fields - side - - slack end start
    dict for {group entry} $groups {
        lassign $entry direction patterns
        set port [expr {$direction eq "input" ? $start : $end}]
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set slack [expr {$slack * 1000.0}]
                if {![dict exists $reference $group $side] || $slack < [dict get $reference $group $side]} {
                    dict set reference $group $side $slack
                }
            }
        }
    }
}
close $file

# comparison
set failures 0
set report [open $out/compare_${mode}_$corner.txt w]
set heading [format "%-14s %-5s %10s %10s %10s" group check view signoff difference]
puts $heading
puts $report $heading
dict for {group entry} $groups {
    lassign $entry direction patterns
    foreach {side check} {max setup min hold} {
        set view [view_slack $direction $patterns $side]
        if {$view eq "" || ![dict exists $reference $group $side]} {
            set line [format "%-14s %-5s %10s %10s %10s  no figure" $group $check $view \
                [expr {[dict exists $reference $group $side] ? [dict get $reference $group $side] : ""}] ""]
            incr failures
        } else {
            set signoff [dict get $reference $group $side]
            set difference [expr {$view - $signoff}]
            set line [format "%-14s %-5s %10.1f %10.1f %+10.1f" $group $check $view $signoff $difference]
            if {$difference > $tolerance} {
                append line "  optimistic"
                incr failures
            }
        }
        puts $line
        puts $report $line
    }
}
close $report

if {$failures} {
    puts "handoff check: FAIL, $failures groups at $corner missing or more than $tolerance ps more optimistic than sign-off"
    exit 1
}
puts "handoff check: PASS at $corner, every group within $tolerance ps of sign-off or below it"
