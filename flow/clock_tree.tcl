# ============================================================================
#  clock_tree.tcl                  Clock tree, SRAM taps and timing repair
# ============================================================================

source [file dirname [info script]]/corners.tcl

set sram_master   fakeram7_64x256
set root_buffer   BUFx16f_ASAP7_75t_SL
set ungated_buffer BUFx8_ASAP7_75t_SL
set tree_buffers  {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_cell_regexp {^(BUF|INV|HB)}

proc is_tree_cell {inst} {
    regexp $::tree_cell_regexp [[$inst getMaster] getName]
}

proc is_sink {inst} {
    set master [[$inst getMaster] getName]
    expr {![is_tree_cell $inst] && $master ne $::sram_master && ![string match ICG* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
#  Branch gates at the clock entry
# ----------------------------------------------------------------------------

# The three branch gates are the clock gates on the port net. Placement left
# them in the north-west, so they are moved next to the port, one row apart,
# before the tree is built from them.
set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set branch_gates {}
foreach iterm [loads $port_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branch_gates $inst
    }
}
if {[llength $branch_gates] != 3} {
    error "clock_tree: expected three branch gates on core_clk, found [llength $branch_gates]"
}

set core       [$block getCoreArea]
set port_box   [$clock_port getBBox]
set port_y     [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x     [expr {[$core xMin] + round(1.0 * $dbu)}]
set offset     -1
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branch_gates] {
    $gate setLocation $gate_x [expr {$port_y + $offset * $row_height}]
    $gate setPlacementStatus PLACED
    incr offset
}

# ----------------------------------------------------------------------------
#  Gate sizes
# ----------------------------------------------------------------------------

# The branch gates drive the whole tree. All three get the same stronger
# cell, so that the branches still see one cell.
set branch_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach gate $branch_gates {
    $gate swapMaster $branch_gate
}

# Synthesis gives every leaf gate the smallest size. A gate in front of a
# wide register (256 write-data bits, say) then drives the latest net of the
# tree, so gates with a wide fanout get a stronger cell of the same pins.
set wide_fanout     8
set wide_leaf_gate  [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]] || $inst in $branch_gates} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [loads $gated]] > $wide_fanout} {
        $inst swapMaster $wide_leaf_gate
        incr upsized
    }
}
puts "clock_tree: $upsized leaf gates with over $wide_fanout loads upsized"

# The placer leaves a leaf gate near its enable logic, which was up to 85 um
# from its registers, and the routed wire from the gate to its registers then
# took 50 ps. Each leaf gate goes to the middle of its registers, so that the
# tree reaches the gate and the gate's own net stays short.
set gate_pull 10.0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $branch_gates} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || ![llength [loads $gated]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [loads $gated] {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] x y
    if {(abs($x - $centre_x) + abs($y - $centre_y)) > $gate_pull * $dbu} {
        $inst setLocation $centre_x $centre_y
        incr moved
    }
}
puts "clock_tree: $moved leaf gates moved to their registers"
detailed_placement
foreach gate $branch_gates {
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts [format "clock_tree: branch gate %s at %.2f %.2f um" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
#  SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the registers. Their pins are taken off now and tapped
# onto the register tree of their branch once it is built.
set sram_branch {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set sram_branch $inst [$clock_pin getNet]
    $clock_pin disconnect
}
puts "clock_tree: [dict size $sram_branch] SRAM clock pins held back"

# ----------------------------------------------------------------------------
#  Trunk
# ----------------------------------------------------------------------------

# With CLOCK_TRUNK set, a fixed trunk drives one tap in each region of the
# core, and the tree builder makes only the trees below the taps.
set tree_nets {}
if {$::env(CLOCK_TRUNK)} {
    source [file dirname [info script]]/clock_trunk.tcl
}

# ----------------------------------------------------------------------------
#  Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, against 19 on M5, where
# the trunk runs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# With CLOCK_OWN_TREE set, each branch gets the tree of fixed levels of
# flow/clock_own.tcl. Otherwise the tree builder builds it, without its own
# rule, which repair can trip over; the double rule is given to the upper
# levels below. The skew bound and other options of the tool's own come
# from CLOCK_TREE_ARGS.
if {$::env(CLOCK_OWN_TREE)} {
    source [file dirname [info script]]/clock_own.tcl
} else {
    clock_tree_synthesis \
        -root_buf   $root_buffer \
        -buf_list   $tree_buffers \
        -apply_ndr  none \
        {*}[expr {[llength $tree_nets] ? [list -clk_nets [get_nets $tree_nets]] : {}}] \
        {*}$::env(CLOCK_TREE_ARGS)
}

# ----------------------------------------------------------------------------
#  Branch gates on the port
# ----------------------------------------------------------------------------

# The tree builder drives the port net through two buffers, because the
# reset synchronizer also hangs on it. The branch gates sit next to the port,
# so they go back onto the port net under one root buffer, which takes about
# 20 ps off every branch sink. Buffers left without loads are removed.
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [loads $net]] && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_tree_cell $driver]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

set bypassed {}
foreach gate $branch_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne $port_net} {
        $clock_pin disconnect
        $clock_pin connect $port_net
        lappend bypassed $net
    }
}
foreach net [lsort -unique $bypassed] {
    remove_unloaded $net
}

# The port's driver alone is too weak for the three gates, so one root
# buffer beside the port drives them alone. The ungated registers hang on a
# buffer of their own, because the wire to them put 41 ps and a slow edge on
# the root net, ahead of every branch.
set gate_pins {}
set other_pins {}
foreach iterm [loads $port_net] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getInst] in $branch_gates} {
        lappend gate_pins $pin
    } else {
        lappend other_pins $pin
    }
}
set root_x [expr {double($gate_x) / $dbu}]
insert_buffer -buffer_cell $root_buffer -load_pins [get_pins $gate_pins] -buffer_name clock_root \
    -location [list $root_x [expr {double($port_y) / $dbu}]]
if {[llength $other_pins]} {
    set ungated [insert_buffer -buffer_cell $ungated_buffer -load_pins [get_pins $other_pins] -buffer_name clock_ungated \
        -location [list $root_x [expr {double($port_y + 3 * $row_height) / $dbu}]]]
    # The ungated registers get the same levels as the branches.
    if {$::env(CLOCK_OWN_TREE)} {
        own_tree [output_net [$block findInst [get_full_name $ungated]]] clkown_ungated
        global_connect
    }
}
detailed_placement
puts "clock_tree: branch gates on core_clk, [llength [loads $port_net]] loads on the port net"

# ----------------------------------------------------------------------------
#  Branch latencies
# ----------------------------------------------------------------------------

# The tree builder balances each branch on its own. The always-on branch is
# small and near the clock entry, so its registers, among them the status
# snapshot that the APB port reads, were clocked 58 ps ahead of the mean
# port register (limit 37 ps). A branch whose mean arrival is more than
# BRANCH_LATENCY_TOLERANCE ahead of the mean register gets delay buffers
# behind its gate, one at a time.
proc branch_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [loads $current] {
                set inst [$iterm getInst]
                if {[is_sink $inst]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                } elseif {[output_net $inst] ne "NULL"} {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / max([llength $pins], 1)}
}

estimate_parasitics -placement
set all_registers [lmap pin [all_registers -rise_clock core_clk -clock_pins] {get_full_name $pin}]
set overall [mean_arrival $all_registers]
foreach gate $branch_gates {
    set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
    # The own tree evens out its taps across the branches itself, and a
    # delay behind a gate would put the branch's latest taps later too.
    for {set added 0} {$added < ($::env(CLOCK_OWN_TREE) ? 0 : 8)} {incr added} {
        set lead [expr {$overall - [mean_arrival $sinks]}]
        if {$lead <= $::env(BRANCH_LATENCY_TOLERANCE)} {
            break
        }
        insert_buffer -buffer_cell $::env(BRANCH_DELAY_BUFFER) -net [[[$gate findITerm GCLK] getNet] getName] \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
    }
    puts [format "clock_tree: %s mean %.1f ps against %.1f ps, %d delay buffers" [$gate getName] \
        [mean_arrival $sinks] $overall $added]
}
detailed_placement

# ----------------------------------------------------------------------------
#  SRAM taps
# ----------------------------------------------------------------------------

# Tree buffers below each branch gate, by depth, and whether they drive
# other tree buffers.
proc branch_buffers {net} {
    set found {}
    set level 1
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [loads $current] {
                set inst [$iterm getInst]
                if {![is_tree_cell $inst]} {
                    continue
                }
                # A tap behind an inverter would clock its SRAM on the other edge.
                if {[string match INV* [[$inst getMaster] getName]]} {
                    error "clock_tree: inverter [$inst getName] in the tree, SRAM taps need buffers only"
                }
                set out [output_net $inst]
                if {$out eq "NULL"} {
                    continue
                }
                set inner 0
                foreach load [loads $out] {
                    if {[is_tree_cell [$load getInst]]} {
                        set inner 1
                    }
                }
                lappend found [list $inst $out $level $inner]
                lappend next $out
            }
        }
        set nets $next
        incr level
    }
    return $found
}

proc late_arrival {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall] - $::fall_time)}
}

# Each SRAM joins the output of a tree buffer that drives other buffers and
# is clocked about SRAM_CLOCK_LEAD ahead of the mean register, nearest first.
# The lead keeps hold margin at the SRAM inputs and adds setup margin to the
# read paths. A tap high in the tree would clock the SRAM far too early.
estimate_parasitics -placement
set fall_time [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set sum 0.0
set registers [all_registers -rise_clock core_clk -clock_pins]
foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$sum / [llength $registers]}]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "clock_tree: mean register arrival %.1f ps, SRAM tap aim %.1f ps" $register_mean $target]

# A micron of wire to the tap is priced at 1.5 ps against the aim. At 0.2 a
# tap 48 um away reached its SRAM 62 ps late at the fast corner, after the
# registers at its inputs, and those inputs missed hold by 50 ps.
set wire_price 1.5
set record [open $::env(REPORT_DIR)/clock_tree_taps.rpt w]
puts $record [format "%-48s %-28s %5s %9s %9s" sram buffer level arrival "wire um"]
set branch_trees {}
dict for {sram net} $sram_branch {
    if {![dict exists $branch_trees $net]} {
        set inner {}
        foreach candidate [lsearch -all -inline -index 3 [branch_buffers $net] 1] {
            lassign $candidate inst out
            set driver [get_pins -of_objects [get_nets [$out getName]] -filter "direction==output"]
            lappend candidate [late_arrival $driver]
            lappend inner $candidate
        }
        dict set branch_trees $net $inner
    }
    set clock_pin [$sram findITerm clk]
    lassign [pin_center $clock_pin] pin_x pin_y
    set best ""
    foreach candidate [dict get $branch_trees $net] {
        lassign $candidate inst out level inner arrival
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set cost [expr {abs($arrival - $target) + $wire_price * $distance}]
        if {$best eq "" || $cost < [lindex $best end]} {
            set best [list $inst $out $level $arrival $distance $cost]
        }
    }
    if {$best eq ""} {
        puts "clock_tree: no inner buffer on [$net getName], [$sram getName] is tapped at its gate"
        $clock_pin connect $net
        puts $record [format "%-48s %-28s %5d %9s %9s" [$sram getName] gate 0 - -]
        continue
    }
    lassign $best inst out level arrival distance
    $clock_pin connect $out
    puts $record [format "%-48s %-28s %5d %9.1f %9.1f" [$sram getName] [$inst getName] $level $arrival $distance]
}
close $record

# ----------------------------------------------------------------------------
#  Leaf gates without buffers
# ----------------------------------------------------------------------------

# The tree builder puts buffers behind most leaf gates, even for a few
# registers, which adds 25 to 35 ps to the latest sinks. Where the buffers
# behind a gate drive registers alone, and not too many, the gate drives
# them itself at a larger size.
set direct_limit    16
set direct_span     25.0
set small_gate      [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set direct_gate     [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set direct_gates    0
set direct_removed  0
set leaf_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $branch_gates} {
        lappend leaf_gates $inst
    }
}
foreach inst $leaf_gates {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set buffers {}
    set sinks {}
    set direct 1
    foreach iterm [loads $gated] {
        set load [$iterm getInst]
        if {![is_tree_cell $load]} {
            lappend sinks $iterm
            continue
        }
        set out [output_net $load]
        if {$out eq "NULL"} {
            set direct 0
            break
        }
        foreach sink [loads $out] {
            if {![is_sink [$sink getInst]]} {
                set direct 0
            }
            lappend sinks $sink
        }
        lappend buffers [list $load $out]
    }
    if {!$direct || ![llength $buffers] || [llength $sinks] > $direct_limit} {
        continue
    }
    set xs {}
    set ys {}
    foreach sink [concat $sinks [list [$inst findITerm GCLK]]] {
        lassign [pin_center $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span > $direct_span} {
        continue
    }
    foreach entry $buffers {
        lassign $entry buffer out
        foreach sink [loads $out] {
            $sink disconnect
            $sink connect $gated
        }
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr direct_removed
    }
    $inst swapMaster [expr {[llength $sinks] > 8 ? $direct_gate : $small_gate}]
    incr direct_gates
}
puts "clock_tree: $direct_gates leaf gates drive their registers, $direct_removed buffers removed"
detailed_placement

# The larger gates load the tree buffers ahead of them, which are sized again.
estimate_parasitics -placement
if {!$::env(CLOCK_OWN_TREE)} { rebalance_clock_tree $::env(CLOCK_MAX_SLEW) }

# Some buffers still drove ten gates at a slew over 100 ps, which routing
# made 70 ps slow. Each tree buffer over the slew limit takes the next size
# up, a few passes over.
set buffer_sizes [lsort -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $tree_buffers]
# The own tree's cells are sized by level and stay fixed.
for {set pass 0} {$pass < ($::env(CLOCK_OWN_TREE) ? 0 : 3)} {incr pass} {
    set upsized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $buffer_sizes $master]
        if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $::env(CLOCK_MAX_SLEW)} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
            incr upsized
        }
    }
    puts "clock_tree: pass $pass, $upsized tree buffers over $::env(CLOCK_MAX_SLEW) ps upsized"
    if {!$upsized} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
#  Non-default rule
# ----------------------------------------------------------------------------

# Double width and spacing on the trunk and branch nets, which carry no
# register or leaf gate. Leaf nets keep the default rule, so that the
# crowded channels do not lose tracks to them.
create_ndr -name clock_double -width *2 -spacing *2


set ruled 0
set nets [list $port_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set leaf 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_sink $inst] || ([string match ICG* [[$inst getMaster] getName]] && $inst ni $branch_gates)} {
                set leaf 1
            } elseif {[is_tree_cell $inst] || $inst in $branch_gates} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
        if {!$leaf} {
            assign_ndr -ndr clock_double -net [$net getName]
            incr ruled
        }
    }
    set nets $next
}
puts "clock_tree: clock_double on $ruled nets"

# The own tree's taps are evened out once the SRAMs hang on it and its nets
# have their rule, which the estimates take into account: padded before
# the rule, taps ended 7 to 10 ps after the latest unpadded one.
if {$::env(CLOCK_OWN_TREE)} {
    own_balance
}

# ----------------------------------------------------------------------------
#  Tree cells fixed
# ----------------------------------------------------------------------------

# Legalizing around the hold buffers moved tree cells and gates far enough
# to put 50 ps on the latest sink, so every cell of both trees is held in
# place from here on.
set fixed 0
foreach port {core_clk apb_clk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                    $inst setPlacementStatus FIRM
                    incr fixed
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
}
puts "clock_tree: $fixed tree cells and gates fixed"

# ----------------------------------------------------------------------------
#  Constraints behind the tree
# ----------------------------------------------------------------------------

# The SDC sets propagated clocks and moves the port budgets to the mean
# arrival of the tree once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

set stage [file rootname [file tail $::env(OUT_DB)]]
set corner_report $::env(REPORT_DIR)/${stage}_corners.rpt
file delete $corner_report
corner_summary $corner_report "after the tree"

# The own tree is sized by level, not by slew. Its edges are checked here
# on placement estimates at SS against aims derived in plan section 6.2
# from the sign-off's 60 ps at TT: CLOCK_SINK_SLEW_AIM at register clock
# pins, CLOCK_INNER_SLEW_AIM at the inputs of the tree's own cells, except
# a port's root buffer.
if {$::env(CLOCK_OWN_TREE)} {
    set sink_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set sink_slew [expr {max($sink_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set inner_slew 0.0
    set inner_cell ""
    foreach inst $own_buffers {
        # A port's root buffer takes the edge that the constraints give the port.
        if {[string match *_root [$inst getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/A]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $inner_slew} {
            set inner_slew $slew
            set inner_cell [$inst getName]
        }
    }
    puts [format "clock_tree: slew at register clock pins at most %.1f ps (aim %s), at tree cell inputs %.1f ps at %s (aim %s)" \
        $sink_slew $::env(CLOCK_SINK_SLEW_AIM) $inner_slew $inner_cell $::env(CLOCK_INNER_SLEW_AIM)]
    if {$sink_slew > $::env(CLOCK_SINK_SLEW_AIM) || $inner_slew > $::env(CLOCK_INNER_SLEW_AIM)} {
        error "clock_tree: clock slew over its aim on placement estimates"
    }
}
report_clock_latency -clock core_clk -digits 1
report_clock_skew -clock core_clk -digits 1

# ----------------------------------------------------------------------------
#  Repair at both corners
# ----------------------------------------------------------------------------

# The repair steps resize, remove and rebuild buffers that they did not
# put in themselves; the tree's cells are kept out of their reach.
set tree_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ([is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]])} {
        lappend tree_insts [$inst getName]
    }
}
set_dont_touch [get_cells $tree_insts]
repair_design
# Without -skip_last_gasp the repair reshapes the tree for near misses, which
# put 60 ps on the latest sink in a trial.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
corner_summary $corner_report "after repair"
unset_dont_touch [get_cells $tree_insts]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_summary $corner_report "after legalization"

report_clock_latency -clock core_clk -digits 1
report_clock_skew -clock core_clk -digits 1
report_cts -out_file $::env(REPORT_DIR)/${stage}_cts.rpt

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DEF)].v

source [file dirname [info script]]/reports.tcl
