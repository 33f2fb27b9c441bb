# Figures of the block's speed grades (ps), read by both levels' constraints.
#
# RXDSP_GRADE names the grade: unset or empty for the 1.0625 GHz grade (levels rxdsp and
# rxdsp_tile), 1125 for the 1.125 GHz grade (levels rxdsp_1125 and rxdsp_tile_1125), compact for
# the compact derivative of the 1.0625 GHz design (levels rxdsp_compact and rxdsp_tile_compact),
# which keeps that grade's period and budgets in smaller outlines, lp for the low-power layout of
# the 1.0625 GHz grade (levels rxdsp_lp and rxdsp_tile_lp), same period and outlines. Sign-off
# gives it as a Tcl variable ([[mode]] vars in the grade's configurations), the flow in the
# environment. Every figure that follows the period is derived from clk_period in the
# constraints; the tile's minimum input budgets are what the grade's own top layout guarantees at
# the tile's pins (specification, Timing budgets), so each grade states its own.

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
