# ============================================================================
# pin_overlap.tcl : bad input of the top's pin clearance check
# ============================================================================
# Reads the top's power grid database, lays a VDD strap over the first west
# pin on M6, as the grid of run T15 lay over scan_in[10], and runs the check
# of flow/top/pdn.tcl. The check must fail on it; the case exits 1 if the
# check passes or fails for another reason.

source flow/settings.tcl
read_db $::env(PDN_DB)
source flow/top/pin_clearance.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set target {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {$target eq "" && [[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0} {
                set target [list [$bterm getName] $box]
            }
        }
    }
}
if {$target eq ""} {
    puts "PIN OVERLAP CASE: no west pin on M6 to cover"
    exit 1
}
lassign $target name box
set layer [[ord::get_db_tech] findLayer M6]
set wire  [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer 0 [expr {[$box yMin] - 100}] [expr {20 * $dbu}] [expr {[$box yMax] + 100}] STRIPE
puts "PIN OVERLAP CASE: VDD strap laid over $name"
if {[catch {check_pin_clearance [expr {round($::cfg(PIN_GRID_SPACE) * $dbu)}]} message]} {
    if {[string match "*pins meet supply shapes*" $message]} {
        puts "PIN OVERLAP CASE: check failed as it should: $message"
        exit 0
    }
    puts "PIN OVERLAP CASE: check failed for another reason: $message"
    exit 1
}
puts "PIN OVERLAP CASE: check passed its bad input"
exit 1
