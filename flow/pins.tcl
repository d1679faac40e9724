# ---------------------------------------------------------------------------
# pins.tcl : ports at their planned places
# ---------------------------------------------------------------------------
foreach pin $plan_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the plan"
    }
}
