# Misty-DC hook before global routing
source [file join [file dirname [info script]] place_hooks.tcl]
source [file join [file dirname [info script]] route_layers.tcl]

# with ROUTE_WITH_OVERFLOW, allow overflow in the stock step's incremental routes too
# GLOBAL_ROUTE_ARGS reaches only its first route.
if {$::env(ROUTE_WITH_OVERFLOW) && [llength [info commands ::misty_stock_global_route]] == 0} {
    rename ::global_route ::misty_stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [::misty_stock_global_route {*}$args]
    }
}
