# ============================================================================
#  slvt_share.tcl                  Share of SLVT cells in the layout
# ============================================================================

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

foreach name {IN_DB SLVT_SHARE_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(IN_DB)]} {
    fail "IN_DB file '$::env(IN_DB)' can't be read"
}
set limit $::env(SLVT_SHARE_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
    fail "SLVT_SHARE_LIMIT is '$limit', not a percentage"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Count
# ----------------------------------------------------------------------------

# Counted: logic, sequential, clock and tie cells. Taps, fillers, decaps,
# antenna cells and the SRAMs are left out.
set counted 0
set slvt    0
set spares  0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict incr skipped $type
        continue
    }
    incr counted
    if {[string match spare_g* [$inst getName]]} {
        incr spares
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$counted == 0} {
    fail "no standard cell in $::env(IN_DB)"
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * $slvt / $counted}]
puts [format "slvt_share: %d SLVT of %d standard cells, %.2f%%, limit %s%%" $slvt $counted $share $limit]
if {$spares > 0} {
    puts [format "slvt_share: %.2f%% without the %d spare cells and ties" \
        [expr {100.0 * $slvt / ($counted - $spares)}] $spares]
}
puts "slvt_share: left out [join [lmap {type count} $skipped { string cat "$count $type" }] {, }]"
if {$share > $limit} {
    fail [format "SLVT share %.2f%% over %s%%" $share $limit]
}
puts "slvt_share: PASS"
