# Speed grade figures (ps)

set grade ""
if {[info exists ::RXDSP_GRADE]} {
    set grade $::RXDSP_GRADE
} elseif {[info exists ::env(RXDSP_GRADE)]} {
    set grade $::env(RXDSP_GRADE)
}
switch -- $grade {
    "" {
        set clk_period_func 941
        set tile_min_functional 20
        set tile_min_scan_in -11
    }
    1125 {
        set clk_period_func 888
        set tile_min_functional 20
        set tile_min_scan_in -11
    }
    compact {
        set clk_period_func 941
        set tile_min_functional 20
        set tile_min_scan_in -11
    }
    lp {
        set clk_period_func 941
        set tile_min_functional 20
        set tile_min_scan_in -11
    }
    default {
        error "constraints: RXDSP_GRADE is '$grade'; the grades are '' (1.0625 GHz), 1125, compact and lp"
    }
}
