# ---------------------------------------------------------------------------
# macros.tcl : register files into their planned slots, found by name
# ---------------------------------------------------------------------------
foreach slot $plan_macro_slots {
    lassign $slot reader role orient x y
    dict set slots $reader,$role [list $orient $x $y]
}

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_reader_(a|b)\..*\mu_(look_lo|look_hi|adapt_lo|adapt_hi|delay)\M.*\.u_mem$} $name -> reader role]} {
        error "macro $name has no slot in the floorplan"
    }
    if {[dict exists $placed $reader,$role]} {
        error "macros [dict get $placed $reader,$role] and $name claim one slot"
    }
    lassign [dict get $slots $reader,$role] orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set placed $reader,$role $name
}
if {[dict size $placed] != [dict size $slots]} {
    error "found [dict size $placed] macros for [dict size $slots] slots"
}
require_legal_macros
