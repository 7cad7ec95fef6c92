# ============================================================================
#  scan_swap.tcl                   Plain flops replaced by scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each plain flop gets the scan flop of the same size, edge and threshold. Both
# have QN only, so D, CLK and QN carry over unchanged. SE joins scan_en now and
# SI is left open until the chains are stitched after placement. The masters
# differ in their pins, so the flop is built anew under its own name.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops replaced"

# Leaf clock gates from synthesis come with their test enable tied low. It
# joins scan_en, so that shift mode clocks every flop behind them.
set ties {}
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                error "scan_swap: the test enable of [$inst getName] is driven by logic"
            }
            dict set ties [$driver getInst] $net
        }
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
dict for {tie net} $ties {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan_swap: $opened clock gates opened by scan_en"

# Flops of other kinds have no scan twin, and synthesis must not use them.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
    }
}

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
